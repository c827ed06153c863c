#!/usr/bin/env python3
"""Write the supply feed points of the block's top straps as a sign-off [power] fragment."""

import argparse
import re
import sys

NETS = ("VDD", "VSS")
HORIZONTAL_LAYER = "TopMetal2"
VERTICAL_LAYER = "TopMetal1"

# a strap counts as reaching an edge when its end lies within this distance of the die edge
EDGE_REACH_UM = 10.0

NET_HEADER = re.compile(r"^-\s+(\S+)")
WIRE = re.compile(
    r"^(?:\+\s+ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+(\S+)"
    r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(.*?)\s*;?\s*$"
)
SECOND_POINT = re.compile(r"^\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)(?:\s+\S+)?$")
VIA_NAME = re.compile(r"^[A-Za-z_][\w$]*$")


class FeedError(Exception):
    pass


def read_straps(path):
    units = None
    die = None
    straps = {net: [] for net in NETS}
    net = None
    in_section = False
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.strip()
            if not in_section:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [int(v) for v in re.findall(r"-?\d+", line)]
                    if len(values) != 4:
                        raise FeedError(f"{path}:{number}: DIEAREA is not a rectangle")
                    die = values
                elif line.startswith("SPECIALNETS"):
                    in_section = True
                continue

            if line.startswith("END SPECIALNETS"):
                break
            if not line:
                continue
            header = NET_HEADER.match(line)
            if header:
                net = header.group(1)
                continue
            if line.startswith("+ USE") or line == ";":
                continue
            wire = WIRE.match(line)
            if not wire:
                raise FeedError(f"{path}:{number}: unparsed special wiring line: {line[:80]}")
            if net not in straps:
                continue
            layer, width, shape, x1, y1, rest = wire.groups()
            if rest == "" or VIA_NAME.match(rest):
                continue
            second = SECOND_POINT.match(rest)
            if not second:
                raise FeedError(f"{path}:{number}: unparsed wire end: {line[:80]}")
            if layer not in (HORIZONTAL_LAYER, VERTICAL_LAYER) or shape != "STRIPE":
                continue
            x1, y1 = int(x1), int(y1)
            x2 = x1 if second.group(1) == "*" else int(second.group(1))
            y2 = y1 if second.group(2) == "*" else int(second.group(2))
            straps[net].append((layer, int(width), x1, y1, x2, y2))
        else:
            raise FeedError(f"{path}: no complete SPECIALNETS section")

    if units is None or die is None:
        raise FeedError(f"{path}: UNITS or DIEAREA missing before SPECIALNETS")
    return units, die, straps


def feed_points(units, die, straps, feed):
    x_low, y_low, x_high, y_high = die
    reach = EDGE_REACH_UM * units
    points = {}
    short = {}
    for net in NETS:
        found = {"west": [], "east": [], "south": [], "north": []}
        short[net] = []
        for layer, width, x1, y1, x2, y2 in straps[net]:
            inset = width // 2
            if layer == HORIZONTAL_LAYER:
                if y1 != y2:
                    raise FeedError(f"{net}: {layer} strap at ({x1}, {y1}) is not horizontal")
                west, east = sorted((x1, x2))
                if west - x_low <= reach:
                    found["west"].append((layer, west + inset, y1))
                else:
                    short[net].append((layer, "west", west - x_low))
                if x_high - east <= reach:
                    found["east"].append((layer, east - inset, y1))
                else:
                    short[net].append((layer, "east", x_high - east))
            else:
                if x1 != x2:
                    raise FeedError(f"{net}: {layer} strap at ({x1}, {y1}) is not vertical")
                south, north = sorted((y1, y2))
                if south - y_low <= reach:
                    found["south"].append((layer, x1, south + inset))
                else:
                    short[net].append((layer, "south", south - y_low))
                if y_high - north <= reach:
                    found["north"].append((layer, x1, north - inset))
                else:
                    short[net].append((layer, "north", y_high - north))

        sides = ("west", "east") if feed == "tm2" else ("west", "east", "south", "north")
        for side in sides:
            if not found[side]:
                layer = HORIZONTAL_LAYER if side in ("west", "east") else VERTICAL_LAYER
                raise FeedError(f"{net}: no {layer} strap reaches the {side} edge")
        if feed == "edges" and len(found["west"]) != len(found["east"]):
            raise FeedError(f"{net}: {len(found['west'])} straps reach the west edge, {len(found['east'])} the east")
        if feed == "edges" and len(found["south"]) != len(found["north"]):
            raise FeedError(f"{net}: {len(found['south'])} straps reach the south edge, {len(found['north'])} the north")
        points[net] = [point for side in sides for point in sorted(found[side], key=lambda p: (p[1], p[2]))]
        short[net] = [end for end in short[net] if end[1] in sides]
    return points, short


def write_fragment(path, command, units, points):
    lines = [f"# generated by {command}", "[power]"]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        for layer, x, y in points[net]:
            lines.append(f'    ["{layer}", {x / units:.3f}, {y / units:.3f}],')
        lines.append("]")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--feed", choices=("edges", "tm2"), required=True)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        units, die, straps = read_straps(arguments.def_file)
        points, short = feed_points(units, die, straps, arguments.feed)
    except (FeedError, OSError, ValueError) as error:
        print(f"feed_points: {error}", file=sys.stderr)
        return 1

    command = " ".join(["python3"] + sys.argv)
    write_fragment(arguments.output, command, units, points)
    for net in NETS:
        layers = sorted({p[0] for p in points[net]})
        counts = ", ".join(f"{sum(p[0] == layer for p in points[net])} on {layer}" for layer in layers)
        print(f"{net}: {len(points[net])} feed points ({counts})")

        # ends that stop short of the die edge get no feed point, because no neighbour's strap can meet them
        for layer in sorted({end[0] for end in short[net]}):
            for side in ("west", "east", "south", "north"):
                gaps = [end[2] / units for end in short[net] if end[0] == layer and end[1] == side]
                if gaps:
                    print(f"{net}: {len(gaps)} {layer} strap ends stop {min(gaps):.2f} to {max(gaps):.2f} um short of the {side} edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
