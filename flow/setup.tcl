source flow/settings.tcl

set build $::env(FLOW_BUILD)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_masters [list $cov_master $fac_master $stv_master]

proc flow_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
        source $::env(FLOW_HOOKS)/$name.tcl
    }
}

# corners
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macro_masters {
    read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}

# layout views
if {$::env(FLOW_INPUT) eq "netlist"} {
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach macro $macro_masters {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
    read_verilog $build/synth.v
    link_design $design
} else {
    read_db $::env(FLOW_INPUT)
}

read_sdc constraints/capon_func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
flow_hook setup
