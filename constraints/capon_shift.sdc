set shift_period 40.0

# shift clocks
# the tester drives clk and hclk in phase at 25 MHz, so the two domains are timed together here
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.04 [get_clocks clk]
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 0.23 [get_clocks hclk]
set_clock_uncertainty -hold 0.04 [get_clocks hclk]

# shift mode
# scan_en selects the scan inputs and opens every clock gate, and test_mode bypasses the core reset
# synchronizer, so both are constant for the whole shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drive, load and transition
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 1.2 [current_design]
set_max_transition 0.75 -clock_path [all_clocks]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set budget [expr {0.25 * $shift_period}]

# core-side ports
set core_inputs [get_ports {snap_data[*] snap_valid snap_sop pix_ready scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max $budget $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set core_outputs [get_ports {snap_ready pix_data[*] pix_valid scan_out[*]}]
set_output_delay {*}$core -max $budget $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# fabric-side ports
# chain 7 starts on the fabric flops, so its scan input belongs to hclk
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn scan_in[7]}]
set_input_delay {*}$fabric -max $budget $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
set_output_delay {*}$fabric -max $budget $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs

# core reset
# rst_n stays asynchronous in test. With the synchronizer bypassed it reaches every core flop
# directly, under the same bound of one core period and without a hold check.
set_max_delay 7.692 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
