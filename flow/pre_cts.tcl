set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SPARE CELL GROUPS
# Each group holds a scan flop, NAND, NOR, mux and inverter with their data
# inputs tied low, the flop on the core clock. A group is dropped on the first flop that has none within the
# reach, so every flop ends up near one. The reach leaves 40 um of the 150 um
# limit for the width of the group and for legalization.
set reach [expr {110 * $dbu}]
set spare_masters {
    flop sg13g2_sdfrbpq_1
    nand sg13g2_nand2_1
    nor  sg13g2_nor2_1
    mux  sg13g2_mux2_1
    inv  sg13g2_inv_1
}
set tie_master [$db findMaster sg13g2_tielo]

set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || ![$master isSequential]} continue
    lappend flops [concat [$inst getLocation] [list [$inst getName]]]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]]

set sites {}
foreach flop $flops {
    lassign $flop x y
    set covered 0
    foreach site $sites {
        if {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y) <= $reach} {
            set covered 1
            break
        }
    }
    if {!$covered} { lappend sites [list $x $y] }
}

proc tie_net {block master name location} {
    set tie [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_low"]
    [$tie findITerm L_LO] connect $net
    $tie setLocation {*}$location
    $tie setPlacementStatus PLACED
    return $net
}

# The flop takes its own tie cell so that no tie drives more than eight pins
set clock_net [[$block findBTerm clk] getNet]
set group 0
foreach site $sites {
    lassign $site x y
    set prefix "spare_$group"
    set flop_tie [tie_net $block $tie_master "${prefix}_tie_flop" $site]
    set gate_tie [tie_net $block $tie_master "${prefix}_tie_gates" $site]
    foreach {kind master_name} $spare_masters {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] "${prefix}_$kind"]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {$kind eq "flop" && $pin eq "CLK"} {
                $iterm connect $clock_net
            } elseif {$kind eq "flop"} {
                $iterm connect $flop_tie
            } else {
                $iterm connect $gate_tie
            }
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    incr group
}
global_connect

# The gates stay as they are through repair. The flops are left free because
# the tree builder refuses a fixed sink, and their clock keeps them timed.
set_dont_touch [get_cells {spare_*_nand spare_*_nor spare_*_mux spare_*_inv spare_*_tie_*}]
utl::info FLW 960 "spare cells: $group groups for [llength $flops] flops"

detailed_placement

# PORT BUFFERS
# The scan inputs reach their first flops straight from the port, because
# the chains were stitched after the ports were buffered. Each gets a buffer
# of its own, which repair must keep.
set port_buffer_master sg13g2_buf_2
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL" || $name in {clk ring_clk}} continue
    set net [$term getNet]
    set unbuffered 0
    foreach load [$net getITerms] {
        if {![string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} { incr unbuffered }
    }
    if {!$unbuffered} continue
    set base [regsub -all {[^A-Za-z0-9]} $name _]
    set buffer [insert_buffer -buffer_cell $port_buffer_master -net [$net getName] \
        -buffer_name port_buffer_$base -net_name port_net_$base]
    set_dont_touch $buffer
    utl::info FLW 962 "port buffer [get_full_name $buffer] on $name"
}
detailed_placement

# SRAM CLOCK LEAD
# The macros' input hold reaches 1.0 ns at the slow corner, so their clock
# pins are built to arrive SRAM_CLOCK_LEAD ahead of the registers. The tree
# builder turns this latency into real delay and then drops it from the
# constraints.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "name =~ *CLK"]
set_clock_latency -$::env(SRAM_CLOCK_LEAD) $sram_clock_pins
utl::info FLW 961 "SRAM clock lead: [llength $sram_clock_pins] pins at -$::env(SRAM_CLOCK_LEAD) ns"
