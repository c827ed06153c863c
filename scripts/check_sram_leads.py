#!/usr/bin/env python3
"""Each SRAM leads its own read registers by at least its master's minimum, and its read meets setup."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table")
    parser.add_argument("--minimum", action="append", default=[], metavar="MASTER=NS",
                        help="least lead for a master, by its name's start")
    args = parser.parse_args()
    minimums = []
    for item in args.minimum:
        master, value = item.split("=")
        minimums.append((master, float(value)))

    rows = []
    with open(args.table) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit(f"fail: unparsed line: {line.strip()}")
            rows.append((fields[0], fields[1], *map(float, fields[2:])))
    if len(rows) != 14:
        sys.exit(f"fail: {len(rows)} SRAMs in the table, 14 expected")

    failed = 0
    for name, master, launch, capture, crpr, lead, slack in rows:
        least = next((value for prefix, value in minimums if master.startswith(prefix)), None)
        verdict = "ok"
        if slack < 0 or (least is not None and lead < least):
            verdict = "fail"
            failed += 1
        need = "-" if least is None else f"{least:.2f}"
        print(f"{verdict:4} {name:48} lead {lead:.3f} ns (at least {need}), read slack {slack:+.3f} ns")
    print(f"{'fail' if failed else 'pass'}: {failed} of {len(rows)} SRAMs short of their lead or read")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
