# gatesyn script: gatesyn tools/synth.tcl OUT_DIR THREADS RTL_FILES...
set out [lindex $argv 0]
set threads [lindex $argv 1]
set sources [lrange $argv 2 end]

set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

# the flow platform's copies of the kit's views where it has them, since sign-off reads those
proc view {kind file} {
    set copy $::env(FLOW_HOME)/platforms/ihp-sg13g2/$kind/$file
    if {[file exists $copy]} { return $copy }
    set library [expr {[string match RM_* $file] ? "sg13g2_sram" : "sg13g2_stdcell"}]
    return $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/$library/$kind/$file
}

set_thread_count $threads

# slow corner, macros last
read_liberty [view lib sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $macros {
    read_liberty [view lib ${macro}_slow_1p08V_125C.lib]
}
read_lef [view lef sg13g2_tech.lef]
read_lef [view lef sg13g2_stdcell.lef]
foreach macro $macros {
    read_lef [view lef $macro.lef]
}

# scan flops, lockup latches and delay cells come from the layout flow
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_sighold sg13g2_lgcp_1 sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}

# registers
# keep every register under its own name and polarity, so that the netlist matches the RTL register by
# register and the scan swap finds plain flops
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_reset_inputs {rst_n hresetn}
# the RTL revision's defines, from its design description
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach name $::env(SYNTH_DEFINES) { lappend defines -define $name }
}
read_rtl -top capon {*}$defines $sources
# the grade's constraints, from the make include
set sdc constraints/capon_func.sdc
if {[info exists ::env(SYNTH_SDC)] && $::env(SYNTH_SDC) ne ""} { set sdc $::env(SYNTH_SDC) }
read_sdc -read_dir /opt/signoff $sdc

# clock gates
# the wrappers' sg13g2_slgcp_1 cells stay as instantiated; none are inferred
set_dont_touch [get_cells -quiet -hierarchical *u_cell*]

synthesize -stages $out/stages
report_results
report_cell_usage > $out/synth_cells.txt
report_estimate -path_count 20 > $out/synth_estimate.txt
report_checks -path_count 20 -format full > $out/synth_paths.txt
write_netlist $out/synth.v
write_hints $out/hints
