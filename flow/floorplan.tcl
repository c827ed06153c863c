source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set row_height [expr {[[[ord::get_db] findMaster sg13g2_inv_1] getHeight] / double($dbu)}]
set site_width [expr {[[[ord::get_db] findMaster sg13g2_fill_1] getWidth] / double($dbu)}]

# synthesized cell area, by unit
# synthesis names only registers by their unit, so every other cell takes the unit of a named
# neighbour, searched breadth first over nets of at most 64 pins
set unit_of [dict create]
set queue {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [string map {\\ ""} [$inst getName]]
    if {[string first . $name] > 0} {
        dict set unit_of [$inst getName] [lindex [split $name .] 0]
        lappend queue $inst
    }
}
for {set i 0} {$i < [llength $queue]} {incr i} {
    set inst [lindex $queue $i]
    set unit [dict get $unit_of [$inst getName]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 64} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {[dict exists $unit_of [$neighbour getName]] || [[$neighbour getMaster] isBlock]} continue
            dict set unit_of [$neighbour getName] $unit
            lappend queue $neighbour
        }
    }
}
set cell_area 0.0
set unit_area [dict create]
proc area_of {unit} {
    if {[dict exists $::unit_area $unit]} { return [dict get $::unit_area $unit] }
    return 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    set unit [expr {[dict exists $unit_of [$inst getName]] ? [dict get $unit_of [$inst getName]] : "top"}]
    dict set unit_area $unit [expr {[area_of $unit] + $area}]
}
foreach unit [lsort [dict keys $unit_area]] {
    puts [format "unit %-24s %12.0f um2" $unit [dict get $unit_area $unit]]
}

# macros by master, in name order
proc macros_of {block master} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
    }
    return [lsort -dictionary $found]
}
set cov [macros_of $block $cov_master]
set fac [macros_of $block $fac_master]
set stv [macros_of $block $stv_master]
if {[llength $cov] != 8 || [llength $fac] != 2 || [llength $stv] != 4} {
    error "expected 8, 2 and 4 macros, found [llength $cov], [llength $fac] and [llength $stv]"
}
proc master_size {master} {
    set m [[ord::get_db] findMaster $master]
    set dbu [[ord::get_db_block] getDefUnits]
    list [expr {[$m getWidth] / double($dbu)}] [expr {[$m getHeight] / double($dbu)}]
}
lassign [master_size $cov_master] cov_w cov_h
lassign [master_size $fac_master] fac_w fac_h
lassign [master_size $stv_master] stv_w stv_h

# core height
# the covariance block sets it: four rows of SRAMs, the back-to-back pair parted by two halos, and two
# channels whose rows hold the accumulator lanes' adders and SRAM registers
set core_rows [expr {int(($die_height - 2 * $core_margin_y) / $row_height)}]
set core_h [expr {$core_rows * $row_height}]
set channel_h [expr {($core_h - 4 * $cov_h - 2 * $macro_halo) / 2.0}]
puts [format "core height %.2f um, channels %.2f um with halos" $core_h $channel_h]

# bands from west to east
proc snap {value grid} { expr {ceil($value / $grid) * $grid} }
set input_w [snap [expr {max(100.0, [area_of u_snap_in] / $input_utilization / $core_h)}] $site_width]
if {[info exists input_width]} { set input_w $input_width }
set x0 $core_margin_x
set y0 $core_margin_y
set y1 [expr {$y0 + $core_h}]
set cov_x0 [snap [expr {$x0 + $input_w + $macro_halo}] $site_width]
set cov_x1 [snap [expr {$cov_x0 + $cov_w + 2 * $macro_halo}] $site_width]
set fac_x [snap [expr {$cov_x1 + $cov_w + 2 * $macro_halo}] $site_width]
set stv_x0 [snap [expr {$fac_x + $fac_w + 2 * $macro_halo}] $site_width]
set stv_x1 [snap [expr {$stv_x0 + $stv_w + 2 * $macro_halo}] $site_width]
set east_x [expr {$stv_x1 + $stv_w + $macro_halo}]

# east band from the area left over at the target utilization
set halo_area [expr {8 * ($cov_w + 2 * $macro_halo) * ($cov_h + $macro_halo) + 2 * ($fac_w + 2 * $macro_halo) * ($fac_h + $macro_halo) + 4 * ($stv_w + 2 * $macro_halo) * ($stv_h + $macro_halo)}]
set column_free [expr {($east_x - $x0) * $core_h - $halo_area}]
set east_w [snap [expr {max($east_minimum, ($cell_area / $utilization - $column_free) / $core_h)}] $site_width]
# a speed grade keeps the outline of record and takes the utilization that its cells give
if {[info exists die_width]} { set east_w [expr {$die_width - 2 * $core_margin_x - ($east_x - $x0)}] }
set core_w [snap [expr {$east_x - $x0 + $east_w}] $site_width]
set die_w [expr {$core_w + 2 * $core_margin_x}]
set die_h [expr {$core_h + 2 * $core_margin_y}]
set free_area [expr {$core_w * $core_h - $halo_area}]
puts [format "die %.2f x %.2f um (%.3f mm2), cells %.0f um2, utilization %.1f%%" $die_w $die_h [expr {$die_w * $die_h / 1e6}] $cell_area [expr {100.0 * $cell_area / $free_area}]]
# an outline over the specification's 7 mm2 is still built, so that timing can be judged; the
# floorplan check fails it
if {$die_w * $die_h > $die_area_limit} { puts "WARNING: the die exceeds the specification's 7 mm2" }
file mkdir $build/reports/floorplan
set figures [open $build/reports/floorplan/floorplan.json w]
puts $figures [format {{"cell_area_um2": %.3f, "utilization": %.4f, "halo_um": %.2f, "units": {%s}}} $cell_area $utilization $macro_halo [join [lmap unit [lsort [dict keys $unit_area]] { format {"%s": %.1f} $unit [dict get $unit_area $unit] }] ", "]]
close $figures

initialize_floorplan -die_area [list 0 0 $die_w $die_h] -core_area [list $x0 $y0 [expr {$x0 + $core_w}] $y1] -site $site
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# covariance block
# lane k takes column k mod 2 of row pair k / 2; row 0 and row 2 are mirrored so that every pair faces
# its channel with its pins
set row_y [list $y0 [expr {$y0 + $cov_h + $channel_h}] [expr {$y0 + 2 * $cov_h + $channel_h + 2 * $macro_halo}] [expr {$y1 - $cov_h}]]
set row_orient {MX R0 MX R0}
set col_x [list $cov_x0 $cov_x1]
foreach {first second} $cov lane {0 1 2 3} {
    set col [expr {$lane % 2}]
    set pair [expr {2 * ($lane / 2)}]
    foreach name [list $first $second] row [list $pair [expr {$pair + 1}]] {
        place_macro -macro_name $name -location [list [lindex $col_x $col] [lindex $row_y $row]] -orientation [lindex $row_orient $row]
    }
}

# factor memories north and south of the factorization band
place_macro -macro_name [lindex $fac 0] -location [list $fac_x [expr {$y1 - $fac_h}]] -orientation R0
place_macro -macro_name [lindex $fac 1] -location [list $fac_x $y0] -orientation MX

# steering memories north and south of the first solver lanes
place_macro -macro_name [lindex $stv 0] -location [list $stv_x0 [expr {$y1 - $stv_h}]] -orientation R0
place_macro -macro_name [lindex $stv 1] -location [list $stv_x1 [expr {$y1 - $stv_h}]] -orientation R0
place_macro -macro_name [lindex $stv 2] -location [list $stv_x0 $y0] -orientation MX
place_macro -macro_name [lindex $stv 3] -location [list $stv_x1 $y0] -orientation MX

# halos and keep-outs
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
    set box [$inst getBBox]
    set x_lo [expr {max($x0, [$box xMin] / double($dbu) - $macro_halo)}]
    set y_lo [expr {max($y0, [$box yMin] / double($dbu) - $macro_halo)}]
    set x_hi [expr {min($x0 + $core_w, [$box xMax] / double($dbu) + $macro_halo)}]
    set y_hi [expr {min($y1, [$box yMax] / double($dbu) + $macro_halo)}]
    create_blockage -region [list $x_lo $y_lo $x_hi $y_hi]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# sparse areas
# the placer otherwise fills the covariance channels with factorization logic, and the lanes' own
# SRAM pins, the products bound for lanes 1 and 3 and the read-out at the channels' east mouths
# then overflow their horizontal tracks
set channel_y [list [expr {$y0 + $cov_h + $macro_halo}] [expr {$y0 + 3 * $cov_h + $channel_h + 2 * $macro_halo + $macro_halo}]]
foreach cy $channel_y {
    create_blockage -region [list [expr {$cov_x0 - $macro_halo}] $cy [expr {$cov_x1 + $cov_w + $macro_halo + $channel_mouth}] [expr {$cy + $channel_h - 2 * $macro_halo}]] -max_density $channel_max_density
}
create_blockage -region [list $x0 $y0 [expr {$x0 + $input_w}] $y1] -max_density $input_max_density

# placement guides by unit
# each box is sized by its unit's area at the target utilization; guides steer the placer and fence
# nothing, so repair and clock buffers stay free
# the placer holds a group inside its region, so a box that cannot take its unit at the placement
# density is left out and its cells place freely
proc add_guide {name units box} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set members {}
    set area 0.0
    foreach inst [$block getInsts] {
        set key [$inst getName]
        if {[dict exists $::unit_of $key] && [dict get $::unit_of $key] in $units} {
            lappend members $inst
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        }
    }
    lassign $box x_lo y_lo x_hi y_hi
    set fill [expr {$area / max(1.0, ($x_hi - $x_lo) * ($y_hi - $y_lo))}]
    set text [format "guide %-12s %6d cells, %5.1f%% of %s" $name [llength $members] [expr {100 * $fill}] [lmap v $box { format %.1f $v }]]
    if {$fill > $::place_density} {
        puts "$text: left out"
        return
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType SUGGESTED
    odb::dbBox_create $region {*}[lmap v $box { expr {round($v * $dbu)} }]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members { $group addInst $inst }
    puts $text
}
proc unit_width {area height} { expr {$area / $::utilization / $height} }

add_guide input u_snap_in [list $x0 $y0 [expr {$x0 + $input_w}] $y1]

foreach lane {0 1 2 3} {
    set cy [lindex $channel_y [expr {$lane / 2}]]
    set cx [lindex $col_x [expr {$lane % 2}]]
    add_guide acc_lane_$lane "g_acc\[$lane\]" [list $cx $cy [expr {$cx + $cov_w}] [expr {$cy + $channel_h - 2 * $macro_halo}]]
}

set band_y [list [expr {$y0 + $fac_h + $macro_halo}] [expr {$y1 - $fac_h - $macro_halo}]]
add_guide factor {u_load_unit u_chol_unit} [list $fac_x [lindex $band_y 0] [expr {$fac_x + $fac_w}] [lindex $band_y 1]]

set lane_y [list [expr {$y0 + $stv_h + $macro_halo}] [expr {$y1 - $stv_h - $macro_halo}]]
set lane_x $stv_x0
set stv_lane_w [expr {($east_x - $macro_halo - $stv_x0) / 3.0}]
foreach lane {0 1 2} {
    add_guide solve_lane_$lane "g_lane\[$lane\]" [list $lane_x [lindex $lane_y 0] [expr {$lane_x + $stv_lane_w}] [lindex $lane_y 1]]
    set lane_x [expr {$lane_x + $stv_lane_w}]
}
set output_w [unit_width [area_of u_pix_out] $core_h]
set lane_x $east_x
set east_lane_w [expr {($x0 + $core_w - $output_w - $east_x) / 3.0}]
foreach lane {3 4 5} {
    add_guide solve_lane_$lane "g_lane\[$lane\]" [list $lane_x $y0 [expr {$lane_x + $east_lane_w}] $y1]
    set lane_x [expr {$lane_x + $east_lane_w}]
}
add_guide output u_pix_out [list [expr {$x0 + $core_w - $output_w}] $y0 [expr {$x0 + $core_w}] $y1]

# pins
# snapshot west, pixel east, AHB-Lite and irq north over the bridge, clock, reset and test south
set east_lo [expr {round($east_x)}]
set east_hi [expr {round($x0 + $core_w - $output_w)}]
proc port_names {patterns} { lmap port [get_ports $patterns] { get_full_name $port } }
set_io_pin_constraint -region left:* -pin_names [port_names {snap_data[*] snap_valid snap_sop snap_ready}]
set_io_pin_constraint -region right:* -pin_names [port_names {pix_data[*] pix_valid pix_ready}]
set_io_pin_constraint -region top:$east_lo-$east_hi -pin_names [port_names {ahb_* hclk hresetn irq}]
set_io_pin_constraint -region bottom:$east_lo-$east_hi -pin_names [port_names {clk rst_n scan_en test_mode scan_in[*] scan_out[*]}]
# a speed grade takes every pin of the layout of record, so that it drops into the same floorplan
if {[info exists pin_record]} {
    set def_text [read [open $pin_record]]
    set pins_section [string range $def_text [string first "\nPINS " $def_text] [string first "\nEND PINS" $def_text]]
    regexp {UNITS DISTANCE MICRONS (\d+)} $def_text -> def_units
    set scale [expr {1.0 / $def_units}]
    set placed 0
    foreach {all name layer x1 y1 x2 y2 x y} [regexp -all -inline {\- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;} $pins_section] {
        place_pin -pin_name $name -layer $layer -location [list [expr {$x * $scale}] [expr {$y * $scale}]] \
            -pin_size [list [expr {($x2 - $x1) * $scale}] [expr {($y2 - $y1) * $scale}]]
        incr placed
    }
    if {$placed != [llength [get_ports *]]} { error "pin record $pin_record gives $placed of [llength [get_ports *]] pins" }
    puts "pins: $placed placed as in $pin_record"
} else {
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2
}

# scan flops replace the plain ones before the grid is built
source flow/scan_swap.tcl

source flow/pdn.tcl
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

flow_hook floorplan
write_db $build/floorplan.odb
write_def $build/floorplan.def
