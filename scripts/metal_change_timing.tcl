set def_file $::env(CHANGE_DEF)
set revision $::env(CHANGE_REVISION)
set work $::env(CHANGE_WORK)
set corner $::env(CHANGE_CORNER)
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
set suffix [dict get {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}} $corner]
read_liberty [view lib sg13g2_stdcell_[lindex $suffix 0].lib]
foreach macro $macros {
    read_liberty [view lib ${macro}_[lindex $suffix 1].lib]
}
read_def $def_file

# parasitics as sign-off extracts them
# the kit's rules with the cut resistances that sign-off sets, then capacitance scaled by 1.12 at the
# slow corner; the fast corner takes the inverse scale, which stands in for sign-off's minimum rules
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set scale [dict get {slow 1.12 fast 0.893} $corner]
adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
write_spef $work/$corner.spef
read_spef $work/$corner.spef

set ::clock_tree_built 1
read_sdc constraints/capon_func.sdc
if {$revision eq "eco"} {
    read_sdc eco/capon_eco.sdc
}
set_propagated_clock [all_clocks]

# figures
set figures [open $work/figures_$corner.txt w]
puts $figures "setup_wns [format %.4f [sta::worst_slack -max]]"
puts $figures "hold_wns [format %.4f [sta::worst_slack -min]]"
set worst_slew 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
puts $figures "worst_transition [format %.4f $worst_slew] $worst_pin"
close $figures

# drivers of the nets that the change taps
# one line a net: net, driver pin, driver cell, worst input slew, output slew, total capacitance (pF)
if {$corner eq "slow"} {
    set drivers [open $work/drivers.tsv w]
    array set no_keys {}
    set scene [sta::parse_scene_or_default no_keys]
    if {[file exists $work/tapped.txt]} {
        set tapped [open $work/tapped.txt]
        while {[gets $tapped net_name] >= 0} {
            set net [get_nets -quiet $net_name]
            if {$net eq ""} {
                puts $drivers "$net_name\tmissing"
                continue
            }
            set driver ""
            foreach pin [get_pins -quiet -of_objects $net] {
                if {[get_property $pin direction] eq "output"} { set driver $pin }
            }
            if {$driver eq ""} {
                puts $drivers "$net_name\tundriven"
                continue
            }
            set inst [get_cells -of_objects $driver]
            set input_slew 0.0
            foreach pin [get_pins -of_objects $inst] {
                if {[get_property $pin direction] ne "input"} continue
                set slew [get_property $pin slew_max]
                if {$slew ne "" && $slew > $input_slew} { set input_slew $slew }
            }
            set capacitance [$net capacitance $scene max]
            puts $drivers [join [list $net_name [get_full_name $driver] [get_property $inst ref_name] \
                [format %.4f $input_slew] [format %.4f [get_property $driver slew_max]] [format %.5f [expr {$capacitance * 1e12}]]] \t]
        }
        close $tapped
    }
    close $drivers
}
