set def_file $::env(CHECK_DEF)
set sdc_file $::env(CHECK_SDC)
set spef_file $::env(CHECK_SPEF)
set table_file $::env(CHECK_TABLE)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

proc view {kind file} {
    set copy $::platform/$kind/$file
    if {[file exists $copy]} { return $copy }
    set library [expr {[string match RM_* $file] ? "sg13g2_sram" : "sg13g2_stdcell"}]
    return $::kit/$library/$kind/$file
}

# slow corner, extracted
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
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# worst setup path of each cause, by its endpoints or start points
proc data_pins {cells} { get_pins -of_objects $cells -filter "direction == input && name != CLK && name != RESET_B && name != SCE && name != SCD" }
set causes [list \
    "covariance read" -to [data_pins [get_cells g_acc*rd_data* -filter "ref_name =~ sg13g2_*df*"]] \
    "accumulate adder" -to [data_pins [get_cells g_acc*b_din* -filter "ref_name =~ sg13g2_*df*"]] \
    "snapshot sums" -to [data_pins [get_cells {u_snap_in.sum_re* u_snap_in.sum_im*} -filter "ref_name =~ sg13g2_*df*"]] \
    "steering read" -to [data_pins [get_cells u_steer_mem*rd_data* -filter "ref_name =~ sg13g2_*df*"]] \
    "factor read" -to [data_pins [get_cells u_chol_unit*rd_data* -filter "ref_name =~ sg13g2_*df*"]] \
    "memory gate enables" -to [get_pins -of_objects [get_cells {*.u_re_gate.u_cell *.u_im_gate.u_cell}] -filter "name == GATE"] \
    "snapshot inputs" -from [get_ports {snap_data[*] snap_valid snap_sop}] \
    "pixel outputs" -to [get_ports {pix_data[*] pix_valid}] \
    "solver lanes" -to [data_pins [get_cells g_lane* -filter "ref_name =~ sg13g2_*df*"]] \
    "factorization" -to [data_pins [get_cells u_chol_unit* -filter "ref_name =~ sg13g2_*df*"]] \
]
set table [open $table_file w]
puts $table "# def $def_file spef $spef_file sdc $sdc_file, slow corner, setup"
puts $table "# cause\tslack_ns\tstartpoint\tendpoint"
foreach {cause direction pins} $causes {
    if {![llength $pins]} { error "$cause: no pins" }
    set path [lindex [find_timing_paths $direction $pins -path_delay max -group_path_count 1] 0]
    if {$path eq ""} { error "$cause: no path" }
    puts $table [format "%s\t%.3f\t%s\t%s" $cause [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $table
