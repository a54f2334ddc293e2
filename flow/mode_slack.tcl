# Worst setup and hold of a saved stage in one sign-off mode, with both
# corners loaded and wires estimated from placement. Each mode needs a
# session of its own, since read_sdc adds to the constraints already loaded.
define_corners slow fast
foreach {corner cells macros} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
    read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cells.lib
    foreach macro $::env(SRAM_MACROS) {
        read_liberty -corner $corner $::env(SRAM_DIR)/lib/${macro}_$macros.lib
    }
}
read_db $::env(STAGE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
set sdc_dir constraints
if {[info exists ::env(MODE_SDC_DIR)]} {
    set sdc_dir $::env(MODE_SDC_DIR)
}
set mode $::env(MODE)
read_sdc $sdc_dir/$mode.sdc
estimate_parasitics -placement
puts [format "mode %s: setup %.3f ns, hold %.3f ns" $mode [worst_slack -max] [worst_slack -min]]
