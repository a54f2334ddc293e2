// Second top for runs of the functional bench on the timed netlist.
module sdf_harness;

  import axt_tb_pkg::*;

  // ERROR LIMIT
  // The bench stops at its own limit. A larger one shows how far an
  // unknown or a late edge spreads before the run is judged.
  initial begin
    int limit;
    if ($value$plusargs("error_limit=%d", limit)) begin
      error_limit = limit;
      $display("error limit %0d", error_limit);
    end
  end

  // SCAN OUTPUT CHECK
  // Flops without a reset start unknown on a timed netlist, because the clock
  // leaves fall from X before their data has settled. A few of them end scan
  // chains and are never loaded in functional mode, so +scan_x_waived turns
  // off the bench's scan_out check alone and the run reports the bits instead.
  initial begin
    if ($test$plusargs("scan_x_waived")) begin
      $assertoff(0, axt_analyzer_tb.scan_outputs_known);
      $display("scan_out check waived");
    end
  end

  final $display("SDF scan_out at end %b", axt_analyzer_tb.scan_out);

  // RESET EDGES
  // The bench asserts both resets at any phase of their clocks, so flops
  // downstream of a cleared register can see their data move at the clock.
  // The fall times let those checks be told apart from the rest.
  always @(negedge axt_analyzer_tb.rst_n)
    $display("SDF reset fall rst_n %0d", longint'($realtime * 1000.0));

  always @(negedge axt_analyzer_tb.ring_rst_n)
    $display("SDF reset fall ring_rst_n %0d", longint'($realtime * 1000.0));

endmodule
