include = ["signoff/capon143.limits.toml", "signoff/capon_common.toml", "signoff/feed_tm2.toml"]
design = "design143.json"
name = "capon143"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/capon143_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/capon143_shift.sdc"]

# -D grade=FOLDER judges a copy of the grade's build
[vars]
grade = "build/flow143"

[files]
synth = "$grade/synth.v"
def = "$grade/final.def"
gds = "$grade/final.gds"

# the drop-in: the SoC takes the grade into the floorplan of the 130 MHz grade
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade keeps the ports, pins, pin order and outline of the 130 MHz grade's base layout of record, so that the SoC takes either grade into the same floorplan"
