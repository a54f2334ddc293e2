# The beginning beat no longer ends the measurement
s/^      end else if (finish || beyond_end) begin$/      end else if (running \&\& (finish || beyond_end)) begin/
s/^      end else if (!meas_stop \&\& (finish || beyond_end)) begin$/      end else if (running \&\& !meas_stop \&\& (finish || beyond_end)) begin/
