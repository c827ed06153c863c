include = ["signoff/capon.limits.toml", "signoff/capon_common.toml", "signoff/feed_tm2.toml"]
design = "design_record.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/capon_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/capon_shift.sdc"]

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
