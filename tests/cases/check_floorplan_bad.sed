# Turns a good placed DEF of the flow into one that the floorplan check must
# refuse. It was written by hand against the DEF that the flow writes: the
# accumulator of pair 0 (Re) is turned from MX (DEF FS) to R0 (N), so that its
# pins face away from the lane 0 channel, and the port res_valid is moved from
# the east edge to the west edge.
/u_acc_re_0\.u_mem RM_IHPSG13_2P_512x32_c2_bm_bist / s/ FS + HALO/ N + HALO/
/^    - res_valid + NET res_valid /,/;$/ s/+ FIXED ( [0-9]* /+ FIXED ( 360 /
