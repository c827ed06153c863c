#!/usr/bin/env python3
"""Fails on negative slack in a stage report unless signoff/pending lists the miss."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="wns.txt of a flow stage")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    text = open(args.report).read()
    figures = {}
    for kind, value in re.findall(r"worst slack (max|min) (-?[\d.]+)", text):
        figures["setup" if kind == "max" else "hold"] = float(value)
    match = re.search(r"tns (?:max )?(-?[\d.]+)", text)
    if len(figures) != 2 or not match:
        print(f"FAIL  {args.report} holds no setup and hold slack")
        return 1
    pending = [line.split()[0] for line in open(args.pending) if line.strip() and not line.startswith("#")]
    failed = False
    for kind, value in figures.items():
        listed = any(key in ("capon:slack", f"capon:slack:{kind}/*") or key.startswith(f"capon:slack:{kind}") for key in pending)
        if value >= 0:
            print(f"ok    {kind} slack {value:.3f} ns")
        elif listed:
            print(f"open  {kind} slack {value:.3f} ns, listed in {args.pending}")
        else:
            print(f"FAIL  {kind} slack {value:.3f} ns, not listed in {args.pending}")
            failed = True
    print(f"note  setup TNS {float(match.group(1)):.3f} ns")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
