set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2
set work $::env(CHANGE_WORK)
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
read_def $::env(CHANGE_SCRATCH)

# only the change's nets are regular here, every other wire near them is held as special wiring
set block [ord::get_db_block]
set routed_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { lappend routed_nets [$net getName] }
}
puts "metal change: routing [llength $routed_nets] nets: $routed_nets"
foreach name $::env(CHANGE_NETS) {
    if {[$block findNet $name] eq "NULL"} { error "net $name is missing from the scratch layout" }
}

# new wiring on Metal1 to Metal4, with pin access from Metal1
set_routing_layers -signal Metal2-Metal4
global_route -verbose

detailed_route -output_drc $work/scratch_drc.rpt -verbose 1

# antennas on the new wires, mended with layer jumpers in the routing and never with a diode, which is a cell
# a branch is seen here without the old wiring of its net, so the check of the spliced layout decides
if {[check_antennas -report_file $work/scratch_antenna.rpt] > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $work/scratch_drc.rpt -verbose 1
    check_antennas -report_file $work/scratch_antenna.rpt
}

write_def $::env(CHANGE_ROUTED)
