# Read after a mode's own SDC: the core clock at 2 ns, far under what the
# layout was built for, so that setup must fail at every corner
create_clock -name clk -period 2.0 [get_ports clk]
set_propagated_clock [get_clocks clk]
