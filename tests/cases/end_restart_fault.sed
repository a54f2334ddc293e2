# Results of the measurement before reach WORST and ZERO_REF_COUNT while armed
s/^  assign final_result = res_valid \& res_final \& ~meas_armed;$/  assign final_result = res_valid \& res_final;/
s/^      if (zero_ref \&\& !meas_armed \&\& (zero_ref_count != 16'hFFFF)) begin$/      if (zero_ref \&\& (zero_ref_count != 16'hFFFF)) begin/
