source flow/setup.tcl
source eco/settings.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
foreach mode {func shift} {
    set_mode $mode
    read_sdc -mode $mode eco/capon_eco.sdc
}
set_mode func

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set extraction [list -ext_model_file $platform/rcx_patterns.rules]
set eco_report $build/reports/eco
file mkdir $eco_report

# figures of the base layout against the ECO targets
extract_for_timing {*}$extraction
set stage eco_before
source flow/report.tcl

# frozen parts
# the clock tree, the SRAMs and the ports stay as built, so every clock net, every cell that drives
# one and every macro is left to the repair untouched
set block [ord::get_db_block]
set frozen_nets 0
set frozen_cells 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch 1
    incr frozen_nets
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] setDoNotTouch 1
            incr frozen_cells
        }
    }
}

# the single-port SRAMs' read data pins carry the platform's mistyped capacitance limit, which no
# load meets, so the nets of every SRAM output are held too and judged on slew alone
set macro_outputs 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 1
            incr macro_outputs
        }
    }
}
puts "eco: $frozen_nets clock nets, $frozen_cells clock drivers and $macro_outputs SRAM outputs held"

# repair on extracted wires
# where the settings ask, the clock drivers are also locked in place around the repair, whose
# detailed placement otherwise may shift one by a site
set locked {}
if {[info exists eco_lock_clock_tree] && $eco_lock_clock_tree} {
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
    }
    puts "eco: [llength $locked] clock drivers locked"
}
remove_fillers
# scan_en is held by case analysis in both modes, which hides its slew from repair, so where the
# settings ask its nets get one routed round of their own with it free, ahead of the repair
if {[info exists eco_repair_scan_enable] && $eco_repair_scan_enable} {
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [get_ports scan_en]
    }
    set_mode func
    repair_on_routes_limits $eco_slew_margin $extraction $eco_report/drc_scan_enable.rpt
    read_constraints
    foreach mode {func shift} {
        set_mode $mode
        read_sdc -mode $mode eco/capon_eco.sdc
    }
    set_mode func
    extract_for_timing {*}$extraction
}
repair_on_routes_frozen $eco_setup_margin $eco_hold_margin $eco_slew_margin $extraction $eco_report/drc.rpt
foreach inst $locked { $inst setPlacementStatus PLACED }

filler_placement $fill_masters
global_connect
check_placement -verbose

flow_hook eco
write_db $build/eco.odb
write_def $build/eco.def
write_verilog $build/eco.v

extract_for_timing {*}$extraction
set stage eco
source flow/report.tcl
