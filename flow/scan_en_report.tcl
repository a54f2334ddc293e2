# Slack of every path from scan_en at one corner, by endpoint kind
source [file dirname [info script]]/load_corner.tcl
foreach sdc $::env(MODE_SDC) {
    read_sdc $sdc
}

# ENDPOINTS
# Scan flops and clock gates both call their test enable SCE, so the kind
# goes by the cell.
set kinds {flop_se {} gate_sce {}}
set others {}
foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only -flat] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set port [get_property [get_property $pin liberty_port] name]
    if {[string match sg13g2_*lgcp_* $cell]} {
        dict lappend kinds gate_sce $pin
    } elseif {[string match sg13g2_sdf* $cell] && $port eq "SCE"} {
        dict lappend kinds flop_se $pin
    } else {
        set timed [expr {[get_property $pin slack_max] eq "INF" ? "untimed" : "timed"}]
        dict incr others "$cell/$port $timed"
    }
}

set flops 0
set gates 0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {[string match sg13g2_sdf* $name]} { incr flops }
    if {[string match sg13g2_*lgcp_* $name]} { incr gates }
}
puts "design $corner scan_flops $flops clock_gates $gates"
dict for {name count} $others {
    puts "other $corner $name $count"
}

# SLACK BY KIND
foreach side {setup hold} delay {max min} {
    dict for {kind pins} $kinds {
        set worst ""
        set worst_slack INF
        set failing 0
        set untimed 0
        foreach pin $pins {
            set slack [get_property $pin slack_$delay]
            if {$slack eq "INF"} {
                incr untimed
                continue
            }
            if {$slack < 0} { incr failing }
            if {$worst eq "" || $slack < $worst_slack} {
                set worst $pin
                set worst_slack $slack
            }
        }
        puts "kind $corner $side $kind pins [llength $pins] unconstrained $untimed failing $failing worst $worst_slack"
        puts "== $side $kind $corner"
        if {$worst ne ""} {
            report_checks -from [get_ports scan_en] -to $worst -path_delay $delay -format full \
                -fields {fanout cap slew} -digits 4
        }
    }
}

# WHOLE MODE
puts "== unconstrained $corner"
check_setup -verbose -unconstrained_endpoints
puts "== end $corner"
puts [format "mode %s setup %.4f hold %.4f" $corner [worst_slack -max] [worst_slack -min]]
