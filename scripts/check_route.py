#!/usr/bin/env python3
"""Fails on router DRC violations, unrouted nets or wiring faults unless signoff/pending lists them."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--drc", required=True, help="the router's violation report")
    parser.add_argument("--figures", required=True, help="route.txt of the route stage")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        drc = open(args.drc).read()
        figures = dict(line.split() for line in open(args.figures) if line.strip())
        counts = {
            "router_violations": len(re.findall(r"^\s*violation type", drc, re.M)),
            "unrouted": int(figures["unrouted"]),
            "wiring_faults": int(figures["wiring_faults"]),
        }
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL  route figures unreadable: {error}")
        return 1

    pending = [line.split()[0] for line in open(args.pending) if line.strip() and not line.startswith("#")]
    listed = any(key == "capon:routing" or key.startswith("capon:routing:") for key in pending)
    failed = False
    for name, count in counts.items():
        if count == 0:
            print(f"ok    {name} 0")
        elif listed:
            print(f"open  {name} {count}, listed in {args.pending}")
        else:
            print(f"FAIL  {name} {count}, not listed in {args.pending}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
