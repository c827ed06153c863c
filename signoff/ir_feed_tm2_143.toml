include = ["signoff/capon143.limits.toml", "signoff/capon_common.toml", "signoff/feed_tm2.toml"]
design = "design143.json"
name = "capon143-feed-tm2"
patience = 4

# -D layout=FOLDER judges a copy of the grade's layout, kept while the flow goes on
[vars]
layout = "build/flow143"

[[mode]]
name = "func"
sdc = ["constraints/capon143_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/capon_shift.sdc"]

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"
