# DATABASE
read_db $::env(ECO_START_DB)
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

# Delay cells count as buffers, since hold fixing puts them in front of the
# macro pins
proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate4sd[0-9])_[0-9]+$} [master_of $inst]]
}

proc is_inverter {inst} {
    return [regexp {^sg13g2_inv_[0-9]+$} [master_of $inst]]
}

proc is_macro {inst} {
    return [expr {[[$inst getMaster] getType] eq "BLOCK"}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# BYPASS NETS
# Synthesis spreads each bypass flop through inverter pairs as well as
# buffers, so the walk keeps the polarity and only true copies count
set bypass_nets {}
foreach inst [$block getInsts] {
    if {![regexp {^u_path\.([^.]+)\.bypass\$} [$inst getName] -> wrapper]} continue
    set queue [list [list [output_net $inst] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        if {!$inverted} { dict set bypass_nets $net $wrapper }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[is_buffer $load]} {
                lappend queue [list [output_net $load] $inverted]
            } elseif {[is_inverter $load]} {
                lappend queue [list [output_net $load] [expr {!$inverted}]]
            }
        }
    }
}
set wrappers [lsort -unique [dict values $bypass_nets]]
utl::info FLW 1080 "tap eco: [llength $wrappers] bypass flops, [dict size $bypass_nets] true copies of their outputs"

# TAP GATES
set taps {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_and2_[0-9]+$} [master_of $inst]]} continue
    foreach {pin other} {A B B A} {
        set bypass [[$inst findITerm $other] getNet]
        set tap [[$inst findITerm $pin] getNet]
        if {$bypass ne "NULL" && $tap ne "NULL" && [dict exists $bypass_nets $bypass]} {
            lappend taps [list $inst $pin $tap [dict get $bypass_nets $bypass]]
            break
        }
    }
}
utl::info FLW 1081 "tap eco: [llength $taps] tap gates"

# CHAINS
# Each tap net is followed through buffers to the macro input pins. The net
# at a macro pin with the most buffers above it takes the tap, the first by
# name among equals.
proc chain_tree {root} {
    set driver [dict create $root ""]
    set depth [dict create $root 0]
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[is_macro $load]} {
                if {$net ni $leaves} { lappend leaves $net }
            } elseif {[is_buffer $load]} {
                set next [output_net $load]
                if {$next eq "NULL" || [dict exists $driver $next]} continue
                dict set driver $next $load
                dict set depth $next [expr {[dict get $depth $net] + 1}]
                lappend queue $next
            }
        }
    }
    return [list $driver $depth $leaves]
}

proc buffers_above {net root driver} {
    set found {}
    while {$net ne $root} {
        set buffer [dict get $driver $net]
        lappend found $buffer
        set net [input_net $buffer]
    }
    return $found
}

proc buffer_kind {inst} {
    regsub {[0-9_]+$} [$inst getName] {} kind
    return $kind
}

set moves {}
set taken {}
set direct 0
set no_macro {}
set seen_kinds {}
set unseen_kinds {}
foreach tap $taps {
    lassign $tap inst pin net wrapper
    lassign [chain_tree $net] driver depth leaves
    if {![llength $leaves]} {
        lappend no_macro [list $inst $net]
        continue
    }
    set best ""
    foreach leaf [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $leaves] {
        if {$best eq "" || [dict get $depth $leaf] > [dict get $depth $best]} { set best $leaf }
    }
    if {[dict get $depth $best] == 0} {
        incr direct
        continue
    }
    if {[dict exists $taken $best]} {
        utl::warn FLW 1082 "tap eco: [$best getName] is taken by another tap, [$inst getName] stays"
        continue
    }
    dict set taken $best 1

    set path [buffers_above $best $net $driver]
    set in_front {}
    foreach leaf $leaves {
        foreach buffer [buffers_above $leaf $net $driver] { dict set in_front $buffer 1 }
    }
    foreach buffer $path { dict incr seen_kinds [buffer_kind $buffer] }
    foreach buffer [dict keys $in_front] {
        if {$buffer ni $path} { dict incr unseen_kinds [buffer_kind $buffer] }
    }
    lappend moves [list $inst $pin $net $best [llength $path] [expr {[dict size $in_front] - [llength $path]}] $wrapper]
}

proc total {counts} {
    return [tcl::mathop::+ 0 {*}[dict values $counts]]
}
utl::info FLW 1083 "tap eco: [llength $moves] taps to move, $direct already at a macro pin,\
    [llength $no_macro] reach no macro pin through buffers alone"
utl::info FLW 1084 "tap eco: [total $seen_kinds] buffers newly observed ($seen_kinds),\
    [total $unseen_kinds] left unobserved on other branches ($unseen_kinds)"

# SIDE BRANCHES
# Where repair split a flop's loads, a tap gate can sit behind a buffer of
# its own while the macro pins hang on another branch. Moving it there can
# leave that buffer driving nothing, so the gate stays and the buffers of
# the macro branch are only counted.
set side_taps 0
set side_kinds {}
foreach entry $no_macro {
    lassign $entry inst net
    set root $net
    while {[set source [$root getFirstOutput]] ne "NULL" && [is_buffer [$source getInst]]} {
        set root [input_net [$source getInst]]
    }
    if {$root eq $net} continue
    lassign [chain_tree $root] driver depth leaves
    if {![llength $leaves]} continue
    incr side_taps
    set in_front {}
    foreach leaf $leaves {
        foreach buffer [buffers_above $leaf $root $driver] { dict set in_front $buffer 1 }
    }
    foreach buffer [dict keys $in_front] { dict incr side_kinds [buffer_kind $buffer] }
    if {[dict size $in_front]} {
        utl::info FLW 1085 "tap eco: [$inst getName] reads a side branch of [$root getName],\
            [dict size $in_front] buffers in front of its macro pins stay unobserved"
    }
}
utl::info FLW 1089 "tap eco: $side_taps taps on side branches, [total $side_kinds] buffers in front of macros left there ($side_kinds)"

# EDITS
# The tap gates stay where they are. Their inputs move inside an incremental
# routing session, so that the router knows every net whose pins changed.
global_route -start_incremental
set touched {}
set listing [open $::env(ECO_CHANGES) w]
foreach move $moves {
    lassign $move inst pin net leaf seen unseen wrapper
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $leaf
    foreach changed [list $net $leaf] {
        if {$changed ni $touched} { lappend touched $changed }
    }
    puts $listing "tap $wrapper [$inst getName]/$pin [$net getName] [$leaf getName] $seen $unseen"
}

# SAME LOGIC
# Every moved input must see its old net again behind buffers and delay
# cells alone
foreach move $moves {
    lassign $move inst pin net
    set here [[$inst findITerm $pin] getNet]
    while {$here ne $net} {
        set source [$here getFirstOutput]
        if {$source eq "NULL" || ![is_buffer [$source getInst]]} {
            utl::error FLW 1086 "tap eco: [$inst getName]/$pin is no longer a buffered copy of [$net getName]"
        }
        set here [input_net [$source getInst]]
    }
}

# ROUTING
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -or_seed 1 -droute_end_iter 40 -verbose 1 -bridge_antennas -output_drc $::env(ECO_DRC_REPORT)

set wiring_faults [check_wiring]
set antenna_violations [check_antennas]
utl::info FLW 1087 "tap eco: [llength $touched] nets routed again, $wiring_faults wiring faults, $antenna_violations antenna violations"
if {$wiring_faults > 0 || $antenna_violations > 0} {
    utl::error FLW 1088 "the tap eco left $wiring_faults wiring faults and $antenna_violations antenna violations"
}

foreach net $touched { puts $listing "net [$net getName]" }
close $listing

write_db $::env(ECO_OUT_DB)
write_def $::env(ECO_OUT_DEF)
