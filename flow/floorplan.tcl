set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# OUTLINE
# The outline hook sized the die before this step. Macros and pins are
# placed relative to its core.
set core [$block getCoreArea]
set margin [microns [$core xMin]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]

set core_left $margin
set core_bottom [microns [$core yMin]]
set core_top [expr {$core_bottom + $core_height}]
set middle [expr {$core_bottom + $core_height / 2.0}]

# MACROS BY ROLE
# A macro is found by its master and by the role that its instance name
# carries, whatever separators flattening left in the path.
proc find_macro {master role} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp -- "(^|\[./\])${role}(\[./\]|$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 902 "expected one $master for $role, found [llength $found]"
    }
    return [lindex $found 0]
}

set accumulator RM_IHPSG13_2P_512x32_c2_bm_bist
set power_sum RM_IHPSG13_1P_512x64_c2_bm_bist
set limit_line RM_IHPSG13_1P_512x32_c2_bm_bist

proc width_of {inst} { return [microns [[$inst getMaster] getWidth]] }
proc height_of {inst} { return [microns [[$inst getMaster] getHeight]] }

# Pins of these macros lie on their bottom edge, so R0 faces down and MX up
proc place_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# ACCUMULATOR COLUMNS
# Each column holds Im and Re of one pair of each lane. Lane 0 (pairs 0 and
# 1) uses the north channel and lane 1 (pairs 2 and 3) the south one. The
# outer macros face into their channel, and the middle ones stand back to
# back about the middle line, the south one two rows lower. Abutted, the two
# macros' NWells and Metal2 come closer than the kit's NW.b and M2.b allow
# across the shared edge.
set macro_gap 7.56
set strip_width 100.0
set column_gap 40.0
set window_width 150.0

set column_left [expr {$core_left + $strip_width}]
foreach {north_pair south_pair} {0 2 1 3} {
    set im_north [find_macro $accumulator "u_acc_im_$north_pair"]
    set re_north [find_macro $accumulator "u_acc_re_$north_pair"]
    set im_south [find_macro $accumulator "u_acc_im_$south_pair"]
    set re_south [find_macro $accumulator "u_acc_re_$south_pair"]
    set height [height_of $im_north]
    place_at $im_north $column_left [expr {$core_top - $height}] R0
    place_at $re_north $column_left $middle MX
    place_at $im_south $column_left [expr {$middle - $height - $macro_gap}] R0
    place_at $re_south $column_left $core_bottom MX
    set column_width [width_of $im_north]
    lappend column_spans [list $column_left [expr {$column_left + $column_width}]]
    set column_left [expr {$column_left + $column_width + $column_gap}]
}
set accumulator_height $height
set columns_right [lindex $column_spans end 1]

# EAST PART
# The power sums sit on the north and south edges facing in. The reference
# accumulator faces the north channel and the limit line the south one, back
# to back about the middle line.
set window_left $columns_right
set window_right [expr {$window_left + $window_width}]
set power_sum_north [find_macro $power_sum "u_ps_mem_0"]
set power_sum_south [find_macro $power_sum "u_ps_mem_1"]
set reference [find_macro $accumulator "u_ref_acc_mem"]
set limit [find_macro $limit_line "u_limit_mem"]
place_at $power_sum_north $window_right [expr {$core_top - [height_of $power_sum_north]}] R0
place_at $power_sum_south $window_right $core_bottom MX
place_at $reference $window_right $middle MX
# Abutted, the two macros' Metal4 supply pins would touch and short VDD to
# VSS, and their wells would break NW.b1, so the limit line too sits two rows
# lower.
place_at $limit $window_right [expr {$middle - [height_of $limit] - $macro_gap}] R0

# HALOS
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
        [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
}

# BLOCKAGES
# Cells in the gap between the columns would be boxed in by macro walls on
# Metal1 to Metal4, so the gap is closed beside the macro rows and stays open
# where it meets the channels.
set gap_left [lindex $column_spans 0 1]
set gap_right [lindex $column_spans 1 0]
foreach {bottom top} [list \
        $core_bottom [expr {$core_bottom + $accumulator_height}] \
        [expr {$middle - $accumulator_height - $macro_gap}] [expr {$middle + $accumulator_height}] \
        [expr {$core_top - $accumulator_height}] $core_top] {
    create_blockage -region [list $gap_left $bottom $gap_right $top]
}

# PINS
# Inputs and outputs cross the edges on Metal3 (west, east) and Metal2
# (north), spread evenly over their stretch of the edge.
proc bus_bits {name low high} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} { lappend bits "${name}\[$bit\]" }
    return $bits
}

proc place_edge_pins {names edge from to} {
    set die [[ord::get_db_block] getDieArea]
    set die_width [microns [$die xMax]]
    set die_height [microns [$die yMax]]
    set count [llength $names]
    set step [expr {($to - $from) / double($count)}]
    set position [expr {$from + $step / 2.0}]
    foreach name $names {
        switch $edge {
            west  { place_pin -pin_name $name -layer Metal3 -location [list 0 $position] -force_to_die_boundary }
            east  { place_pin -pin_name $name -layer Metal3 -location [list $die_width $position] -force_to_die_boundary }
            north { place_pin -pin_name $name -layer Metal2 -location [list $position $die_height] -force_to_die_boundary }
        }
        set position [expr {$position + $step}]
    }
}

set north_channel [list [expr {$middle + $accumulator_height}] [expr {$core_top - $accumulator_height}]]
set south_channel [list [expr {$core_bottom + $accumulator_height}] [expr {$middle - $accumulator_height}]]
set middle_band [list [expr {$middle - $accumulator_height - $macro_gap}] [expr {$middle + $accumulator_height}]]

# West: pair p of the disturbed link is bits 12p+11:12p, listed top down
proc pair_inputs {pairs} {
    set names {}
    foreach pair $pairs {
        set low [expr {12 * $pair}]
        set high [expr {$low + 11}]
        lappend names {*}[lreverse [bus_bits sp_dist_re $low $high]] {*}[lreverse [bus_bits sp_dist_im $low $high]]
    }
    return $names
}
set west_middle [concat \
    [lreverse [bus_bits sp_ref_re 0 11]] [lreverse [bus_bits sp_ref_im 0 11]] \
    [lreverse [bus_bits sp_ref_frame 0 7]] [lreverse [bus_bits sp_ref_bin 0 8]] \
    sp_valid sp_ready \
    [lreverse [bus_bits sp_dist_frame 0 7]] [lreverse [bus_bits sp_dist_bin 0 8]]]
place_edge_pins [lreverse [pair_inputs {0 1}]] west {*}$north_channel
place_edge_pins [lreverse $west_middle] west {*}$middle_band
place_edge_pins [lreverse [pair_inputs {2 3}]] west {*}$south_channel

# East: pair p of the results is margin bits 16p+15:16p and pass bit p
proc pair_results {pairs} {
    set names {}
    foreach pair $pairs {
        set low [expr {16 * $pair}]
        lappend names "res_pass\[$pair\]" {*}[lreverse [bus_bits res_margin $low [expr {$low + 15}]]]
    }
    return $names
}
set east_middle [concat res_valid res_final [lreverse [bus_bits res_comb 0 4]] [lreverse [bus_bits res_bin 0 8]]]
place_edge_pins [lreverse [pair_results {0 1}]] east {*}$north_channel
place_edge_pins [lreverse $east_middle] east {*}$middle_band
place_edge_pins [lreverse [pair_results {2 3}]] east {*}$south_channel

# North: clocks, resets, ring and test, only over the window since the
# macros block the lower layers everywhere else
set north_pins [concat \
    [bus_bits scan_in 0 15] \
    ring_in_valid [bus_bits ring_in_data 0 7] ring_rst_n ring_clk \
    clk rst_n test_mode scan_en \
    ring_out_valid [bus_bits ring_out_data 0 7] \
    [bus_bits scan_out 0 15]]
place_edge_pins $north_pins north [expr {$window_left + 10.0}] [expr {$window_right - 10.0}]

set unplaced {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[$term getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$term getName] }
}
if {[llength $unplaced]} {
    utl::error FLW 903 "ports without a place: $unplaced"
}
