#!/usr/bin/env python3
"""Copy a gate-level netlist with one instance given another master, for a proof's bad input."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--instance", required=True, help="instance name as written in the netlist")
    parser.add_argument("--master", required=True, help="the new master")
    parser.add_argument("--pin", action="append", default=[], metavar="OLD=NEW",
                        help="a pin that the new master names otherwise")
    args = parser.parse_args()

    text = open(args.netlist).read()

    # instance statement: master, name, connections up to the closing ");"
    statement = re.compile(r"^( *)(\S+) " + re.escape(args.instance) + r" \((.*?)\);", re.M | re.S)
    matches = list(statement.finditer(text))
    if len(matches) != 1:
        sys.exit(f"netlist fault: {len(matches)} instances named {args.instance} in {args.netlist}, expected 1")
    match = matches[0]
    old_master = match.group(2)
    connections = match.group(3)

    for mapping in args.pin:
        old_pin, _, new_pin = mapping.partition("=")
        pattern = re.compile(r"\." + re.escape(old_pin) + r"\(")
        if len(pattern.findall(connections)) != 1:
            sys.exit(f"netlist fault: pin {old_pin} not connected exactly once on {args.instance}")
        connections = pattern.sub("." + new_pin + "(", connections)

    if old_master == args.master:
        sys.exit(f"netlist fault: {args.instance} is already a {args.master}")

    replacement = f"{match.group(1)}{args.master} {args.instance} ({connections});"
    with open(args.output, "w") as output:
        output.write(text[:match.start()] + replacement + text[match.end():])
    print(f"netlist fault: {args.instance} {old_master} -> {args.master} in {args.output}")


if __name__ == "__main__":
    main()
