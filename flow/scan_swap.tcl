# scan flops
# each plain flop is replaced by the scan flop of the same drive under its own name, so equivalence
# still pairs registers. Until the chains are stitched, SCD reads the flop's own Q.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_flop_map $plain]} continue
    set name [$inst getName]
    set group [$inst getGroup]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set pins [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_flop_map $plain]] $name]
    dict for {pin net} $pins { [$flop findITerm $pin] connect $net }
    [$flop findITerm SCE] connect $scan_enable
    [$flop findITerm SCD] connect [dict get $pins Q]
    if {$group ne "NULL"} { $group addInst $flop }
    incr swapped
}
puts "scan: $swapped flops swapped"
