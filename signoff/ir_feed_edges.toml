include = ["signoff/capon.limits.toml", "signoff/capon_common.toml", "signoff/feed_edges.toml"]
design = "design.json"
name = "capon-change-feed-edges"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/capon_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/capon_shift.sdc"]

[files]
synth = "build/flow/change/synth.v"
def = "build/flow/change/final.def"
gds = "build/flow/change/final.gds"
