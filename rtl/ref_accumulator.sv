// Reference auto-spectrum accumulator on the schedule of the lanes' first pair.
module ref_accumulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // BEAT
  input  logic        beat_valid,
  input  logic [8:0]  beat_bin,
  input  logic        beat_acc_first,
  input  logic        beat_last,
  input  logic [11:0] ref_re,
  input  logic [11:0] ref_im,
  input  logic [8:0]  write_bin,

  // MACRO
  output logic        mem_rd_en,
  output logic [8:0]  mem_rd_addr,
  input  logic [31:0] mem_rd_data,
  output logic        mem_wr_en,
  output logic [8:0]  mem_wr_addr,
  output logic [31:0] mem_wr_data,

  // RESULT
  output logic [30:0] srr,            // held from the cycle 5 after edge 0 until the next beat's
  output logic        zero_ref
);

  // BEAT DELAY LINE
  logic [4:1] beat_delay;
  logic [4:1] last_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_delay <= '0;
      last_delay <= '0;
      zero_ref   <= 1'b0;
    end else begin
      beat_delay <= {beat_delay[3:1], beat_valid};
      last_delay <= {last_delay[3:1], beat_valid & beat_last};
      zero_ref   <= last_delay[4] && (srr == '0);
    end
  end

  // READ
  assign mem_rd_en   = beat_valid & ~beat_acc_first;
  assign mem_rd_addr = beat_bin;

  // BEAT COPY
  logic        copy_clk;
  logic [11:0] copy_re;
  logic [11:0] copy_im;
  logic        copy_first;

  clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .test_mode (test_mode),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_re    <= ref_re;
    copy_im    <= ref_im;
    copy_first <= beat_acc_first;
  end

  // SQUARES
  logic        square_clk;
  logic [22:0] square_re;
  logic [22:0] square_im;
  logic        square_first;

  clock_gate u_square_gate (
    .clk       (clk),
    .enable    (beat_delay[1]),
    .test_mode (test_mode),
    .gated_clk (square_clk)
  );

  always_ff @(posedge square_clk) begin
    square_re    <= 23'($signed(copy_re) * $signed(copy_re));
    square_im    <= 23'($signed(copy_im) * $signed(copy_im));
    square_first <= copy_first;
  end

  logic        power_clk;
  logic [23:0] power;
  logic        power_first;

  clock_gate u_power_gate (
    .clk       (clk),
    .enable    (beat_delay[2]),
    .test_mode (test_mode),
    .gated_clk (power_clk)
  );

  always_ff @(posedge power_clk) begin
    power       <= 24'(square_re) + 24'(square_im);
    power_first <= square_first;
  end

  // ACCUMULATE
  logic        srr_clk;
  logic [30:0] old_srr;

  assign old_srr = power_first ? '0 : mem_rd_data[30:0];

  clock_gate u_srr_gate (
    .clk       (clk),
    .enable    (beat_delay[3]),
    .test_mode (test_mode),
    .gated_clk (srr_clk)
  );

  always_ff @(posedge srr_clk) begin
    srr <= old_srr + 31'(power);
  end

  // WRITE BACK
  assign mem_wr_en   = beat_delay[4];
  assign mem_wr_addr = write_bin;
  assign mem_wr_data = {1'b0, srr};

endmodule
