# Applied to a final netlist. Every clock gate gets its test enable tied low,
# so no gate is open in shift for certain and the ATPG must stop.
/^ *sg13g2_slgcp_1 /,/;/s/\.SCE([^)]*)/.SCE(1'b0)/
