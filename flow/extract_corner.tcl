# Parasitics of one corner, extracted as sign-off extracts them.
# The flow's rules are nominal, so capacitance is scaled by the spread of the
# kit's other rule sets: 1.12 at slow, 0.88 at fast. Resistance stays nominal.
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $::env(EXTRACT_CORNER)]

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
    read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_def $::env(EXTRACT_DEF)

# The cut resistances stay as the technology LEF gives them. The platform's
# setRC.tcl sets them ten times lower, and sign-off does not.
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
        puts [format "cut %s %.2f ohm" [$layer getName] [$layer getResistance]]
    }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
adjust_rc -cc_factor $scale -gndc_factor $scale
write_spef $::env(EXTRACT_SPEF)
puts "extracted $::env(EXTRACT_CORNER) with capacitance times $scale"
