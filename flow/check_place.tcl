set results $::env(RESULTS_DIR)
set reports $::env(REPORT_DIR)
set mode $::env(MODE)

# LOAD
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
}
read_db $results/3_place.odb
set sdc_dir constraints
if {[info exists ::env(MODE_SDC_DIR)]} {
    set sdc_dir $::env(MODE_SDC_DIR)
}
read_sdc $sdc_dir/$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set failures {}

# TIMING
set wns [worst_slack -max]
set tns [total_negative_slack -max]
puts [format "placed %s slow_1p08V_125C: WNS %.3f ns, TNS %.3f ns, worst slack %.3f ns" \
    $mode [expr {min($wns, 0.0)}] $tns $wns]
report_checks -path_delay max -group_path_count 20 -format end > $reports/place_${mode}_endpoints.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $reports/place_${mode}_worst.txt

# CONSTRAINED ENDPOINTS
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops }
if {[string trim $setup_report] ne ""} {
    puts $setup_report
    lappend failures "check_setup in $mode"
}

# MACROS
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "$name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend failures "$name is off the manufacturing grid" }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[catch {check_placement -verbose} message]} { lappend failures "check_placement: $message" }

# SUPPLIES
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} { incr open_pins }
    }
}
if {$open_pins} { lappend failures "$open_pins supply pins are on no supply net" }
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $reports/grid_$net.rpt} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}

puts "check [llength $macros] macros, [llength [$block getInsts]] instances, mode $mode"
if {[llength $failures]} {
    foreach failure $failures { puts "FAIL: $failure" }
    utl::error FLW 940 "the placed design fails [llength $failures] checks"
}
