# design
set design capon
set site CoreSite
set cov_master RM_IHPSG13_2P_512x32_c2_bm_bist
set fac_master RM_IHPSG13_1P_256x48_c2_bm_bist
set stv_master RM_IHPSG13_1P_512x64_c2_bm_bist
set func_sdc constraints/capon_func.sdc
set shift_sdc constraints/capon_shift.sdc

# floorplan
# utilization is standard-cell area over the core less the macros and their halos
set utilization 0.56
set die_height 1220.0
set core_margin_x 3.84
set core_margin_y 3.78
set macro_halo 10.0
set east_minimum 300.0
# the input strip and the covariance channels carry the buses to the accumulator lanes, so
# their cells are held sparser than the rest
set input_utilization 0.45
set input_max_density 55
set channel_max_density 35
set channel_mouth 100.0
set die_area_limit 7.0e6

# pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4

# power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set sram_strap_width 2.0
set sram_strap_pitch 40.0

# scan
set scan_chains 8
set scan_flop_map {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set lockup_master sg13g2_dllrq_1
set tie_high {sg13g2_tiehi L_HI}
set scan_bin_width 60.0

# placement
set place_density 0.68
set place_seed 1

# spare cells
# 200 um over the standard cells and 100 um over the control units, where late changes are likeliest
set spare_pitch 200.0
set spare_control_pitch 100.0
set spare_control_units {u_csr|u_ahb_bridge|u_frame_seq}
set spare_clearance 15.0
set spare_model_flop {u_csr.irq_src$_DFF_PP0_}

# clock tree
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
# SRAM clock pins lead the registers' mean arrival by about 0.7 ns at the slow corner
set sram_lead 0.7
set sram_lead_min 0.55

# timing repair
set setup_margin 0.05
# sign-off reads setup up to 0.14 ns worse than the flow's nominal extraction of the same routed layout
# (0.14, 0.10 and 0.06 ns on three layouts), since it raises capacitance by 12% and counts 20 ohm a
# via, so the routed repair keeps 0.15 ns
set route_setup_margin 0.15
set hold_margin 0.1
set dont_use {sg13g2_dlhq* sg13g2_dlhr* sg13g2_dllr_1 sg13g2_sighold sg13g2_lgcp_1 sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp}

# routing
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 30
set fill_masters {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
