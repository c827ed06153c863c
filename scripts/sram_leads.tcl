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

# the read of each memory, from its clock pin to its read registers
# lead is the capture clock's arrival at the read register, less the memory clock's, with both
# derated and the common path's pessimism given back, as the setup check counts them
set period [get_property [get_clocks clk] period]
set table [open $table_file w]
puts $table "# def $def_file spef $spef_file sdc $sdc_file"
puts $table "# memory\tmaster\tlaunch_ns\tcapture_ns\tcrpr_ns\tlead_ns\tslack_ns"
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    set name [get_full_name $macro]
    set wrapper [string range $name 0 [string last .u_macro $name]-1]
    set registers {}
    foreach cell [get_cells *.rd_data* -filter "ref_name =~ sg13g2_*df*"] {
        if {[string first $wrapper.rd_data [get_full_name $cell]] == 0} { lappend registers $cell }
    }
    if {![llength $registers]} { error "$name: no read registers" }
    report_checks -through [get_pins -of_objects $macro -filter "name =~ A_DOUT*"] -to $registers -path_delay max \
        -format full_clock_expanded -digits 4 > $table_file.path
    set text [read [open $table_file.path]]
    set launch ""
    set capture ""
    set crpr ""
    set slack ""
    set section launch
    foreach line [split $text \n] {
        if {[string match "*data arrival time*" $line]} { set section capture }
        if {[regexp {(-?[\d.]+) [\^v] \S+/A_CLK \(} $line -> time] && $section eq "launch"} { set launch $time }
        if {[regexp {(-?[\d.]+) [\^v] (\S+)/CLK \(} $line -> time pin] && $section eq "capture"} { set capture [expr {$time - $period}] }
        if {[regexp {^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism} $line -> value]} { set crpr $value }
        if {[regexp {^\s+(-?[\d.]+)\s+slack} $line -> value]} { set slack $value }
    }
    if {$launch eq "" || $capture eq "" || $crpr eq "" || $slack eq ""} { error "$name: read path not parsed\n$text" }
    puts $table [format "%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f" $name [get_property $macro ref_name] $launch $capture $crpr [expr {$capture + $crpr - $launch}] $slack]
}
close $table
file delete $table_file.path
