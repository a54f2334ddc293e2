# CORNER
# One corner to a session, so that no delay of another corner can leak into this one
set corner $::env(TIMING_CORNER)
set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macros [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cells.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty $::env(SRAM_DIR)/lib/${macro}_$macros.lib
}
read_db $::env(STAGE_DB)

# PARASITICS
# Without a SPEF the wires are estimated from placement, so that a tree can be
# judged at the clock-tree stage before routing
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
    read_spef $::env(TIMING_SPEF)
    set parasitics "spef [file normalize $::env(TIMING_SPEF)]"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set parasitics "estimate placement"
}
set ::clock_tree_built 1
set func_sdc constraints/func.sdc
if {[info exists ::env(MODE_SDC_DIR)]} {
    set func_sdc $::env(MODE_SDC_DIR)/func.sdc
}
read_sdc $func_sdc
if {$parasitics eq "estimate placement"} {
    estimate_parasitics -placement
}

puts "== clock tree report"
puts "database [file normalize $::env(STAGE_DB)]"
puts "corner $corner $cells $macros"
puts "parasitics $parasitics"
puts "mode func $func_sdc"
foreach clock [all_clocks] {
    puts [format "clock %s period %.3f propagated %d" [get_name $clock] [get_property $clock period] [$clock is_propagated]]
}

# ARRIVALS
# Mean of the early and late arrival of the rising clock edge at the pin
proc rise_arrival {pin clock} {
    with_output_to_variable text { report_arrival -digits 4 $pin }
    if {![regexp "\\($clock \\^\\) r (-?\[0-9\]+\\.\[0-9\]+):(-?\[0-9\]+\\.\[0-9\]+)" $text -> early late]} {
        return none
    }
    format %.4f [expr {($early + $late) / 2.0}]
}

# CLOCK NETWORK
# Walk from each clock port through buffers, inverters and clock gates. Level 1
# is the first cell after the port.
proc output_net {cell} {
    get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]
}

proc walk {clock net level gated} {
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        dict set ::clock_drivers [get_full_name $driver] $clock
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $pin]
        set type [get_property $cell ref_name]
        if {[regexp {^sg13g2_(buf|inv)_} $type]} {
            dict incr ::tree "$clock $level $type"
            walk $clock [output_net $cell] [expr {$level + 1}] $gated
        } elseif {[string match sg13g2_*lgcp_* $type] && [get_property $pin lib_pin_name] eq "CLK"} {
            dict incr ::tree "$clock $level $type"
            walk $clock [output_net $cell] [expr {$level + 1}] 1
        } elseif {[string match RM_IHPSG13_* $type]} {
            continue
        } elseif {[dict exists $::registers [get_full_name $pin]]} {
            dict set ::reach [get_full_name $pin] [list $clock $gated]
        } else {
            lappend ::other_sinks "$clock $level $type [get_property $pin lib_pin_name] [get_full_name $cell]"
        }
    }
}

set registers {}
# The SRAM macros are known by name, because their cells do not read as macros
foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    dict set registers [get_full_name $pin] $pin
}
set reach {}
set tree {}
set other_sinks {}
set clock_drivers {}
foreach clock {clk ring_clk} {
    dict set clock_drivers $clock $clock
    walk $clock [get_nets -of_objects [get_ports $clock]] 1 0
}

# REGISTERS
puts "== registers"
set launch_arrival {}
dict for {name pin} $registers {
    if {![dict exists $reach $name]} {
        puts "unreached $name"
        continue
    }
    lassign [dict get $reach $name] clock gated
    set arrival [rise_arrival $pin $clock]
    puts "register $clock [expr {$gated ? "gated" : "free"}] $arrival $name"
    if {$clock eq "clk" && $arrival ne "none"} {
        dict set launch_arrival $name $arrival
    }
}

# TREE
puts "== tree"
dict for {key count} $tree {
    puts "tree $key $count"
}
foreach sink $other_sinks {
    puts "other $sink"
}

# A clock net without parasitics would be timed as a bare pin load
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
foreach line [split $text \n] {
    set driver [string trim $line]
    if {[dict exists $clock_drivers $driver]} {
        puts "unannotated [dict get $clock_drivers $driver] $driver"
    }
}

# MACROS
# The BIST clock pins count only where clk reaches them in this mode. The lead
# is taken against the earliest register that launches into any data, address
# or control pin of the macro.
puts "== macros"
set hold_inputs {}
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
    set name [get_full_name $macro]
    set inputs {}
    foreach pin [get_pins -of_objects $macro -filter "direction==input"] {
        set port [get_property $pin lib_pin_name]
        if {[string match *CLK $port]} {
            puts "clock_pin $name $port [rise_arrival $pin clk]"
        } else {
            lappend inputs $pin
        }
    }

    set launchers {}
    set foreign 0
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        set start [get_full_name $pin]
        if {[dict exists $launch_arrival $start]} {
            lappend launchers [list [dict get $launch_arrival $start] $start]
        } elseif {[dict exists $registers $start]} {
            incr foreign
        }
    }
    if {[llength $launchers]} {
        lassign [lindex [lsort -real -index 0 $launchers] 0] earliest start
        puts "launch $name [llength $launchers] $foreign $earliest $start"
    } else {
        puts "launch $name 0 $foreign none"
    }

    # Hold buffers of the repair step sit in chains of buffers and delay cells
    # right before the pins
    set holds {}
    foreach pin $inputs {
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"]
        while {[llength $driver] == 1} {
            set cell [get_cells -of_objects $driver]
            if {![regexp {^sg13g2_(buf_|dlygate)} [get_property $cell ref_name]]} break
            if {[string match hold* [get_full_name $cell]]} {
                dict set holds [get_full_name $cell] 1
            }
            set input [get_pins -of_objects $cell -filter "direction==input"]
            set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction==output"]
        }
    }
    puts "hold $name [dict size $holds]"
    set hold_inputs [dict merge $hold_inputs $holds]
}

# HOLD BUFFERS
puts "== hold"
puts "hold_inputs [dict size $hold_inputs]"
puts "hold_design [llength [get_cells -quiet hold*]]"
puts "== end"
