#!/usr/bin/env python3
"""Compares a layout after a metal-only change with its layout of record and lists the nets it touched."""
import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_def import FROZEN_LAYERS, Def, Lef, element_layers, element_shapes, lef_files, plain, segment_length, touches


def outside_nets(layout):
    """Every line of the layout but its regular nets."""
    start, end = layout.sections["NETS"]
    return layout.lines[:start] + layout.lines[end + 1:]


def frozen_elements(lef, elements):
    return collections.Counter(e for e in elements if element_layers(lef, e) & FROZEN_LAYERS)


def length(elements):
    return sum(segment_length(e) for e in elements if e[0] == "segment")


def opens(lef, layout, net):
    """Pins of a net that its wiring does not join to the first pin."""
    nodes = []
    for element in net.elements:
        nodes.append(element_shapes(lef, element))
    pins = [(inst, pin) for inst, pin in net.connections if inst != "PIN"]
    for inst, pin in pins:
        nodes.append(layout.pin_boxes(lef, inst, pin))
    parent = list(range(len(nodes)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    by_layer = collections.defaultdict(list)
    for index, shapes in enumerate(nodes):
        for layer, box in shapes:
            by_layer[layer].append((box, index))
    for shapes in by_layer.values():
        shapes.sort()
        for position, (box, index) in enumerate(shapes):
            for other, other_index in shapes[position + 1:]:
                if other[0] > box[2]:
                    break
                if touches(box, other):
                    parent[find(index)] = find(other_index)
    first = len(net.elements)
    roots = {find(first + position) for position in range(len(pins))}
    if len(roots) <= 1:
        return []
    main = find(first)
    return [pins[position] for position in range(len(pins)) if find(first + position) != main]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", required=True, help="layout of record (DEF)")
    parser.add_argument("--changed", required=True, help="layout after the change (DEF)")
    parser.add_argument("--report", help="table of the touched nets")
    args = parser.parse_args()
    lef = Lef(lef_files())
    record = Def(args.record)
    changed = Def(args.changed)
    faults = []

    # cells, fill, pins, special nets and everything else outside the regular nets
    if record.components != changed.components:
        names = set(record.components) ^ set(changed.components)
        moved = [n for n in set(record.components) & set(changed.components) if record.components[n] != changed.components[n]]
        faults.append(f"components differ: {len(names)} added or removed, {len(moved)} changed "
                      f"({', '.join(plain(n) for n in sorted(names | set(moved))[:5])})")
    for section in ("PINS", "SPECIALNETS", "BLOCKAGES", "VIAS"):
        if section not in record.sections:
            continue
        first, last = record.sections[section]
        other = changed.sections.get(section)
        if other is None or record.lines[first:last + 1] != changed.lines[other[0]:other[1] + 1]:
            faults.append(f"{section} differ")
    head_record = [line for line in outside_nets(record)]
    head_changed = [line for line in outside_nets(changed)]
    if len(head_record) != len(head_changed) or any(a != b for a, b in zip(head_record, head_changed)):
        differing = sum(1 for a, b in zip(head_record, head_changed) if a != b) + abs(len(head_record) - len(head_changed))
        faults.append(f"{differing} lines outside the nets differ")

    # regular nets
    removed = sorted(set(record.net_blocks) - set(changed.net_blocks))
    for name in removed:
        faults.append(f"{plain(name)}: missing after the change")
    touched = []
    for name in changed.net_blocks:
        new = changed.net(name)
        if name not in record.net_blocks:
            touched.append((name, "new", 0, length(new.elements), length(new.elements)))
            if frozen_elements(lef, new.elements):
                faults.append(f"{plain(name)}: new net with wiring on {sorted(FROZEN_LAYERS)}")
            continue
        if record.block_text(record.net_blocks, name) == changed.block_text(changed.net_blocks, name):
            continue
        old = record.net(name)
        old_pins = set(old.connections)
        new_pins = set(new.connections)
        old_elements = collections.Counter(old.elements)
        new_elements = collections.Counter(new.elements)
        kept = old_elements & new_elements
        if new_pins >= old_pins and new_pins != old_pins:
            kind = "gain"
            lost = old_elements - new_elements
            if lost:
                faults.append(f"{plain(name)}: only gains pins but lost {sum(lost.values())} wiring elements")
        elif new_pins == old_pins:
            kind = "same pins"
            faults.append(f"{plain(name)}: wiring changed though its pins did not")
        else:
            kind = "changed"
        if frozen_elements(lef, old.elements) != frozen_elements(lef, new.elements):
            faults.append(f"{plain(name)}: wiring on {', '.join(sorted(FROZEN_LAYERS))} changed")
        touched.append((name, kind, length(old.elements), length(new.elements), length(new.elements) - length(kept.elements())))

    # every touched net joins all its pins
    for name, *_ in touched:
        net = changed.net(name)
        if len([c for c in net.connections if c[0] != "PIN"]) < 2:
            continue
        for inst, pin in opens(lef, changed, net):
            faults.append(f"{plain(name)}: {plain(inst)}/{pin} is not joined by the wiring")

    lines = ["net\tkind\trecord_um\tchanged_um\tnew_wire_um"]
    for name, kind, before, after, added in sorted(touched):
        lines.append(f"{plain(name)}\t{kind}\t{before / record.units:.2f}\t{after / record.units:.2f}\t{added / record.units:.2f}")
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    for fault in faults:
        print(f"fault: {fault}")
    print(f"metal change check: {len(record.components)} components, {len(record.net_blocks)} nets of record, "
          f"{len(touched)} touched, {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
