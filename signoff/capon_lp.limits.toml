# Capon imaging engine, low-power revision at 130 MHz: the specification's targets for the base revision,
# with the workload power of the revision's power budget.
# Planned size 105,000 cells; the ceiling here is twice that, since synthesis settings alone move the count by half.
kind = "block"
kit = "ihp-sg13g2"
cells = 210000

[limits]
ir_drop_pct = 3

[timing]
max_slew_ns = 1.2
max_delay_ns = 7.692

# core clock, 130 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.04, 0.23]

# AHB-Lite fabric clock, 50 MHz, asynchronous to clk
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.04, 0.23]

# scan shift, 25 MHz on both clock ports
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.04, 0.23]

[[timing.port]]
name = ["snap_*"]
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# the outline of the 130 MHz base layout of record, 5328.48 x 1217.16 um, so that the SoC takes the revision into the same floorplan
[[goal]]
figure = "die_area_um2"
max = 6486000

# imaging time of one gate, from the workload run's FIGURE gate_cycles
[[goal]]
figure = "bench_gate_cycles"
max = 6000

# workload power: the whole locked workload run, at the typical corner in the functional mode
[power]
workload = "test=workload"
from_ns = 0
corner = "typ_1p20V_25C"
mode = "func"

# at most 100 mW on that workload, from 117.0 mW in the 130 MHz revisions of release 1.1
[[goal]]
figure = "power_mw"
max = 100
