source [file join [file dirname [info script]] core_straps.tcl]

# SUPPLY TAPS
# The chip's TopMetal2 straps land on five TopMetal1 pins per rail at fixed
# shares of the die width. Each tap is a strap-wide stub from the die edge
# onto its own ring side, joined by the via that pdngen drew where a
# TopMetal1 strap of the net crosses that side.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set top_layer [$tech findLayer TopMetal1]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set tap_width [expr {round(2.2 * $dbu)}]
set clearance [expr {round(1.64 * $dbu)}]

proc ring_side {net edge} {
    set die [[ord::get_db_block] getDieArea]
    set side ""
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal5"} continue
            if {[$box getDX] < [$die dx] / 2} continue
            if {$side eq "" || ($edge eq "north" && [$box yMax] > [$side yMax]) || ($edge eq "south" && [$box yMin] < [$side yMin])} {
                set side $box
            }
        }
    }
    return $side
}

proc crossing_vias {net side width} {
    set found {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL" || [[$via getTopLayer] getName] ne "TopMetal1"} continue
            if {[$box yMin] < [$side yMin] || [$box yMax] > [$side yMax] || [$box getDX] > $width} continue
            lappend found $box
        }
    }
    return $found
}

# A TopMetal1 shape of another net within reach of x1..x2 over y1..y2
proc blocked {net x1 y1 x2 y2 clearance} {
    foreach other [[ord::get_db_block] getNets] {
        if {$other eq $net || [$other getSigType] ni {POWER GROUND}} continue
        foreach swire [$other getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
                if {[$box xMax] + $clearance > $x1 && [$box xMin] - $clearance < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
                    return 1
                }
            }
        }
    }
    return 0
}

# The tap table and the trunk under each tap come from core_straps.tcl
foreach {name edge shares} $taps {
    set net [$block findNet $name]
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        set term [odb::dbBTerm_create $net $name]
        $term setSigType [$net getSigType]
        $term setIoType INOUT
        $term setSpecial
    }
    set side [ring_side $net $edge]
    if {$side eq ""} { utl::error FLW 930 "no $edge ring side for $name" }
    set vias [crossing_vias $net $side $tap_width]
    if {![llength $vias]} { utl::error FLW 932 "no strap via on the $edge ring side of $name" }
    set via [lindex $vias end]
    if {$edge eq "north"} {
        set y1 [$side yMin]
        set y2 [$die yMax]
    } else {
        set y1 [$die yMin]
        set y2 [$side yMax]
    }
    set swire [lindex [$net getSWires] 0]
    foreach share $shares {
        # Step aside from straps of the other net, a few microns at most. The
        # centre stays on a 10 nm grid so that the stub edges are on the
        # manufacturing grid.
        set nominal [dict get $tap_positions "$name $edge $share"]
        foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
            set x [expr {$nominal + $shift * $dbu}]
            set x1 [expr {$x - $tap_width / 2}]
            set x2 [expr {$x1 + $tap_width}]
            if {![blocked $net $x1 $y1 $x2 $y2 $clearance]} break
        }

        # A tap that would come near a strap of its own net lands on that
        # strap and shares its via, to keep the cuts apart
        set strap_via ""
        foreach candidate $vias {
            set centre [expr {([$candidate xMin] + [$candidate xMax]) / 2}]
            if {abs($centre - $x) < $tap_width + 2 * $dbu} {
                set strap_via $candidate
                set x $centre
                set x1 [expr {$x - $tap_width / 2}]
                set x2 [expr {$x1 + $tap_width}]
            }
        }
        odb::dbSBox_create $swire $top_layer $x1 $y1 $x2 $y2 STRIPE
        if {$strap_via eq ""} {
            lassign [$via getViaXY] via_x via_y
            set via_x [expr {$via_x + $x - ([$via xMin] + [$via xMax]) / 2}]
            odb::dbSBox_create $swire [$via getBlockVia] $via_x $via_y STRIPE
        }
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin $top_layer $x1 $y1 $x2 $y2
        $pin setPlacementStatus FIRM
        utl::info FLW 931 [format "supply tap %s on the %s edge at x = %.2f um" $name $edge [expr {double($x) / $dbu}]]
    }
}
