// Second top and SRAM pin watch for runs of the functional bench on the timed netlist.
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

// The bench's SRAM models sample their pins on the falling clock edge. A pin
// that changes while the clock is low would be missed by the model and taken
// by the macro, so every such change in an enabled cycle is counted.
module sdf_pin_watch #(parameter int WIDTH = 1) (
  input logic             clock,
  input logic             enable,
  input logic [WIDTH-1:0] pins
);

  realtime fall = 0.0;
  realtime change = -1.0;
  logic sampled = 1'b0;              // enable as the model took it
  longint late = 0;

  always @(pins or enable) change = $realtime;

  always @(negedge clock) begin
    fall = $realtime;
    sampled = enable;
  end

  always @(posedge clock)
    if ((enable === 1'b1 || sampled === 1'b1) && fall > 0.0 && change > fall) begin
      late++;
      if (late <= 3)
        $display("SDF late pin %m at %t: change %.3f ns after the falling edge", $realtime,
                 change - fall);
    end

  final if (late > 0) $display("SDF late pins %m %0d", late);

endmodule

bind RM_IHPSG13_2P_512x32_c2_bm_bist sdf_pin_watch #(75) sdf_watch_a (
  .clock(A_CLK), .enable(A_MEN), .pins({A_WEN, A_REN, A_ADDR, A_DIN, A_BM}));
bind RM_IHPSG13_2P_512x32_c2_bm_bist sdf_pin_watch #(75) sdf_watch_b (
  .clock(B_CLK), .enable(B_MEN), .pins({B_WEN, B_REN, B_ADDR, B_DIN, B_BM}));
bind RM_IHPSG13_2P_512x32_c2_bm_bist sdf_pin_watch #(75) sdf_watch_a_bist (
  .clock(A_BIST_CLK), .enable(A_BIST_MEN),
  .pins({A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM}));
bind RM_IHPSG13_2P_512x32_c2_bm_bist sdf_pin_watch #(75) sdf_watch_b_bist (
  .clock(B_BIST_CLK), .enable(B_BIST_MEN),
  .pins({B_BIST_WEN, B_BIST_REN, B_BIST_ADDR, B_BIST_DIN, B_BIST_BM}));
bind RM_IHPSG13_1P_512x64_c2_bm_bist sdf_pin_watch #(139) sdf_watch_a (
  .clock(A_CLK), .enable(A_MEN), .pins({A_WEN, A_REN, A_ADDR, A_DIN, A_BM}));
bind RM_IHPSG13_1P_512x64_c2_bm_bist sdf_pin_watch #(139) sdf_watch_a_bist (
  .clock(A_BIST_CLK), .enable(A_BIST_MEN),
  .pins({A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM}));
bind RM_IHPSG13_1P_512x32_c2_bm_bist sdf_pin_watch #(75) sdf_watch_a (
  .clock(A_CLK), .enable(A_MEN), .pins({A_WEN, A_REN, A_ADDR, A_DIN, A_BM}));
bind RM_IHPSG13_1P_512x32_c2_bm_bist sdf_pin_watch #(75) sdf_watch_a_bist (
  .clock(A_BIST_CLK), .enable(A_BIST_MEN),
  .pins({A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM}));
