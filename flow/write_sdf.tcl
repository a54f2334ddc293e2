# LIBRARIES
set corner $::env(TIMING_CORNER)
set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macros [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# The kit's own Liberty is read, since the platform copy is an older revision
# (0.1.3 against 0.1.4) whose sdf_cond strings differ. The macros have no fast
# view at -40 C, so their -55 C view stands in, as in load_corner.tcl.
read_liberty $::env(CELL_DIR)/lib/sg13g2_stdcell_$cells.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty $::env(SRAM_DIR)/lib/${macro}_$macros.lib
}

# NETLIST AND PARASITICS
read_verilog $::env(FINAL_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(TIMING_SPEF)

# The mode SDC sets the input drivers and output loads, which move the
# slews and so the delays at the ports.
read_sdc $::env(TIMING_SDC)

# SDF
# The timer leaves the register clear arcs out of its graph by default and
# writes them with a zero delay, so a reset would clear every register at once
# in simulation. They are turned on here for their delays alone.
set sta_preset_clear_arcs_enabled 1
report_parasitic_annotation -report_unannotated
write_sdf -digits 4 -no_timestamp $::env(SDF_FILE)
puts "wrote $::env(SDF_FILE) at $corner ($cells, macros $macros)"
