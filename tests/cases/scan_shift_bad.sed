# Applied to the final netlist. The scan enable of one flop is tied low, so
# the flop takes its functional data while the chain shifts. The walk over the
# netlist still finds every chain whole, and only the simulation can fail.
/^ *sg13g2_sdfrbpq*_[12] \\u_align\.beat_dist_im\[17\]\$_DFF_P_ /,/);$/ s/\.SCE([^)]*)/.SCE(1'b0)/
