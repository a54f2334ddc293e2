# Applied to rtl/ring_node.sv. The delay line of the ring node keeps its old
# contents in reset instead of clearing them, so ring_out_valid is unknown for
# the first ring_clk cycles after the first reset and the reset check must fail.
s/stage\[k\] <= '0;/stage[k] <= stage[k];/
