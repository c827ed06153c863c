set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

proc view {kind file} {
    set copy $::platform/$kind/$file
    if {[file exists $copy]} { return $copy }
    set library [expr {[string match RM_* $file] ? "sg13g2_sram" : "sg13g2_stdcell"}]
    return $::kit/libs.ref/$library/$kind/$file
}

read_lef [view lef sg13g2_tech.lef]
read_lef [view lef sg13g2_stdcell.lef]
foreach macro $macros {
    read_lef [view lef $macro.lef]
}
read_def $::env(CHANGE_DEF)
set report $::env(CHANGE_REPORT)

# the router's rule check over the window of the change, every net and cell in it
drt::check_drc -box $::env(CHANGE_BOX) -output_file $report.drc

# antennas of the whole layout
check_antennas -report_file $report.antenna
