# Worst setup and hold path of one mode at one corner
source [file dirname [info script]]/load_corner.tcl
foreach sdc $::env(MODE_SDC) {
    read_sdc $sdc
}
puts "== setup $::env(TIMING_MODE) $corner"
report_checks -path_delay max -format full -fields {fanout cap slew} -digits 4
puts "== hold $::env(TIMING_MODE) $corner"
report_checks -path_delay min -format full -fields {fanout cap slew} -digits 4
