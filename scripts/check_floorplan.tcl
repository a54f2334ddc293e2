set placed_def $::env(PLACED_DEF)
set synth_netlist $::env(SYNTH_NETLIST)
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
set accumulator RM_IHPSG13_2P_512x32_c2_bm_bist
set power_sum RM_IHPSG13_1P_512x64_c2_bm_bist
set limit_line RM_IHPSG13_1P_512x32_c2_bm_bist

set failures 0
proc verdict {passed text} {
    if {$passed} {
        puts "ok: $text"
    } else {
        puts "FAIL: $text"
        incr ::failures
    }
}

# FLOW SETTINGS
set settings {}
set config [open flow/config.mk]
foreach line [split [read $config] \n] {
    if {[regexp {^export\s+(\w+)\s*=\s*(.*)$} $line -> name value]} { dict set settings $name [string trim $value] }
}
close $config
proc setting {name} { return [dict get $::settings $name] }

verdict [expr {[setting OUTLINE_CORE_WIDTH] == 2978.88 && [setting OUTLINE_CORE_HEIGHT] == 1489.32}] \
    "core set to [setting OUTLINE_CORE_WIDTH] x [setting OUTLINE_CORE_HEIGHT] um"
verdict [expr {[setting MIN_ROUTING_LAYER] eq "Metal2" && [setting MAX_ROUTING_LAYER] eq "TopMetal1"}] \
    "signal layers [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"

# LOAD
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
foreach master [list $accumulator $power_sum $limit_line] { read_lef $sram_lef/$master.lef }
read_def $placed_def
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { return [expr {double($value) / $::dbu}] }

set die [$block getDieArea]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]

# OUTLINE
# The die is fixed at RTL freeze. Utilization counts the synthesized netlist,
# before scan flops and repair buffers grew it, and may drift a point from the
# 53% of the freeze with later RTL changes.
set synth_area 0.0
set netlist [open $synth_netlist]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s} $line -> name]} continue
    set master [$db findMaster $name]
    if {$master ne "NULL"} {
        set synth_area [expr {$synth_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
close $netlist
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $synth_area / $core_area}]
verdict [expr {[$die xMax] - [$die xMin] == round(3039.36 * $dbu) && [$die yMax] - [$die yMin] == round(1549.80 * $dbu)}] \
    [format "die %.2f x %.2f um" [microns [$die dx]] [microns [$die dy]]]
verdict [expr {abs($utilization - 53.0) <= 1.0}] \
    [format "utilization %.2f%% of a %.1f x %.1f um core" $utilization [microns [$core dx]] [microns [$core dy]]]
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict [expr {abs($aspect - 2.0) < 0.02}] [format "core %.3f times as wide as tall" $aspect]

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "info: placed utilization %.2f%% with scan flops and repair" [expr {100.0 * $placed_area / $core_area}]]

# MACROS
# Each macro's pins lie on its bottom edge: R0 faces south and MX north.
# Lane 0 uses the north channel, lane 1 the south one.
proc macro_by_role {master role} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp -- "(^|\[./\])${role}(\[./\]|$)" [$inst getName]]} {
            return $inst
        }
    }
    return ""
}

set expected {}
foreach pair {0 1 2 3} {
    set half [expr {$pair < 2 ? "north" : "south"}]
    dict set expected "u_acc_im_$pair" [list $accumulator R0 $half]
    dict set expected "u_acc_re_$pair" [list $accumulator MX $half]
}
dict set expected u_ref_acc_mem [list $accumulator MX north]
dict set expected u_limit_mem [list $limit_line R0 south]
dict set expected u_ps_mem_0 [list $power_sum R0 north]
dict set expected u_ps_mem_1 [list $power_sum MX south]

set macros {}
dict for {role wanted} $expected {
    lassign $wanted master orientation half
    set inst [macro_by_role $master $role]
    if {$inst eq ""} {
        verdict 0 "$role: no $master"
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    set in_half [expr {$half eq "north" ? [$box yMin] >= $middle : [$box yMax] <= $middle}]
    verdict [expr {[$inst getOrient] eq $orientation && $in_half}] \
        "$role is [$inst getOrient] in the $half half (wanted $orientation)"
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$role is fixed"
}

# Accumulators of one lane face each other across their channel
foreach {south_side north_side} {u_acc_re_0 u_acc_im_0 u_acc_re_1 u_acc_im_1 u_acc_re_2 u_acc_im_2 u_acc_re_3 u_acc_im_3} {
    set below [macro_by_role $accumulator $south_side]
    set above [macro_by_role $accumulator $north_side]
    if {$below eq "" || $above eq ""} continue
    set channel [expr {[microns [[$above getBBox] yMin]] - [microns [[$below getBBox] yMax]]}]
    verdict [expr {$channel >= 200.0}] [format "%s faces %s across a %.0f um channel" $south_side $north_side $channel]
}

# MACRO SPACING
# The kit's macros draw NWell and Metal2 up to their edges, so two macros
# closer than two rows (7.56 um) can break NW.b, NW.b1 and M2.b between them,
# which sign-off's decks, reading each macro as a black box, do not see.
set closest ""
set closest_space 1e9
foreach first $macros {
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} continue
        set a [$first getBBox]
        set b [$second getBBox]
        set dx [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax], 0)}]
        set dy [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax], 0)}]
        set space [microns [expr {max($dx, $dy)}]]
        if {$space < $closest_space} {
            set closest_space $space
            set closest "[$first getName] and [$second getName]"
        }
    }
}
verdict [expr {$closest_space >= 7.56 - 1e-6}] [format "macros at least 7.56 um apart (closest %.2f um: %s)" $closest_space $closest]

# KEEP-OUTS
foreach inst $macros {
    set halo [$inst getHalo]
    verdict [expr {$halo ne "NULL" && [$halo xMin] > 0 && [$halo yMin] > 0}] "[$inst getName] has a halo"
}
verdict [expr {[llength [$block getBlockages]] >= 3}] "[llength [$block getBlockages]] placement blockages"
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set macro_box [$macro getBBox]
        set halo [$macro getHalo]
        if {$halo eq "NULL"} continue
        if {[$box xMax] > [$macro_box xMin] - [$halo xMin] && [$box xMin] < [$macro_box xMax] + [$halo xMax] &&
            [$box yMax] > [$macro_box yMin] - [$halo yMin] && [$box yMin] < [$macro_box yMax] + [$halo yMax]} {
            incr intruders
        }
    }
}
verdict [expr {$intruders == 0}] "$intruders cells inside a macro halo"

# PINS
# West: spectral input; east: results; north: clocks, resets, ring and test,
# never above a macro. Pair p of the input is in the half of its lane.
set wrong_side {}
set wrong_height {}
set over_macro {}
set wrong_layer {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set pin [lindex [$term getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$box yMax] >= [$die yMax]} {
        set side north
    } else {
        set side south
    }
    if {[string match sp_* $name]} {
        set wanted west
    } elseif {[string match res_* $name]} {
        set wanted east
    } else {
        set wanted north
    }
    if {$side ne $wanted} { lappend wrong_side $name }
    if {$layer ni {Metal2 Metal3}} { lappend wrong_layer "$name:$layer" }
    if {[regexp {^sp_dist_(re|im)\[(\d+)\]$} $name -> part bit]} {
        set north_lane [expr {$bit / 12 < 2}]
        if {$north_lane != ($y > $middle)} { lappend wrong_height $name }
    }
    if {[regexp {^res_margin\[(\d+)\]$} $name -> bit]} {
        set north_lane [expr {$bit / 16 < 2}]
        if {$north_lane != ($y > $middle)} { lappend wrong_height $name }
    }
    if {$side eq "north"} {
        foreach macro $macros {
            set macro_box [$macro getBBox]
            if {$x >= [$macro_box xMin] && $x <= [$macro_box xMax]} { lappend over_macro $name }
        }
    }
}
verdict [expr {![llength $wrong_side]}] "pin sides ([llength $wrong_side] wrong: [lrange $wrong_side 0 5])"
verdict [expr {![llength $wrong_height]}] "lane order of pair pins ([llength $wrong_height] wrong: [lrange $wrong_height 0 5])"
verdict [expr {![llength $over_macro]}] "north pins clear of macros ([llength $over_macro] above one)"
verdict [expr {![llength $wrong_layer]}] "pin layers Metal2 and Metal3 ([lrange $wrong_layer 0 5])"

# ROUTING LAYERS
set high_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} { incr high_shapes }
        }
    }
}
verdict [expr {$high_shapes == 0}] "$high_shapes shapes on TopMetal2"

# SUPPLY TAPS
foreach {name edge shares} {VDD north {0.1 0.5 0.9} VDD south {0.3 0.7} VSS south {0.1 0.5 0.9} VSS north {0.3 0.7}} {
    set term [$block findBTerm $name]
    set found {}
    if {$term ne "NULL"} {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
                set at_edge [expr {$edge eq "north" ? [$box yMax] >= [$die yMax] : [$box yMin] <= [$die yMin]}]
                if {$at_edge} { lappend found [expr {double([$box xMin] + [$box xMax]) / 2 / [$die dx]}] }
            }
        }
    }
    set matched 0
    foreach share $shares {
        foreach place $found { if {abs($place - $share) < 0.01} { incr matched; break } }
    }
    verdict [expr {$matched == [llength $shares] && [llength $found] == [llength $shares]}] \
        "$name taps on the $edge edge at [lmap place $found {format %.3f $place}] of the width"
}

# SCAN CHAINS
# Each chain runs from scan_in[k] through the scan inputs of its flops, past
# buffers that repair added, to scan_out[k].
proc loads_through_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set output [$inst findITerm X]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend found {*}[loads_through_buffers [$output getNet]]
            }
        } else {
            lappend found [list pin $iterm]
        }
    }
    foreach term [$net getBTerms] { lappend found [list port $term] }
    return $found
}

proc clock_port {inst} {
    set pin [$inst findITerm CLK]
    set net [expr {$pin eq "NULL" ? "NULL" : [$pin getNet]}]
    while {$net ne "NULL"} {
        foreach term [$net getBTerms] { return [$term getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# A chain may not end on a synchronizer's first stage: a flop whose data
# comes from a port, a constant or the other domain
proc first_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return 1 }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return 1 }
        set master [$driver getMaster]
        if {[string match *tie* [$master getName]]} { return 1 }
        if {[$master getType] eq "BLOCK"} { return [expr {$domain ne "clk"}] }
        if {[$master isSequential]} { return [expr {[clock_port $driver] ne $domain}] }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [llength [$driver getITerms]] > 4} { return 0 }
        set net [$input getNet]
    }
    return 1
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr scan_flops }
}
set stitched 0
set lengths {}
set broken {}
for {set chain 0} {$chain < 16} {incr chain} {
    set domain [expr {$chain == 15 ? "ring_clk" : "clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set mixed 0
    set reached_out 0
    set last ""
    while {$length <= $scan_flops} {
        set next ""
        foreach entry [loads_through_buffers $net] {
            lassign $entry kind load
            if {$kind eq "port"} {
                if {[$load getName] eq "scan_out\[$chain\]"} { set reached_out 1 }
            } elseif {[[$load getMTerm] getName] eq "SCD"} {
                set next [$load getInst]
            }
        }
        if {$next eq "" || $reached_out} break
        incr length
        set last $next
        if {[clock_port $next] ne $domain} { incr mixed }
        set net [[$next findITerm Q] getNet]
        if {$net eq "NULL"} break
    }
    lappend lengths $length
    incr stitched $length
    if {!$reached_out || $mixed} { lappend broken "$chain (reaches out $reached_out, $mixed flops of another domain)" }
    if {$last ne "" && [first_stage $last $domain]} { lappend broken "$chain ends on [$last getName]" }
}
verdict [expr {![llength $broken]}] "16 chains from scan_in to scan_out in one domain each ([join $broken {, }])"
verdict [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops on a chain"
set core_lengths [lrange $lengths 0 14]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
verdict [expr {$spread <= 2}] "core chains balanced: lengths $lengths"

if {$failures} {
    puts "$failures checks failed"
    exit 1
}
puts "all floorplan checks passed"
