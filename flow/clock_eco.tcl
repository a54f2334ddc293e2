# DATABASE
# The routed layout at the slow corner with its extracted SPEF. The fast
# corner enters through the arrivals of its clock tree report.
source [file dirname [info script]]/load_corner.tcl
read_sdc $::env(MODE_SDC)
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set db [ord::get_db]

# TARGETS
# The slew limit holds at the slow corner. Register clock pins saw at most
# 0.665 times their slow slew at the typical corner, where sign-off's limit
# of 150 ps applies.
set gated_limit 0.15
set slew_limit 0.20
set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set pad_master sg13g2_buf_2
set max_moves 120

# The skew aims inside the budgets of 0.216 ns (slow) and 0.108 ns (fast).
# After routing and extraction it came out up to 0.03 ns wider at slow than
# this session predicted, most of it behind pads in front of buffers that
# drive long wires.
set slow_skew_aim 0.19
set fast_skew_aim 0.10

# The register mean at slow stays 0.03 ns under the 2.2 ns insertion target,
# since sign-off's parasitics put it up to 0.013 ns later than this session
set mean_limit 2.17

# CLOCK TREE
# Walk from the clock port through buffers, inverters and clock gates. The
# SRAM clock pins and every cell above them are left alone, so the SRAM lead
# moves only with the registers.
set register_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] getType] eq "BLOCK"} continue
    dict set register_pins [get_full_name $pin] $pin
}

proc output_pin {cell} {
    return [get_pins -of_objects $cell -filter "direction==output"]
}

proc walk {net parent gated} {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {[[[sta::sta_to_db_inst $cell] getMaster] getType] eq "BLOCK"} {
            for {set up $parent} {$up ne ""} {set up $::parent($up)} { set ::feeds_macro($up) 1 }
            continue
        }
        set is_gate [expr {[string match *lgcp* $master] && [get_property $pin lib_pin_name] eq "CLK"}]
        if {[regexp {^sg13g2_(buf|inv)_} $master] || $is_gate} {
            lappend ::tree_cells $name
            set ::parent($name) $parent
            set ::cell($name) $cell
            set ::input_pin($name) $pin
            set ::is_gate($name) $is_gate
            set ::start_master($name) $master
            walk [get_nets -of_objects [output_pin $cell]] $name [expr {$gated || $is_gate}]
        } elseif {[dict exists $::register_pins [get_full_name $pin]]} {
            lappend ::registers [get_full_name $pin]
            set ::register_parent([get_full_name $pin]) $parent
            set ::is_gated([get_full_name $pin]) $gated
        }
    }
}

set tree_cells {}
set registers {}
walk [get_nets -of_objects [get_ports clk]] "" 0
set register_objects [lmap name $registers { dict get $register_pins $name }]
foreach name $tree_cells {
    if {![info exists feeds_macro($name)]} { set feeds_macro($name) 0 }
}
foreach name $registers {
    for {set up $register_parent($name)} {$up ne ""} {set up $parent($up)} { lappend under($up) $name }
}
utl::info FLW 1060 "clock eco: [llength $tree_cells] tree cells, [llength $registers] registers on clk"

# ARRIVALS
# The mean of early and late arrival of the rising edge, as the clock tree
# report takes it. A fast arrival moves with the slow one by the ratio of
# the two corners' insertion, since the edits change cell delay only.
proc slow_arrivals {} {
    set times {}
    foreach pin $::register_objects shift $::pad_shift {
        lappend times [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0 + $shift}]
    }
    return $times
}

set pad_shift [lrepeat [llength $registers] 0.0]
set fast_start {}
set source [open $::env(FAST_REPORT_LOG)]
while {[gets $source line] >= 0} {
    if {[regexp {^register clk (free|gated) ([-0-9.]+) (\S+)$} $line -> kind time name]} {
        dict set fast_start $name $time
    }
}
close $source
foreach name $registers {
    if {![dict exists $fast_start $name]} { utl::error FLW 1061 "no fast arrival of $name in $::env(FAST_REPORT_LOG)" }
}
set fast_start [lmap name $registers { dict get $fast_start $name }]
set slow_start [slow_arrivals]
proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }
set corner_ratio [expr {[mean $fast_start] / [mean $slow_start]}]

proc fast_arrivals {slow} {
    lmap time $slow start $::slow_start fast $::fast_start { expr {$fast + $::corner_ratio * ($time - $start)} }
}

# SCORE
# Every register outside half the aim around the mean of its corner adds the
# square of its excess, in units of the aim, and the skew over the aim counts
# ten times its share of the aim. The squares lead the
# early rounds, while most registers lie outside, and the skew leads the late
# ones, where a few registers at one end set it. The ranges and the lateness
# of the gated registers are kept beside it.
proc score {slow} {
    set fast [fast_arrivals $slow]
    set total 0.0
    foreach times [list $slow $fast] target [list $::slow_skew_aim $::fast_skew_aim] {
        set centre [mean $times]
        set half [expr {$target / 2.0}]
        foreach time $times {
            set excess [expr {(abs($time - $centre) - $half) / $target}]
            if {$excess > 0} { set total [expr {$total + $excess * $excess}] }
        }
        set range [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
        set total [expr {$total + 10.0 * max(0.0, $range - $target) / $target}]
    }
    set free {}
    set latest_gated -1e9
    foreach name $::registers time $slow {
        if {$::is_gated($name)} {
            set latest_gated [expr {max($latest_gated, $time)}]
        } else {
            lappend free $time
        }
    }
    return [dict create total $total \
        slow_mean [mean $slow] \
        slow_range [expr {[tcl::mathfunc::max {*}$slow] - [tcl::mathfunc::min {*}$slow]}] \
        fast_range [expr {[tcl::mathfunc::max {*}$fast] - [tcl::mathfunc::min {*}$fast]}] \
        gated [expr {$latest_gated - [mean $free]}]]
}

proc describe {result} {
    format "score %.2f, skew %.3f slow and %.3f fast, gated lateness %.3f, mean %.3f" [dict get $result total] \
        [dict get $result slow_range] [dict get $result fast_range] [dict get $result gated] \
        [dict get $result slow_mean]
}

# A change may not raise the gated lateness over its limit, the register
# mean over its limit, nor the skew of either corner over its aim, unless it
# was over already
proc acceptable {before after} {
    if {[dict get $after gated] > max($::gated_limit, [dict get $before gated]) + 1e-4} { return 0 }
    if {[dict get $after slow_mean] > max($::mean_limit, [dict get $before slow_mean]) + 1e-4} { return 0 }
    foreach key {slow_range fast_range} aim [list $::slow_skew_aim $::fast_skew_aim] {
        if {[dict get $after $key] > max($aim, [dict get $before $key]) + 1e-4} { return 0 }
    }
    return 1
}

# SLEW
proc load_slew {name} {
    set worst 0.0
    set net [get_nets -of_objects [output_pin $::cell($name)]]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# MOVES
# A move is {size NAME MASTER} or {pad NAME}. A pad is a buffer in front of
# the input of a tree cell. Pads of an earlier run keep their names.
set changes {}
set pad_index 0
foreach inst [$block getInsts] {
    if {[regexp {^clk_eco_pad_([0-9]+)$} [$inst getName] -> number]} { set pad_index [expr {max($pad_index, $number + 1)}] }
}
set first_pad $pad_index

proc resize {name master} {
    replace_cell $::cell($name) $master
}

proc insert_pad {name} {
    set inst [sta::sta_to_db_inst $::cell($name)]
    set iterm [sta::sta_to_db_pin $::input_pin($name)]
    set feed [$iterm getNet]
    set pad_name clk_eco_pad_$::pad_index
    incr ::pad_index
    set pad [odb::dbInst_create $::block [$::db findMaster $::pad_master] $pad_name]
    set box [$iterm getBBox]
    $pad setLocation [$box xMin] [[$inst getBBox] yMin]
    $pad setPlacementStatus PLACED
    set net [odb::dbNet_create $::block ${pad_name}_out]
    $net setSigType CLOCK
    $iterm disconnect
    [$pad findITerm A] connect $feed
    [$pad findITerm X] connect $net
    $iterm connect $net
    return $pad_name
}

proc step {name direction} {
    set master [get_property $::cell($name) ref_name]
    set index [lsearch -exact $::sizes $master]
    if {$index < 0} { return "" }
    set index [expr {$index + $direction}]
    if {$index < 0 || $index >= [llength $::sizes]} { return "" }
    return [lindex $::sizes $index]
}

proc sizable {name} {
    return [expr {!$::feeds_macro($name) && !$::is_gate($name) && [info exists ::under($name)]}]
}

# The score after one size step, or "" where the slew at its loads would
# pass both the limit and what it was before
proc try_size {name master} {
    set old [get_property $::cell($name) ref_name]
    set slew_before [load_slew $name]
    resize $name $master
    set result [score [slow_arrivals]]
    if {[load_slew $name] > max($::slew_limit, $slew_before)} { set result "" }
    resize $name $old
    return $result
}

# Pads are not inserted until the end. A net that gains a pin loses its SPEF
# and is timed on placement estimates for the rest of the session. With pads
# inserted on trial, the skew after extraction came out 0.06 ns wider than
# predicted, against 0.03 ns with pads judged like this: a pad shifts its
# registers by the 0.09 to 0.12 ns that a buf_2 in front of a tree cell
# added at slow.
set pad_delay 0.10

proc try_pad {name slow} {
    set shifted $slow
    foreach register $::under($name) {
        set index $::register_index($register)
        lset shifted $index [expr {[lindex $shifted $index] + $::pad_delay}]
    }
    return [score $shifted]
}

set index 0
foreach name $registers {
    set register_index($name) $index
    incr index
}

# SETUP
# Setup at this corner is timed after every kept change, and a change that
# takes the worst slack under the floor is taken back. The floor leaves room
# for the nets that are routed again.
set setup_floor 0.55
set refused {}

proc setup_holds {} {
    return [expr {[worst_slack -max] >= $::setup_floor}]
}

proc keep_size {name master} {
    set old [get_property $::cell($name) ref_name]
    resize $name $master
    if {![setup_holds]} {
        resize $name $old
        dict set ::refused [list size $name $master] 1
        return 0
    }
    lappend ::changes [list size $name $master]
    return 1
}

# SKEW
# Each round looks at the registers furthest outside the window at either
# end, tries a size step on every buffer above them (up for late ones, down
# for early ones) and a pad in front of every tree cell whose registers all
# come before the mean, and keeps the change that lowers the score most.
# Where no change helps, the round looks at more registers before it stops.
proc candidates {slow count} {
    set fast [fast_arrivals $slow]
    set slow_mean [mean $slow]
    set fast_mean [mean $fast]
    set ranked {}
    foreach name $::registers time $slow fast_time $fast {
        set offset [expr {($time - $slow_mean) / $::slow_skew_aim + ($fast_time - $fast_mean) / $::fast_skew_aim}]
        lappend ranked [list $offset $name]
    }
    set ranked [lsort -real -index 0 $ranked]
    set found {}
    foreach entry [concat [lrange $ranked 0 [expr {$count - 1}]] [lrange $ranked end-[expr {$count - 1}] end]] {
        lassign $entry offset register
        set direction [expr {$offset < 0 ? -1 : 1}]
        for {set up $::register_parent($register)} {$up ne ""} {set up $::parent($up)} {
            if {$::feeds_macro($up)} break
            if {[sizable $up] && ![info exists ::slew_held($up)]} {
                set master [step $up $direction]
                if {$master ne ""} { dict set found [list size $up $master] 1 }
            }
            if {$direction < 0 && ![info exists ::slew_held($up)]} {
                set latest [tcl::mathfunc::max {*}[lmap r $::under($up) { lindex $slow $::register_index($r) }]]
                if {$latest < $slow_mean} { dict set found [list pad $up] 1 }
            }
        }
    }
    return [dict keys $found]
}

proc improve_skew {} {
    global slow current pad_delay under register_index
    set moves 0
    set count 8
    while {$moves < $::max_moves} {
        set best ""
        set best_result $current
        foreach move [candidates $slow $count] {
            if {[dict exists $::refused $move]} continue
            if {[lindex $move 0] eq "size"} {
                set result [try_size [lindex $move 1] [lindex $move 2]]
            } else {
                set result [try_pad [lindex $move 1] $slow]
            }
            if {$result eq "" || ![acceptable $current $result]} continue
            if {[dict get $result total] < [dict get $best_result total] - 1e-3} {
                set best $move
                set best_result $result
            }
        }
        if {$best eq ""} {
            if {$count >= 32} break
            set count 32
            continue
        }
        set count 8

        lassign $best kind name master
        if {$kind eq "size"} {
            if {![keep_size $name $master]} continue
        } else {
            foreach register $under($name) {
                set index $register_index($register)
                lset ::pad_shift $index [expr {[lindex $::pad_shift $index] + $pad_delay}]
            }
            lappend ::changes [list pad $name]
        }
        set slow [slow_arrivals]
        set current [score $slow]
        incr moves
        utl::info FLW 1064 "clock eco move: $best, [describe $current]"
    }
    return $moves
}

# POWER
# Every buffer above the smallest size steps down once, largest and highest
# first, where skew, gated lateness, slew and setup allow it. The score may
# rise by one register's full aim over the pass.
proc save_power {} {
    global slow current
    set order {}
    foreach name $::tree_cells {
        if {![sizable $name] || [info exists ::slew_held($name)]} continue
        set index [lsearch -exact $::sizes [get_property $::cell($name) ref_name]]
        if {$index > 0} { lappend order [list $index [llength $::under($name)] $name] }
    }
    set order [lsort -integer -decreasing -index 1 $order]
    set order [lsort -integer -decreasing -index 0 $order]
    set limit [expr {[dict get $current total] + 1.0}]
    set saved 0
    foreach entry $order {
        set name [lindex $entry 2]
        set master [step $name -1]
        set result [try_size $name $master]
        if {$result eq "" || ![acceptable $current $result] || [dict get $result total] > $limit} continue
        if {![keep_size $name $master]} continue
        set slow [slow_arrivals]
        set current [score $slow]
        incr saved
    }
    return $saved
}

# SETUP REPAIR
# While the worst path is under the aim, the cell on it whose next one or two
# sizes up gain most is sized, so that the skew moves below have the floor in
# hand. Registers, clock gates and tree cells keep their size. The cells are
# legalized and routed with the clock edits.
set setup_aim 0.6
set max_sizings 40

proc larger_sizes {master} {
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> family drive]} { return {} }
    set found {}
    foreach lib_cell [get_lib_cells -quiet ${family}_*] {
        set name [get_name $lib_cell]
        if {[regexp "^${family}_(\[0-9\]+)\$" $name -> other] && $other > $drive && [$::db findMaster $name] ne "NULL"} {
            lappend found [list $other $name]
        }
    }
    return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

set data_start {}
set data_final {}
set sizings 0
utl::info FLW 1073 [format "clock eco setup: worst slack %.4f" [worst_slack -max]]
while {[worst_slack -max] < $setup_aim && $sizings < $max_sizings} {
    set path_end [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
    set best ""
    set best_slack [worst_slack -max]
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] ne "output"} continue
        set data_cell [get_cells -of_objects $pin]
        if {[info exists cell([get_full_name $data_cell])]} continue
        set inst [sta::sta_to_db_inst $data_cell]
        if {[[$inst getMaster] isSequential]} continue
        set start [[$inst getMaster] getName]
        foreach master [lrange [larger_sizes $start] 0 1] {
            $inst swapMaster [$db findMaster $master]
            set trial [worst_slack -max]
            $inst swapMaster [$db findMaster $start]
            if {$trial > $best_slack + 1e-4} {
                set best [list $inst $start $master]
                set best_slack $trial
            }
        }
    }
    if {$best eq ""} break
    lassign $best inst start master
    $inst swapMaster [$db findMaster $master]
    if {![dict exists $data_start $inst]} { dict set data_start $inst $start }
    dict set data_final $inst $master
    incr sizings
    utl::info FLW 1073 [format "clock eco setup: %s %s to %s, worst slack %.4f" [$inst getName] $start $master $best_slack]
}
set sized_data {}
dict for {inst start} $data_start { lappend sized_data $inst $start [dict get $data_final $inst] }

# SLEW REPAIR
# Buffers whose register clock pins come within 0.01 ns of sign-off's limit
# (150 ps at typical, about 0.224 ns at slow) are sized up before any other
# move. Where the registers spread over more than the wide span, the wire
# sets the slew: a larger cell moves, its net is routed again and the slew
# came out higher. Such a buffer and the one that drives it are held as they
# are, with no size step and no pad, since a smaller driver in front raised
# the slew as well.
set repair_slew 0.215
set wide_span 600.0
proc register_slew {name} {
    set worst 0.0
    set net [get_nets -of_objects [output_pin $::cell($name)]]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        if {[dict exists $::register_pins [get_full_name $pin]]} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

proc span {name} {
    set net [sta::sta_to_db_net [get_nets -of_objects [output_pin $::cell($name)]]]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [expr {double($width + $height) / [$::block getDbUnitsPerMicron]}]
}

foreach name $tree_cells {
    if {![sizable $name] || [register_slew $name] <= $repair_slew} continue
    if {[span $name] > $wide_span} {
        set slew_held($name) 1
        if {$parent($name) ne ""} { set slew_held($parent($name)) 1 }
        utl::info FLW 1075 [format "clock eco slew: %s held, %.3f ns at its registers over %.0f um" $name \
            [register_slew $name] [span $name]]
        continue
    }
    while {[register_slew $name] > $repair_slew} {
        set master [step $name 1]
        if {$master eq ""} break
        resize $name $master
        lappend changes [list size $name $master]
        utl::info FLW 1075 [format "clock eco slew: %s to %s, %.3f ns at its registers" $name $master [register_slew $name]]
    }
}

set slow [slow_arrivals]
set current [score $slow]
utl::info FLW 1062 "clock eco start: [describe $current]"
foreach pass {1 2 3} {
    set moves [improve_skew]
    utl::info FLW 1064 "clock eco skew pass $pass: $moves changes, [describe $current]"
    set saved [save_power]
    utl::info FLW 1065 "clock eco power pass $pass: $saved buffers a size smaller, [describe $current]"
    if {!$moves && !$saved} break
}

# FINAL EDITS
# The edits are taken back and made again inside an incremental routing
# session, so that the router knows every net whose pins changed
set resized {}
foreach name $tree_cells {
    set master [get_property $cell($name) ref_name]
    if {$master ne $start_master($name)} { lappend resized $name $master }
}
set pads {}
foreach change $changes {
    if {[lindex $change 0] eq "pad"} { lappend pads [lindex $change 1] }
}
set listing [open $::env(ECO_ARRIVALS) w]
foreach name $registers time $slow fast_time [fast_arrivals $slow] {
    puts $listing [format "%s %.4f %.4f" $name $time $fast_time]
}
close $listing

foreach {name master} $resized { resize $name $start_master($name) }
foreach {inst start master} $sized_data { $inst swapMaster [$db findMaster $start] }

global_route -start_incremental
set pad_index $first_pad
set changed_insts {}
set own_widths {}
foreach {name master} $resized {
    resize $name $master
    set inst [sta::sta_to_db_inst $cell($name)]
    lappend changed_insts $inst
    dict set own_widths $inst [[$db findMaster $start_master($name)] getWidth]
}
foreach {inst start master} $sized_data {
    $inst swapMaster [$db findMaster $master]
    lappend changed_insts $inst
    dict set own_widths $inst [[$db findMaster $start] getWidth]
}
set pad_names {}
foreach name $pads {
    set pad [insert_pad $name]
    lappend pad_names $name $pad
    lappend changed_insts [$block findInst $pad]
    dict set own_widths [$block findInst $pad] 0
}
utl::info FLW 1066 "clock eco: [expr {[llength $resized] / 2}] buffers resized, [llength $pads] pads, [describe $current]"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# LEGAL PLACEMENT
# Each changed cell takes the nearest stretch of filler and decap cells that
# is wide enough, in its row or up to three rows away, and those spacers go.
# A resized cell counts its own old place as free. Every other cell is held
# while the placer checks the result.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {60 * $dbu}]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set rows_at {}
foreach row [$block getRows] { dict set rows_at [lindex [$row getOrigin] 1] $row }

set spacers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    dict lappend spacers [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

# Stretches of touching spacers near x in row y, as {start end}
proc stretches {y x own} {
    set near {}
    if {[dict exists $::spacers $y]} {
        foreach entry [dict get $::spacers $y] {
            if {[lindex $entry 1] > $x - $::reach && [lindex $entry 0] < $x + $::reach} { lappend near $entry }
        }
    }
    if {$own ne ""} { lappend near $own }
    set found {}
    foreach entry [lsort -integer -index 0 $near] {
        lassign $entry start end
        if {[llength $found] && [lindex $found end 1] == $start} {
            lset found end 1 $end
        } else {
            lappend found [list $start $end]
        }
    }
    return $found
}

proc take_space {inst own_width} {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach step {0 -1 1 -2 2 -3 3} {
        set row_y [expr {$y + $step * $::row_height}]
        if {![dict exists $::rows_at $row_y]} continue
        set own [expr {$step == 0 && $own_width > 0 ? [list $x [expr {$x + $own_width}] {}] : ""}]
        set row_x [lindex [[dict get $::rows_at $row_y] getOrigin] 0]
        foreach stretch [stretches $row_y $x $own] {
            lassign $stretch start end
            if {$end - $start < $width} continue
            set place [expr {min(max($x, $start), $end - $width)}]
            set place [expr {$row_x + (($place - $row_x) / $::site_width) * $::site_width}]
            if {$place < $start} { incr place $::site_width }
            if {$place + $width > $end} continue
            set cost [expr {abs($place - $x) + abs($row_y - $y)}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $place $row_y] }
        }
    }
    if {$best eq ""} { return -1 }
    lassign $best cost place row_y
    set kept {}
    foreach entry [dict get $::spacers $row_y] {
        lassign $entry start end spacer
        if {$end > $place && $start < $place + $width} {
            odb::dbInst_destroy $spacer
            incr ::removed
        } else {
            lappend kept $entry
        }
    }
    dict set ::spacers $row_y $kept
    $inst setOrient [[dict get $::rows_at $row_y] getOrient]
    $inst setLocation $place $row_y
    $inst setPlacementStatus PLACED
    return [expr {double($cost) / $::dbu}]
}

set removed 0
set moved 0.0
foreach inst $changed_insts {
    set distance [take_space $inst [dict get $own_widths $inst]]
    if {$distance < 0} { utl::warn FLW 1072 "clock eco: no free stretch near [$inst getName], left to the placer" }
    if {$distance > 10} { utl::info FLW 1071 [format "clock eco: %s moved %.1f um" [$inst getName] $distance] }
    set moved [expr {max($moved, $distance)}]
}
utl::info FLW 1067 [format "clock eco: %d filler and decap cells removed for %d changed cells, moved at most %.1f um" \
    $removed [llength $changed_insts] $moved]

set changed_names {}
foreach inst $changed_insts { dict set changed_names [$inst getName] 1 }
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $changed_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
foreach inst $changed_insts { set origin([$inst getName]) [$inst getLocation] }
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
foreach inst $changed_insts {
    if {[$inst getLocation] ne $origin([$inst getName])} {
        utl::info FLW 1068 "clock eco: the placer moved [$inst getName] from $origin([$inst getName]) to [$inst getLocation]"
    }
}

# ROUTING
set touched {}
foreach inst $changed_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[lsearch -exact $touched $net] < 0} { lappend touched $net }
    }
}
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -or_seed 1 -droute_end_iter 40 -verbose 1 -bridge_antennas -output_drc $::env(ECO_DRC_REPORT)

set wiring_faults [check_wiring]
set antenna_violations [check_antennas]
utl::info FLW 1069 "clock eco: [llength $touched] nets routed again, $wiring_faults wiring faults, $antenna_violations antenna violations"
if {$wiring_faults > 0 || $antenna_violations > 0} {
    utl::error FLW 1070 "the clock eco left $wiring_faults wiring faults and $antenna_violations antenna violations"
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement

# RECORD
set listing [open $::env(ECO_CHANGES) w]
foreach {name master} $resized { puts $listing "size $name $start_master($name) $master" }
foreach {name pad} $pad_names { puts $listing "pad $pad $name" }
foreach {inst start master} $sized_data { puts $listing "size [$inst getName] $start $master" }
foreach net $touched { puts $listing "net [$net getName]" }
close $listing

write_db $::env(ECO_OUT_DB)
write_def $::env(ECO_OUT_DEF)
