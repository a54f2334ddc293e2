# Worst setup and hold path through each cell that the ECO wired, in one mode
# at one corner. The flop counts by the paths into its D and SCD pins and
# out of its clock pin.
source [file dirname [info script]]/load_corner.tcl
foreach sdc $::env(MODE_SDC) {
    read_sdc $sdc
}

proc report_through {label side args} {
    set path_ends [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
    set kind [dict get {max setup min hold} $side]
    if {[llength $path_ends] == 0} {
        puts "eco $::env(TIMING_MODE) $::corner $kind $label none"
        return
    }
    set path_end [lindex $path_ends 0]
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    puts [format "eco %s %s %s %s %.4f %s %s" $::env(TIMING_MODE) $::corner $kind $label [get_property $path_end slack] $start $end]
}

foreach name $::env(ECO_CELLS) {
    set cell [get_cells $name]
    foreach side {max min} {
        if {[get_property $cell is_sequential]} {
            report_through $name/D $side -to [get_pins $name/D]
            report_through $name/SCD $side -to [get_pins $name/SCD]
            report_through $name/Q $side -from [get_pins $name/CLK]
        } else {
            foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
                report_through [get_full_name $pin] $side -through $pin
            }
        }
    }
}
