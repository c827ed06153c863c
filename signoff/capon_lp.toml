include = ["signoff/capon_lp.limits.toml", "signoff/capon_common.toml", "signoff/feed_tm2.toml"]
design = "design_lp.json"
name = "capon-lp"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/capon_lp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/capon_lp_shift.sdc"]

# -D lp=FOLDER judges a copy of the revision's build
[vars]
lp = "build/flow_lp"

[files]
synth = "$lp/synth.v"
def = "$lp/final.def"
gds = "$lp/final.gds"

# the drop-in: the SoC takes the low-power revision into the floorplan of the 130 MHz grade
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the low-power revision keeps the ports, pins, pin order and outline of the 130 MHz grade's base layout of record, so that the SoC takes it into the same floorplan"
