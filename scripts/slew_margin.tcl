# Pins whose data transition lies within a share of the limit, from an extracted layout at the slow
# corner: CHECK_DEF, CHECK_SPEF, CHECK_SDC (a list, read in order), CHECK_LIMIT (ns), CHECK_SHARE
# (for example 0.9), CHECK_MODE_CASE (1: scan_en held as the mode's constraints hold it)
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
read_liberty [view lib sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $macros { read_liberty [view lib ${macro}_slow_1p08V_125C.lib] }
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
set bar [expr {$::env(CHECK_LIMIT) * $::env(CHECK_SHARE)}]
# the limit lowered to the bar: every pin that violates it lies within that share of the real limit
set_max_transition $bar [current_design]
puts "pins over [format %.3f $bar] ns ([expr {round($::env(CHECK_SHARE) * 100)}]% of $::env(CHECK_LIMIT) ns):"
report_check_types -max_slew -violators
