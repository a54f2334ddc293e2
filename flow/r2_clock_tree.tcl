# DATABASE
define_corners slow fast
foreach {corner cells macros} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
    read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cells.lib
    foreach macro $::env(SRAM_MACROS) {
        read_liberty -corner $corner $::env(SRAM_DIR)/lib/${macro}_$macros.lib
    }
}
read_db $::env(TREE_START_DB)
read_sdc $::env(TREE_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set max_fanout 8

# Core clock registers further apart than this along a leaf's sort axis go
# under separate leaves, even if that costs a leaf. Zero keeps 2.0's grouping.
set leaf_gap 0
if {[info exists ::env(TREE_LEAF_GAP_UM)]} { set leaf_gap [expr {round($::env(TREE_LEAF_GAP_UM) * $dbu)}] }

# EAST STRIP
# The limit checker is placed in its strip by now. The region goes, since
# legalization would push the spare cells and the tree's buffers out of it and
# leave the checker's flops without a spare group near them.
foreach region [$block getRegions] {
    if {[$region getName] eq "limit_checker_east"} { odb::dbRegion_destroy $region }
}

# SPARES AND PORT BUFFERS
# The hook of 1.0 also sets a negative latency on the SRAM clock pins for the
# tree builder. This tree builds the lead itself, so the latency is taken off.
source $::env(PRE_CTS_TCL)
unset_clock_latency $sram_clock_pins

# FLOORPLAN LANDMARKS
# The window is the macro-free strip between the accumulator columns and the
# east macros. The channels lie halfway between the middle line and the core
# edges, where the floorplan leaves them.
set core [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set north_y [expr {($middle_y + [$core yMax]) / 2}]
set south_y [expr {([$core yMin] + $middle_y) / 2}]
set window_left [$core xMin]
set window_right [$core xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    if {[string match *u_acc_* [$inst getName]]} {
        set window_left [expr {max($window_left, [$box xMax])}]
    } else {
        set window_right [expr {min($window_right, [$box xMin])}]
    }
}
set window_x [expr {($window_left + $window_right) / 2}]
utl::info FLW 980 [format "tree landmarks: window %.1f to %.1f um, channels at %.1f and %.1f um, middle %.1f um" \
    [expr {double($window_left) / $dbu}] [expr {double($window_right) / $dbu}] \
    [expr {double($north_y) / $dbu}] [expr {double($south_y) / $dbu}] [expr {double($middle_y) / $dbu}]]

# NODES
# A node is {x y iterm}: where it sits and the input that its driver joins.
proc node_of {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

proc centroid {nodes} {
    set x 0.0
    set y 0.0
    foreach node $nodes {
        set x [expr {$x + [lindex $node 0]}]
        set y [expr {$y + [lindex $node 1]}]
    }
    return [list [expr {round($x / [llength $nodes])}] [expr {round($y / [llength $nodes])}]]
}

# Groups of at most $size by cutting along the longer side, each part taking
# a whole number of groups. The cut goes where the nodes lie furthest apart,
# so that a few distant registers don't pull a buffer away from the rest.
# With $gap above zero, a space wider than $gap is cut wherever it lies.
proc split_groups {nodes size {gap 0}} {
    set count [llength $nodes]
    if {$count <= 1 || ($count <= $size && $gap <= 0)} { return [list $nodes] }
    set xs [lmap node $nodes { lindex $node 0 }]
    set ys [lmap node $nodes { lindex $node 1 }]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
        ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set sorted [lsort -integer -index $axis $nodes]
    if {$gap > 0} {
        set widest -1
        for {set position 1} {$position < $count} {incr position} {
            set space [expr {[lindex $sorted $position $axis] - [lindex $sorted [expr {$position - 1}] $axis]}]
            if {$space > $widest} { set widest $space; set cut $position }
        }
        if {$widest > $gap} {
            return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $size $gap] \
                [split_groups [lrange $sorted $cut end] $size $gap]]
        }
    }
    if {$count <= $size} { return [list $nodes] }
    set groups [expr {($count + $size - 1) / $size}]
    set cut [expr {($groups / 2) * $size}]
    set widest -1
    for {set groups_left 1} {$groups_left < $groups} {incr groups_left} {
        set position [expr {$groups_left * $size}]
        if {$position >= $count} break
        set space [expr {[lindex $sorted $position $axis] - [lindex $sorted [expr {$position - 1}] $axis]}]
        if {$space > $widest} { set widest $space; set cut $position }
    }
    return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $size $gap] \
        [split_groups [lrange $sorted $cut end] $size $gap]]
}

proc place_at {inst x y} {
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# A buffer at ($x, $y) that drives the nodes
proc add_buffer {name master nodes x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    place_at $inst $x $y
    set net [odb::dbNet_create $::block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    foreach node $nodes {
        set iterm [lindex $node 2]
        $iterm disconnect
        $iterm connect $net
    }
    incr ::buffer_count($master)
    lappend ::created_insts $inst
    lappend ::created_nets $net
    return [list $x $y [$inst findITerm A]]
}

# A leaf buffer sits at the centroid of its registers. Higher up, a buffer
# sits at the centre of its nodes' bounding box, which evens out the longest
# wires under it.
proc box_centre {nodes} {
    set xs [lmap node $nodes { lindex $node 0 }]
    set ys [lmap node $nodes { lindex $node 1 }]
    return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

proc add_cluster_buffer {name master nodes {leaf 0}} {
    if {$leaf} { return [add_buffer $name $master $nodes {*}[centroid $nodes]] }
    return [add_buffer $name $master $nodes {*}[box_centre $nodes]]
}

# LEVELS
# Nodes wait in $pending by height, the number of stages below them. Each
# height is grouped by location and driven from the next, until no node
# waits above and at most $top_count are left.
set level_master {1 sg13g2_buf_2 2 sg13g2_buf_8 3 sg13g2_buf_8}
proc master_for {height} {
    if {[dict exists $::level_master $height]} { return [dict get $::level_master $height] }
    return sg13g2_buf_16
}

proc build_levels {prefix pending top_count} {
    set height 0
    while {1} {
        set nodes {}
        if {[dict exists $pending $height]} { set nodes [dict get $pending $height] }
        set higher [llength [lmap key [dict keys $pending] { if {$key > $height} { set key } else continue }]]
        if {!$higher && [llength $nodes] <= $top_count} { return [list $height $nodes] }
        set index 0
        foreach group [split_groups $nodes $::max_fanout [expr {$height == 0 ? $::leaf_gap : 0}]] {
            set next [expr {$height + 1}]
            dict lappend pending $next [add_cluster_buffer ${prefix}_l${next}_$index [master_for $next] $group [expr {$height == 0}]]
            incr index
        }
        incr height
    }
}

# Up to a fixed height: the nodes left at $top_height and those above it
proc build_to_height {prefix pending top_height} {
    for {set height 0} {$height < $top_height} {incr height} {
        if {![dict exists $pending $height]} continue
        set index 0
        foreach group [split_groups [dict get $pending $height] $::max_fanout [expr {$height == 0 ? $::leaf_gap : 0}]] {
            set next [expr {$height + 1}]
            dict lappend pending $next [add_cluster_buffer ${prefix}_l${next}_$index [master_for $next] $group [expr {$height == 0}]]
            incr index
        }
    }
    set top {}
    set over {}
    dict for {height nodes} $pending {
        if {$height == $top_height} { set top $nodes }
        if {$height > $top_height} { lappend over {*}$nodes }
    }
    return [list $top $over]
}

# SINKS
proc sinks_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            if {![$iterm isOutputSignal]} { lappend found $iterm }
        }
    }
    return $found
}

proc is_clock_gate {iterm} { return [string match *lgcp* [[[$iterm getInst] getMaster] getName]] }
proc is_macro {iterm} { return [expr {[[[$iterm getInst] getMaster] getType] eq "BLOCK"}] }

# CLOCK GATES
# Each gate is moved to the centre of its registers and drives them through
# one buffer beside it and a subtree of its own. A gate with its buffer takes
# the place of two stages of the tree, so it waits two heights above its
# subtree, and higher still where a trial build found its registers late.
proc gate_node {gate prefix} {
    set out_net [[$gate findITerm GCLK] getNet]
    set registers [lmap iterm [sinks_of $out_net] { node_of $iterm }]
    if {![llength $registers]} { utl::error FLW 981 "clock gate [$gate getName] drives no register" }
    lassign [build_levels $prefix [dict create 0 $registers] $::max_fanout] height top
    lassign [box_centre $top] x y
    set driver [add_buffer ${prefix}_drive sg13g2_buf_8 $top $x $y]
    [lindex $driver 2] connect $out_net
    place_at $gate [expr {$x - 4 * [[$gate getMaster] getHeight]}] $y
    incr ::gated_count [llength $registers]
    set extra 0
    if {[dict exists $::gate_extra [$gate getName]]} { set extra [dict get $::gate_extra [$gate getName]] }
    dict set ::gate_base [$gate getName] [expr {$height + 2}]
    dict set ::gate_names [regsub {^clk_gate_|^ring_gate_} $prefix {}] [$gate getName]
    return [list [expr {$height + 2 + $extra}] [list $x $y [$gate findITerm CLK]]]
}

# CORE CLOCK
# The trunk enters at the north pin in the window and runs down it to the
# middle, where it splits into the north and south channels. Each channel
# feeds a west and an east quadrant, whose registers and clock gates form
# trees of equal height by location.
proc quadrant_of {x y} {
    return [expr {$y >= $::middle_y ? "n" : "s"}][expr {$x < $::window_x ? "w" : "e"}]
}

set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]

proc build_core_tree {} {
    global block core dbu middle_y north_y south_y window_x port_net port_x max_fanout
    set ::created_insts {}
    set ::created_nets {}
    array unset ::buffer_count
    set quadrants {nw ne sw se}
    foreach quadrant $quadrants { dict set pending $quadrant {} }
    set macro_pins {}
    set ::gated_count 0
    set free_count 0
    set gate_index 0
    foreach iterm [sinks_of $port_net] {
        if {[is_macro $iterm]} {
            lappend macro_pins $iterm
            continue
        }
        if {[is_clock_gate $iterm]} {
            lassign [gate_node [$iterm getInst] clk_gate_$gate_index] height node
            incr gate_index
        } else {
            set height 0
            set node [node_of $iterm]
            incr free_count
        }
        set quadrant [quadrant_of {*}[lrange $node 0 1]]
        set heights [dict get $pending $quadrant]
        dict lappend heights $height $node
        dict set pending $quadrant $heights
    }

    # Quadrant roots stand at root_height. A gate raised to that height or
    # above hangs beside them on the channel buffer.
    set roots {n {} s {}}
    foreach quadrant $quadrants {
        lassign [build_to_height clk_$quadrant [dict get $pending $quadrant] [expr {$::root_height - 1}]] top over
        set index 0
        foreach group [split_groups $top $max_fanout] {
            dict lappend roots [string index $quadrant 0] [add_cluster_buffer clk_${quadrant}_root_$index sg13g2_buf_16 $group]
            incr index
        }
        dict lappend roots [string index $quadrant 0] {*}$over
        utl::info FLW 982 "tree quadrant $quadrant: [llength $top] nodes under $index roots, [llength $over] raised gates beside them"
    }

    # TRUNK
    set north [add_buffer clk_north sg13g2_buf_16 [dict get $roots n] $window_x $north_y]
    set south [add_buffer clk_south sg13g2_buf_16 [dict get $roots s] $window_x $south_y]
    set middle [add_buffer clk_middle sg13g2_buf_16 [list $north $south] $window_x $middle_y]
    set trunk [add_buffer clk_trunk sg13g2_buf_16 [list $middle] $window_x $north_y]

    # SRAM TAPS
    # Each macro's clock pins hang on a buffer beside them. The taps of each
    # half share a buffer in its channel, fed from the top of the trunk, so
    # that the macros see the clock about four stages ahead of the registers.
    set tap_nodes {n {} s {}}
    set macro_groups {}
    foreach iterm $macro_pins {
        dict lappend macro_groups [[$iterm getInst] getName] [node_of $iterm]
    }
    set tap_index 0
    dict for {macro pins} $macro_groups {
        set tap [add_cluster_buffer clk_sram_tap_$tap_index sg13g2_buf_8 $pins]
        incr tap_index
        dict lappend tap_nodes [expr {[lindex $tap 1] >= $middle_y ? "n" : "s"}] $tap
    }
    set sram_north [add_buffer clk_sram_north sg13g2_buf_16 [dict get $tap_nodes n] $window_x $north_y]
    set sram_south [add_buffer clk_sram_south sg13g2_buf_16 [dict get $tap_nodes s] $window_x $south_y]
    set top [add_buffer clk_top sg13g2_buf_16 [list $trunk $sram_north $sram_south] $port_x \
        [expr {[$core yMax] - 20 * $dbu}]]
    [lindex $top 2] connect $port_net
    utl::info FLW 984 "tree clk: $free_count free registers, $::gated_count behind $gate_index clock gates, [llength $macro_pins] SRAM clock pins on $tap_index taps"
}

# Back to the placed netlist, for the next trial
proc tear_down_core_tree {} {
    foreach net $::created_nets { odb::dbNet_destroy $net }
    foreach inst $::created_insts { odb::dbInst_destroy $inst }
    foreach {iterm net} $::original_clock_pins {
        if {[$iterm getNet] eq "NULL"} { $iterm connect $net }
    }
}

set original_clock_pins {}
foreach iterm [sinks_of $port_net] {
    lappend original_clock_pins $iterm $port_net
    if {[is_clock_gate $iterm]} {
        set gate_net [[[$iterm getInst] findITerm GCLK] getNet]
        foreach sink [sinks_of $gate_net] { lappend original_clock_pins $sink $gate_net }
    }
}

# ARRIVALS

proc arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
    if {![regexp {\((clk|ring_clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} { return "" }
    return [expr {($early + $late) / 2.0}]
}

proc stats {values} {
    if {![llength $values]} { return "none" }
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [format "mean %.3f min %.3f max %.3f (%d)" $mean [lindex $sorted 0] [lindex $sorted end] [llength $values]]
}

# Arrivals at slow of the free registers, of each gate's registers and of
# the SRAM clock pins
proc measure_tree {} {
    set arrivals [dict create free {} gates {} macros {}]
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK" || ![string match clk_* [$net getName]]} continue
        set gate ""
        regexp {^clk_gate_([0-9]+)_} [$net getName] -> gate
        foreach iterm [sinks_of $net] {
            set master [[$iterm getInst] getMaster]
            if {[$master getType] eq "BLOCK"} {
                dict lappend arrivals macros [arrival [$iterm getName]]
                continue
            }
            if {![$master isSequential] || [is_clock_gate $iterm]} continue
            set time [arrival [$iterm getName]]
            if {$time eq ""} { utl::error FLW 991 "no clock arrival at [$iterm getName]" }
            if {$gate eq ""} {
                dict lappend arrivals free $time
            } else {
                dict update arrivals gates gates { dict lappend gates $gate $time }
            }
        }
    }
    return $arrivals
}

proc is_tree_cell {inst} {
    return [expr {[string match clk_* [$inst getName]] || [string match *lgcp* [[$inst getMaster] getName]]}]
}

proc output_net {inst} {
    if {[string match *lgcp* [[$inst getMaster] getName]]} { return [[$inst findITerm GCLK] getNet] }
    return [[$inst findITerm X] getNet]
}

# Every register on the core clock with its arrival, and the free mean
proc register_arrivals {} {
    set arrivals {}
    set free {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK" || ![string match clk_* [$net getName]]} continue
        foreach iterm [sinks_of $net] {
            set master [[$iterm getInst] getMaster]
            if {[$master getType] eq "BLOCK" || ![$master isSequential] || [is_clock_gate $iterm]} continue
            set time [arrival [$iterm getName]]
            dict set arrivals [$iterm getName] $time
            if {![string match clk_gate_* [$net getName]]} { lappend free $time }
        }
    }
    return [list $arrivals [mean $free]]
}

proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] }

proc report_tree {arrivals} {
    set free_mean [mean [dict get $arrivals free]]
    set gated {}
    dict for {gate times} [dict get $arrivals gates] { lappend gated {*}$times }
    utl::info FLW 987 "tree at slow: free registers [stats [dict get $arrivals free]]"
    utl::info FLW 988 "tree at slow: gated registers [stats $gated]"
    utl::info FLW 989 "tree at slow: SRAM clock pins [stats [dict get $arrivals macros]]"
    set late {}
    dict for {gate times} [dict get $arrivals gates] {
        lappend late [list $gate [expr {[mean $times] - $free_mean}] [expr {[tcl::mathfunc::max {*}$times] - $free_mean}]]
    }
    foreach entry [lrange [lsort -real -decreasing -index 2 $late] 0 7] {
        lassign $entry gate mean_late worst_late
        utl::info FLW 992 [format "tree at slow: clock gate %s (%s) mean %+.3f latest %+.3f against the free mean" \
            $gate [dict get $::gate_names $gate] $mean_late $worst_late]
    }
    return $late
}


# TRIAL BUILDS
# The tree is built, timed with placement estimates, taken down and built
# again, with each gate whose latest register came more than gate_limit
# after the free mean raised by as many stages as it was late.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set gate_limit 0.15
set stage_delay 0.25
set root_height 5
set gate_extra {}
set gate_base {}
foreach trial {1 2 3 4} {
    build_core_tree
    estimate_parasitics -placement
    set late [report_tree [measure_tree]]
    set raised 0
    foreach entry $late {
        lassign $entry gate mean_late worst_late
        if {$worst_late <= $gate_limit} continue
        set name [dict get $gate_names $gate]
        set extra [expr {int(ceil(($worst_late - $gate_limit) / $stage_delay))}]
        if {[dict exists $gate_extra $name]} { set extra [expr {$extra + [dict get $gate_extra $name]}] }
        dict set gate_extra $name [expr {min($extra, $root_height - [dict get $gate_base $name])}]
        incr raised
    }
    utl::info FLW 993 "tree trial $trial: $raised clock gates late by more than $gate_limit ns"
    if {!$raised || $trial == 4} break
    tear_down_core_tree
}
dict for {name extra} $gate_extra { utl::info FLW 994 "tree: clock gate $name raised by $extra" }

# RING CLOCK
# A small tree by location from the port, with the same clock gates. Its
# leaves keep 2.0's grouping, since no ECO tunes this tree afterwards.
set leaf_gap 0
set ring_port [$block findBTerm ring_clk]
set ring_net [$ring_port getNet]
set ring_pending {}
set ring_gate_index 0
foreach iterm [sinks_of $ring_net] {
    if {[is_clock_gate $iterm]} {
        lassign [gate_node [$iterm getInst] ring_gate_$ring_gate_index] height node
        incr ring_gate_index
    } else {
        set height 0
        set node [node_of $iterm]
    }
    dict lappend ring_pending $height $node
}
lassign [build_levels ring $ring_pending $max_fanout] height top
set ring_root [add_cluster_buffer ring_root sg13g2_buf_16 $top]
[lindex $ring_root 2] connect $ring_net
utl::info FLW 985 "tree ring_clk: root at height [expr {$height + 1}]"
foreach master [lsort [array names buffer_count]] {
    utl::info FLW 986 "tree buffers: $buffer_count($master) $master"
}

# LEGAL PLACEMENT
global_connect
detailed_placement
check_placement

estimate_parasitics -placement
set late [report_tree [measure_tree]]

# SKEW TUNING
# The second level of buffers, with each gate's own buffer, is sized one
# step at a time between buf_2 and buf_8 until the middle of their
# registers' arrivals meets the mean of all registers after the build. A
# buffer that would step back the way it came keeps its size. The leaves
# keep the size that the slew left them. Only a gate's own buffer may become
# a buf_16: on the second level those take more power than the skew they
# mend is worth, while a gate drives its whole subtree through its buffer.
# The third level steps between buf_4 and buf_16, since one of its buffers
# fed eight others over 1,040 um of the north channel, whose registers were
# the latest of run 12 by 0.2 ns.
set upper_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set drive_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set third_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tune_limit 0.03
proc registers_under {inst} {
    set found {}
    foreach iterm [sinks_of [output_net $inst]] {
        set child [$iterm getInst]
        if {[is_tree_cell $child]} {
            lappend found {*}[registers_under $child]
        } elseif {[dict exists $::register_arrivals [$iterm getName]]} {
            lappend found [dict get $::register_arrivals [$iterm getName]]
        }
    }
    return $found
}

# EARLY GATES
# A gate with its own buffer takes the place of two stages, but over short
# wires it is faster than they are: the small gates hung high in the tree
# (the configuration, limit and limit memory capture gates) clocked their
# registers 0.15 to 0.27 ns before the register mean in run 12. A gate
# whose latest register comes more than pad_limit before the mean gets a
# buffer in front of its clock pin, and a second one if it is still that
# early. Lowering such gates by a stage of the tree instead moved the other
# gates at each trial build and widened the spread.
set pad_limit 0.10
set pad_count 0
foreach round {1 2} {
    lassign [register_arrivals] register_arrivals free_mean
    set target [mean [dict values $register_arrivals]]
    set padded 0
    foreach inst [$block getInsts] {
        if {![string match *lgcp* [[$inst getMaster] getName]]} continue
        set clock_pin [$inst findITerm CLK]
        set feed [$clock_pin getNet]
        if {$feed eq "NULL" || ![string match clk_* [$feed getName]]} continue
        set times [registers_under $inst]
        if {![llength $times] || [tcl::mathfunc::max {*}$times] > $target - $pad_limit} continue
        set box [$inst getBBox]
        set pad [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] clk_pad_$pad_count]
        place_at $pad [expr {[$box xMin] - 2 * [[$inst getMaster] getHeight]}] [expr {([$box yMin] + [$box yMax]) / 2}]
        set pad_net [odb::dbNet_create $block clk_pad_${pad_count}_out]
        $pad_net setSigType CLOCK
        $clock_pin disconnect
        [$pad findITerm A] connect $feed
        [$pad findITerm X] connect $pad_net
        $clock_pin connect $pad_net
        incr pad_count
        incr padded
    }
    utl::info FLW 997 "tree early gates round $round: $padded clock gates padded with a buffer"
    if {!$padded} break
    estimate_parasitics -placement
}

set tunable {}
foreach inst [$block getInsts] {
    if {[regexp {^clk_.*(_l[123]_[0-9]+|_drive)$} [$inst getName]]} { lappend tunable $inst }
}
# CLOCK SLEW
# Sign-off holds clock pins to 150 ps at the typical corner. A leaf whose
# registers see more than 180 ps at the slow corner with estimated wires is
# sized up, to buf_8 at most.
set slew_limit 0.18
set leaves {}
foreach inst [$block getInsts] {
    if {[regexp {^(clk|ring)_.*l1_[0-9]+$} [$inst getName]]} { lappend leaves $inst }
}
foreach round {1 2 3} {
    set upsized 0
    foreach inst $leaves {
        set worst 0.0
        foreach iterm [sinks_of [output_net $inst]] {
            set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
        }
        if {$worst <= $slew_limit} continue
        set master [[$inst getMaster] getName]
        set next [dict get {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 ""} $master]
        if {$next eq ""} continue
        $inst swapMaster [$db findMaster $next]
        incr upsized
    }
    utl::info FLW 996 "tree slew round $round: $upsized leaves sized up"
    if {!$upsized} break
    estimate_parasitics -placement
}

# A leaf never goes below the size that the slew needs
foreach inst $tunable { set floor([$inst getName]) [[$inst getMaster] getName] }

lassign [register_arrivals] register_arrivals free_mean
set target [mean [dict values $register_arrivals]]
foreach round {1 2 3 4 5 6} {
    if {$round > 1} { lassign [register_arrivals] register_arrivals free_mean }
    set up 0
    set down 0
    foreach inst $tunable {
        set times [registers_under $inst]
        if {![llength $times]} continue
        set offset [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 - $target}]
        set name [$inst getName]
        set sizes $upper_sizes
        if {[regexp {_l1_[0-9]+$} $name]} { set sizes [list $floor($name)] }
        if {[regexp {_drive$} $name]} { set sizes $drive_sizes }
        if {[regexp {_l3_[0-9]+$} $name]} { set sizes $third_sizes }
        set step [lsearch -exact $sizes [[$inst getMaster] getName]]
        if {$step < 0} continue
        set direction [expr {$offset > $tune_limit ? 1 : ($offset < -$tune_limit ? -1 : 0)}]
        if {!$direction || [info exists settled($name)]} continue
        if {[info exists last_step($name)] && $last_step($name) != $direction} {
            set settled($name) 1
            continue
        }
        set next [expr {$step + $direction}]
        if {$next < 0 || $next >= [llength $sizes]} continue
        $inst swapMaster [$db findMaster [lindex $sizes $next]]
        set last_step($name) $direction
        if {$direction > 0} { incr up } else { incr down }
    }
    utl::info FLW 995 [format "tree tuning round %d: register mean %.3f ns against %.3f, %d buffers up, %d down" \
        $round [mean [dict values $register_arrivals]] $target $up $down]
    if {!$up && !$down} break
    estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
set late [report_tree [measure_tree]]

# REPAIR
# Setup and hold at both corners. The setup margin is 2.0's own, so that
# the release keeps +0.5 ns after power recovery and extraction.
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# POWER RECOVERY
# Repair sizes cells up for slack and area together. Every path that keeps
# RECOVER_SETUP_MARGIN gives that back, since 2.0 is a power release.
repair_timing -recover_power 100 -setup_margin $::env(RECOVER_SETUP_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_db $::env(TREE_OUT_DB)
write_sdc -no_timestamp $::env(TREE_OUT_SDC)
