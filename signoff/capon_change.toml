include = ["signoff/capon.limits.toml", "signoff/capon_common.toml", "signoff/feed_tm2.toml"]
design = "design.json"
name = "capon-change"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/capon_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/capon_shift.sdc"]

# the changed RTL is synthesized afresh, and the layout is the base layout of record with the
# error interrupt wired into its spare cells
[files]
synth = "build/flow/change/synth.v"
def = "build/flow/change/final.def"
gds = "build/flow/change/final.gds"

[frozen]
start = "build/flow/final.def"
keep = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change: every cell, fill and contact of the layout of record stays, and the new wiring keeps to Metal1 to Metal4, so Via4 and the layers above it are those of the layout of record"
