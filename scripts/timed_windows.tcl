# LIBRARIES
set corner $::env(TIMING_CORNER)
set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macros [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty $::env(CELL_DIR)/lib/sg13g2_stdcell_$cells.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty $::env(SRAM_DIR)/lib/${macro}_$macros.lib
}

# NETLIST, PARASITICS AND MODE
read_verilog $::env(FINAL_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(TIMING_SPEF)
read_sdc $::env(TIMING_SDC)

# Budgets are taken from the SDC text, which holds them as numbers
set sdc [read [open $::env(TIMING_SDC)]]

proc sdc_value {sdc pattern what} {
    if {![regexp -line $pattern $sdc -> value]} {
        error "no $what in $::env(TIMING_SDC)"
    }
    return $value
}

set core_max [sdc_value $sdc {^set_input_delay (\S+) -clock clk -max \[get_ports \{sp_valid} "core input budget"]
set core_min [sdc_value $sdc {^set_input_delay (\S+) -clock clk -min \[get_ports \{sp_valid} "core input budget"]
set ring_max [sdc_value $sdc {^set_input_delay (\S+) -clock ring_clk -max \[get_ports \{ring_in_valid} "ring input budget"]
set ring_min [sdc_value $sdc {^set_input_delay (\S+) -clock ring_clk -min \[get_ports \{ring_in_valid} "ring input budget"]
set bound [sdc_value $sdc {^set_max_delay (\S+) -ignore_clock_latency -from \[get_ports \{rst_n ring_rst_n\}\]} "reset bound"]

# Every corner drives at the latest arrival that the budget allows. The
# bench queues a ring frame 1 ns after the ring edge that starts it, so a
# drive time below that sends the frame one ring cycle late.
set drive $core_max
set ring_drive $ring_max

# CLOCK INSERTION
# Rising-edge registers only, as in the port budgets. Macros and clock gates
# take no reset, and the spare flops are held in reset by their ties.
proc insertion {clock} {
    set early ""
    set late ""
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match RM_IHPSG13_* $master] || [string match *lgcp* $master]} continue
        if {[string match spare_* [get_full_name $cell]]} continue
        with_output_to_variable text [list report_arrival -digits 4 $pin]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> min max]} {
            error "no arrival of $clock at [get_full_name $pin]"
        }
        if {$early eq "" || $min < $early} { set early $min }
        if {$late eq "" || $max > $late} { set late $max }
        incr count
    }
    if {!$count} { error "no registers on $clock" }
    return [list $early $late $count]
}

# SYNCHRONIZER CHECKS
# The resets meet the first stages' reset pins and the data pin of the
# synchronous copy. Hold from the reset ports is a false path in the mode,
# so it is lifted to read the removal and hold limits.
unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]

proc library_limit {port pin delay label} {
    with_output_to_variable text [list report_checks -path_delay $delay -from [get_ports $port] -to $pin -digits 4]
    if {![regexp "(\[-0-9.\]+)\\s+\[-0-9.\]+\\s+library $label time" $text -> step]} {
        error "no $label time from $port to [get_full_name $pin]"
    }
    # The report subtracts setup and recovery from the required time and adds hold and removal
    if {$delay eq "max"} { return [expr {-$step}] }
    return $step
}

proc sync_limits {port unit} {
    set late -1e9
    set early -1e9
    set pins [get_pins -quiet [list $unit.async_stage1*/RESET_B $unit.async_stage2*/RESET_B]]
    if {![llength $pins]} { error "no reset synchronizer pins under $unit" }
    foreach pin $pins {
        set late [expr {max($late, [library_limit $port $pin max recovery])}]
        set early [expr {max($early, [library_limit $port $pin min removal])}]
    }
    foreach pin [get_pins -quiet $unit.sync_stage1*/D] {
        set late [expr {max($late, [library_limit $port $pin max setup])}]
        set early [expr {max($early, [library_limit $port $pin min hold])}]
    }
    return [list $late $early]
}

# RESET TREE
# The timer does not time through the register clear arcs, so the bound holds
# from the port to the synchronizers only. A fall then reaches the other
# registers through the second stage's clear and the reset tree. Its latest
# arrival is taken from the tree's recovery path, with the clock to output
# delay standing in for the clear.
proc path_delay {start args} {
    with_output_to_variable text [concat report_checks $args -digits 4]
    if {![regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival]
        || ![regexp "(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+\\S?\\s*$start" $text -> launch]} {
        error "no path for report_checks $args"
    }
    return [expr {$arrival - $launch}]
}

proc tree_arrival {port unit} {
    set stage [get_pins $unit.async_stage2*/RESET_B]
    set clock [get_pins $unit.async_stage2*/CLK]
    set port_path [path_delay "input external delay" -path_delay max -from [get_ports $port] -to $stage]
    set tree [path_delay "clock network delay" -path_delay max -from $clock -to [all_registers -async_pins]]
    return [expr {$port_path + $tree}]
}

# WINDOWS
# A change at the port reaches a register after 0 to the bound, or to the
# tree's arrival if that is later. A rise is taken at the first edge whose
# clock arrives after it by the recovery (or setup), and cannot be taken at
# an edge whose clock arrives more than the removal (or hold) before it. A
# fall clears at once, so it is taken by the first edge whose clock arrives
# after it.
set row [list $::env(RELEASE) $corner [format %.3f $drive] [format %.3f $ring_drive]]
foreach {port clock unit} {rst_n clk u_core_reset ring_rst_n ring_clk u_ring_reset} {
    lassign [insertion $clock] early late count
    lassign [sync_limits $port $unit] after before
    set reach [tree_arrival $port $unit]
    set from [expr {-$late - max(0.0, $before)}]
    set to [expr {max($bound, $reach) - $early + max(0.0, $after)}]
    puts [format "%s %s: insertion %.4f to %.4f ns on %d registers, recovery or setup %.4f, removal or hold %.4f, bound %s, tree %.4f, delay %.3f to %.3f ns" \
        $corner $port $early $late $count $after $before $bound $reach $from $to]
    lappend row [format %.3f $from] [format %.3f $to]
}
puts [format "%s %s: core inputs %s to %s ns, ring inputs %s to %s ns" $corner budgets $core_min $core_max $ring_min $ring_max]
puts "row [join $row ,]"
