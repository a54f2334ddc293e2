# TYPICAL CORNER
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty $::env(SRAM_DIR)/lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(POWER_DB)
read_spef $::env(POWER_SPEF)

# MODE
# The mode SDC sources its shared part from the project's root, where this
# script runs. Its set_load reaches the nets only once the parasitics are read
# again.
set ::clock_tree_built 1
foreach sdc $::env(MODE_SDC) {
    source $sdc
}
read_spef $::env(POWER_SPEF)

# ACTIVITY
# The activity file fills an array in sign-off's namespace before it sets the
# pins. The timer keeps the simulated rate on gated clocks but gives the ungated
# tree the SDC's clock rate. It never carries activity through the kit macros'
# clock-to-read-data arcs, so A_DOUT, B_DOUT and the pins they feed have none.
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# CLOCK NETWORK
proc loads {driver} {
    set found {}
    set pins [$driver connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {![$pin is_top_level_port] && [get_property $pin direction] eq "input"} { lappend found $pin }
    }
    $pins finish
    return $found
}

set clock_cells [dict create]
set pending {}
foreach clock [all_clocks] {
    lappend pending {*}[$clock sources]
}
while {[llength $pending]} {
    set driver [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach load [loads $driver] {
        set cell [$load instance]
        set name [get_full_name $cell]
        if {[dict exists $clock_cells $name]} continue
        set through [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
        if {[get_property $cell is_clock_gate] && [get_property [$load liberty_port] is_clock]} { set through 1 }
        if {!$through} continue
        dict set clock_cells $name 1
        lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
}

# REGISTERS
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}

# INSTANCES
set table [open $::env(POWER_TABLE) w]
puts $table [join {instance cell liberty clock_gate traced register macro internal_w switching_w leakage_w} \t]
set count 0
set origins [dict create]
foreach cell [get_cells -hierarchical *] {
    set name [get_full_name $cell]
    set liberty [expr {[$cell liberty_cell] ne "NULL"}]
    set power {0 0 0}
    if {$liberty} {
        set power [lrange [sta::instance_power $cell [sta::cmd_scene]] 0 2]
        foreach pin [get_pins -quiet -of_objects $cell] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
            dict incr origins [lindex [get_property $pin activity] 2]
        }
    }
    puts $table [join [list [string map {\\ {}} $name] [get_property $cell ref_name] $liberty \
        [get_property $cell is_clock_gate] [dict exists $clock_cells $name] [dict exists $registers $name] \
        [expr {[get_property $cell is_macro] || [get_property $cell is_memory]}] {*}$power] \t]
    incr count
}
close $table
puts "activity origins $origins"
puts "instances $count"
