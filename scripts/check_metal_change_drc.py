#!/usr/bin/env python3
"""The router's rule check and the antenna check of a changed layout, over the window of the change, against its layout of record."""
import argparse
import os
import re
import subprocess
import sys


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--window", required=True, help="file with the change's window in database units")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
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
    sys.exit(1 if new or changed_antennas > record_antennas or changed_antennas else 0)


if __name__ == "__main__":
    main()
