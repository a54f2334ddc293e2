module RM_IHPSG13_2P_512x32_c2_bm_bist (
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
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  timeunit 1ns;
  timeprecision 1ps;

  axt_sram_core #(.WIDTH(32), .TWO_PORT(1'b1)) core (
    .a_clk (A_CLK), .a_men (A_MEN), .a_wen (A_WEN), .a_ren (A_REN), .a_addr (A_ADDR),
    .a_din (A_DIN), .a_bm (A_BM), .a_dout (A_DOUT),
    .a_bist_clk (A_BIST_CLK), .a_bist_en (A_BIST_EN), .a_bist_men (A_BIST_MEN),
    .a_bist_wen (A_BIST_WEN), .a_bist_ren (A_BIST_REN), .a_bist_addr (A_BIST_ADDR),
    .a_bist_din (A_BIST_DIN), .a_bist_bm (A_BIST_BM),
    .b_clk (B_CLK), .b_men (B_MEN), .b_wen (B_WEN), .b_ren (B_REN), .b_addr (B_ADDR),
    .b_din (B_DIN), .b_bm (B_BM), .b_dout (B_DOUT),
    .b_bist_clk (B_BIST_CLK), .b_bist_en (B_BIST_EN), .b_bist_men (B_BIST_MEN),
    .b_bist_wen (B_BIST_WEN), .b_bist_ren (B_BIST_REN), .b_bist_addr (B_BIST_ADDR),
    .b_bist_din (B_BIST_DIN), .b_bist_bm (B_BIST_BM)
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
  wire B_RW_ACCESS = (B_WEN || B_REN) && B_MEN;
  wire B_W_ACCESS = B_WEN && B_MEN;
  wire B_BIST_RW_ACCESS = (B_BIST_WEN || B_BIST_REN) && B_BIST_MEN;
  wire B_BIST_W_ACCESS = B_BIST_WEN && B_BIST_MEN;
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

    (B_CLK *> B_DOUT) = 0;
    $width(posedge B_CLK, 0, 0, notifier);
    $setuphold(posedge B_CLK, posedge B_MEN, 0, 0, notifier);
    $setuphold(posedge B_CLK, negedge B_MEN, 0, 0, notifier);
    $setuphold(posedge B_CLK &&& B_MEN, posedge B_WEN &&& B_MEN, 0, 0, notifier);
    $setuphold(posedge B_CLK &&& B_MEN, negedge B_WEN &&& B_MEN, 0, 0, notifier);
    $setuphold(posedge B_CLK &&& B_MEN, posedge B_REN &&& B_MEN, 0, 0, notifier);
    $setuphold(posedge B_CLK &&& B_MEN, negedge B_REN &&& B_MEN, 0, 0, notifier);
    $setuphold(posedge B_CLK &&& B_RW_ACCESS, posedge B_ADDR &&& B_RW_ACCESS, 0, 0, notifier);
    $setuphold(posedge B_CLK &&& B_RW_ACCESS, negedge B_ADDR &&& B_RW_ACCESS, 0, 0, notifier);
    $setuphold(posedge B_CLK &&& B_RW_ACCESS, posedge B_BM &&& B_RW_ACCESS, 0, 0, notifier);
    $setuphold(posedge B_CLK &&& B_RW_ACCESS, negedge B_BM &&& B_RW_ACCESS, 0, 0, notifier);
    $setuphold(posedge B_CLK &&& B_W_ACCESS, posedge B_DIN &&& B_W_ACCESS, 0, 0, notifier);
    $setuphold(posedge B_CLK &&& B_W_ACCESS, negedge B_DIN &&& B_W_ACCESS, 0, 0, notifier);

    $width(posedge B_BIST_CLK, 0, 0, notifier);
    $setuphold(posedge B_BIST_CLK, posedge B_BIST_MEN, 0, 0, notifier);
    $setuphold(posedge B_BIST_CLK, negedge B_BIST_MEN, 0, 0, notifier);
    $setuphold(posedge B_BIST_CLK &&& B_BIST_MEN, posedge B_BIST_WEN &&& B_BIST_MEN, 0, 0, notifier);
    $setuphold(posedge B_BIST_CLK &&& B_BIST_MEN, negedge B_BIST_WEN &&& B_BIST_MEN, 0, 0, notifier);
    $setuphold(posedge B_BIST_CLK &&& B_BIST_MEN, posedge B_BIST_REN &&& B_BIST_MEN, 0, 0, notifier);
    $setuphold(posedge B_BIST_CLK &&& B_BIST_MEN, negedge B_BIST_REN &&& B_BIST_MEN, 0, 0, notifier);
    $setuphold(posedge B_BIST_CLK &&& B_BIST_RW_ACCESS, posedge B_BIST_ADDR &&& B_BIST_RW_ACCESS, 0, 0, notifier);
    $setuphold(posedge B_BIST_CLK &&& B_BIST_RW_ACCESS, negedge B_BIST_ADDR &&& B_BIST_RW_ACCESS, 0, 0, notifier);
    $setuphold(posedge B_BIST_CLK &&& B_BIST_RW_ACCESS, posedge B_BIST_BM &&& B_BIST_RW_ACCESS, 0, 0, notifier);
    $setuphold(posedge B_BIST_CLK &&& B_BIST_RW_ACCESS, negedge B_BIST_BM &&& B_BIST_RW_ACCESS, 0, 0, notifier);
    $setuphold(posedge B_BIST_CLK &&& B_BIST_W_ACCESS, posedge B_BIST_DIN &&& B_BIST_W_ACCESS, 0, 0, notifier);
    $setuphold(posedge B_BIST_CLK &&& B_BIST_W_ACCESS, negedge B_BIST_DIN &&& B_BIST_W_ACCESS, 0, 0, notifier);
  endspecify
`endif

endmodule
