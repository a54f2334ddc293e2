# Applied to a pattern file with reset pulses. In the unload of the ring_rst_n
# pulse the first expected 0 of chain 15 becomes 1. The flop there is one
# that the pulse clears, so the testbench must find exactly one mismatch.
/^pattern [0-9]* pulse ring_rst_n$/,/^end$/ {
  s/^\(unload\( [01X]*\)\{15\}\) \([1X]*\)0/\1 \31/
}
