# scan_en arrives 39.9 ns into the 40 ns shift cycle, at every scan flop and clock gate
$a set_input_delay {*}$core_edge -max 39.9 $scan_enable
