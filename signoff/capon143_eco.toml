include = ["signoff/capon143.limits.toml", "signoff/capon_common.toml", "signoff/capon143_eco_targets.toml", "signoff/feed_tm2.toml"]
design = "design143.json"
name = "capon143-eco"
patience = 4

# -D layout=final judges the grade's base layout against the ECO targets, for the figures before the ECO
# -D grade=FOLDER judges a copy of the grade's build
[vars]
layout = "eco"
grade = "build/flow143"

[files]
synth = "$grade/synth.v"
def = "$grade/$layout.def"
gds = "$grade/$layout.gds"

[frozen]
start = "$grade/final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the ECO repairs transition and hold on the grade's routed base layout with its clock tree, SRAM places, pins and scan order frozen; the base layout holds the drop-in"

# the ECO may add, resize or move at most 3% of the instances
[[goal]]
figure = "eco_changed_pct"
value = "(cells_added + cells_resized + cells_moved) * 100.0 / placed_cells"
max = 3

# the locked limits bind 40 ps and 1.2 ns first, so neither loosened file fails a check of the
# command; the own check that reads the ECO constraints as the timing runs do must catch both
[[fault]]
patch = "tests/faults/eco_hold_uncertainty.patch"
command = "make GRADE=143 eco-targets"
says = "fail hold uncertainty"
needs = ["build/flow143/eco.def"]

[[fault]]
patch = "tests/faults/eco_max_transition.patch"
command = "make GRADE=143 eco-targets"
says = "fail max transition"
needs = ["build/flow143/eco.def"]
