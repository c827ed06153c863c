# ECO revision targets of the low-power revision: 60 ps of hold uncertainty on every clock, and 0.75 ns of
# transition on every net, which the ECO constraints set on top of each mode's own
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.06, 0.23]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.06, 0.23]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.06, 0.23]

[[mode]]
name = "func"
sdc = ["constraints/capon_lp_func.sdc", "eco/capon_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/capon_lp_shift.sdc", "eco/capon_eco.sdc"]
