read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
    read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_def $::env(FINAL_DEF)

# Clock nets, macros and the tree's own cells only. Display controls do not
# act without a window, so everything else is taken out of this copy.
set block [ord::get_db_block]
foreach net [$block getNets] {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    if {[$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "BLOCK" || [regexp {^(clk|ring)_} $name] || [string match *_icg $name]} continue
    odb::dbInst_destroy $inst
}
save_image -resolution 2.0 $::env(IMAGE)
