set def_file $::env(CHECK_DEF)
set corner $::env(CHECK_CORNER)
set spef_file $::env(CHECK_SPEF)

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
read_def $def_file

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr routed }
}
if {$routed == 0} {
    error "$def_file holds no routed signal net, so there is nothing to extract"
}

# nominal RC comes from the kit's OpenRCX rules, as in sign-off. The corners scale it by the spread of
# the kit's maximum and minimum rule sets (17%), whose own values read about half again the capacitance.
set scale [dict get {slow 1.17 typ 1.0 fast 0.83} $corner]
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
write_spef $spef_file
puts "extracted $routed routed nets of $def_file, RC scaled by $scale"
