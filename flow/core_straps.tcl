# METAL5 CORE STRAPS
# The taps feed the grid from the north and south edges only, so current
# must also spread sideways across the core. Metal5 straps do that, but
# pdngen refuses them over the rows (PDN-0179), so they are drawn here: one
# strap per net every eight rows, in the middle of a row, where it clears the
# Metal5 pads of the rail via stacks. Each strap meets the TopMetal1 straps
# of its net through the same via that the rail stacks use, and stops short
# of the macros, whose own grid takes over there.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set metal5 [$tech findLayer Metal5]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_count [expr {[$core dy] / $row_height}]
set strap_width [expr {round(1.6 * $dbu)}]
set macro_clearance [expr {round(3.0 * $dbu)}]
set shortest [expr {round(20.0 * $dbu)}]

set die [$block getDieArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]

# TAP TRUNKS
# The drop through the thin Metal5 ring and its vias from each tap to the
# straps came to 17 mV of the 27 mV at the worst cell. So each tap gets a
# 6 um TopMetal1 trunk of its own net from its edge to the middle of the
# core, 2 um clear of every strap, and the tap is drawn on it. A trunk stops
# 2 um short of the middle, where the other net's trunk from the opposite
# edge may stand at the same share.
set taps {
    VDD north {0.1 0.5 0.9}
    VDD south {0.3 0.7}
    VSS south {0.1 0.5 0.9}
    VSS north {0.3 0.7}
}
set trunk_width [expr {round(6.0 * $dbu)}]
set trunk_clearance [expr {round(2.0 * $dbu)}]
set trunk_gap [expr {round(2.0 * $dbu)}]

proc topmetal_near {x1 y1 x2 y2 clearance} {
    foreach other [[ord::get_db_block] getNets] {
        if {[$other getSigType] ni {POWER GROUND}} continue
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

set top_metal [$tech findLayer TopMetal1]
set tap_positions {}
foreach {name edge shares} $taps {
    set net [$block findNet $name]
    set swire [lindex [$net getSWires] 0]
    if {$edge eq "north"} {
        set y1 [expr {$middle + $trunk_gap}]
        set y2 [$die yMax]
    } else {
        set y1 [$die yMin]
        set y2 [expr {$middle - $trunk_gap}]
    }
    foreach share $shares {
        set nominal [expr {10 * round($share * [$die dx] / 10.0)}]
        set found 0
        for {set step 0} {$step <= 30} {incr step} {
            set shift [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2)}]
            set x [expr {$nominal + $shift * $dbu}]
            set x1 [expr {$x - $trunk_width / 2}]
            set x2 [expr {$x1 + $trunk_width}]
            if {![topmetal_near $x1 $y1 $x2 $y2 $trunk_clearance]} {
                set found 1
                break
            }
        }
        if {!$found} { utl::error FLW 937 "no room for the $name trunk at $share of the $edge edge" }
        odb::dbSBox_create $swire $top_metal $x1 $y1 $x2 $y2 STRIPE
        dict set tap_positions "$name $edge $share" $x
    }
}

# METAL5 STRAPS
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macro_boxes [$inst getBBox] }
}

# The rail stacks' Metal5 to TopMetal1 via under a 2.2 um TopMetal1 strap
# fits inside a 1.6 um Metal5 strap
proc rail_via {net width} {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal5" || [[$via getTopLayer] getName] ne "TopMetal1"} continue
            if {[$box getDX] == $width && [$box getDY] < 1.4 * [[ord::get_db_block] getDbUnitsPerMicron]} { return $box }
        }
    }
    return ""
}

# Via places on each TopMetal1 strap and trunk of the net, with the span
# over which it runs: one via across a strap, three across a trunk
proc topmetal_straps {net core} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
            if {[$box getDY] < [$core dy] / 2} continue
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            set offsets [expr {[$box getDX] > 4 * $dbu ? [list [expr {-round(1.9 * $dbu)}] 0 [expr {round(1.9 * $dbu)}]] : 0}]
            foreach offset $offsets {
                lappend straps [list [expr {$centre + $offset}] [$box yMin] [$box yMax]]
            }
        }
    }
    return [lsort -integer -index 0 $straps]
}

set strap_count 0
set via_count 0
foreach {name first_row} {VDD 2 VSS 6} {
    set net [$block findNet $name]
    set swire [lindex [$net getSWires] 0]
    set via_box [rail_via $net [expr {round(2.2 * $dbu)}]]
    if {$via_box eq ""} { utl::error FLW 935 "no rail via from Metal5 to TopMetal1 on $name" }
    set via [$via_box getBlockVia]
    lassign [$via_box getViaXY] origin_x origin_y
    set offset_x [expr {$origin_x - ([$via_box xMin] + [$via_box xMax]) / 2}]
    set offset_y [expr {$origin_y - ([$via_box yMin] + [$via_box yMax]) / 2}]
    set straps [topmetal_straps $net $core]

    for {set row $first_row} {$row < $row_count} {incr row 8} {
        set centre [expr {[$core yMin] + $row * $row_height + $row_height / 2}]
        set y1 [expr {$centre - $strap_width / 2}]
        set y2 [expr {$y1 + $strap_width}]

        # Spans of the core that no macro comes near at this height
        set spans [list [list [$core xMin] [$core xMax]]]
        foreach box $macro_boxes {
            if {[$box yMax] + $macro_clearance <= $y1 || [$box yMin] - $macro_clearance >= $y2} continue
            set cut_left [expr {[$box xMin] - $macro_clearance}]
            set cut_right [expr {[$box xMax] + $macro_clearance}]
            set kept {}
            foreach span $spans {
                lassign $span left right
                if {$cut_right <= $left || $cut_left >= $right} {
                    lappend kept $span
                    continue
                }
                if {$cut_left > $left} { lappend kept [list $left $cut_left] }
                if {$cut_right < $right} { lappend kept [list $cut_right $right] }
            }
            set spans $kept
        }

        foreach span $spans {
            lassign $span left right
            if {$right - $left < $shortest} continue
            set crossings {}
            foreach strap $straps {
                lassign $strap x bottom top
                if {$x - [$via_box getDX] / 2 < $left || $x + [$via_box getDX] / 2 > $right} continue
                if {$y1 < $bottom || $y2 > $top} continue
                lappend crossings $x
            }
            if {![llength $crossings]} continue
            odb::dbSBox_create $swire $metal5 $left $y1 $right $y2 STRIPE
            incr strap_count
            foreach x $crossings {
                odb::dbSBox_create $swire $via [expr {$x + $offset_x}] [expr {$centre + $offset_y}] STRIPE
                incr via_count
            }
        }
    }
}
utl::info FLW 936 "core straps: $strap_count Metal5 straps with $via_count vias to TopMetal1"
