#!/usr/bin/env python3
"""SRAM placement of an ECO layout against its base: every macro keeps its place, orientation and status."""
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(RM_IHPSG13_\S+)\s+\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def macros(path):
    found, inside = {}, False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    found[name] = (master, status, int(x), int(y), orient)
    if not inside:
        raise SystemExit(f"{path}: no COMPONENTS section")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--count", type=int, required=True, help="macros that the design holds")
    args = parser.parse_args()
    base = macros(args.base)
    eco = macros(args.eco)
    faults = []
    if len(base) != args.count:
        faults.append(f"base layout holds {len(base)} macros, not {args.count}")
    for name in sorted(set(base) | set(eco)):
        if name not in eco:
            faults.append(f"{name}: missing from the ECO layout")
        elif name not in base:
            faults.append(f"{name}: not in the base layout")
        elif base[name] != eco[name]:
            faults.append(f"{name}: {base[name]} in the base, {eco[name]} after the ECO")
    for fault in faults:
        print(fault)
    print(f"sram placement: {len(base)} macros compared, {len(faults)} differences")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
