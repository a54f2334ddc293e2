# OUTLINE
# The core was sized at RTL freeze (cells and macros at 53% of it, twice as wide
# as tall) and is now fixed, since the chip's supply taps and straps are placed
# against this die. The margin holds the core ring and is a whole number of
# rows and sites.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]

set core_width $::env(OUTLINE_CORE_WIDTH)
set core_height $::env(OUTLINE_CORE_HEIGHT)
set margin [expr {8 * $row_height}]
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set ::env(CORE_AREA) [list $margin $margin $core_right $core_top]
set ::env(DIE_AREA) [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]]

set design_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set design_area [expr {$design_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
utl::info FLW 901 [format "outline: %.0f um2 of cells and macros, core %.2f x %.2f um, utilization %.2f%%" \
    $design_area $core_width $core_height [expr {100.0 * $design_area / $core_width / $core_height}]]
