"""Names the GDS layers on which two layouts differ: klayout -zz -r scripts/gds_layers.py -rd record=A.gds -rd changed=B.gds [-rd report=R] [-rd allowed=L1,L2]

The wiring lies in the top cell as shapes and as via instances, and the cells as instances, so the
top cell's shapes are compared layer by layer and every instance that is not in both counts against
each layer of the cell it places."""
import collections
import os
import sys

import pya

KIT_MAP = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map")


def layer_names():
    """GDS layer and datatype to the kit's layer name, with a suffix for pins, fill, obstructions and labels."""
    suffixes = {0: "", 2: ".pin", 4: ".obs", 22: ".fill", 25: ".label"}
    names = {}
    with open(KIT_MAP) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 4 or words[0].startswith("#") or not words[2].isdigit():
                continue
            layer, datatype = int(words[2]), int(words[3])
            base = words[1].split("/")[0] if words[0] == "NAME" else words[0]
            names.setdefault((layer, datatype), base + suffixes.get(datatype, f".{datatype}"))
    return names


MAP = layer_names()


def name(info):
    return MAP.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")


def load(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


def cell_layers(layout, cell_index, cache):
    """Every layer that a cell or its children draw on."""
    if cell_index not in cache:
        cell = layout.cell(cell_index)
        found = {name(layout.get_info(index)) for index in layout.layer_indexes() if not cell.shapes(index).is_empty()}
        for child in cell.each_child_cell():
            found |= cell_layers(layout, child, cache)
        cache[cell_index] = found
    return cache[cell_index]


def instances(layout):
    top = layout.top_cell()
    counts = collections.Counter()
    for instance in top.each_inst():
        counts[(layout.cell(instance.cell_index).name, str(instance.cplx_trans), instance.size())] += 1
    return counts


def main():
    record = load(globals()["record"])
    changed = load(globals()["changed"])
    if record.dbu != changed.dbu:
        raise SystemExit(f"gds layers: database units differ ({record.dbu}, {changed.dbu})")
    differing = collections.defaultdict(list)

    # shapes of the top cell
    layers = {name(record.get_info(index)): index for index in record.layer_indexes()}
    other_layers = {name(changed.get_info(index)): index for index in changed.layer_indexes()}
    for layer in sorted(set(layers) | set(other_layers)):
        first = pya.Region(record.top_cell().shapes(layers[layer])) if layer in layers else pya.Region()
        second = pya.Region(changed.top_cell().shapes(other_layers[layer])) if layer in other_layers else pya.Region()
        difference = first ^ second
        if not difference.is_empty():
            differing[layer].append(f"{difference.count()} shapes of the top cell")

    # instances: cells and vias
    before = instances(record)
    after = instances(changed)
    cache_record = {}
    cache_changed = {}
    by_name_record = {layout_cell.name: layout_cell.cell_index() for layout_cell in record.each_cell()}
    by_name_changed = {layout_cell.name: layout_cell.cell_index() for layout_cell in changed.each_cell()}
    for key in set(before) | set(after):
        count = before[key] - after[key]
        if count == 0:
            continue
        cell = key[0]
        if cell in by_name_changed:
            touched = cell_layers(changed, by_name_changed[cell], cache_changed)
        else:
            touched = cell_layers(record, by_name_record[cell], cache_record)
        for layer in touched:
            differing[layer].append(f"{abs(count)} {cell} {'removed' if count > 0 else 'added'}")

    lines = []
    for layer in sorted(set(layers) | set(other_layers)):
        if layer in differing:
            notes = collections.Counter()
            for note in differing[layer]:
                notes[note.split(" ", 1)[1]] += int(note.split(" ", 1)[0])
            lines.append(f"{layer}\tdiffers\t" + ", ".join(f"{count} {what}" for what, count in sorted(notes.items())))
        else:
            lines.append(f"{layer}\tsame")
    print("\n".join(lines))
    report = globals().get("report")
    if report:
        with open(report, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    allowed = set(globals().get("allowed", "").split(",")) - {""}
    if allowed:
        outside = sorted(set(differing) - allowed)
        if outside:
            print(f"gds layers: {', '.join(outside)} differ, beyond {', '.join(sorted(allowed))}")
            sys.exit(1)
    print(f"gds layers: {len(differing)} of {len(set(layers) | set(other_layers))} layers differ")


main()
