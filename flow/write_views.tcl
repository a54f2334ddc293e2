# Timing view of one corner, and the abstract, from the final database.
# Each corner runs in a session of its own, since with several corners
# loaded every view takes the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macros [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set out $::env(VIEW_DIR)

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cells.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty $::env(SRAM_DIR)/lib/${macro}_$macros.lib
}
read_db $::env(FINAL_DB)

# CONSTRAINTS
# The view's SDC has no driving cells, which would be counted into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $out/axt_analyzer_$corner.spef
read_spef $out/axt_analyzer_$corner.spef

# VIEWS
write_timing_model -library_name axt_analyzer_$corner $out/axt_analyzer_$corner.lib
if {$corner eq "typ"} {
    write_abstract_lef $out/axt_analyzer.lef
}
