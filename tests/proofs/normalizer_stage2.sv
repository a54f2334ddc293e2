module normalizer_stage2 (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic signed [31:0] sum_re,
  input  logic signed [31:0] sum_im,
  input  logic [30:0]        srr
);

  logic [31:0] power;

  normalizer dut (
    .clk, .rst_n, .test_mode (1'b0), .in_valid, .sum_re, .sum_im, .srr, .power
  );

  // STAGE 2 OF THE MUTANT
  // Its gate is open in every cycle, so these load from stage 1 at every edge
  logic [31:0]       square_re;
  logic [31:0]       square_im;
  logic [17:0]       reciprocal;
  logic signed [6:0] stage2_difference;
  logic              stage2_zero;

  always_ff @(posedge clk) begin
    square_re         <= dut.top_re * dut.top_re;
    square_im         <= dut.top_im * dut.top_im;
    reciprocal        <= dut.segment_start - 18'(dut.slope_product[21:9]);
    stage2_difference <= dut.shift_difference;
    stage2_zero       <= dut.stage1_zero;
  end

  // stage 3 takes stage 2 only with stage_valid[2]
  logic taken;

`ifdef EVERY_CYCLE
  assign taken = 1'b1;
`else
  assign taken = dut.stage_valid[2];
`endif

  always_comb begin
    if (taken) begin
      assert (dut.square_re == square_re);
      assert (dut.square_im == square_im);
      assert (dut.reciprocal == reciprocal);
      assert (dut.stage2_difference == stage2_difference);
      assert (dut.stage2_zero == stage2_zero);
    end
  end

endmodule
