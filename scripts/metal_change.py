#!/usr/bin/env python3
"""Applies a change file to a routed layout of record with spare cells and new Metal1 to Metal4 wiring alone.

    metal_change.py --def build/flow/final.def --change change/err_irq.txt --revision base --work DIR --output OUT.def
"""
import argparse
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_def import (CHANGE_LAYERS, FROZEN_LAYERS, Def, Lef, element_layers, element_shapes, lef_files, plain,
                        segment_length, view)

TRANSITION_LIMIT = {"base": 1.2, "eco": 0.75}
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
# drive-1 spare gates may only drive pins of their own cluster
LONG_RUN_ROLES = ("flop", "buf", "inv_0", "inv_1")
# sign-off's extraction reads about 0.2 fF/um on Metal2 to Metal4 (the platform's 0.183 fF/um scaled
# by 1.12); the estimate adds a quarter for detours and coupling until the routed net is extracted
WIRE_PF_PER_UM = 0.000183 * 1.12 * 1.25
# the routing window reaches this far past the pins and taps that the change joins, and held wiring
# this much further again, so that every shape within spacing reach of the new wires is seen
WINDOW_MARGIN = 10000
CONTEXT_MARGIN = 5000
ATTEMPTS = 4


def fail(message):
    raise SystemExit(f"metal change: {message}")


def run(command, log, env=None):
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, env=env)
    if status != 0:
        with open(log) as handle:
            tail = handle.readlines()[-15:]
        fail(f"{' '.join(command)} failed, see {log}:\n" + "".join(tail))


# change file

class Change:
    """A line 'roles ROLE ...' names the spare roles of one cluster. Every other line joins a pin to a net:
    'PIN new NAME' to a new net, 'PIN OTHER_PIN' to the net that OTHER_PIN is on in the layout of record.
    A pin is ROLE/PIN for a spare or INSTANCE/PIN for a cell of the layout, and leaves its old net."""

    def __init__(self, path):
        self.roles = []
        self.joins = []
        with open(path) as handle:
            for number, raw in enumerate(handle, 1):
                words = raw.split("#", 1)[0].split()
                if not words:
                    continue
                if words[0] == "roles":
                    self.roles += words[1:]
                elif len(words) == 3 and words[1] == "new":
                    self.joins.append((words[0], ("new", words[2]), number))
                elif len(words) == 2 and "/" in words[1]:
                    self.joins.append((words[0], ("pin", words[1]), number))
                else:
                    fail(f"{path}:{number}: expected 'PIN new NET' or 'PIN OTHER_PIN'")
        if not self.roles:
            fail(f"{path}: no 'roles' line")


def split_pin(reference):
    inst, _, pin = reference.rpartition("/")
    return inst, pin


# liberty

class Liberty:
    """Input capacitance and output transition tables of the cells that the change meets."""

    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.cells = {}

    def cell(self, name):
        if name not in self.cells:
            start = self.text.find(f"cell ({name})")
            if start < 0:
                start = self.text.find(f'cell ("{name}")')
            if start < 0:
                fail(f"cell {name} is not in the Liberty")
            body = self._group(start)
            pins = {}
            for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                # a scan flop repeats its pins, without timing, in its test_cell group
                if match.group(1) in pins:
                    continue
                pin_body = self._group_in(body, match.start())
                capacitance = re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)", pin_body)
                tables = []
                for table in re.finditer(r"\b(rise|fall)_transition\s*\([^)]*\)\s*\{", pin_body):
                    table_body = self._group_in(pin_body, table.start())
                    index_1 = [float(v) for v in re.search(r"index_1\s*\(\s*\"([^\"]*)\"", table_body).group(1).split(",")]
                    index_2 = [float(v) for v in re.search(r"index_2\s*\(\s*\"([^\"]*)\"", table_body).group(1).split(",")]
                    rows = re.search(r"values\s*\((.*?)\)\s*;", table_body, re.S).group(1)
                    values = [[float(v) for v in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", rows)]
                    tables.append((index_1, index_2, values))
                pins[match.group(1)] = (float(capacitance.group(1)) if capacitance else 0.0, tables)
            self.cells[name] = pins
        return self.cells[name]

    def _group(self, start):
        return self._group_in(self.text, start)

    @staticmethod
    def _group_in(text, start):
        opening = text.index("{", start)
        depth = 0
        for position in range(opening, len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    return text[opening:position + 1]
        raise ValueError("unbalanced Liberty group")

    def input_capacitance(self, cell, pin):
        return self.cell(cell)[pin][0]

    def transition(self, cell, pin, input_slew, load):
        tables = self.cell(cell)[pin][1]
        if not tables:
            fail(f"{cell}/{pin} has no transition table")
        return max(interpolate(table, input_slew, load) for table in tables)


def interpolate(table, x, y):
    """Bilinear look-up, extrapolated from the last two points past either edge."""
    index_1, index_2, values = table

    def bracket(axis, value):
        for position in range(len(axis) - 2):
            if value < axis[position + 1]:
                return position
        return len(axis) - 2

    i = bracket(index_1, x)
    j = bracket(index_2, y)
    tx = (x - index_1[i]) / (index_1[i + 1] - index_1[i])
    ty = (y - index_2[j]) / (index_2[j + 1] - index_2[j])
    low = values[i][j] + (values[i][j + 1] - values[i][j]) * ty
    high = values[i + 1][j] + (values[i + 1][j + 1] - values[i + 1][j]) * ty
    return low + (high - low) * tx


# geometry helpers

def box_distance(point, box):
    x, y = point
    dx = max(box[0] - x, 0, x - box[2])
    dy = max(box[1] - y, 0, y - box[3])
    return dx + dy


def center(box):
    return ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def merge(boxes):
    boxes = list(boxes)
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def clip(box, window):
    return (max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3]))


def inside(box, window):
    return box[0] >= window[0] and box[1] >= window[1] and box[2] <= window[2] and box[3] <= window[3]


def intersects(box, window):
    return box[0] < window[2] and window[0] < box[2] and box[1] < window[3] and window[1] < box[3]


# the plan of one cluster

class Plan:
    def __init__(self, layout, lef, change, pin_net, cluster, members):
        self.cluster = cluster
        self.members = members
        self.layout = layout
        self.lef = lef
        self.joins = []
        for reference, target, number in change.joins:
            inst, pin = self.resolve(reference, change, number)
            if target[0] == "new":
                key = ("new", target[1])
            else:
                other = self.resolve(target[1], change, number)
                net = pin_net.get(other)
                if net is None:
                    fail(f"line {number}: {target[1]} is on no net")
                key = ("net", net)
            self.joins.append((inst, pin, key))

        self.final = {}
        self.lost = {}
        self.gained = {}
        moved = set()
        for inst, pin, key in self.joins:
            if (inst, pin) in moved:
                fail(f"{plain(inst)}/{pin} is joined twice")
            moved.add((inst, pin))
            old = pin_net.get((inst, pin))
            if key == ("net", old):
                continue
            if old is not None:
                self.lost.setdefault(old, []).append((inst, pin))
            self.gained.setdefault(key, []).append((inst, pin))
        for key in set(self.gained) | {("net", name) for name in self.lost}:
            if key[0] == "net":
                kept = [c for c in layout.net(key[1]).connections if c not in self.lost.get(key[1], [])]
            else:
                kept = []
            self.final[key] = kept + self.gained.get(key, [])

        self.new_nets = sorted(key[1] for key in self.final if key[0] == "new")
        self.reroute = sorted(self.lost)
        self.branch = sorted(key[1] for key in self.gained if key[0] == "net" and key[1] not in self.lost)
        for name in self.new_nets:
            if name in layout.net_blocks:
                fail(f"new net {name} already exists in the layout")

    def resolve(self, reference, change, number):
        inst, pin = split_pin(reference)
        if inst in change.roles:
            if inst not in self.members:
                fail(f"line {number}: cluster {self.cluster} has no {inst}")
            inst = self.members[inst]
        else:
            matches = [name for name in (inst, inst.replace("[", "\\[").replace("]", "\\]")) if name in self.layout.components]
            if not matches:
                fail(f"line {number}: no instance {inst}")
            inst = matches[0]
        master = self.layout.components[inst][0]
        if pin not in self.lef.pins.get(master, {}):
            fail(f"line {number}: {master} has no pin {pin}")
        return inst, pin

    def direction(self, inst, pin):
        if inst == "PIN":
            return "INPUT"
        return self.lef.directions[self.layout.components[inst][0]].get(pin, "INPUT")

    def driver(self, connections):
        return [c for c in connections if c[0] == "PIN" or self.direction(*c) == "OUTPUT"]

    def pin_point(self, inst, pin):
        boxes = [box for _, box in self.layout.pin_boxes(self.lef, inst, pin)]
        return center(merge(boxes))


def clusters(layout):
    found = {}
    for name in layout.components:
        match = SPARE.match(name)
        if match:
            found.setdefault(match.group(1), {})[match.group(2)] = name
    return found


def role_free(layout, lef, pin_net, cluster, role, inst):
    """A spare is free while its inputs sit on its cluster's tie nets and its outputs are open."""
    master = layout.components[inst][0]
    for pin, direction in lef.directions[master].items():
        net = pin_net.get((inst, pin))
        if role == "flop":
            if pin == "D" and not (net or "").startswith(f"spare_{cluster}_tie"):
                return False
            continue
        if direction == "OUTPUT" and net is not None:
            return False
        if direction == "INPUT" and net is not None and not net.startswith(f"spare_{cluster}_tie"):
            return False
    return True


def wiring_shapes(layout, lef, net, layers):
    shapes = []
    for element in layout.net(net).elements:
        for layer, box in element_shapes(lef, element):
            if layer in layers:
                shapes.append((layer, box))
    return shapes


def evaluate(plan, layout, lef, liberty, wiring, drivers, limit):
    """Distance from the cluster to what it joins, the tapped drivers' estimated slew, and the rule on drive-1 spares."""
    plan.cost = 0
    plan.reach = {}
    plan.faults = []
    plan.estimates = []
    for key, pins in plan.gained.items():
        for inst, pin in pins:
            point = plan.pin_point(inst, pin)
            if key[0] == "net" and key[1] in plan.branch and wiring.get(key[1]):
                targets = [box for _, box in wiring[key[1]]]
            else:
                targets = [box for c in plan.final[key] if c != (inst, pin) and c[0] != "PIN"
                           for _, box in layout.pin_boxes(lef, *c)]
            if targets:
                distance = min(box_distance(point, box) for box in targets)
                plan.cost += distance
                plan.reach.setdefault(key, []).append(distance)

    for key, pins in plan.gained.items():
        if key[0] != "net":
            continue
        name = key[1]
        if name not in drivers:
            plan.faults.append(f"{plain(name)}: no driver in the layout of record")
            continue
        driver_pin, cell, input_slew, slew, capacitance = drivers[name]
        added = sum(liberty.input_capacitance(layout.components[inst][0], pin) for inst, pin in pins)
        added += sum(plan.reach.get(key, [])) / layout.units * WIRE_PF_PER_UM
        new_slew = liberty.transition(cell, driver_pin.rsplit("/", 1)[1], input_slew, capacitance + added)
        plan.estimates.append((name, driver_pin, cell, slew, new_slew, capacitance, added))
        if new_slew > limit:
            plan.faults.append(f"{plain(name)}: {plain(driver_pin)} would reach {new_slew:.3f} ns against {limit} ns")

    for key, pins in plan.gained.items():
        if key[0] == "net" and len(plan.driver(plan.final[key])) > 1:
            plan.faults.append(f"{plain(key[1])}: would have {len(plan.driver(plan.final[key]))} drivers")

    for name in plan.new_nets:
        connections = plan.final[("new", name)]
        driver = plan.driver(connections)
        if len(driver) != 1:
            plan.faults.append(f"{name}: {len(driver)} drivers")
            continue
        match = SPARE.match(driver[0][0])
        outside = [c for c in connections if not c[0].startswith(f"spare_{plan.cluster}_")]
        if match and match.group(2) not in LONG_RUN_ROLES and outside:
            plan.faults.append(f"{name}: drive-1 spare {match.group(2)} would leave its cluster for {plain(outside[0][0])}")


# main

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout of record")
    parser.add_argument("--change", required=True)
    parser.add_argument("--revision", choices=sorted(TRANSITION_LIMIT), required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()
    limit = TRANSITION_LIMIT[args.revision]
    os.makedirs(args.work, exist_ok=True)
    report = []

    lef = Lef(lef_files())
    layout = Def(args.def_file)
    change = Change(args.change)
    pin_net = layout.pin_net()
    liberty = Liberty(view("lib", "sg13g2_stdcell_slow_1p08V_125C.lib"))
    spare_clusters = clusters(layout)
    if not spare_clusters:
        fail(f"{args.def_file} holds no spare_ cells")

    # clusters with every role free
    candidates = []
    for cluster, members in sorted(spare_clusters.items()):
        if all(role in members and role_free(layout, lef, pin_net, cluster, role, members[role]) for role in change.roles):
            candidates.append(Plan(layout, lef, change, pin_net, cluster, members))
    if not candidates:
        fail(f"no cluster has {' '.join(change.roles)} free")
    print(f"metal change: {len(candidates)} of {len(spare_clusters)} clusters have {' '.join(change.roles)} free")

    # drivers of the tapped nets in the layout of record, with sign-off's parasitics
    tapped = sorted({name for plan in candidates for name in plan.branch + plan.reroute if plan.gained.get(("net", name))})
    record_dir = os.path.join(args.work, "record")
    os.makedirs(record_dir, exist_ok=True)
    drivers_file = os.path.join(record_dir, "drivers.tsv")
    tapped_file = os.path.join(record_dir, "tapped.txt")
    previous = open(tapped_file).read().split() if os.path.exists(tapped_file) else None
    outputs = [drivers_file, os.path.join(record_dir, "figures_fast.txt")]
    fresh = all(os.path.exists(path) and os.path.getmtime(path) > os.path.getmtime(args.def_file) for path in outputs)
    if previous != tapped or not fresh:
        with open(tapped_file, "w") as handle:
            handle.write("".join(f"{name}\n" for name in tapped))
        timing(args.def_file, args.revision, record_dir, args.threads)
    drivers = {}
    with open(drivers_file) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 6:
                drivers[fields[0]] = (fields[1], fields[2], float(fields[3]), float(fields[4]), float(fields[5]))

    # each candidate: distance to every existing net or pin it must reach, and the tapped drivers' slew
    wiring = {name: wiring_shapes(layout, lef, name, CHANGE_LAYERS) for name in tapped}
    ranked = []
    for plan in candidates:
        evaluate(plan, layout, lef, liberty, wiring, drivers, limit)
        ranked.append(plan)
    ranked.sort(key=lambda plan: (bool(plan.faults), plan.cost))
    passing = [plan for plan in ranked if not plan.faults]
    if not passing:
        fail("no cluster passes:\n  " + "\n  ".join(ranked[0].faults))

    # the nearest clusters in turn, until one routes without a violation
    # a spare pin can lie under a held wire that leaves it no via, which only the router finds
    attempts = []
    for plan in passing[:ATTEMPTS]:
        lines = [f"cluster spare_{plan.cluster}, {plan.cost / layout.units:.1f} um to the pins and wiring it joins"]
        for name, driver_pin, cell, slew, new_slew, capacitance, added in plan.estimates:
            lines.append(f"tap {plain(name)}: {plain(driver_pin)} ({cell}) {capacitance * 1000:.1f} fF + {added * 1000:.1f} fF, "
                         f"transition {slew:.3f} -> {new_slew:.3f} ns (estimate), limit {limit} ns")
        print("\n".join(f"metal change: {line}" for line in lines))
        report += lines
        frozen = [(name, layers) for name in plan.reroute for element in layout.net(name).elements
                  for layers in [element_layers(lef, element) & FROZEN_LAYERS] if layers]
        if frozen:
            fail(f"{plain(frozen[0][0])} loses a pin, and its wiring holds {sorted(frozen[0][1])[0]}, which the change may not remove")
        attempt = os.path.join(args.work, f"spare_{plan.cluster}")
        os.makedirs(attempt, exist_ok=True)
        window, branch_names, routed, violations = route(layout, lef, plan, wiring, attempt, args.threads)
        report.append(f"window {' '.join(f'{value / layout.units:.2f}' for value in window)} um, {violations} routing violations")
        print(f"metal change: {report[-1]}")
        if violations == 0:
            break
        attempts.append(plan.cluster)
    else:
        fail(f"no cluster routed without violations (tried {', '.join('spare_' + c for c in attempts)})")

    # splice the new wiring into the layout of record
    routed_layout = Def(routed)
    blocks = {}
    lengths = {}
    for name in plan.reroute:
        blocks[name], lengths[name] = net_text(layout, lef, routed_layout, name, plan.final[("net", name)], None)
    for name in plan.branch:
        blocks[name], lengths[name] = net_text(layout, lef, routed_layout, name, plan.final[("net", name)], branch_names[name])
    added = []
    for name in plan.new_nets:
        text, lengths[name] = net_text(layout, lef, routed_layout, name, plan.final[("new", name)], None)
        added.append(text)
    write_changed(layout, blocks, added, args.output)

    with open(os.path.join(args.work, "touched.txt"), "w") as handle:
        handle.write("net\tkind\tkept_um\tnew_um\n")
        for name in sorted(lengths):
            kind = "new" if name in plan.new_nets else "branch" if name in plan.branch else "rerouted"
            kept, new = lengths[name]
            handle.write(f"{plain(name)}\t{kind}\t{kept / layout.units:.2f}\t{new / layout.units:.2f}\n")
    with open(os.path.join(args.work, "window.txt"), "w") as handle:
        handle.write(" ".join(str(value) for value in window) + "\n")

    # the changed layout timed as the layout of record was, and every touched driver held to the limit
    changed_dir = os.path.join(args.work, "changed")
    os.makedirs(changed_dir, exist_ok=True)
    with open(os.path.join(changed_dir, "tapped.txt"), "w") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(lengths)))
    timing(args.output, args.revision, changed_dir, args.threads)
    table = ["figure\tcorner\trecord\tchanged"]
    for corner, keys in (("slow", ("setup_wns", "hold_wns", "worst_transition")), ("fast", ("hold_wns",))):
        figures = [read_figures(os.path.join(folder, f"figures_{corner}.txt")) for folder in (record_dir, changed_dir)]
        for key in keys:
            table.append(f"{key}\t{corner}\t{figures[0][key]}\t{figures[1][key]}")
    table.append("")
    table.append("net\tdriver\trecord_ns\tchanged_ns\tcapacitance_ff")
    faults = []
    with open(os.path.join(changed_dir, "drivers.tsv")) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                final = plan.final.get(("net", fields[0])) or plan.final.get(("new", fields[0])) or []
                if len(final) > 1:
                    faults.append(f"{plain(fields[0])}: {' '.join(fields[1:])}")
                continue
            name, driver_pin, _, _, slew, capacitance = fields
            before = f"{drivers[name][3]:.3f}" if name in drivers else "-"
            table.append(f"{plain(name)}\t{plain(driver_pin)}\t{before}\t{float(slew):.3f}\t{float(capacitance) * 1000:.1f}")
            if float(slew) > limit:
                faults.append(f"{plain(name)}: {plain(driver_pin)} reaches {float(slew):.3f} ns against {limit} ns")
    with open(os.path.join(args.work, "timing.txt"), "w") as handle:
        handle.write("\n".join(table) + "\n")
    print("\n".join(table))
    report += [f"fault: {fault}" for fault in faults]
    with open(os.path.join(args.work, "change.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    if faults:
        os.remove(args.output)
        fail("the changed layout misses its transition limit:\n  " + "\n  ".join(faults))
    print(f"metal change: wrote {args.output}")


def timing(def_file, revision, folder, threads):
    """Both corners of one layout, in sessions of their own, since each loads its own Liberty and parasitics."""
    for corner in ("slow", "fast"):
        env = dict(os.environ, CHANGE_DEF=os.path.abspath(def_file), CHANGE_REVISION=revision, CHANGE_WORK=folder,
                   CHANGE_CORNER=corner)
        run(["openroad", "-no_splash", "-threads", str(threads), "-exit", "scripts/metal_change_timing.tcl"],
            os.path.join(folder, f"timing_{corner}.log"), env)


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            figures[words[0]] = " ".join(words[1:])
    return figures


def route(layout, lef, plan, wiring, folder, threads):
    """Routes one plan in a scratch layout of the window around it; returns the window, the branch nets'
    names, the routed scratch DEF and the router's violation count."""
    boxes = [layout.component_box(lef, inst) for inst in plan.members.values()]
    for key, connections in plan.final.items():
        if key[0] == "net" and key[1] in plan.branch:
            continue
        boxes += [layout.component_box(lef, inst) for inst, _ in connections if inst != "PIN"]
    for name in plan.branch:
        for connection in plan.gained[("net", name)]:
            point = plan.pin_point(*connection)
            nearest = min((box for _, box in wiring[name]), key=lambda box: box_distance(point, box), default=None)
            if nearest is not None:
                near = (max(nearest[0], min(point[0], nearest[2])), max(nearest[1], min(point[1], nearest[3])))
                boxes.append((near[0], near[1], near[0], near[1]))
    window = grow(merge(boxes), WINDOW_MARGIN)
    context = grow(window, CONTEXT_MARGIN)

    scratch = os.path.join(folder, "scratch.def")
    branch_names = write_scratch(layout, lef, plan, window, context, scratch)
    routed = os.path.join(folder, "scratch_routed.def")
    nets = plan.new_nets + [name for name in plan.reroute if len(plan.final[("net", name)]) > 1] + list(branch_names.values())
    env = dict(os.environ, CHANGE_SCRATCH=scratch, CHANGE_ROUTED=routed, CHANGE_WORK=folder, CHANGE_NETS=" ".join(nets))
    run(["openroad", "-no_splash", "-threads", str(threads), "-exit", "scripts/metal_change_route.tcl"],
        os.path.join(folder, "route.log"), env)
    with open(os.path.join(folder, "scratch_drc.rpt")) as handle:
        violations = handle.read().count("violation type")
    return window, branch_names, routed, violations


def held_wiring(layout, lef, name, context, window=None):
    """Special wiring of one held net inside the context box: its segments and patches as rectangles, its vias.
    With a window, what lies in it is left out (a branch net's target there stands for it)."""
    rectangles = []
    vias = []
    for element in layout.net(name).elements:
        shapes = element_shapes(lef, element)
        if window is not None and any(intersects(box, window) for _, box in shapes):
            continue
        if element[0] == "via":
            if all(inside(box, context) for _, box in shapes):
                vias.append(element)
            continue
        for layer, box in shapes:
            if not intersects(box, context):
                continue
            box = clip(box, context)
            # the router reads an undirected rectangle as a path and needs one even side
            if (box[2] - box[0]) % 2 and (box[3] - box[1]) % 2:
                box = (box[0], box[1], box[2] + 1, box[3])
            rectangles.append((layer, box))
    return rectangles, vias


def write_scratch(layout, lef, plan, window, context, path):
    """A copy of the layout with the cells near the change, every other net's wiring there held as special wiring,
    and the nets to route; a gain-only net is routed as a branch net whose pin is the old net's metal in the window."""
    lines = layout.lines
    out = []
    first_section = min(start for start, _ in layout.sections.values())
    for line in lines[:first_section]:
        if line.startswith("ROW ") or line.startswith("GCELLGRID"):
            continue
        out.append(line)
    for section in ("VIAS", "NONDEFAULTRULES"):
        if section in layout.sections:
            start, end = layout.sections[section]
            out += lines[start:end + 1]

    components = [name for name in layout.components if intersects(layout.component_box(lef, name), context)]
    component_set = set(components)
    out.append(f"COMPONENTS {len(components)} ;\n")
    out += [layout.component_lines[name] for name in components]
    out.append("END COMPONENTS\n")

    routed = set(plan.reroute) | set(plan.branch)
    branch_names = {name: f"change_branch_{index}" for index, name in enumerate(plan.branch)}
    pins = []
    blockages = []
    for name, branch in branch_names.items():
        targets = []
        for element in layout.net(name).elements:
            for layer, box in element_shapes(lef, element):
                if not intersects(box, window):
                    continue
                if lef.layer_types.get(layer) == "CUT":
                    blockages.append((layer, box))
                elif layer in CHANGE_LAYERS:
                    targets.append((layer, clip(box, window)))
        if not targets:
            fail(f"{plain(name)} has no Metal1 to Metal4 wiring in the window")
        shapes = " ".join(f"+ LAYER {layer} ( {b[0]} {b[1]} ) ( {b[2]} {b[3]} )" for layer, b in targets)
        pins.append(f"    - {branch}_target + NET {branch} + DIRECTION INPUT + USE SIGNAL\n      + PORT {shapes} + FIXED ( 0 0 ) N ;\n")
    for name in layout.pin_blocks:
        text = layout.block_text(layout.pin_blocks, name)
        net = re.search(r"\+ NET (\S+)", text).group(1)
        if net in routed:
            fail(f"{plain(net)} reaches the block pin {name}, which the change does not handle")
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        if placed and intersects(grow((int(placed.group(1)), int(placed.group(2))) * 2, 5000), context):
            pins.append(text)
    out.append(f"PINS {len(pins)} ;\n")
    out += pins
    out.append("END PINS\n")

    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", "".join(lines[:first_section]))
    die = tuple(int(value) for value in die.groups())
    ring = [(die[0], die[1], die[2], window[1]), (die[0], window[3], die[2], die[3]),
            (die[0], window[1], window[0], window[3]), (window[2], window[1], die[2], window[3])]
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4"):
        for box in ring:
            if box[2] > box[0] and box[3] > box[1]:
                blockages.append((layer, box))
    out.append(f"BLOCKAGES {len(blockages)} ;\n")
    out += [f"    - LAYER {layer} RECT ( {b[0]} {b[1]} ) ( {b[2]} {b[3]} ) ;\n" for layer, b in blockages]
    out.append("END BLOCKAGES\n")

    special = []
    for name in layout.special_blocks:
        special.append(layout.block_text(layout.special_blocks, name))
    for name in layout.net_blocks:
        if name in plan.reroute:
            continue
        window_cut = window if name in plan.branch else None
        rectangles, vias = held_wiring(layout, lef, name, context, window_cut)
        connections = [(inst, pin) for inst, pin in layout.net(name).connections if inst == "PIN" or inst in component_set]
        if not (rectangles or vias or connections):
            continue
        text = f"    - {name} {' '.join(f'( {inst} {pin} )' for inst, pin in connections)} + USE SIGNAL\n"
        statements = [f"+ RECT {layer} ( {b[0]} {b[1]} ) ( {b[2]} {b[3]} )" for layer, b in rectangles]
        for index, (_, via, (x, y)) in enumerate(vias):
            bottom = [layer for layer in lef.layer_order if layer in lef.via_layers(via)][0]
            statements.append(f"{'+ ROUTED' if index == 0 else 'NEW'} {bottom} 0 ( {x} {y} ) {via}")
        text += "".join(f"      {statement}\n" for statement in statements) + "      ;\n"
        special.append(text)
    out.append(f"SPECIALNETS {len(special)} ;\n")
    out += special
    out.append("END SPECIALNETS\n")

    nets = []
    for name in plan.reroute:
        connections = plan.final[("net", name)]
        if len(connections) > 1:
            nets.append((name, connections))
    for name in plan.branch:
        nets.append((branch_names[name], plan.gained[("net", name)] + [("PIN", f"{branch_names[name]}_target")]))
    for name in plan.new_nets:
        nets.append((name, plan.final[("new", name)]))
    out.append(f"NETS {len(nets)} ;\n")
    for name, connections in nets:
        for inst, _ in connections:
            if inst != "PIN" and inst not in component_set:
                fail(f"{plain(inst)} lies outside the routing window")
        out.append(f"    - {name} {' '.join(f'( {inst} {pin} )' for inst, pin in connections)} + USE SIGNAL ;\n")
    out.append("END NETS\nEND DESIGN\n")
    with open(path, "w") as handle:
        handle.writelines(out)
    return branch_names


def net_text(layout, lef, routed_layout, name, connections, branch):
    """The DEF text of one touched net: its connections, the old wiring it keeps, and its new wiring;
    with the kept and the new wire length."""
    wiring = []
    kept = new_length = 0
    old = layout.net(name) if name in layout.net_blocks else None
    if branch is not None:
        wiring.append(old.wiring_text.strip())
        kept = sum(segment_length(e) for e in old.elements if e[0] == "segment")
    source = branch if branch is not None else name
    if source in routed_layout.net_blocks:
        new = routed_layout.net(source)
        if new.wiring_text.strip():
            wiring.append(new.wiring_text.strip())
            if branch is not None:
                wiring.extend(junctions(lef, old.elements, new.elements, name))
            new_length = sum(segment_length(e) for e in new.elements if e[0] == "segment")
            for element in new.elements:
                outside = element_layers(lef, element) - CHANGE_LAYERS
                if outside:
                    fail(f"new wiring of {plain(name)} uses {sorted(outside)[0]}")
    elif len(connections) > 1:
        fail(f"{plain(name)} was not routed")
    options = old.options if old else ["+", "USE", "SIGNAL"]
    text = f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in connections) + " " + " ".join(options)
    text = text.rstrip() + "\n"
    if wiring:
        text += "      + ROUTED " + "\n      NEW ".join(wiring) + " ;\n"
    else:
        text = text.rstrip() + " ;\n"
    return text, (kept, new_length)


def element_points(lef, element):
    """The (layer, x, y) points at which an element joins others, as the extractor reads a net's paths."""
    if element[0] == "segment":
        _, layer, start, end = element
        return {(layer, start[0], start[1]), (layer, end[0], end[1])}
    x, y = element[2]
    return {(layer, x, y) for layer in element_layers(lef, element)}


def covered(lef, element, shapes):
    """Whether the rectangle of a segment lies inside the union of the given shapes of its layer."""
    _, layer, (x0, y0, _), (x1, y1, _) = element
    boxes = [box for shape_layer, box in shapes if shape_layer == layer]
    half = lef.widths[layer] // 2
    steps = max(1, (abs(x1 - x0) + abs(y1 - y0)) // 10)
    for step in range(steps + 1):
        x = x0 + (x1 - x0) * step // steps
        y = y0 + (y1 - y0) * step // steps
        across = [(x, y + offset) for offset in (-half, 0, half)] if y0 == y1 else [(x + offset, y) for offset in (-half, 0, half)]
        for px, py in across:
            if not any(box[0] <= px <= box[2] and box[1] <= py <= box[3] for box in boxes):
                return False
    return True


def junctions(lef, old_elements, new_elements, name):
    """Joining segments for branch wiring that touches the old wiring's metal but shares none of its
    points: the extractor joins paths only at shared points, so such a branch leaves the net in
    pieces. For each piece of new wiring that no point joins to the old wiring, one segment runs, with
    no end extension, from one of its ends that lies inside old metal to the nearest collinear point
    of the old wiring on that layer within 1 um, inside metal that is there already."""
    parent = {}

    def find(point):
        parent.setdefault(point, point)
        while parent[point] != point:
            parent[point] = parent[parent[point]]
            point = parent[point]
        return point

    def union(points):
        points = sorted(points)
        for point in points[1:]:
            parent[find(point)] = find(points[0])

    for element in old_elements + new_elements:
        union(element_points(lef, element))
    old_points = set()
    old_shapes = []
    for element in old_elements:
        old_points |= element_points(lef, element)
        old_shapes.extend(element_shapes(lef, element))
    old_roots = {find(point) for point in old_points}

    pieces = {}
    for element in new_elements:
        root = find(next(iter(element_points(lef, element))))
        if root not in old_roots:
            pieces.setdefault(root, []).append(element)

    joins = []
    for elements in pieces.values():
        for element in elements:
            if element[0] != "segment":
                continue
            for layer, x, y in sorted(element_points(lef, element)):
                if not any(shape_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                           for shape_layer, box in old_shapes):
                    continue
                candidates = sorted((abs(px - x) + abs(py - y), px, py) for point_layer, px, py in old_points
                                    if point_layer == layer and (px == x or py == y) and 0 < abs(px - x) + abs(py - y) <= 1000)
                for _, px, py in candidates:
                    join = ("segment", layer, (x, y, 0), (px, py, 0))
                    if covered(lef, join, old_shapes + element_shapes(lef, element)):
                        joins.append(f"{layer} ( {x} {y} 0 ) ( {px} {py} 0 )")
                        break
                if joins and joins[-1].startswith(f"{layer} ( {x} {y} "):
                    break
            else:
                continue
            break
        else:
            fail(f"a piece of the branch of {plain(name)} touches no point of the old wiring and no end of it can be joined")
    return joins


def write_changed(layout, blocks, added, path):
    lines = layout.lines
    start, end = layout.sections["NETS"]
    out = lines[:start]
    count = int(lines[start].split()[1]) + len(added)
    out.append(f"NETS {count} ;\n")
    replaced = {layout.net_blocks[name][0]: (layout.net_blocks[name][1], text) for name, text in blocks.items()}
    number = start + 1
    while number < end:
        if number in replaced:
            stop, text = replaced[number]
            out.append(text)
            number = stop
        else:
            out.append(lines[number])
            number += 1
    out += added
    out += lines[end:]
    with open(path + ".part", "w") as handle:
        handle.writelines(out)
    shutil.move(path + ".part", path)


if __name__ == "__main__":
    main()
