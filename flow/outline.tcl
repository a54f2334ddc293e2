# OUTLINE
# The synthesized netlist sizes the die before the flow adds any cell. Its
# cells and macros fill OUTLINE_UTILIZATION percent of the core, which is
# twice as wide as tall. The core height is an even number of rows, so the
# middle line, where the middle macros meet back to back, is a row boundary.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

set design_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set design_area [expr {$design_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {$::env(OUTLINE_UTILIZATION) / 100.0}]
set core_height [expr {sqrt($design_area / $utilization / 2.0)}]
set rows [expr {2 * round($core_height / $row_height / 2.0)}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {round(2.0 * $core_height / $site_width) * $site_width}]

# The margin holds the core ring and is a whole number of rows and sites
set margin [expr {8 * $row_height}]
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set ::env(CORE_AREA) [list $margin $margin $core_right $core_top]
set ::env(DIE_AREA) [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]]
utl::info FLW 901 [format "outline: %.0f um2 of cells and macros, core %.2f x %.2f um, utilization %.2f%%" \
    $design_area $core_width $core_height [expr {100.0 * $design_area / $core_width / $core_height}]]
