if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
} else {
    source flow/settings.tcl
}

set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

proc view {kind file} {
    set copy $::platform/$kind/$file
    if {[file exists $copy]} { return $copy }
    set library [expr {[string match RM_* $file] ? "sg13g2_sram" : "sg13g2_stdcell"}]
    return $::kit/$library/$kind/$file
}

# one corner a session, since a timing view written with several corners loaded mixes their delays
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty [view lib sg13g2_stdcell_$cell_corner.lib]
foreach macro [list $cov_master $fac_master $stv_master] {
    read_liberty [view lib ${macro}_$sram_corner.lib]
}
# a delivered revision is the DEF of its metal-only change; a database is read as it is
if {[file extension $::env(FLOW_INPUT)] eq ".def"} {
    read_lef [view lef sg13g2_tech.lef]
    read_lef [view lef sg13g2_stdcell.lef]
    foreach macro [list $cov_master $fac_master $stv_master] {
        read_lef [view lef $macro.lef]
    }
    read_def $::env(FLOW_INPUT)
} else {
    read_db $::env(FLOW_INPUT)
}

set ::clock_tree_built 1
read_spef $::env(HANDOFF_SPEF)

# timing view
# the SoC gives the ports its own drivers and loads, so the view is timed from the constraints less
# their driving cells, with no port load
foreach sdc $::env(HANDOFF_SDC) {
    set source [open $sdc]
    set copy [open $views/view_[file tail $sdc] w]
    foreach line [split [read $source] "\n"] {
        if {![string match "set_driving_cell *" [string trim $line]]} { puts $copy $line }
    }
    close $source
    close $copy
    read_sdc $views/view_[file tail $sdc]
}
set_propagated_clock [all_clocks]
set_load 0 [all_outputs]
write_timing_model -library_name capon_$corner -cell_name capon $views/capon_$corner.lib

# constraints, netlists and abstract, once
if {$corner eq "slow"} {
    foreach sdc $::env(HANDOFF_SDC) {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
    write_sdc -digits 4 $views/capon.sdc
    write_verilog $views/capon.v
    write_verilog -include_pwr_gnd $views/capon_pg.v
    write_abstract_lef $views/capon.lef
}
