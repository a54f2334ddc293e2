# Timing view of one corner, the abstract and the supply netlist, from the
# final database. Each corner runs in a session of its own, since with
# several corners loaded every view takes the slow corner's clock-to-output.
source [file dirname [info script]]/load_corner.tcl
set out $::env(VIEW_DIR)

# CONSTRAINTS
# The view's SDC has no driving cells, which would be counted into every arc
read_sdc $::env(VIEW_SDC)
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# VIEWS
write_timing_model -library_name axt_analyzer_$corner $out/axt_analyzer_$corner.lib
if {$corner eq "typ"} {
    write_abstract_lef $out/axt_analyzer.lef

    # Decap cells hold devices, so only the empty fill cells are left out
    write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $out/axt_analyzer_pg.v
}
