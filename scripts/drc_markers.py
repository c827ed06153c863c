#!/usr/bin/env python3
"""Usage: drc_markers.py REPORT.lyrdb

Markers of a KLayout DRC report by rule and by the cell that holds them."""
import collections
import sys
import xml.etree.ElementTree as ElementTree

if len(sys.argv) != 2:
    sys.exit(__doc__)

root = ElementTree.parse(sys.argv[1]).getroot()
rules = [category.findtext("name") for category in root.iter("category")]
if not rules:
    sys.exit(f"drc_markers: {sys.argv[1]} names no rule")

counts = collections.Counter()
for item in root.iter("item"):
    rule = (item.findtext("category") or "").strip("'")
    cell = (item.findtext("cell") or "").strip("'")
    counts[rule, cell] += 1

print(f"{len(rules)} rules reported, {sum(counts.values())} markers")
for (rule, cell), count in sorted(counts.items()):
    print(f"{rule:20s} {count:6d}  {cell}")
