// Power-sum word to margin against the limit, in 1/64 dB.
module margin_converter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic               take_first,
  input  logic               take_second,
  input  logic [31:0]        power_sum,
  input  logic signed [15:0] limit,        // needed in the cycle of out_first or out_second

  output logic               out_first,
  output logic               out_second,
  output logic signed [15:0] margin
);

  // 640 log10(2) in 1/64 dB per octave, 12 fraction bits
  localparam logic [19:0] OCTAVE = 20'd789132;

  // Segment start and slope of 640 log10(1 + f) in 32 segments, 8 fraction
  // bits. Starts include half an interpolation step and half the chord error.
  function automatic logic [27:0] log_entry(input logic [4:0] index);
    logic [27:0] entry;
    case (index)
      5'd0 : entry = {16'd5, 12'd2190};
      5'd1 : entry = {16'd2195, 12'd2124};
      5'd2 : entry = {16'd4318, 12'd2063};
      5'd3 : entry = {16'd6381, 12'd2004};
      5'd4 : entry = {16'd8385, 12'd1950};
      5'd5 : entry = {16'd10334, 12'd1898};
      5'd6 : entry = {16'd12232, 12'd1848};
      5'd7 : entry = {16'd14080, 12'd1801};
      5'd8 : entry = {16'd15881, 12'd1757};
      5'd9 : entry = {16'd17638, 12'd1715};
      5'd10: entry = {16'd19353, 12'd1674};
      5'd11: entry = {16'd21027, 12'd1636};
      5'd12: entry = {16'd22663, 12'd1599};
      5'd13: entry = {16'd24261, 12'd1564};
      5'd14: entry = {16'd25825, 12'd1530};
      5'd15: entry = {16'd27355, 12'd1498};
      5'd16: entry = {16'd28853, 12'd1467};
      5'd17: entry = {16'd30320, 12'd1438};
      5'd18: entry = {16'd31758, 12'd1409};
      5'd19: entry = {16'd33167, 12'd1382};
      5'd20: entry = {16'd34548, 12'd1355};
      5'd21: entry = {16'd35904, 12'd1330};
      5'd22: entry = {16'd37234, 12'd1306};
      5'd23: entry = {16'd38539, 12'd1282};
      5'd24: entry = {16'd39821, 12'd1259};
      5'd25: entry = {16'd41081, 12'd1238};
      5'd26: entry = {16'd42318, 12'd1216};
      5'd27: entry = {16'd43534, 12'd1196};
      5'd28: entry = {16'd44730, 12'd1176};
      5'd29: entry = {16'd45906, 12'd1157};
      5'd30: entry = {16'd47063, 12'd1139};
      5'd31: entry = {16'd48202, 12'd1121};
    endcase
    return entry;
  endfunction

  // VALID BITS
  logic first_level;
  logic second_level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_level  <= 1'b0;
      second_level <= 1'b0;
      out_first    <= 1'b0;
      out_second   <= 1'b0;
    end else begin
      first_level  <= take_first;
      second_level <= take_second;
      out_first    <= first_level;
      out_second   <= second_level;
    end
  end

  // STAGE 1: TABLE, INTERPOLATION AND OCTAVE
  logic [27:0]        entry;
  logic [21:0]        step;
  logic signed [8:0]  octave_count;

  assign entry        = log_entry(power_sum[22:18]);
  assign step         = entry[11:0] * power_sum[17:8];
  assign octave_count = $signed({1'b0, power_sum[31:24]}) - 9'sd127;

  logic               level_clk;
  logic [15:0]        segment_level;
  logic [11:0]        segment_step;
  logic signed [28:0] octave_level;
  logic               level_zero;

  clock_gate u_level_gate (
    .clk       (clk),
    .enable    (take_first | take_second),
    .test_mode (test_mode),
    .gated_clk (level_clk)
  );

  always_ff @(posedge level_clk) begin
    segment_level <= entry[27:12];
    segment_step  <= step[21:10];
    octave_level  <= octave_count * $signed({1'b0, OCTAVE});
    level_zero    <= (power_sum[31:24] == 8'd0);
  end

  // STAGE 2: LEVEL
  logic               total_clk;
  logic signed [24:0] level;        // 640 log10(PS), 8 fraction bits
  logic               total_zero;

  clock_gate u_total_gate (
    .clk       (clk),
    .enable    (first_level | second_level),
    .test_mode (test_mode),
    .gated_clk (total_clk)
  );

  always_ff @(posedge total_clk) begin
    level      <= 25'(octave_level >>> 4) + 25'(segment_level) + 25'(segment_step);
    total_zero <= level_zero;
  end

  // STAGE 3: MARGIN, rounded and saturated
  logic signed [25:0] difference;
  logic signed [17:0] rounded;

  assign difference = 26'($signed({limit, 8'd0})) - 26'(level) + 26'sd128;
  assign rounded    = 18'(difference >>> 8);

  always_comb begin
    if (total_zero || rounded > 18'sd32767) begin
      margin = 16'sd32767;
    end else if (rounded < -18'sd32768) begin
      margin = -16'sd32768;
    end else begin
      margin = 16'(rounded);
    end
  end

endmodule
