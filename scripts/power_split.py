#!/usr/bin/env python3
"""Power split of one revision: the sign-off command's power figures of each window (the whole
workload and its phases), and its power/instances.tsv summed by unit and by cell class.

Cells that synthesis left without a hierarchical name (combinational cells, repair and hold
buffers) are given to the unit whose named cells their outputs reach: the unit of each named
sink counts once, unnamed sinks pass on their own unit, and the most frequent unit wins (ties
by name). Clock tree buffers are a row of their own, as are the spare clusters; a cell that
reaches no named cell (an output port's driver) is 'ports'.

Every input is required: a missing report, figure or instance file, or a line of
instances.tsv that does not parse, ends the script with an error.
"""
import argparse
import collections
import json
import os
import re
import sys

GROUPS = ["internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def unit_of_name(name):
    """The unit of a hierarchical instance name, or None for an unnamed cell."""
    name = name.lstrip("\\")
    if name.startswith("clkbuf_") or name.startswith("clkload"):
        return "clock tree"
    if name.startswith("spare_"):
        return "spares"
    if "." not in name:
        return None
    first, rest = name.split(".", 1)
    if first.startswith("g_lane["):
        return "solve_lane x6"
    if first.startswith("g_acc["):
        return "acc_lane x4"
    if first == "u_chol_unit":
        second = rest.split(".", 1)[0]
        if second.startswith("memory"):
            return "chol_unit factor memories"
        if second == "u_rsqrt":
            return "rsqrt_unit"
        return "chol_unit engine"
    if first == "u_steer_mem":
        return "steer_mem"
    return first[2:] if first.startswith("u_") else first


def cell_class(cell):
    if cell.startswith("RM_IHPSG13"):
        return "SRAM macros"
    if "slgcp" in cell:
        return "clock gates"
    if "dfrbp" in cell or "sdfr" in cell or "dfrb" in cell or "sdfb" in cell:
        return "flops"
    if "dll" in cell or "dlh" in cell:
        return "latches"
    if cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap") or "tiehi" in cell or "tielo" in cell:
        return "fill, decap, ties"
    return "combinational and buffers"


def read_netlist(path):
    """Instance -> (cell, output nets, input nets); net -> sinks."""
    text = open(path).read()
    inst_re = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    pin_re = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)")
    cells = {}
    sinks = collections.defaultdict(list)
    for m in inst_re.finditer(text):
        cell, inst, body = m.group(1), m.group(2).strip(), m.group(3)
        outs, ins = [], []
        for pm in pin_re.finditer(body):
            pin, net = pm.group(1), pm.group(2).strip()
            (outs if pin in OUTPUT_PINS or pin.startswith("A_DOUT") or pin.startswith("B_DOUT") else ins).append(net)
        name = inst.lstrip("\\")
        cells[name] = (cell, outs)
        for net in ins:
            sinks[net].append(name)
    if not cells:
        sys.exit(f"power_split: no cell instances read from {path}")
    return cells, sinks


def attribute(cells, sinks):
    unit = {}
    for name in cells:
        u = unit_of_name(name)
        if u is not None:
            unit[name] = u
    state = {}
    sys.setrecursionlimit(1000000)

    def resolve(name):
        if name in unit:
            return unit[name]
        if state.get(name) == "busy":
            return None
        state[name] = "busy"
        count = collections.Counter()
        for net in cells[name][1]:
            for s in sinks.get(net, []):
                u = resolve(s)
                if u is not None:
                    count[u] += 1
        u = min(count, key=lambda k: (-count[k], k)) if count else "ports"
        unit[name] = u
        state[name] = "done"
        return u

    for name in cells:
        resolve(name)
    return unit


def read_instances(path, unit, cells):
    if not os.path.exists(path):
        sys.exit(f"power_split: {path} is missing")
    by_unit = collections.Counter()
    by_class = collections.Counter()
    unknown = 0
    with open(path) as f:
        header = f.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_split: unexpected header in {path}: {header}")
        for n, line in enumerate(f, 2):
            parts = line.rstrip("\n").split("\t")
            if len(parts) < 6:
                sys.exit(f"power_split: {path} line {n} does not parse: {line!r}")
            inst, cell = parts[0].lstrip("\\"), parts[1]
            total = float(parts[5])
            u = unit.get(inst)
            if u is None:
                u = unit_of_name(inst)
            if u is None:
                if total > 0:
                    unknown += 1
                u = "not in the netlist"
            by_unit[u] += total * 1000.0
            by_class[cell_class(cell)] += total * 1000.0
    return by_unit, by_class, unknown


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--name", required=True)
    ap.add_argument("--out", required=True)
    ap.add_argument("--netlist", required=True)
    ap.add_argument("--phases", nargs="+", required=True)
    ap.add_argument("--json", help="write the figures here too")
    a = ap.parse_args()

    cells, sinks = read_netlist(a.netlist)
    unit = attribute(cells, sinks)
    result = {}
    for phase in a.phases:
        folder = os.path.join(a.out, f"{a.name}_{phase}")
        rep = os.path.join(folder, "report.json")
        if not os.path.exists(rep):
            sys.exit(f"power_split: {rep} is missing")
        figures = json.load(open(rep))["figures"]
        need = ["power_mw", "workload_ns", "workload_energy_nj"] + [g + "_power_mw" for g in GROUPS]
        missing = [k for k in need if figures.get(k) is None]
        if missing:
            sys.exit(f"power_split: {rep} has no {', '.join(missing)}")
        by_unit, by_class, unknown = read_instances(os.path.join(folder, "power", "instances.tsv"), unit, cells)
        result[phase] = {"figures": {k: figures[k] for k in need}, "units": dict(by_unit),
                         "classes": dict(by_class), "unknown_instances": unknown}

    phases = a.phases
    w = 12
    print(f"power split of {a.name}: mW averaged over each window (energy in uJ)")
    print(f"{'':34}" + "".join(f"{p:>{w}}" for p in phases))
    print(f"{'window, us':34}" + "".join(f"{result[p]['figures']['workload_ns'] / 1000:{w}.1f}" for p in phases))
    print(f"{'energy, uJ':34}" + "".join(f"{result[p]['figures']['workload_energy_nj'] / 1000:{w}.2f}" for p in phases))
    print(f"{'power_mw':34}" + "".join(f"{result[p]['figures']['power_mw']:{w}.2f}" for p in phases))
    for g in GROUPS:
        print(f"{g:34}" + "".join(f"{result[p]['figures'][g + '_power_mw']:{w}.2f}" for p in phases))
    print()
    print("by unit (instances.tsv; unnamed cells given to the unit that their outputs reach)")
    units = sorted(result[phases[0]]["units"], key=lambda u: -result[phases[0]]["units"][u])
    for u in units:
        print(f"{u:34}" + "".join(f"{result[p]['units'].get(u, 0.0):{w}.2f}" for p in phases))
    print(f"{'sum':34}" + "".join(f"{sum(result[p]['units'].values()):{w}.2f}" for p in phases))
    print()
    print("by cell class")
    classes = sorted(result[phases[0]]["classes"], key=lambda u: -result[phases[0]]["classes"][u])
    for c in classes:
        print(f"{c:34}" + "".join(f"{result[p]['classes'].get(c, 0.0):{w}.2f}" for p in phases))
    for p in phases:
        if result[p]["unknown_instances"]:
            print(f"note: {p}: {result[p]['unknown_instances']} instances with power are not in the netlist")
    if a.json:
        json.dump(result, open(a.json, "w"), indent=1)


if __name__ == "__main__":
    main()
