set def_file $::env(CHECK_DEF)
set sdc_files $::env(CHECK_SDC)
set output $::env(CHECK_OUTPUT)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

proc view {kind file} {
    set copy $::platform/$kind/$file
    if {[file exists $copy]} { return $copy }
    set library [expr {[string match RM_* $file] ? "sg13g2_sram" : "sg13g2_stdcell"}]
    return $::kit/$library/$kind/$file
}

# slow corner views
read_lef [view lef sg13g2_tech.lef]
read_lef [view lef sg13g2_stdcell.lef]
foreach macro $macros {
    read_lef [view lef $macro.lef]
}
read_liberty [view lib sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $macros {
    read_liberty [view lib ${macro}_slow_1p08V_125C.lib]
}
read_def $def_file

# the mode's constraints in the order that sign-off reads them, after the tree is built
set ::clock_tree_built 1
foreach sdc_file $sdc_files {
    source $sdc_file
}
write_sdc -no_timestamp $output
