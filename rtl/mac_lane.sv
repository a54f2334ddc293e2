// Complex multiply-accumulate lane for its pairs, one pair a cycle.
module mac_lane #(
  parameter int PAIRS = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // BEAT
  input  logic                  beat_valid,
  input  logic [8:0]            beat_bin,
  input  logic                  beat_acc_first,
  input  logic [12*PAIRS-1:0]   dist_re,
  input  logic [12*PAIRS-1:0]   dist_im,
  input  logic [11:0]           ref_re,
  input  logic [11:0]           ref_im,
  input  logic [8:0]            write_bin,      // bin of the beat whose sums are written now

  // ACCUMULATOR MACROS
  output logic                  acc_rd_en,
  output logic [8:0]            acc_rd_addr,
  input  logic [32*PAIRS-1:0]   acc_rd_re,
  input  logic [32*PAIRS-1:0]   acc_rd_im,
  output logic [PAIRS-1:0]      acc_wr_en,
  output logic [8:0]            acc_wr_addr,
  output logic [31:0]           acc_wr_re,
  output logic [31:0]           acc_wr_im,

  // NEW SUMS, pair j in the cycle 5+j after the beat's edge 0
  output logic signed [31:0]    sum_re,
  output logic signed [31:0]    sum_im
);

  // BEAT DELAY LINE
  // beat_delay[k] is high k cycles after beat_valid
  logic [PAIRS+3:1] beat_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_delay <= '0;
    end else begin
      beat_delay <= {beat_delay[PAIRS+2:1], beat_valid};
    end
  end

  logic operand_valid;
  logic product_valid;
  logic partial_valid;

  assign operand_valid = |beat_delay[PAIRS:1];
  assign product_valid = |beat_delay[PAIRS+1:2];
  assign partial_valid = |beat_delay[PAIRS+2:3];

  // READ
  // Every pair of the bin is read at once, a first beat skips the read
  assign acc_rd_en   = beat_valid & ~beat_acc_first;
  assign acc_rd_addr = beat_bin;

  // BEAT COPY
  logic              copy_clk;
  logic [11:0]       copy_re [PAIRS];
  logic [11:0]       copy_im [PAIRS];
  logic [11:0]       copy_ref_re;
  logic [11:0]       copy_ref_im;
  logic              copy_first;

  clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .test_mode (test_mode),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    for (int j = 0; j < PAIRS; j++) begin
      copy_re[j] <= dist_re[12*j +: 12];
      copy_im[j] <= dist_im[12*j +: 12];
    end
    copy_ref_re <= ref_re;
    copy_ref_im <= ref_im;
    copy_first  <= beat_acc_first;
  end

  // OPERAND SELECT
  logic [11:0] operand_re;
  logic [11:0] operand_im;

  always_comb begin
    operand_re = '0;
    operand_im = '0;
    for (int j = 0; j < PAIRS; j++) begin
      if (beat_delay[1+j]) begin
        operand_re = operand_re | copy_re[j];
        operand_im = operand_im | copy_im[j];
      end
    end
  end

  // PRODUCTS
  logic               product_clk;
  logic signed [23:0] product_rr;
  logic signed [23:0] product_ii;
  logic signed [23:0] product_ir;
  logic signed [23:0] product_ri;
  logic               product_first;

  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (operand_valid),
    .test_mode (test_mode),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_rr    <= $signed(operand_re) * $signed(copy_ref_re);
    product_ii    <= $signed(operand_im) * $signed(copy_ref_im);
    product_ir    <= $signed(operand_im) * $signed(copy_ref_re);
    product_ri    <= $signed(operand_re) * $signed(copy_ref_im);
    product_first <= copy_first;
  end

  // CROSS TERMS, X times conj(R)
  logic               partial_clk;
  logic signed [24:0] partial_re;
  logic signed [24:0] partial_im;
  logic               partial_first;

  clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (product_valid),
    .test_mode (test_mode),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_re    <= 25'(product_rr) + 25'(product_ii);
    partial_im    <= 25'(product_ir) - 25'(product_ri);
    partial_first <= product_first;
  end

  // ACCUMULATE
  logic [31:0] old_re;
  logic [31:0] old_im;

  always_comb begin
    old_re = '0;
    old_im = '0;
    for (int j = 0; j < PAIRS; j++) begin
      if (beat_delay[3+j] && !partial_first) begin
        old_re = old_re | acc_rd_re[32*j +: 32];
        old_im = old_im | acc_rd_im[32*j +: 32];
      end
    end
  end

  logic sum_clk;

  clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (partial_valid),
    .test_mode (test_mode),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_re <= $signed(old_re) + 32'(partial_re);
    sum_im <= $signed(old_im) + 32'(partial_im);
  end

  // WRITE BACK
  assign acc_wr_en   = beat_delay[PAIRS+3:4];
  assign acc_wr_addr = write_bin;
  assign acc_wr_re   = sum_re;
  assign acc_wr_im   = sum_im;

endmodule
