read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
    read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_def $::env(FINAL_DEF)

# Only the ECO's nets keep their wires, over the cells and the macros. The
# grid goes too, since display controls do not act without a window.
set listing [open $::env(ECO_NETS)]
set eco_nets [split [string trim [read $listing]] \n]
close $listing
foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    if {[$net getName] in $eco_nets || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
}
save_image -area $::env(AREA) -resolution 0.35 $::env(IMAGE)
