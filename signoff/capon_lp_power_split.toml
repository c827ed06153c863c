# The low-power revision's base layout for the power split's phase windows (make power-split,
# runs/power_split.rst and runs/low_power.rst): capon-lp without its power goal, whose locked
# limits pin the power run to the whole workload; the whole run's figures are capon-lp's own
include = ["signoff/capon.limits.toml", "signoff/capon_common.toml", "signoff/feed_tm2.toml"]
design = "design_lp.json"
name = "capon-lp-split"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/capon_lp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/capon_lp_shift.sdc"]

[files]
synth = "build/flow_lp/synth.v"
def = "build/flow_lp/final.def"
gds = "build/flow_lp/final.gds"
