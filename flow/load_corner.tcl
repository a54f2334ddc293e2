# The final database at one corner, with that corner's parasitics
set corner $::env(TIMING_CORNER)
set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macros [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cells.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty $::env(SRAM_DIR)/lib/${macro}_$macros.lib
}
read_db $::env(FINAL_DB)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
