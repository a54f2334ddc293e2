# Metal-only ECO of release 1.1 on the routed 1.0 database: STATUS bit 11
# (rejected) and ID revision 02, built from spare cells and new wires alone.
# No cell is added, removed, moved or resized.

# DATABASE
define_corners slow fast
foreach {corner cells macros} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
    read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cells.lib
    foreach macro $::env(SRAM_MACROS) {
        read_liberty -corner $corner $::env(SRAM_DIR)/lib/${macro}_$macros.lib
    }
}
read_db $::env(ECO_START_DB)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_fanout 8

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc micron {value} {
    return [format %.1f [expr {double($value) / $::dbu}]]
}

# Names as the database holds them, with escaped brackets
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} { utl::error FLW 970 "no instance $name in the start database" }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet [db_name $name]]
    if {$net eq "NULL"} { utl::error FLW 971 "no net $name in the start database" }
    return $net
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return [expr {$count + [llength [$net getBTerms]]}]
}

# Wire above the ECO's routing layers belongs to masks that the ECO keeps, so
# a net that has any is never touched
set top_layer [lindex [split $::env(ECO_ROUTING_LAYERS) -] end]
set kept_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]} {
        lappend kept_layers [$layer getName]
    }
}

proc high_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getName] in $::kept_layers} { return 1 }
    }
    return 0
}

# The input of a gate whose net has no wire on the kept layers
proc low_input {inst pins} {
    foreach pin $pins {
        if {![high_wire [[$inst findITerm $pin] getNet]]} { return $pin }
    }
    utl::error FLW 983 "every input of [$inst getName] has wire on $::kept_layers"
}

# A register's output, by the register's name
proc register_net {name} {
    set inst [find_inst $name]
    return [[$inst findITerm Q] getNet]
}

# The copy of a signal nearest to a place, in the polarity asked for: its own
# net or one behind buffers and inverters, with room for one more load and no
# wire on the kept layers. Where no copy of that polarity qualifies, the
# nearest spare inverter makes one from the nearest copy of the other.
proc nearest_copy {net inverted place {invert_spare 1}} {
    set best ""
    set copies [list [list $net 0]]
    for {set i 0} {$i < [llength $copies]} {incr i} {
        lassign [lindex $copies $i] copy polarity
        foreach iterm [$copy getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} continue
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend copies [list [[$inst findITerm X] getNet] $polarity]
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend copies [list [[$inst findITerm Y] getNet] [expr {!$polarity}]]
            }
        }
        if {$polarity != $inverted || [load_count $copy] >= $::max_fanout || [high_wire $copy]} continue
        foreach iterm [$copy getITerms] {
            set here [distance [centre [$iterm getInst]] $place]
            if {$best eq "" || $here < $best_distance} {
                set best $copy
                set best_distance $here
            }
        }
    }
    if {$best eq "" && $invert_spare} {
        set other [nearest_copy $net [expr {!$inverted}] $place 0]
        set inverter [take_spare inv [list $place]]
        set best [new_net "eco1_[regsub -all {[^A-Za-z0-9_]} [$net getName] _]_[expr {$inverted ? "n" : "p"}]"]
        connect $inverter A $other
        connect $inverter Y $best
        utl::info FLW 998 "[$inverter getName] inverts [$other getName] for [$net getName]"
    }
    if {$best eq ""} { utl::error FLW 972 "no copy of [$net getName] with room for a load" }
    return $best
}

# EDITS
# Every net that gains or loses a pin, and every new net, is routed afresh
set touched {}

proc touch {net} {
    if {$net ne "NULL" && [lsearch -exact $::touched $net] < 0} { lappend ::touched $net }
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    touch $net
    return $net
}

# SPARE GROUPS
# spare_N_KIND with KIND flop, nand, nor, mux or inv, and the tie cells
# spare_N_tie_flop and spare_N_tie_gates. A cell is free while every input
# but the flop's clock sits on a tie net and its output drives nothing.
proc is_free {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [load_count $net] > 0} { return 0 }
        } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
            if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} { return 0 }
        }
    }
    return 1
}

set spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(flop|nand|nor|mux|inv)$} [$inst getName] -> group kind]} continue
    if {![is_free $inst]} { utl::error FLW 973 "spare cell [$inst getName] is not free in the start database" }
    dict lappend spares $kind $inst
}
utl::info FLW 974 "spare cells: [llength [dict get $spares flop]] groups"

# SPARE COVER
# Every flop keeps a whole unused group within 150 um: each kind of the group
# within that reach, centre to centre along the axes, as the spare check
# counts it. A flop taken from a group becomes a flop that needs one too.
set spare_reach [expr {round(150.0 * $dbu)}]
set group_places {}
dict for {kind insts} $spares {
    foreach inst $insts {
        regexp {^spare_(\d+)_} [$inst getName] -> group
        dict lappend group_places $group [centre $inst]
    }
}

proc covering_groups {place} {
    set found {}
    dict for {group places} $::group_places {
        set near 1
        foreach spot $places {
            if {[distance $spot $place] > $::spare_reach} {
                set near 0
                break
            }
        }
        if {$near} { lappend found $group }
    }
    return $found
}

set flop_cover {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    lappend flop_cover [covering_groups [centre $inst]]
}

# Groups that the ECO has taken a cell from
set taken_groups {}

# Whether taking a cell of the group leaves some flop that has a whole group
# now without one
proc keeps_cover {group} {
    if {[lsearch -exact $::taken_groups $group] >= 0} { return 1 }
    foreach groups $::flop_cover {
        set left 0
        set had 0
        foreach other $groups {
            if {[lsearch -exact $::taken_groups $other] >= 0} continue
            set had 1
            if {$other ne $group} {
                set left 1
                break
            }
        }
        if {$had && !$left} { return 0 }
    }
    return 1
}

# The free cell of a kind nearest to the pins that it will join, from a group
# already taken or one whose loss keeps every flop covered
set taken {}
proc take_spare {kind places} {
    set x 0
    set y 0
    foreach place $places {
        set x [expr {$x + [lindex $place 0]}]
        set y [expr {$y + [lindex $place 1]}]
    }
    set anchor [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
    set candidates {}
    foreach inst [dict get $::spares $kind] {
        if {[lsearch -exact $::taken $inst] >= 0} continue
        lappend candidates [list [distance [centre $inst] $anchor] $inst]
    }
    set best ""
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate here inst
        regexp {^spare_(\d+)_} [$inst getName] -> group
        if {$kind eq "flop"} {
            set own_cover 0
            foreach other [covering_groups [centre $inst]] {
                if {$other ne $group && [lsearch -exact $::taken_groups $other] < 0} { set own_cover 1 }
            }
            if {!$own_cover} continue
        }
        if {[keeps_cover $group]} {
            set best $inst
            set best_distance $here
            break
        }
    }
    if {$best eq ""} { utl::error FLW 999 "no spare $kind whose group can be taken without leaving a flop uncovered" }
    regexp {^spare_(\d+)_} [$best getName] -> group
    if {[lsearch -exact $::taken_groups $group] < 0} { lappend ::taken_groups $group }
    if {$kind eq "flop"} { lappend ::flop_cover [covering_groups [centre $best]] }
    lappend ::taken $best
    $best setDoNotTouch 0
    utl::info FLW 975 "[$best getName] for $kind at ([micron [lindex [centre $best] 0]], [micron [lindex [centre $best] 1]]) um,\
        [micron $best_distance] um from its pins"
    return $best
}

# A net counts at the centre of its pins
proc places_of {args} {
    set places {}
    foreach item $args {
        if {[string match *dbNet* $item]} {
            set pins [lmap iterm [$item getITerms] { centre [$iterm getInst] }]
            set x 0
            set y 0
            foreach pin $pins {
                set x [expr {$x + [lindex $pin 0]}]
                set y [expr {$y + [lindex $pin 1]}]
            }
            lappend places [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
        } else {
            lappend places [centre $item]
        }
    }
    return $places
}

global_route -start_incremental

# PATCH LOGIC
# rejected <= !meas_start & (rejected | tag_reject | repeat_reject | window_reject)
# Once a counter leaves zero the flag is set, so the counters' saturation
# does not enter the set term. tag_reject and repeat_reject reach the counters
# only on wires that use the kept layers or on nets that are full, so they are
# taken inverted: the set term is NAND(NOR(rejected, window_reject),
# AND(!tag_reject, !repeat_reject)), each AND a mux with one input on its tie.
set meas_start [register_net {u_regs.meas_start$_DFF_PP0_}]
set tag_reject [register_net {u_align.tag_reject$_DFF_PP0_}]
set repeat_reject [register_net {u_align.repeat_reject$_DFF_PP0_}]
set window_reject [register_net {u_align.window_reject$_DFF_PP0_}]
set counter [find_inst {u_regs.tag_count[0]$_DFFE_PP0P_}]
set rdata11 [find_inst {u_regs.ring_rdata[11]$_DFFE_PP_}]

set flop [take_spare flop [places_of $counter [find_inst {u_regs.meas_start$_DFF_PP0_}] $rdata11]]
set rejected [new_net u_regs.rejected]
connect $flop Q $rejected

set window_copy [nearest_copy $window_reject 0 [centre $flop]]
set held [take_spare nor [places_of $flop]]
set held_net [new_net eco1_rejected_held_n]
connect $held A $rejected
connect $held B $window_copy
connect $held Y $held_net

set tag_low [nearest_copy $tag_reject 1 [centre $flop]]
set repeat_low [nearest_copy $repeat_reject 1 [centre $flop]]
set quiet [take_spare mux [places_of $flop $tag_low $repeat_low]]
set quiet_net [new_net eco1_no_reject]
connect $quiet A1 $tag_low
connect $quiet S $repeat_low
connect $quiet X $quiet_net

set set_any [take_spare nand [places_of $flop]]
set set_any_net [new_net eco1_rejected_set]
connect $set_any A $held_net
connect $set_any B $quiet_net
connect $set_any Y $set_any_net

set start_copy [nearest_copy $meas_start 0 [centre $flop]]
set next [take_spare mux [places_of $flop]]
set next_net [new_net eco1_rejected_next]
connect $next A0 $set_any_net
connect $next S $start_copy
connect $next X $next_net
connect $flop D $next_net

# RESET
# The core reset of the counters that the flag follows, from the nearest
# of their reset nets with room for one more load
set reset_net ""
foreach inst [$block getInsts] {
    if {![regexp {^u_regs\.(tag|repeat|window)_count\\?\[} [$inst getName]]} continue
    set net [[$inst findITerm RESET_B] getNet]
    if {[load_count $net] >= $max_fanout} continue
    set here [distance [centre $inst] [centre $flop]]
    if {$reset_net eq "" || $here < $reset_distance} {
        set reset_net $net
        set reset_distance $here
    }
}
connect $flop RESET_B $reset_net
utl::info FLW 976 "reset of [$flop getName]: [$reset_net getName], [micron $reset_distance] um away"

# READ MULTIPLEXER
# STATUS reads the flag on bit 11. u_regs._0092_ is (ring_addr == 3), the
# STATUS select, of which the nearest copy is taken. u_regs._2207_ is the NAND4 that forms read_value[11] from inverted
# terms, so the term enters as one of its inputs ANDed with the term's
# complement. The mux's A0 stays on its tie.
set status_select [nearest_copy [find_net {u_regs._0092_}] 0 [centre $flop]]
set status_gate [take_spare nand [places_of $status_select $flop]]
set status_low [new_net eco1_status_rejected_n]
connect $status_gate A $status_select
connect $status_gate B $rejected
connect $status_gate Y $status_low

set bit11_nand [find_inst {u_regs._2207_}]
set bit11_pin [low_input $bit11_nand {A B C D}]
set bit11_term [[$bit11_nand findITerm $bit11_pin] getNet]
set bit11_gate [take_spare mux [places_of $bit11_nand $status_gate]]
set bit11_net [new_net eco1_read_11]
connect $bit11_gate A1 $bit11_term
connect $bit11_gate S $status_low
connect $bit11_gate X $bit11_net
connect $bit11_nand $bit11_pin $bit11_net

# ID revision 01 to 02. u_regs._0167_ is (ring_addr == 0), the ID select,
# of which the nearest copy is taken.
# Bit 0 loses it: u_regs._1856_ is the NOR4 of read_value[0]'s terms, whose
# input A takes its neighbour's net instead. Bit 1 gains it through a mux
# on an input of u_regs._1924_, the NAND4 that forms read_value[1]; the
# mux's A1 stays on its tie.
set id_select [nearest_copy [find_net {u_regs._0167_}] 0 [centre [find_inst {u_regs._1924_}]]]
set bit0_nor [find_inst {u_regs._1856_}]
connect $bit0_nor A [[$bit0_nor findITerm B] getNet]

set bit1_nand [find_inst {u_regs._1924_}]
set bit1_pin [low_input $bit1_nand {A B C D}]
set bit1_term [[$bit1_nand findITerm $bit1_pin] getNet]
set bit1_gate [take_spare mux [places_of $bit1_nand $id_select]]
set bit1_net [new_net eco1_read_1]
connect $bit1_gate A0 $bit1_term
connect $bit1_gate S $id_select
connect $bit1_gate X $bit1_net
connect $bit1_nand $bit1_pin $bit1_net

foreach {master inst} {nor4 bit0_nor nand4 bit1_nand nand4 bit11_nand} {
    set name [[[set $inst] getMaster] getName]
    if {$name ne "sg13g2_${master}_1"} { utl::error FLW 977 "[[set $inst] getName] is $name, not sg13g2_${master}_1" }
}

# SCAN
# The flag joins the chain of the nearest register of the same unit whose scan
# input comes straight from another, between the two, with its scan enable.
# Both stay on leaves of the free core clock, so the chain changes no clock.
proc on_core_clock {inst} {
    return [regexp {^clknet_leaf_\d+_clk$} [[[$inst findITerm CLK] getNet] getName]]
}

if {![on_core_clock $flop]} { utl::error FLW 981 "[$flop getName] is not on a leaf of the core clock" }
set next_flop ""
foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL" || [string match spare_* [$inst getName]]} continue
    set net [$scan_in getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Q"} continue
    if {![string match u_regs.* [$inst getName]] || ![string match u_regs.* [[$driver getInst] getName]]} continue
    if {![on_core_clock $inst] || ![on_core_clock [$driver getInst]]} continue
    if {[load_count $net] >= $max_fanout || [load_count [[$inst findITerm SCE] getNet]] >= $max_fanout} continue
    set here [distance [centre $inst] [centre $flop]]
    if {$next_flop eq "" || $here < $next_distance} {
        set next_flop $inst
        set next_distance $here
    }
}
set chain_net [[$next_flop findITerm SCD] getNet]
connect $flop SCD $chain_net
connect $flop SCE [[$next_flop findITerm SCE] getNet]
connect $next_flop SCD $rejected
utl::info FLW 978 "scan: [$flop getName] between [[[$chain_net getFirstOutput] getInst] getName] and [$next_flop getName]"

# The spare cells that carry logic now stay as they are wired
foreach inst $taken { $inst setDoNotTouch 1 }

# LOADS
foreach net $touched {
    if {[load_count $net] > $max_fanout} { utl::error FLW 979 "[$net getName] drives [load_count $net] loads" }
}

foreach net $touched {
    if {[high_wire $net]} { utl::error FLW 984 "[$net getName] has wire on $kept_layers" }
}

# ROUTING
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set_net_routing -layers $::env(ECO_ROUTING_LAYERS) [get_nets [lmap net $touched { $net getName }]]
global_route -end_incremental
utl::info FLW 980 "ECO nets: [llength $touched]"
set listing [open $::env(ECO_NETS) w]
foreach net $touched { puts $listing [$net getName] }
close $listing
set listing [open $::env(ECO_CELLS) w]
foreach inst $taken { puts $listing [$inst getName] }
close $listing

# Antenna violations are mended by metal bridges alone, since a diode would be
# a new cell
detailed_route -or_seed 1 -droute_end_iter 40 -verbose 1 -bridge_antennas \
    -output_drc $::env(ECO_DRC_REPORT)

# CHECKS
set wiring_faults [check_wiring]
set antenna_violations [check_antennas]
utl::info FLW 985 "after the ECO: $wiring_faults wiring faults, $antenna_violations antenna violations"
if {$wiring_faults > 0 || $antenna_violations > 0} {
    utl::error FLW 986 "the ECO left $wiring_faults wiring faults and $antenna_violations antenna violations"
}

write_db $::env(ECO_OUT_DB)
