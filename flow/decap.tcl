# DECAP
# Decap cells go into every gap of four sites or more before detailed
# routing, because placed after it they can break the Metal1 spacing rules.
# The placer refuses a gap that it cannot fill, so the narrower gaps take
# plain fill cells in the same call.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc cell_area {block pattern} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "BLOCK" || ![string match $pattern [$master getName]]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return $area
}

set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set free_area [expr {$row_area - [cell_area $block *]}]

filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect

set decap_area [cell_area $block sg13g2_decap_*]
utl::info FLW 950 [format "decap: %.0f um2 in %.0f um2 of free row area (%.1f%%)" \
    [expr {$decap_area / $dbu / $dbu}] [expr {$free_area / $dbu / $dbu}] [expr {100.0 * $decap_area / $free_area}]]
if {$decap_area < 0.5 * $free_area} {
    utl::error FLW 951 "decap fills less than half of the free row area"
}
