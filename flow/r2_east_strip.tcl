# EAST EDGE
# The limit checker, with the res_ register, keeps to a strip against the
# east edge, beside the result pins. The region is set before the first
# global placement, since the scan swap builds every flop anew and a flop
# would leave a region given to it at the floorplan.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set east_strip_width 250.0
set region [odb::dbRegion_create $block limit_checker_east]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {[$core xMax] - round($east_strip_width * $dbu)}] [$core yMin] [$core xMax] [$core yMax]
set checker_cells 0
foreach inst [$block getInsts] {
    if {[string match u_path.u_limit_checker.* [$inst getName]]} {
        $region addInst $inst
        incr checker_cells
    }
}
utl::info FLW 990 "east strip: $checker_cells cells of the limit checker"
