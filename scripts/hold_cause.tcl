# Which hold check places delay cells on a path: the path's hold check in each mode at the fast
# corner, extracted, with the clocks of its two ends.
#   CHECK_DEF, CHECK_SPEF (fast corner), CHECK_FROM, CHECK_TO (instance patterns of the two
#   registers), CHECK_SDC_func, CHECK_SDC_shift
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
proc view {kind file} {
    set copy $::platform/$kind/$file
    if {[file exists $copy]} { return $copy }
    set library [expr {[string match RM_* $file] ? "sg13g2_sram" : "sg13g2_stdcell"}]
    return $::kit/$library/$kind/$file
}
read_lef [view lef sg13g2_tech.lef]
read_lef [view lef sg13g2_stdcell.lef]
foreach macro $macros { read_lef [view lef $macro.lef] }
read_liberty [view lib sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach macro $macros { read_liberty [view lib ${macro}_fast_1p32V_m55C.lib] }
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
set from [get_cells $::env(CHECK_FROM)]
set to [get_cells $::env(CHECK_TO)]
puts "from [llength $from] registers, to [llength $to] registers"
foreach mode {func shift} {
    read_sdc $::env(CHECK_SDC_$mode)
    set_propagated_clock [all_clocks]
    puts "=== mode $mode, fast corner, hold"
    report_checks -path_delay min -from $from -to $to -format full_clock_expanded -fields {cap slew} -digits 3
    puts "=== mode $mode, fast corner, hold, unconstrained view"
    report_checks -path_delay min -from $from -to $to -unconstrained -digits 3 -group_path_count 1
}
