set core_period 7.692
set fabric_period 20.0

# core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.04 [get_clocks clk]

# fabric clock, asynchronous to clk
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 0.23 [get_clocks hclk]
set_clock_uncertainty -hold 0.04 [get_clocks hclk]

# functional mode
# scan_en and test_mode are held low by the system outside test, which closes the reset bypass and
# leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# snapshot stream
set snap_inputs [get_ports {snap_data[*] snap_valid snap_sop}]
set_input_delay {*}$core -max 3.1 $snap_inputs
set_input_delay {*}$core -min 0.0 $snap_inputs
set_output_delay {*}$core -max 3.1 [get_ports snap_ready]
set_output_delay {*}$core -min 0.0 [get_ports snap_ready]

# pixel stream
set_input_delay {*}$core -max 3.5 [get_ports pix_ready]
set_input_delay {*}$core -min 0.0 [get_ports pix_ready]
set pix_outputs [get_ports {pix_data[*] pix_valid}]
set_output_delay {*}$core -max 3.5 $pix_outputs
set_output_delay {*}$core -min 0.0 $pix_outputs

# AHB-Lite slave
# hresetn is released synchronously to hclk by the AHB system, so it is timed as an hclk input.
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set_input_delay {*}$fabric -max 11.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
set_output_delay {*}$fabric -max 11.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# scan ports
# these take a quarter of the period of the clock that they meet, as in shift mode
set scan_budget [expr {0.25 * $core_period}]
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max $scan_budget $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_input_delay {*}$fabric -max [expr {0.25 * $fabric_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# core reset
# rst_n is asserted asynchronously and released through the core reset synchronizer, so its paths
# get a bound of one core period and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# crossings into the core
# the handshake request reaches only the first stage of its synchronizer in csr
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_cells {u_csr.*.meta$*}]
set_false_path -hold -from [get_clocks hclk] -to [get_cells {u_csr.*.meta$*}]
# the held address, write data and direction are stable while the synchronized request is high
set held_request [get_cells {u_ahb_bridge.hs_addr* u_ahb_bridge.hs_wdata* u_ahb_bridge.hs_write*}]
set_max_delay $core_period -ignore_clock_latency -from $held_request -to [get_clocks clk]
set_false_path -hold -from $held_request -to [get_clocks clk]

# crossings into the fabric domain
# acknowledge, core-alive flag and irq source each reach only the first stage of a synchronizer in the bridge
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_cells {u_ahb_bridge.*.meta$*}]
set_false_path -hold -from [get_clocks clk] -to [get_cells {u_ahb_bridge.*.meta$*}]
# the held read data and error flag are stable while the synchronized acknowledge is high
set held_answer [get_cells {u_csr.hs_rdata* u_csr.hs_err*}]
set_max_delay $core_period -ignore_clock_latency -from $held_answer -to [get_clocks hclk]
set_false_path -hold -from $held_answer -to [get_clocks hclk]

# scan chain 7
# the lockup latch hands the fabric flops' chain to the core flops. That path shifts only under the
# tester's common shift clock, so in this mode it gets the crossing bound. The latch exists once the
# chains are stitched.
set lockup [get_cells -quiet {scan_lockup*}]
if {[llength $lockup]} {
    set_max_delay $core_period -ignore_clock_latency -from $lockup -to [get_clocks clk]
    set_false_path -hold -from $lockup -to [get_clocks clk]
}
