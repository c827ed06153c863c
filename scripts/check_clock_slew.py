#!/usr/bin/env python3
"""Fails where the slew at any pin of a clock tree exceeds the specification's clock limit, in any mode or corner."""
import argparse
import re
import sys

from clock_tables import TableError, read_table

SDC_LIMIT = re.compile(r"^\s*set_max_transition\s+([\d.]+)\s+-clock_path\b", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="clock tables of clock_tree.tcl, one for each mode and corner")
    parser.add_argument("--limit", type=float, required=True, help="ns")
    parser.add_argument("--sdc", nargs="*", default=[], help="constraints whose clock-path limit must be no looser")
    parser.add_argument("--worst", type=int, default=10)
    args = parser.parse_args()

    failed = False
    for path in args.sdc:
        stated = SDC_LIMIT.findall(open(path).read())
        if not stated:
            print(f"FAIL  {path} sets no set_max_transition -clock_path")
            failed = True
        elif float(stated[-1]) > args.limit:
            print(f"FAIL  {path} allows {stated[-1]} ns on clock paths, looser than {args.limit} ns")
            failed = True

    worst = []
    for path in args.tables:
        try:
            header, rows = read_table(path)
        except TableError as error:
            print(f"FAIL  {error}")
            failed = True
            continue
        pins = rows
        over = [row for row in pins if row.slew > args.limit]
        top = max(pins, key=lambda row: row.slew)
        roles = {}
        for row in pins:
            roles[row.role] = roles.get(row.role, 0) + 1
        counted = ", ".join(f"{count} {role}" for role, count in sorted(roles.items()))
        label = f"{header['mode']} {header['corner']}"
        verdict = "FAIL" if over else "ok  "
        print(f"{verdict}  {label}: worst clock slew {top.slew:.3f} ns at {top.pin} ({top.cell}), "
              f"{len(over)} of {len(pins)} pins over {args.limit} ns ({counted}; {header['parasitics']})")
        failed |= bool(over)
        worst += [(row.slew, label, row) for row in pins]

    worst.sort(key=lambda item: -item[0])
    print(f"worst {args.worst} clock pins:")
    for slew, label, row in worst[:args.worst]:
        print(f"  {slew:.3f} ns  {label:11s}  {row.clock:5s} {row.role:8s} {row.pin} ({row.cell})")
    print("FAIL" if failed else "all passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
