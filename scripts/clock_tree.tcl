set def_file $::env(CHECK_DEF)
set mode $::env(CHECK_MODE)
set sdc_file $::env(CHECK_SDC)
set corner $::env(CHECK_CORNER)
set table_file $::env(CHECK_TABLE)
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# the platform's copies of the kit's views where it has them, as the flow and sign-off read
proc view {kind file} {
    set copy $::platform/$kind/$file
    if {[file exists $copy]} { return $copy }
    set library [expr {[string match RM_* $file] ? "sg13g2_sram" : "sg13g2_stdcell"}]
    return $::kit/$library/$kind/$file
}

# views of one corner
read_lef [view lef sg13g2_tech.lef]
read_lef [view lef sg13g2_stdcell.lef]
foreach macro $macros {
    read_lef [view lef $macro.lef]
}
read_liberty [view lib sg13g2_stdcell_[dict get $corner_names $corner].lib]
foreach macro $macros {
    read_liberty [view lib ${macro}_[dict get $macro_corner_names $corner].lib]
}
read_def $def_file

# parasitics
# a routed layout takes its corner's extracted SPEF, anything earlier the placement estimate
source $platform/setRC.tcl
set unannotated [dict create]
if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics "extracted"
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    foreach line [split $annotation \n] {
        if {[string match " *" $line]} { dict set unannotated [string trim $line] 1 }
    }
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# clock network
# walked from each clock's source port through every cell whose output carries the clock; a load
# whose outputs carry no clock ends the tree (flop, latch or SRAM clock pin)
set block_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getMasters] {
        if {[$candidate isBlock]} { lappend block_masters [$candidate getName] }
    }
}
set registers [dict create]
foreach pin [sta::all_registers -clock_pins -edge_triggered] {
    dict set registers [get_full_name $pin] 1
}

proc slew_of {pin} {
    set value [get_property $pin slew_max]
    if {$value eq ""} { return "none" }
    return $value
}

proc arrival_of {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || $late > 1e9 || $early > 1e9} { return "none" }
    return [format %.4f [expr {($late + $early) / 2.0}]]
}

set table [open $table_file w]
puts $table "# mode $mode corner $corner parasitics $parasitics def $def_file"
puts $table "# clock\trole\tpin\tcell\tslew_ns\tarrival_ns"
set counts [dict create]
set written 0
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set queue {}
    foreach source [get_property $clock sources] {
        set port_name [get_full_name $source]
        if {[dict exists $unannotated $port_name]} {
            error "the clock net of port $port_name has no extracted parasitics"
        }
        puts $table [join [list $clock_name source $port_name port [slew_of $source] none] \t]
        incr written
        lappend queue [get_nets [[[[ord::get_db_block] findBTerm $port_name] getNet] getName]]
    }
    set seen [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net in {"" NULL} || [dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set master [get_property $cell ref_name]
            set outputs {}
            foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                if {[sta::is_clock $output]} { lappend outputs $output }
            }
            set name [get_full_name $load]
            if {[llength $outputs]} {
                set role tree
            } elseif {$master in $block_masters} {
                set role macro
            } elseif {[dict exists $registers $name]} {
                set role register
            } elseif {[sta::is_clock $load]} {
                set role other
            } else {
                # the clock as data, outside the tree
                continue
            }
            set arrival [expr {$role in {macro register} ? [arrival_of $load] : "none"}]
            puts $table [join [list $clock_name $role $name $master [slew_of $load] $arrival] \t]
            dict incr counts $role
            incr written
            foreach output $outputs {
                if {[dict exists $unannotated [get_full_name $output]]} {
                    error "the clock net driven by [get_full_name $output] has no extracted parasitics"
                }
                puts $table [join [list $clock_name driver [get_full_name $output] $master [slew_of $output] none] \t]
                incr written
                lappend queue [get_nets -quiet -of_objects $output]
            }
        }
    }
}
puts $table "# end $written pins [dict size $registers] registers"
close $table
puts "clock network, $mode at $corner with $parasitics parasitics: $counts"
