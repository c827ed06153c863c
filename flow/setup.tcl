# the speed grade's settings, or the 130 MHz grade's
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
} else {
    source flow/settings.tcl
}

set build $::env(FLOW_BUILD)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_masters [list $cov_master $fac_master $stv_master]

# the platform's copies of the kit's views where it has them, since sign-off reads those
proc view {kind file} {
    set copy $::platform/$kind/$file
    if {[file exists $copy]} { return $copy }
    set library [expr {[string match RM_* $file] ? "sg13g2_sram" : "sg13g2_stdcell"}]
    return $::kit/$library/$kind/$file
}

proc flow_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
        source $::env(FLOW_HOOKS)/$name.tcl
    }
}

# corners
define_corners slow fast
set slow_libs [list [view lib sg13g2_stdcell_slow_1p08V_125C.lib]]
set fast_libs [list [view lib sg13g2_stdcell_fast_1p32V_m40C.lib]]
foreach macro $macro_masters {
    lappend slow_libs [view lib ${macro}_slow_1p08V_125C.lib]
    lappend fast_libs [view lib ${macro}_fast_1p32V_m55C.lib]
}
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }

# layout views
proc read_views {} {
    read_lef [view lef sg13g2_tech.lef]
    read_lef [view lef sg13g2_stdcell.lef]
    foreach macro $::macro_masters {
        read_lef [view lef $macro.lef]
    }
}
if {$::env(FLOW_INPUT) eq "netlist"} {
    read_views
    read_verilog $build/synth.v
    link_design $design
} elseif {[file extension $::env(FLOW_INPUT)] eq ".def"} {
    read_views
    read_def $::env(FLOW_INPUT)
} else {
    read_db $::env(FLOW_INPUT)
}

# modes
# shift is timed beside func in every stage, so that hold repair pads the scan chains and the
# lockup latch too; the corners' scenes belong to func
proc read_constraints {} {
    read_sdc -mode func $::func_sdc
    read_sdc -mode shift $::shift_sdc
}
set_mode func
read_constraints
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
set_mode func
source $platform/setRC.tcl
set_dont_use $dont_use
flow_hook setup
