#!/usr/bin/env python3
"""The router's rule check and the antenna check of a changed layout, over the window of the change, against its layout of record."""
import argparse
import collections
import os
import re
import subprocess
import sys
import xml.etree.ElementTree

DECK = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "run_drc.py")
# the kit's deck on Metal1 to Metal4 and their vias, over the window and a little more; the cut edges
# give the same width markers in both layouts, so only markers that the layout of record lacks count
DECK_TABLES = ["metal1", "metaln", "via1", "vian"]
DECK_MARGIN = 2000


def check(def_file, box, prefix, threads):
    env = dict(os.environ, CHANGE_DEF=os.path.abspath(def_file), CHANGE_BOX=box, CHANGE_REPORT=prefix)
    with open(prefix + ".log", "w") as handle:
        status = subprocess.call(["openroad", "-no_splash", "-threads", str(threads), "-exit", "scripts/metal_change_drc.tcl"],
                                 stdout=handle, stderr=subprocess.STDOUT, env=env)
    if status != 0 or not os.path.exists(prefix + ".drc"):
        raise SystemExit(f"metal change drc: the check of {def_file} failed, see {prefix}.log")
    with open(prefix + ".drc") as handle:
        text = handle.read()
    markers = re.findall(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*) on Layer (\S+)", text)
    with open(prefix + ".log") as handle:
        log = handle.read()
    antennas = re.search(r"Found (\d+) net violations", log)
    if antennas is None:
        raise SystemExit(f"metal change drc: no antenna result in {prefix}.log")
    return markers, int(antennas.group(1))


def deck(gds_file, box, folder):
    os.makedirs(folder, exist_ok=True)
    window = os.path.join(folder, "window.gds")
    grown = " ".join(str(value + margin) for value, margin in zip(map(int, box.split()), (-DECK_MARGIN, -DECK_MARGIN, DECK_MARGIN, DECK_MARGIN)))
    with open(os.path.join(folder, "window.log"), "w") as handle:
        status = subprocess.call(["klayout", "-zz", "-r", "scripts/gds_window.py", "-rd", f"gds_file={gds_file}",
                                  "-rd", f"box={grown}", "-rd", f"output={window}"], stdout=handle, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.exists(window):
        raise SystemExit(f"metal change drc: no window cut from {gds_file}, see {folder}/window.log")
    run_dir = os.path.join(folder, "run")
    with open(os.path.join(folder, "deck.log"), "w") as handle:
        subprocess.call([sys.executable, DECK, f"--path={window}", "--topcell=window", f"--run_dir={run_dir}", "--mp=2"]
                        + [f"--table={table}" for table in DECK_TABLES], stdout=handle, stderr=subprocess.STDOUT)
    results = [name for name in os.listdir(run_dir) if name.endswith("_full.lyrdb")] if os.path.isdir(run_dir) else []
    if not results:
        raise SystemExit(f"metal change drc: the kit's deck gave no result, see {folder}/deck.log")
    markers = collections.Counter()
    for item in xml.etree.ElementTree.parse(os.path.join(run_dir, results[0])).getroot().find("items").findall("item"):
        values = tuple(value.text for value in item.find("values").findall("value"))
        markers[(item.find("category").text.strip("'"), values)] += 1
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--window", required=True, help="file with the change's window in database units")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--gds-record", help="also run the kit's deck over the window of both GDS files")
    parser.add_argument("--gds-changed")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    with open(args.window) as handle:
        box = handle.read().strip()
    record, record_antennas = check(args.record, box, os.path.join(args.work, "record"), args.threads)
    changed, changed_antennas = check(args.changed, box, os.path.join(args.work, "changed"), args.threads)
    new = [marker for marker in changed if marker not in record]
    for kind, sources, bbox, layer in new:
        print(f"violation: {kind} on {layer} at {bbox}: {sources}")
    print(f"metal change drc: window {box}, {len(record)} violations in the layout of record, {len(changed)} after the change, "
          f"{len(new)} new; antenna violations {record_antennas} and {changed_antennas}")
    faults = bool(new) or changed_antennas > 0

    if args.gds_record and args.gds_changed:
        before = deck(args.gds_record, box, os.path.join(args.work, "deck_record"))
        after = deck(args.gds_changed, box, os.path.join(args.work, "deck_changed"))
        added = after - before
        for (rule, values), count in sorted(added.items()):
            print(f"deck: {rule} {' '.join(values)}")
        print(f"metal change drc: kit deck ({', '.join(DECK_TABLES)}) over the window, {sum(before.values())} markers in the layout "
              f"of record (cut edges), {sum(after.values())} after the change, {sum(added.values())} new")
        faults = faults or bool(added)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
