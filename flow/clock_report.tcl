# Clock arrivals of a saved stage at the slow and fast corners: insertion
# delay and spread at the registers, the SRAM clock lead, and the registers
# on port paths against the mean.
define_corners slow fast
foreach {corner cells macros} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
    read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cells.lib
    foreach macro $::env(SRAM_MACROS) {
        read_liberty -corner $corner $::env(SRAM_DIR)/lib/${macro}_$macros.lib
    }
}
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc arrival {pin clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return "" }
    return [expr {($early + $late) / 2.0}]
}

proc summary {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list $mean [lindex $sorted 0] [lindex $sorted end]]
}

# SINKS
set registers {}
set sram_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_IHPSG13_* $master]} continue
    if {[string match *lgcp* $master]} continue
    lappend registers $pin
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "name =~ *_CLK"] {
    if {[string match *BIST* [get_name $pin]]} continue
    lappend sram_pins $pin
}

# Test pins and resets are held or bounded in the functional mode
set data_inputs {}
foreach port [all_inputs -no_clocks] {
    if {![regexp {^(scan_|test_mode|rst_n|ring_rst_n)} [get_name $port]]} { lappend data_inputs $port }
}
set data_outputs {}
foreach port [all_outputs] {
    if {![string match scan_* [get_name $port]]} { lappend data_outputs $port }
}
set port_cells {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] { lappend port_cells [get_full_name [get_cells -of_objects $pin]] }
foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
    if {[get_cells -quiet -of_objects $pin] eq ""} continue
    lappend port_cells [get_full_name [get_cells -of_objects $pin]]
}
set port_cells [lsort -unique $port_cells]

# ARRIVALS
puts [format "%-9s %-6s %8s %8s %8s %8s %8s %8s %10s" clock corner insertion skew sram_min sram_max lead port_off port_regs]
foreach clock {clk ring_clk} {
    set period [get_property [get_clocks $clock] period]
    foreach corner {slow fast} {
        set times {}
        set port_times {}
        foreach pin $registers {
            set time [arrival $pin $clock $corner]
            if {$time eq ""} continue
            lappend times $time
            if {[get_full_name [get_cells -of_objects $pin]] in $port_cells} { lappend port_times $time }
        }
        lassign [summary $times] mean earliest latest
        set port_off 0.0
        foreach time $port_times { set port_off [expr {max($port_off, abs($time - $mean))}] }
        set sram_line [list - - -]
        if {$clock eq "clk"} {
            set sram_times [lmap pin $sram_pins { arrival $pin $clock $corner }]
            lassign [summary $sram_times] sram_mean sram_first sram_last
            set sram_line [list [format %.3f $sram_first] [format %.3f $sram_last] [format %.3f [expr {$mean - $sram_last}]]]
        }
        puts [format "%-9s %-6s %8.3f %8.3f %8s %8s %8s %8.3f %10d" $clock $corner $mean [expr {$latest - $earliest}] \
            {*}$sram_line $port_off [llength $port_times]]
    }
}
puts "lead is the register mean less the latest SRAM clock pin; port_off is the largest distance of a port register from the mean"
