# An antenna diode beside each input port, ahead of global routing. The
# integrator's wire onto a pin then finds a diode on the pin's own layer,
# whatever the router at the top makes of the abstract's antenna areas.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set width [$diode getWidth]
set height [$diode getHeight]

set diodes {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
    set name antenna_[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
    set inst [odb::dbInst_create $block $diode [string trimright $name _]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [$bterm getNet]
    dict set diodes $inst 1
}
# Only the diodes move into legal sites, so that placement and tree stay as
# timed. Cells that were only PLACED are locked for the legalisation.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $diodes $inst]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
global_connect
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement
puts "antenna diodes beside [dict size $diodes] inputs"
