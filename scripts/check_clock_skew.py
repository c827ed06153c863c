#!/usr/bin/env python3
"""Reports clock insertion delay and skew over the registers and the SRAM clock pins, and fails on register skew over the limit."""
import argparse
import statistics
import sys

from clock_tables import TableError, read_table


def spread(rows):
    arrivals = [row.arrival for row in rows]
    earliest = min(rows, key=lambda row: row.arrival)
    latest = max(rows, key=lambda row: row.arrival)
    return min(arrivals), max(arrivals), statistics.fmean(arrivals), earliest, latest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="clock tables of clock_tree.tcl in the functional mode")
    parser.add_argument("--limit", type=float, required=True, help="largest register skew of one clock, ns")
    args = parser.parse_args()

    failed = False
    for path in args.tables:
        try:
            header, rows = read_table(path)
        except TableError as error:
            print(f"FAIL  {error}")
            failed = True
            continue
        label = f"{header['mode']} {header['corner']}"
        print(f"{label} ({header['parasitics']} parasitics), arrivals midway between early and late:")
        for clock in sorted({row.clock for row in rows}):
            registers = [row for row in rows if row.clock == clock and row.role == "register"]
            if not registers:
                print(f"FAIL  {clock}: no register clock pin")
                failed = True
                continue
            low, high, mean, earliest, latest = spread(registers)
            skew = high - low
            verdict = "FAIL" if skew > args.limit else "ok  "
            failed |= skew > args.limit
            print(f"{verdict}  {clock}: {len(registers)} registers, insertion {low:.3f} to {high:.3f} ns, "
                  f"mean {mean:.3f} ns, skew {skew:.3f} ns (limit {args.limit} ns)")
            print(f"      earliest {earliest.pin}, latest {latest.pin}")
            macros = [row for row in rows if row.clock == clock and row.role == "macro"]
            if macros:
                macro_low, macro_high, macro_mean, _, _ = spread(macros)
                ahead = sorted((mean - row.arrival, row.pin) for row in macros)
                print(f"note  {clock}: {len(macros)} SRAM clock pins, insertion {macro_low:.3f} to {macro_high:.3f} ns, "
                      f"spread {macro_high - macro_low:.3f} ns, ahead of the registers' mean by "
                      f"{ahead[0][0]:.3f} to {ahead[-1][0]:.3f} ns (mean {mean - macro_mean:.3f} ns)")
                print(f"      latest {ahead[0][1]}, earliest {ahead[-1][1]}")
    print("FAIL" if failed else "all passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
