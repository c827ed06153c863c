#!/usr/bin/env python3
"""Area figures of a layout: hold-buffer share, utilization at synthesis and as placed, outline and aspect."""
import argparse
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
MACROS = ("RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist")
NO_FUNCTION = re.compile(r"^sg13g2_(fill|decap)_")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
HALO = re.compile(r"\+\s+HALO\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)")


class Unreadable(Exception):
    pass


def lef_path(name):
    for path in (os.path.join(PLATFORM, name + ".lef"), os.path.join(KIT, "sg13g2_sram", "lef", name + ".lef")):
        if os.path.exists(path):
            return path
    raise Unreadable(f"no LEF for {name}")


def lef_sizes():
    sizes, name = {}, None
    for path in [os.path.join(PLATFORM, "sg13g2_stdcell.lef")] + [lef_path(macro) for macro in MACROS]:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Die, core, and every component with its master, lower-left corner, orientation and halo, in um."""
    units = die = None
    rows = []
    components = []
    section = None
    with open(path) as text:
        for line in text:
            if section == "COMPONENTS":
                if line.startswith("END COMPONENTS"):
                    section = "done"
                    continue
                match = COMPONENT.match(line)
                if not match:
                    continue
                name, master, rest = match.groups()
                while not rest.rstrip().endswith(";"):
                    rest += " " + next(text).strip()
                place = PLACEMENT.search(rest)
                halo = HALO.search(rest)
                components.append({
                    "name": name.replace("\\", ""), "master": master,
                    "place": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
                    "orient": place.group(3) if place else None,
                    "halo": [int(v) / units for v in halo.groups()] if halo else None})
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [float(v) / units for v in re.findall(r"-?\d+", line)]
                die = (values[0], values[1], values[2], values[3])
            elif line.startswith("ROW "):
                words = line.split()
                rows.append((float(words[3]) / units, float(words[4]) / units, int(words[7]), float(words[11]) / units))
            elif line.startswith("COMPONENTS "):
                section = "COMPONENTS"
    if units is None or die is None or not rows or section != "done" or not components:
        raise Unreadable(f"{path}: no units, die area, rows or complete COMPONENTS section")
    return die, rows, components


def core_box(rows, row_height):
    x0 = min(x for x, _, _, _ in rows)
    y0 = min(y for _, y, _, _ in rows)
    x1 = max(x + count * step for x, _, count, step in rows)
    y1 = max(y for _, y, _, _ in rows) + row_height
    return x0, y0, x1, y1


def union_area(boxes):
    """Exact area of a union of rectangles, by compressed coordinates."""
    xs = sorted({v for box in boxes for v in (box[0], box[2])})
    ys = sorted({v for box in boxes for v in (box[1], box[3])})
    area = 0.0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            cx, cy = (xs[i] + xs[i + 1]) / 2, (ys[j] + ys[j + 1]) / 2
            if any(b[0] <= cx <= b[2] and b[1] <= cy <= b[3] for b in boxes):
                area += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return area


def free_core(layout, sizes, halo_default):
    """The core less the macros and their halos, clipped to the core."""
    _, rows, components = layout
    core = core_box(rows, sizes["sg13g2_inv_1"][1])
    boxes = []
    for component in components:
        if component["master"] not in MACROS:
            continue
        if component["place"] is None:
            raise Unreadable(f"macro {component['name']} is not placed")
        width, height = sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["place"]
        west, south, east, north = component["halo"] or [halo_default] * 4
        boxes.append((max(core[0], x - west), max(core[1], y - south), min(core[2], x + width + east), min(core[3], y + height + north)))
    if len(boxes) != 14:
        raise Unreadable(f"{len(boxes)} SRAMs found, 14 expected")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return core, core_area, union_area(boxes)


def cell_area(masters, sizes):
    total = 0.0
    for master in masters:
        if master not in sizes:
            raise Unreadable(f"no LEF size for {master}")
        if master in MACROS or NO_FUNCTION.match(master):
            continue
        width, height = sizes[master]
        total += width * height
    return total


def synthesized_masters(path):
    masters = []
    instance = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(")
    for line in open(path):
        match = instance.match(line)
        if match:
            masters.append(match.group(1))
    if not masters:
        raise Unreadable(f"{path}: no cell instances")
    return masters


def hold_buffers(args, sizes):
    _, _, components = read_def(args.def_path)
    pattern = re.compile(args.pattern)
    total = cell_area([c["master"] for c in components], sizes)
    held = [c for c in components if pattern.match(c["name"])]
    hold_area = cell_area([c["master"] for c in held], sizes)
    masters = {}
    for component in held:
        masters[component["master"]] = masters.get(component["master"], 0) + 1
    share = hold_area / total
    verdict = "FAIL" if share >= args.limit else "ok  "
    print(f"{verdict}  {len(held)} hold cells ({args.pattern}), {hold_area:.0f} um2 of {total:.0f} um2 "
          f"standard-cell area: {100 * share:.3f}%, under {100 * args.limit:g}%")
    for master, count in sorted(masters.items()):
        print(f"      {count:6d} {master}")
    return share >= args.limit


def utilization(args, sizes):
    layout = read_def(args.def_path)
    _, core_area, blocked = free_core(layout, sizes, args.halo)
    free = core_area - blocked
    synthesized = cell_area(synthesized_masters(args.synth), sizes)
    placed = cell_area([c["master"] for c in layout[2]], sizes)
    at_synthesis = synthesized / free
    print(f"note  core {core_area:.0f} um2 less {blocked:.0f} um2 of SRAMs and halos: {free:.0f} um2 free")
    if args.outline_of:
        # a speed grade keeps the outline of record and reports the utilization that its cells give
        record = read_def(args.outline_of)
        _, record_core, record_blocked = free_core(record, sizes, args.halo)
        failed = record[0] != layout[0] or abs(record_core - record_blocked - free) > 1.0
        verdict = "FAIL" if failed else "ok  "
        print(f"{verdict}  die {layout[0]} and free core {free:.0f} um2, against {record[0]} and "
              f"{record_core - record_blocked:.0f} um2 in {args.outline_of}")
        print(f"note  synthesized cell area {synthesized:.0f} um2: {100 * at_synthesis:.2f}% of the free core, "
              f"reported on the outline of record")
    else:
        failed = abs(at_synthesis - args.target) > args.tolerance
        verdict = "FAIL" if failed else "ok  "
        print(f"{verdict}  synthesized cell area {synthesized:.0f} um2: {100 * at_synthesis:.2f}% of the free core, "
              f"target {100 * args.target:g}% within {100 * args.tolerance:g} point")
    print(f"note  placed cell area {placed:.0f} um2: {100 * placed / free:.2f}% of the free core "
          f"({100 * (placed / synthesized - 1):+.1f}% from synthesis)")
    return failed


def outline(args, sizes):
    (x0, y0, x1, y1), _, _ = read_def(args.def_path)
    width, height = x1 - x0, y1 - y0
    aspect = width / height
    failed = not (args.aspect_min <= aspect <= args.aspect_max)
    verdict = "FAIL" if failed else "ok  "
    print(f"note  die {width:.2f} x {height:.2f} um, {width * height / 1e6:.3f} mm2")
    print(f"{verdict}  aspect ratio {aspect:.3f}, from {args.aspect_min} to {args.aspect_max}")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=("hold-buffers", "utilization", "outline"))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--synth", help="synthesized netlist, for utilization")
    parser.add_argument("--pattern", default=r"^hold\d+$", help="names of the cells that hold repair inserts")
    parser.add_argument("--limit", type=float, default=0.02, help="largest hold-buffer share of the cell area")
    parser.add_argument("--target", type=float, default=0.56, help="utilization at synthesis")
    parser.add_argument("--tolerance", type=float, default=0.01)
    parser.add_argument("--outline-of", help="layout of record whose outline and free core the layout keeps; "
                        "the utilization is then reported, not held to the target")
    parser.add_argument("--halo", type=float, default=10.0, help="um, where the DEF gives none")
    parser.add_argument("--aspect-min", type=float, default=3.5)
    parser.add_argument("--aspect-max", type=float, default=4.5)
    args = parser.parse_args()
    if args.check == "utilization" and not args.synth:
        parser.error("utilization needs --synth")

    try:
        sizes = lef_sizes()
        failed = {"hold-buffers": hold_buffers, "utilization": utilization, "outline": outline}[args.check](args, sizes)
    except (OSError, Unreadable, StopIteration) as error:
        print(f"FAIL  {args.check} could not run: {error}")
        return 1
    print("FAIL" if failed else "all passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
