#!/usr/bin/env python3
"""Map of the spare clusters of a layout as SVG: python3 scripts/spare_map.py --def D --svg S [--used CLUSTER ...]"""
import argparse
import os
import re
import sys
from collections import defaultdict

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def read_def(path):
    units = 1000
    die = None
    components = []
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, _ = match.groups()
                    components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units))
    if die is None or not components:
        sys.exit(f"spare map: no die or no components in {path}")
    return die, components


def macro_size(master):
    """Width and height of an SRAM from the flow platform's LEF, else the kit's."""
    for folder in (f"{os.environ['FLOW_HOME']}/platforms/ihp-sg13g2/lef",
                   f"{os.environ['PDK_ROOT']}/ihp-sg13g2/libs.ref/sg13g2_sram/lef"):
        path = os.path.join(folder, master + ".lef")
        if os.path.exists(path):
            match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read())
            if match:
                return float(match.group(1)), float(match.group(2))
    sys.exit(f"spare map: no LEF size for {master}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--svg", required=True)
    parser.add_argument("--used", nargs="*", default=[])
    args = parser.parse_args()

    die, components = read_def(args.def_file)
    clusters = defaultdict(list)
    macros = []
    for name, master, x, y in components:
        if name.startswith("spare_"):
            clusters[name.split("_")[1]].append((x, y))
        elif master.startswith("RM_IHPSG13_"):
            macros.append((x, y, *macro_size(master)))
    if not clusters:
        sys.exit(f"spare map: no spare_ cells in {args.def_file}")

    scale = 0.25
    width, height = die[2] * scale, die[3] * scale
    lines = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height + 24:.0f}">',
             f'<rect x="0" y="0" width="{width:.1f}" height="{height:.1f}" fill="white" stroke="black"/>']
    for x, y, w, h in macros:
        lines.append(f'<rect x="{x * scale:.1f}" y="{height - (y + h) * scale:.1f}" width="{w * scale:.1f}" '
                     f'height="{h * scale:.1f}" fill="#c8c8c8" stroke="#808080"/>')
    for cluster, cells in sorted(clusters.items()):
        x = sum(cell[0] for cell in cells) / len(cells)
        y = sum(cell[1] for cell in cells) / len(cells)
        colour = "#d01010" if cluster in args.used else "#1050d0"
        lines.append(f'<circle cx="{x * scale:.1f}" cy="{height - y * scale:.1f}" r="4" fill="{colour}"/>')
    lines.append(f'<text x="4" y="{height + 17:.0f}" font-family="sans-serif" font-size="14">'
                 f'{len(clusters)} spare clusters (blue), SRAMs grey, die {die[2]:.0f} x {die[3]:.0f} um</text>')
    lines.append("</svg>")
    with open(args.svg, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"spare map: {len(clusters)} clusters")


if __name__ == "__main__":
    main()
