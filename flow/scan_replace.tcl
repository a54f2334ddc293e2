set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# The scan twin has two more pins, which swapMaster refuses, so each flop is
# built anew under its own name with the same connections and place.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master]} continue

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]

    $inst rename "${name}.unscanned"
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
    odb::dbInst_destroy $inst
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    $twin setOrient $orientation
    $twin setLocation {*}$location
    $twin setPlacementStatus $status
    incr swapped
}
utl::info FLW 910 "scan: $swapped flops replaced by scan flops"

set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK" && [$master isSequential] && [$master findMTerm SCE] eq "NULL"} { lappend plain [$inst getName] }
}
if {[llength $plain]} {
    utl::error FLW 911 "flops without a scan twin: [lrange $plain 0 9]"
}
