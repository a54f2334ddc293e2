set block [ord::get_db_block]
set db [ord::get_db]
set ring_chain 15                       ;# the constraints expect the ring domain here

proc driver_of {net} {
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} { return [list port $term] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list cell $iterm] }
    }
    return {none {}}
}

# The port that clocks a flop, traced back through buffers, inverters and
# clock gates
proc clock_port {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} { return "" }
    set net [$pin getNet]
    while {$net ne "NULL"} {
        lassign [driver_of $net] kind driver
        if {$kind eq "port"} { return [$driver getName] }
        if {$kind ne "cell"} break
        set source [$driver getInst]
        set input [$source findITerm CLK]
        if {$input eq "NULL"} { set input [$source findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# A flop whose data cone reaches a port, a constant, a macro or a flop of the
# other domain may be a synchronizer's first stage, and no chain may end on one.
# A cone too large to walk counts as foreign too.
proc takes_foreign_data {inst domain} {
    set pending [list [[$inst findITerm D] getNet]]
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} { return 1 }
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {[dict size $seen] > 200} { return 1 }
        lassign [driver_of $net] kind driver
        if {$kind ne "cell"} { return 1 }
        set source [$driver getInst]
        set master [$source getMaster]
        if {[string match *tie* [$master getName]]} { return 1 }
        if {[$master getType] eq "BLOCK"} { return 1 }
        if {[$master isSequential]} {
            if {[clock_port $source] ne $domain} { return 1 }
            continue
        }
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal]} { lappend pending [$iterm getNet] }
        }
    }
    return 0
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest neighbour order from the northernmost flop
proc order_by_place {flops} {
    set left {}
    foreach inst $flops { lappend left [list $inst {*}[centre $inst]] }
    set left [lsort -integer -decreasing -index 2 $left]
    set order {}
    lassign [lindex $left 0] inst x y
    set left [lrange $left 1 end]
    lappend order $inst
    while {[llength $left]} {
        set best 0
        set best_distance -1
        set index 0
        foreach entry $left {
            set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $left $best] inst x y
        set left [lreplace $left $best $best]
        lappend order $inst
    }
    return $order
}

# Equal shares of a list sorted on one coordinate
proc split_even {entries parts index} {
    set entries [lsort -integer -index $index $entries]
    set count [llength $entries]
    set shares {}
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * $count / $parts}]
        set last [expr {($part + 1) * $count / $parts - 1}]
        lappend shares [lrange $entries $first $last]
    }
    return $shares
}

# DOMAINS
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCE] eq "NULL" || ![[$inst getMaster] isSequential]} continue
    if {[$inst findITerm SCD] eq "NULL"} continue
    switch [clock_port $inst] {
        clk      { lappend core_flops $inst }
        ring_clk { lappend ring_flops $inst }
        default  { utl::error FLW 920 "[$inst getName] is clocked by neither clk nor ring_clk" }
    }
}

# REGIONS
# Chains 0 to 14 share the core domain's flops in three bands of equal count,
# each cut into five, so that the chains are balanced and short
set placed {}
foreach inst $core_flops { lappend placed [list $inst {*}[centre $inst]] }
set regions {}
foreach band [split_even $placed 3 2] {
    foreach region [split_even $band 5 1] { lappend regions [lmap entry $region {lindex $entry 0}] }
}
lappend regions $ring_flops

# STITCHING
set scan_enable [[$block findBTerm scan_en] getNet]
set buffer [$db findMaster sg13g2_buf_1]
set chain 0
foreach flops $regions {
    set domain [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
    set order [order_by_place $flops]

    # Move the last flop that is no synchronizer stage to the end
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![takes_foreign_data [lindex $order $index] $domain]} break
    }
    if {$index < 0} { utl::error FLW 921 "chain $chain has no flop to end on" }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName].scan_q"]
            $output connect $previous
        }
    }

    # The port was tied low; a buffer from the last flop drives it now
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    lassign [driver_of $port_net] kind driver
    if {$kind eq "cell"} {
        set old [$driver getInst]
        set input [$old findITerm A]
        set input_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $old
        if {$input_net ne "NULL" && [llength [$input_net getITerms]] == 1 && ![llength [$input_net getBTerms]]} {
            set tie [[lindex [$input_net getITerms] 0] getInst]
            if {[string match *tie* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
            odb::dbNet_destroy $input_net
        }
    }
    set last [lindex $order end]
    set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    [$driver findITerm A] connect $previous
    [$driver findITerm X] connect $port_net
    $driver setLocation {*}[$last getLocation]
    $driver setPlacementStatus PLACED

    utl::info FLW 922 "scan chain $chain: [llength $order] flops in the $domain domain"
    incr chain
}

# The new port buffers need their supply pins joined
global_connect
