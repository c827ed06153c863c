#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""
import argparse
import json
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LEFS = [os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")] + [
    os.path.join(KIT, "sg13g2_sram", "lef", name + ".lef")
    for name in ("RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist")
]
COV, FAC, STV = "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PIN_SIDES = [("snap_", "west"), ("pix_", "east"), ("ahb_", "north"), ("hclk", "north"), ("hresetn", "north"),
             ("irq", "north"), ("clk", "south"), ("rst_n", "south"), ("scan_", "south"), ("test_mode", "south")]
SCAN_FLOPS = ("sg13g2_sdfrbpq_", "sg13g2_sdfrbp_")
REPEATERS = ("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")  # repair may put these on a chain


def lef_sizes(paths):
    sizes, name = {}, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "regions": {}}
    section = None
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die
    rows = [(float(m.group(1)) / units, float(m.group(2)) / units)
            for m in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) ", text, re.M)]
    design["rows"] = rows
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        # END lines carry no semicolon, so they lead the next statement
        while len(words) >= 2 and words[0] == "END":
            section = None
            words = words[2:]
        if len(words) >= 2 and words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "REGIONS", "SPECIALNETS") and words[1].isdigit():
            section = words[0]
            words = words[2:]
        if not words:
            continue
        statement = " ".join(words)
        if section == "COMPONENTS" and words[0] == "-":
            name, master = words[1], words[2]
            place = None
            orient = None
            halo = None
            for i, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    place = (float(words[i + 2]) / units, float(words[i + 3]) / units)
                    orient = words[i + 5]
                if word == "HALO":
                    halo = [float(v) / units for v in words[i + 1:i + 5]]
            design["components"][name] = {"master": master, "place": place, "orient": orient, "halo": halo}
        elif section == "PINS" and words[0] == "-":
            name = words[1]
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
            place = None
            for i, word in enumerate(words):
                if word in ("PLACED", "FIXED"):
                    place = (float(words[i + 2]) / units, float(words[i + 3]) / units)
            net = words[words.index("NET") + 1] if "NET" in words else name
            design["pins"][name] = {"layer": layer, "place": place, "net": net}
        elif section == "NETS" and words[0] == "-":
            name = words[1]
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
            design["nets"][name] = {"connections": connections, "layers": layers}
        elif section == "BLOCKAGES" and words[0] == "-" and words[1] == "PLACEMENT" and "PARTIAL" not in words:
            values = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
            (x0, y0), (x1, y1) = [(float(a) / units, float(b) / units) for a, b in values[:2]]
            design["blockages"].append((x0, y0, x1, y1))
    return design


class Check:
    """Each check has a key; a failing one that the pending list names as check_floorplan.KEY stays open."""

    def __init__(self, pending):
        self.failures = 0
        self.pending = pending

    def __call__(self, key, ok, text):
        if ok:
            print("ok    " + text)
        elif f"check_floorplan.{key}" in self.pending:
            print("open  " + text)
        else:
            print("FAIL  " + text)
            self.failures += 1


def oriented(size, orient):
    width, height = size
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the floorplan stage")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--no-scan", action="store_true", help="for a DEF before the chains are stitched")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    pending = set()
    if os.path.exists(args.pending):
        pending = {line.split()[0] for line in open(args.pending) if line.strip() and not line.startswith("#")}
    check = Check(pending)
    sizes = lef_sizes(LEFS)
    settings = read_settings(args.settings)
    figures = json.load(open(args.floorplan))
    design = read_def(args.def_path)
    components = design["components"]
    x0, y0, x1, y1 = design["die"]
    die_area = (x1 - x0) * (y1 - y0)
    core_x0 = min(x for x, _ in design["rows"])
    core_y0 = min(y for _, y in design["rows"])
    row_height = sizes["sg13g2_inv_1"][1]
    core_y1 = max(y for _, y in design["rows"]) + row_height
    core_x1 = x1 - core_x0

    # outline
    check("die_area", die_area <= 7.0e6, f"die {x1 - x0:.1f} x {y1 - y0:.1f} um, {die_area / 1e6:.3f} mm2, at most 7 mm2")
    aspect = (x1 - x0) / (y1 - y0)
    check("aspect", 3.3 <= aspect <= 4.5, f"aspect ratio {aspect:.2f}, about 4:1")

    # macros, orientations and halos
    halo = float(settings["macro_halo"])
    macros = {name: c for name, c in components.items() if c["master"] in (COV, FAC, STV)}
    counts = {master: sum(1 for c in macros.values() if c["master"] == master) for master in (COV, FAC, STV)}
    check("macro_count", counts == {COV: 8, FAC: 2, STV: 4}, f"macros by master {list(counts.values())}, expected 8, 2 and 4")
    middle = (y0 + y1) / 2
    cov_rows = sorted({round(c["place"][1], 2) for c in macros.values() if c["master"] == COV})
    boxes, outside, turned, unhaloed = [], [], [], []
    for name, c in sorted(macros.items()):
        width, height = oriented(sizes[c["master"]], c["orient"])
        x, y = c["place"]
        boxes.append((x - halo, y - halo, x + width + halo, y + height + halo))
        if not (core_x0 - 1e-3 <= x and x + width <= core_x1 + 1e-3 and core_y0 - 1e-3 <= y and y + height <= core_y1 + 1e-3):
            outside.append(name)
        if c["master"] == COV:
            expected = ["FS", "N", "FS", "N"][cov_rows.index(round(y, 2))]
        else:
            expected = "N" if y + height / 2 > middle else "FS"
        if c["orient"] != expected:
            turned.append(f"{name} {c['orient']} for {expected}")
        if c["halo"] is None or any(abs(h - halo) > 1e-3 for h in c["halo"]):
            unhaloed.append(name)
    check("macro_inside", not outside, f"macros inside the core {outside}")
    check("macro_orientation", not turned, f"macro orientations: rows of the covariance block FS, N, FS, N; north macros N, south FS {turned}")
    check("macro_halo", not unhaloed, f"macro halos of {halo} um on every side {unhaloed}")
    check("covariance_rows", len(cov_rows) == 4, f"covariance block in {len(cov_rows)} rows, expected 4")

    # keep-outs: every halo is a placement blockage and holds no cell
    def covered(box):
        bx0, by0, bx1, by1 = max(box[0], core_x0), max(box[1], core_y0), min(box[2], core_x1), min(box[3], core_y1)
        return any(k[0] <= bx0 + 1e-3 and k[1] <= by0 + 1e-3 and k[2] >= bx1 - 1e-3 and k[3] >= by1 - 1e-3 for k in design["blockages"])
    check("keepout_blockage", all(covered(box) for box in boxes), f"{len(boxes)} macro halos covered by placement blockages")
    intruders = []
    for name, c in components.items():
        if c["master"] not in sizes or c["place"] is None or name in macros:
            continue
        width, height = oriented(sizes[c["master"]], c["orient"])
        cx, cy = c["place"][0] + width / 2, c["place"][1] + height / 2
        if any(b[0] < cx < b[2] and b[1] < cy < b[3] for b in boxes):
            intruders.append(name)
    check("keepout_cells", not intruders, f"{len(intruders)} cells inside macro halos {intruders[:3]}")

    # utilization as the floorplan defines it
    halo_area = 0.0
    for b in boxes:
        halo_area += (min(b[2], core_x1) - max(b[0], core_x0)) * (min(b[3], core_y1) - max(b[1], core_y0))
    free = (core_x1 - core_x0) * (core_y1 - core_y0) - halo_area
    target = float(settings["utilization"])
    synthesized = figures["cell_area_um2"] / free
    check("utilization", abs(synthesized - target) <= 0.01, f"synthesized cell area {figures['cell_area_um2']:.0f} um2 over {free:.0f} um2 free: {100 * synthesized:.1f}%, target {100 * target:.0f}%")
    placed_area = 0.0
    for name, c in components.items():
        if name in macros or c["master"] not in sizes or c["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        width, height = sizes[c["master"]]
        placed_area += width * height
    print(f"note  placed cell area {placed_area:.0f} um2, {100 * placed_area / free:.1f}% of the free core")

    # pin sides and layers
    wrong = []
    for name, pin in design["pins"].items():
        if pin["place"] is None:
            wrong.append(name + " unplaced")
            continue
        px, py = pin["place"]
        side = min((abs(px - x0), "west"), (abs(x1 - px), "east"), (abs(py - y0), "south"), (abs(y1 - py), "north"))[1]
        for prefix, expected in PIN_SIDES:
            if name.startswith(prefix) or name == prefix:
                if side != expected:
                    wrong.append(f"{name} {side}")
                break
        if pin["layer"] not in SIGNAL_LAYERS and pin["net"] not in ("VDD", "VSS"):
            wrong.append(f"{name} on {pin['layer']}")
    check("pins", not wrong, f"pins on their edges and layers {wrong[:5]}")

    # routing layers
    low, high = settings["signal_layers"].split("-")
    check("signal_layers", low in SIGNAL_LAYERS and high in SIGNAL_LAYERS, f"signal layers {settings['signal_layers']} within Metal1 to Metal5")
    high_wires = [n for n, net in design["nets"].items() if net["layers"] - set(SIGNAL_LAYERS) - {"Via1", "Via2", "Via3", "Via4"}]
    check("signal_wires", not high_wires, f"{len(high_wires)} signal nets with wires above Metal5 {high_wires[:3]}")

    if not args.no_scan:
        check_scan(check, design, int(settings["scan_chains"]))

    print(f"{check.failures} failed" if check.failures else "all passed")
    return 1 if check.failures else 0


def check_scan(check, design, chains):
    components = design["components"]
    loads, drivers, port_net, pin_net = {}, {}, {}, {}
    outputs = ("Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO")
    for net, data in design["nets"].items():
        for inst, pin in data["connections"]:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                port_net[pin] = net
            elif pin in outputs:
                drivers[net] = inst
            else:
                loads.setdefault(net, []).append((inst, pin))

    def clock_root(inst):
        net = pin_net.get((inst, "CLK"), pin_net.get((inst, "GATE_N")))
        for _ in range(64):
            ports = [pin for i, pin in design["nets"][net]["connections"] if i == "PIN"]
            if ports or net not in drivers:
                return ports[0] if ports else None
            driver = drivers[net]
            net = pin_net.get((driver, "A"), pin_net.get((driver, "CLK")))
        return None

    def next_element(net, k):
        """The chain's next flop, lockup latch or scan_out[k], searched through repeaters."""
        found, queue, seen = [], [net], set()
        while queue:
            net = queue.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            if any(i == "PIN" and p == f"scan_out[{k}]" for i, p in design["nets"][net]["connections"]):
                found.append(("PORT", None))
            for inst, pin in loads.get(net, []):
                master = components[inst]["master"]
                if (pin == "SCD" and master.startswith(SCAN_FLOPS)) or (pin == "D" and master.startswith("sg13g2_dllrq")):
                    found.append((inst, master))
                elif pin == "A" and master.startswith(REPEATERS):
                    queue.append(pin_net.get((inst, "X"), pin_net.get((inst, "Y"))))
        return found

    lengths = []
    for k in range(chains):
        net = port_net.get(f"scan_in[{k}]")
        order, seen_lockup, ended = [], None, False
        while net is not None and len(order) <= len(components):
            found = next_element(net, k)
            if len(found) != 1:
                break
            inst, master = found[0]
            if inst == "PORT":
                ended = True
                break
            if master.startswith("sg13g2_dllrq"):
                seen_lockup = len(order)
            else:
                order.append(inst)
            net = pin_net.get((inst, "Q"))
        check("scan_chain", ended, f"chain {k} runs from scan_in[{k}] to scan_out[{k}] through {len(order)} flops")
        lengths.append(len(order))
        if order:
            check("scan_end", ".meta$" not in order[-1], f"chain {k} ends on {order[-1]}, not a synchronizer's first stage")
        if k == chains - 1:
            check("scan_lockup", seen_lockup is not None and seen_lockup > 0, f"chain {k} has a lockup latch after {seen_lockup} flops")
            if seen_lockup:
                heads = {clock_root(inst) for inst in order[:seen_lockup]}
                tails = {clock_root(inst) for inst in order[seen_lockup:seen_lockup + 50]}
                check("scan_fabric_head", heads == {"hclk"} and tails == {"clk"}, f"chain {k} heads on {sorted(heads)}, continues on {sorted(tails)}")
    if lengths:
        check("scan_balance", max(lengths) - min(lengths) <= 1, f"chains balanced within one flop: {min(lengths)} to {max(lengths)}")


if __name__ == "__main__":
    sys.exit(main())
