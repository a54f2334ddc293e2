# Applied to the patched control_regs.sv: an accepted START no longer clears
# the rejected flag, so the proof that it follows the counters must fail.
/end else if (meas_start) begin/{
N
s/\n      rejected <= 1'b0;/\n      rejected <= rejected;/
}
