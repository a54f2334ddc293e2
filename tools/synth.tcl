set top $::env(DESIGN_NAME)
set out $::env(SYNTH_DIR)
file mkdir $out $out/stages

# LIBRARIES
# The macros come last, since the first library sets the units
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(SYNTH_THREADS)

# DESIGN
read_rtl -top $top {*}$::env(RTL_FILES)

# Registers keep their names and their polarity, so sign-off's RTL check and
# the equivalence check pair them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules stay as groups of cells, for the count by unit, while logic is
# still optimised across their borders
set_keep_hierarchy -all -across

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# An enable that is always on would lose its gate otherwise
set_dont_touch [get_cells -hierarchical *u_icg]

# BUILD
synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
report_checks -path_count 10 > $out/paths.txt
write_netlist -flat -paths $out/$top.v
