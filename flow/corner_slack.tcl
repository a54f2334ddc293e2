# Worst setup and hold slack of one mode at one corner
source [file dirname [info script]]/load_corner.tcl
foreach sdc $::env(MODE_SDC) {
    read_sdc $sdc
}
puts [format "slack %s %s %s setup %.4f hold %.4f" $::env(TIMING_MODE) $corner $::env(TIMING_STATE) \
    [worst_slack -max] [worst_slack -min]]
