# Turns a good placed DEF of the flow into one that the floorplan check must
# refuse. It was written by hand against the DEF that the flow writes: the
# accumulator of pair 0 (Re) is turned from MX (DEF FS) to R0 (N), so that its
# pins face away from the lane 0 channel, the port res_valid is moved from
# the east edge to the west edge, and the accumulator of pair 2 (Im) is moved
# up to abut pair 0's Re on the middle line.
/u_acc_re_0\.u_mem RM_IHPSG13_2P_512x32_c2_bm_bist / s/ FS + HALO/ N + HALO/
/^    - res_valid + NET res_valid /,/;$/ s/+ FIXED ( [0-9]* /+ FIXED ( 360 /
/u_acc_im_2\.u_mem RM_IHPSG13_2P_512x32_c2_bm_bist / s/+ FIXED ( \([0-9]*\) [0-9]* ) N + HALO/+ FIXED ( \1 555130 ) N + HALO/
