include = ["signoff/capon.limits.toml", "signoff/capon_common.toml", "signoff/capon_eco_targets.toml", "signoff/feed_tm2.toml"]
design = "design.json"
name = "capon-eco-change"
patience = 4

# the changed RTL is synthesized afresh, and the layout is the ECO layout of record with the
# error interrupt wired into its spare cells
[files]
synth = "build/flow/change/synth.v"
def = "build/flow/change/eco.def"
gds = "build/flow/change/eco.gds"

[frozen]
start = "build/flow/eco.def"
keep = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change: every cell, fill and contact of the layout of record stays, and the new wiring keeps to Metal1 to Metal4, so Via4 and the layers above it are those of the layout of record"

# the own check reads the ECO constraints as the timing runs of this configuration read them
[[fault]]
patch = "tests/faults/eco_hold_uncertainty.patch"
command = "make eco-targets ECO_CONFIG=signoff/capon_eco_change.toml ECO_DEF=build/flow/change/eco.def"
says = "fail hold uncertainty"
needs = ["build/flow/change/eco.def"]

[[fault]]
patch = "tests/faults/eco_max_transition.patch"
command = "make eco-targets ECO_CONFIG=signoff/capon_eco_change.toml ECO_DEF=build/flow/change/eco.def"
says = "fail max transition"
needs = ["build/flow/change/eco.def"]
