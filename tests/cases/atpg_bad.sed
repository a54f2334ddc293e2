# Applied to a final netlist. The first NAND gate gets a master that the
# library does not hold, so the ATPG must stop rather than model it.
0,/^ *sg13g2_nand2_1 /s/sg13g2_nand2_1 /sg13g2_nand2_9 /
