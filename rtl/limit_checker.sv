// Margins of the four pairs against the limit line, the res_ register and the worst margins.
module limit_checker #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // POWER SUMS, one stream per power-sum macro
  input  logic [1:0]  take_first,
  input  logic [1:0]  take_second,
  input  logic [31:0] power_sum_0,
  input  logic [31:0] power_sum_1,

  // LIMIT
  input  logic        limit_take,     // the bin's limit word is in the capture flops
  input  logic [31:0] limit_word,
  input  logic        cfg_type,

  // TAGS, held while the result is loaded
  input  logic [8:0]  tag_bin,
  input  logic [4:0]  tag_comb,
  input  logic        tag_final,
  input  logic        meas_start,

  // RESULTS
  output logic        res_valid,
  output logic [8:0]  res_bin,
  output logic [4:0]  res_comb,
  output logic        res_final,
  output logic [63:0] res_margin,
  output logic [3:0]  res_pass,

  // WORST MARGINS
  output logic [63:0] worst_margin,
  output logic [35:0] worst_bin,
  output logic [3:0]  worst_valid
);

  // LIMIT OF THE BIN
  logic               limit_clk;
  logic signed [15:0] limit;

  clock_gate u_limit_gate (
    .clk       (clk),
    .enable    (limit_take),
    .test_mode (test_mode),
    .gated_clk (limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    limit <= cfg_type ? limit_word[31:16] : limit_word[15:0];
  end

  // CONVERTERS
  logic [1:0]         out_first;
  logic [1:0]         out_second;
  logic signed [15:0] margin [2];

  margin_converter u_convert_0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .take_first  (take_first[0]),
    .take_second (take_second[0]),
    .power_sum   (power_sum_0),
    .limit       (limit),
    .out_first   (out_first[0]),
    .out_second  (out_second[0]),
    .margin      (margin[0])
  );

  margin_converter u_convert_1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .take_first  (take_first[1]),
    .take_second (take_second[1]),
    .power_sum   (power_sum_1),
    .limit       (limit),
    .out_first   (out_first[1]),
    .out_second  (out_second[1]),
    .margin      (margin[1])
  );

  // PAIR A MARGINS, held until pair B's
  logic [15:0] held_first [2];

  for (genvar s = 0; s < 2; s++) begin : g_hold
    logic        hold_clk;
    logic [15:0] held;

    clock_gate u_hold_gate (
      .clk       (clk),
      .enable    (out_first[s]),
      .test_mode (test_mode),
      .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      held <= margin[s];
    end

    assign held_first[s] = held;
  end

  // PAIR B MARGINS
  // With two lanes both streams end together. With one lane the second stream
  // trails by two cycles, so the first stream's pair B is held as well.
  logic        result_load;
  logic [15:0] second_margin_0;

  assign result_load = out_second[1];

  if (LANES == 2) begin : g_two_lanes
    assign second_margin_0 = margin[0];

    streams_together: assert property (@(posedge clk) disable iff (!rst_n) out_second[0] == out_second[1]);
  end else begin : g_one_lane
    logic second_clk;

    clock_gate u_second_gate (
      .clk       (clk),
      .enable    (out_second[0]),
      .test_mode (test_mode),
      .gated_clk (second_clk)
    );

    always_ff @(posedge second_clk) begin
      second_margin_0 <= margin[0];
    end
  end

  // RESULT REGISTER
  logic [63:0] result_margin;
  logic        result_clk;

  assign result_margin = {margin[1], held_first[1], second_margin_0, held_first[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= result_load;
    end
  end

  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (result_load),
    .test_mode (test_mode),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_bin    <= tag_bin;
    res_comb   <= tag_comb;
    res_final  <= tag_final;
    res_margin <= result_margin;
    res_pass   <= ~{result_margin[63], result_margin[47], result_margin[31], result_margin[15]};
  end

  // WORST MARGINS OF THE FINAL COMBINATION
  logic [3:0] worse;
  logic       final_result;
  logic       worst_clk;

  assign final_result = res_valid & res_final;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      worse[p] = final_result &&
                 (!worst_valid[p] || $signed(res_margin[16*p +: 16]) < $signed(worst_margin[16*p +: 16]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      worst_valid <= '0;
    end else if (meas_start) begin
      worst_valid <= '0;
    end else begin
      worst_valid <= worst_valid | worse;
    end
  end

  clock_gate u_worst_gate (
    .clk       (clk),
    .enable    (final_result),
    .test_mode (test_mode),
    .gated_clk (worst_clk)
  );

  always_ff @(posedge worst_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (worse[p]) begin
        worst_margin[16*p +: 16] <= res_margin[16*p +: 16];
        worst_bin[9*p +: 9]      <= res_bin;
      end
    end
  end

endmodule
