# Standalone copy of one mode's SDC at one corner, for the integrator.
# The mode SDC is read for real first. It is then run again in a second
# interpreter that writes each constraint out with its objects as patterns and
# with every port delay counted from the clock port.
source [file dirname [info script]]/load_corner.tcl
set mode $::env(VIEW_MODE)
foreach sdc $::env(MODE_SDC) {
    read_sdc $sdc
}

# PORT SLACK
# Worst slack of paths from inputs and to outputs, which the copy must not
# better: min over the path groups that report_checks lists
proc group_slack {args} {
    with_output_to_variable text { report_checks {*}$args -format slack_only -digits 4 }
    set worst ""
    foreach {line value} [regexp -all -inline -line {^\S.*\s(-?[0-9]+\.[0-9]+)$} $text] {
        if {$worst eq "" || $value < $worst} { set worst $value }
    }
    if {$worst eq ""} { error "no path group in: $text" }
    return $worst
}

proc port_slack {} {
    list [group_slack -from [all_inputs -no_clocks] -path_delay max] \
        [group_slack -from [all_inputs -no_clocks] -path_delay min] \
        [group_slack -to [all_outputs] -path_delay max] \
        [group_slack -to [all_outputs] -path_delay min]
}

puts "port slack $mode $corner [port_slack]"
if {[info exists ::env(CHECK_ONLY)]} exit

# REFERENCE ARRIVALS
# The register that at_mean_arrival picks, and its early and late arrival of
# the rising edge at this corner
proc reference_arrival {clock} {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} { error "$clock has no clock tree to count from" }
    set pin [lindex $words $at+1]
    with_output_to_variable text { report_arrival -digits 6 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin]: $text"
    }
    puts [format "reference %s %s early %.4f late %.4f" $clock [get_full_name $pin] $early $late]
    return [list $early $late]
}

# COPY
set copy [interp create]
interp alias $copy reference_arrival {} reference_arrival
$copy eval {
    set ::clock_tree_built 1
    set ::lines {}
    set ::shown {}
    rename source tcl_source

    # A file from outside the project is sign-off's helper, which the
    # procedures below stand in for
    proc source {file} {
        if {[file pathtype $file] eq "absolute" && ![string match [pwd]/* $file]} return
        uplevel #0 [list tcl_source $file]
    }

    # An object list holds {@command arguments} pairs, so that concat works
    foreach command {get_ports get_clocks all_inputs all_outputs all_clocks} {
        proc $command {args} "list \[list @$command \$args\]"
    }
    proc at_mean_arrival {clock} { list -clock $clock -arrival [reference_arrival $clock] }

    proc is_objects {word} {
        if {[catch {llength $word} count] || $count == 0} { return 0 }
        foreach item $word {
            if {[catch {llength $item} size] || $size != 2 || ![string match @* [lindex $item 0]]} { return 0 }
        }
        return 1
    }

    proc quoted {word} {
        if {[regexp {^[-A-Za-z0-9_.*]+$} $word]} { return $word }
        return "{$word}"
    }

    proc objects {word} {
        set commands [lsort -unique [lmap item $word { lindex $item 0 }]]
        if {$commands eq "@get_ports"} {
            set patterns [concat {*}[lmap item $word { concat {*}[lindex $item 1] }]]
            return "\[get_ports [quoted [join $patterns]]\]"
        }
        set parts [lmap item $word {
            set command [string range [lindex $item 0] 1 end]
            format {[%s]} [join [concat $command [lmap one [lindex $item 1] { quoted $one }]]]
        }]
        if {[llength $parts] == 1} { return [lindex $parts 0] }
        return "\[concat [join $parts]\]"
    }

    proc words {arguments} {
        join [lmap word $arguments { expr {[is_objects $word] ? [objects $word] : [quoted $word]} }]
    }

    # The comment block right above the calling line of the SDC, once
    proc comments {} {
        set frame [info frame -3]
        if {[dict get $frame type] ne "source" || ![dict exists $frame file]} return
        set file [dict get $frame file]
        set line [dict get $frame line]
        set handle [open $file]
        set text [split [read $handle] \n]
        close $handle
        set first $line
        while {$first > 1 && [string match "#*" [string trim [lindex $text $first-2]]]} { incr first -1 }
        if {$first == $line || "$file:$first" in $::shown} return
        lappend ::shown "$file:$first"
        lappend ::lines ""
        foreach comment [lrange $text $first-1 $line-2] { lappend ::lines [string trim $comment] }
    }

    proc record {command arguments} {
        comments
        lappend ::lines [string trim "$command [words $arguments]"]
    }

    # A port delay against the mean arrival becomes a plain number. Launch
    # at inputs is late for setup and early for hold, capture at outputs the
    # other way round.
    proc port_delay {command arguments} {
        comments
        set sides {}
        set kept {}
        set positional {}
        set arrival ""
        for {set i 0} {$i < [llength $arguments]} {incr i} {
            set word [lindex $arguments $i]
            if {$word in {-max -min}} {
                lappend sides [string range $word 1 end]
            } elseif {$word eq "-arrival"} {
                set arrival [lindex $arguments [incr i]]
            } elseif {$word in {-clock -reference_pin}} {
                lappend kept $word [lindex $arguments [incr i]]
            } elseif {[string match -* $word] && ![string is double -strict $word]} {
                lappend kept $word
            } else {
                lappend positional $word
            }
        }
        if {[llength $positional] != 2} { error "$command: cannot read [words $arguments]" }
        lassign $positional delay ports
        if {![llength $sides]} { set sides {max min} }
        foreach side $sides {
            set value $delay
            if {$arrival ne ""} {
                lassign $arrival early late
                set launch [expr {$side eq "max" ? $late : $early}]
                set capture [expr {$side eq "max" ? $early : $late}]
                set value [expr {$command eq "set_input_delay" ? $delay + $launch : $delay - $capture}]
                set value [format %.4f $value]
            }
            lappend ::lines [string trim "$command $value [words $kept] -$side [objects $ports]"]
        }
    }
    foreach command {set_input_delay set_output_delay} {
        proc $command {args} "port_delay $command \$args"
    }

    foreach command {
        create_clock create_generated_clock set_clock_uncertainty set_propagated_clock set_clock_latency
        set_clock_transition set_clock_groups set_timing_derate set_case_analysis set_driving_cell set_drive
        set_load set_input_transition set_max_delay set_min_delay set_false_path set_multicycle_path
        set_max_transition set_max_capacitance set_max_fanout set_disable_timing group_path
    } {
        proc $command {args} "record $command \$args"
    }
}
foreach sdc $::env(MODE_SDC) {
    $copy eval [list source $sdc]
}
set lines [$copy eval {set ::lines}]

set out [open $::env(VIEW_OUT) w]
puts $out "# Mode $mode of axt_analyzer at the $corner corner ($cells), standing alone"
puts $out "# Port delays count from the clock ports. They hold this corner's clock"
puts $out "# arrival at the register nearest the mean, late for launch and early for capture."
puts $out [join $lines \n]
close $out
puts "wrote $::env(VIEW_OUT)"
