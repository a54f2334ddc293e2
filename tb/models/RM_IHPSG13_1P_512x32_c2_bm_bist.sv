module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [31:0] unused_dout;

  axt_sram_core #(.WIDTH(32), .TWO_PORT(1'b0)) core (
    .a_clk (A_CLK), .a_men (A_MEN), .a_wen (A_WEN), .a_ren (A_REN), .a_addr (A_ADDR),
    .a_din (A_DIN), .a_bm (A_BM), .a_dout (A_DOUT),
    .a_bist_clk (A_BIST_CLK), .a_bist_en (A_BIST_EN), .a_bist_men (A_BIST_MEN),
    .a_bist_wen (A_BIST_WEN), .a_bist_ren (A_BIST_REN), .a_bist_addr (A_BIST_ADDR),
    .a_bist_din (A_BIST_DIN), .a_bist_bm (A_BIST_BM),
    .b_clk (1'b0), .b_men (1'b0), .b_wen (1'b0), .b_ren (1'b0), .b_addr ('0),
    .b_din ('0), .b_bm ('0), .b_dout (unused_dout),
    .b_bist_clk (1'b0), .b_bist_en (1'b0), .b_bist_men (1'b0),
    .b_bist_wen (1'b0), .b_bist_ren (1'b0), .b_bist_addr ('0),
    .b_bist_din ('0), .b_bist_bm ('0)
  );

  // TIMING
  // The check conditions carry the names of the macro Liberty's sdf_cond, so
  // that the SDF's conditional checks find them. Limits and the clock to
  // output delay stay 0 until an SDF sets them, and FUNCTIONAL leaves the
  // block out, as it does in the cell library.
`ifndef FUNCTIONAL
  import axt_tb_pkg::*;

  wire A_RW_ACCESS = (A_WEN || A_REN) && A_MEN;
  wire A_W_ACCESS = A_WEN && A_MEN;
  wire A_BIST_RW_ACCESS = (A_BIST_WEN || A_BIST_REN) && A_BIST_MEN;
  wire A_BIST_W_ACCESS = A_BIST_WEN && A_BIST_MEN;
  reg  notifier;

  // A violation counts once the pins are judged, as the model's other checks do
  always @(notifier)
    if (macro_pins_judged)
      fail($sformatf("%m pin timing check violated"));

  specify
    (A_CLK *> A_DOUT) = 0;
    $width(posedge A_CLK, 0, 0, notifier);
    $setuphold(posedge A_CLK, posedge A_MEN, 0, 0, notifier);
    $setuphold(posedge A_CLK, negedge A_MEN, 0, 0, notifier);
    $setuphold(posedge A_CLK &&& A_MEN, posedge A_WEN &&& A_MEN, 0, 0, notifier);
    $setuphold(posedge A_CLK &&& A_MEN, negedge A_WEN &&& A_MEN, 0, 0, notifier);
    $setuphold(posedge A_CLK &&& A_MEN, posedge A_REN &&& A_MEN, 0, 0, notifier);
    $setuphold(posedge A_CLK &&& A_MEN, negedge A_REN &&& A_MEN, 0, 0, notifier);
    $setuphold(posedge A_CLK &&& A_RW_ACCESS, posedge A_ADDR &&& A_RW_ACCESS, 0, 0, notifier);
    $setuphold(posedge A_CLK &&& A_RW_ACCESS, negedge A_ADDR &&& A_RW_ACCESS, 0, 0, notifier);
    $setuphold(posedge A_CLK &&& A_RW_ACCESS, posedge A_BM &&& A_RW_ACCESS, 0, 0, notifier);
    $setuphold(posedge A_CLK &&& A_RW_ACCESS, negedge A_BM &&& A_RW_ACCESS, 0, 0, notifier);
    $setuphold(posedge A_CLK &&& A_W_ACCESS, posedge A_DIN &&& A_W_ACCESS, 0, 0, notifier);
    $setuphold(posedge A_CLK &&& A_W_ACCESS, negedge A_DIN &&& A_W_ACCESS, 0, 0, notifier);

    $width(posedge A_BIST_CLK, 0, 0, notifier);
    $setuphold(posedge A_BIST_CLK, posedge A_BIST_MEN, 0, 0, notifier);
    $setuphold(posedge A_BIST_CLK, negedge A_BIST_MEN, 0, 0, notifier);
    $setuphold(posedge A_BIST_CLK &&& A_BIST_MEN, posedge A_BIST_WEN &&& A_BIST_MEN, 0, 0, notifier);
    $setuphold(posedge A_BIST_CLK &&& A_BIST_MEN, negedge A_BIST_WEN &&& A_BIST_MEN, 0, 0, notifier);
    $setuphold(posedge A_BIST_CLK &&& A_BIST_MEN, posedge A_BIST_REN &&& A_BIST_MEN, 0, 0, notifier);
    $setuphold(posedge A_BIST_CLK &&& A_BIST_MEN, negedge A_BIST_REN &&& A_BIST_MEN, 0, 0, notifier);
    $setuphold(posedge A_BIST_CLK &&& A_BIST_RW_ACCESS, posedge A_BIST_ADDR &&& A_BIST_RW_ACCESS, 0, 0, notifier);
    $setuphold(posedge A_BIST_CLK &&& A_BIST_RW_ACCESS, negedge A_BIST_ADDR &&& A_BIST_RW_ACCESS, 0, 0, notifier);
    $setuphold(posedge A_BIST_CLK &&& A_BIST_RW_ACCESS, posedge A_BIST_BM &&& A_BIST_RW_ACCESS, 0, 0, notifier);
    $setuphold(posedge A_BIST_CLK &&& A_BIST_RW_ACCESS, negedge A_BIST_BM &&& A_BIST_RW_ACCESS, 0, 0, notifier);
    $setuphold(posedge A_BIST_CLK &&& A_BIST_W_ACCESS, posedge A_BIST_DIN &&& A_BIST_W_ACCESS, 0, 0, notifier);
    $setuphold(posedge A_BIST_CLK &&& A_BIST_W_ACCESS, negedge A_BIST_DIN &&& A_BIST_W_ACCESS, 0, 0, notifier);
  endspecify
`endif

endmodule
