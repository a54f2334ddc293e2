// Coupled power |S_pr|^2 / S_rr^2 as a floating-point word, four stages.
module normalizer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic               in_valid,
  input  logic signed [31:0] sum_re,
  input  logic signed [31:0] sum_im,
  input  logic [30:0]        srr,

  output logic [31:0]        power       // exponent 31:24 (bias 127), mantissa 23:0 with its leading one, 0 for zero
);

  function automatic logic [5:0] leading_zeros(input logic [31:0] value);
    leading_zeros = 6'd32;
    for (int k = 0; k < 32; k++) begin
      if (value[k]) begin
        leading_zeros = 6'(31 - k);
      end
    end
  endfunction

  // Segment start and slope of 1/x^2 on [1, 2) in 64 segments, 0.18 format.
  // Starts are set for the truncated S_rr mantissa plus half an LSB, and
  // lowered so that the relative chord error is centred.
  function automatic logic [30:0] reciprocal_entry(input logic [5:0] index);
    logic [30:0] entry;
    case (index)
      6'd0 : entry = {18'd262112, 13'd8004};
      6'd1 : entry = {18'd254110, 13'd7643};
      6'd2 : entry = {18'd246469, 13'd7303};
      6'd3 : entry = {18'd239167, 13'd6983};
      6'd4 : entry = {18'd232185, 13'd6682};
      6'd5 : entry = {18'd225505, 13'd6397};
      6'd6 : entry = {18'd219108, 13'd6129};
      6'd7 : entry = {18'd212980, 13'd5875};
      6'd8 : entry = {18'd207106, 13'd5636};
      6'd9 : entry = {18'd201471, 13'd5409};
      6'd10: entry = {18'd196063, 13'd5194};
      6'd11: entry = {18'd190870, 13'd4990};
      6'd12: entry = {18'd185880, 13'd4797};
      6'd13: entry = {18'd181084, 13'd4614};
      6'd14: entry = {18'd176471, 13'd4440};
      6'd15: entry = {18'd172032, 13'd4274};
      6'd16: entry = {18'd167758, 13'd4117};
      6'd17: entry = {18'd163642, 13'd3967};
      6'd18: entry = {18'd159675, 13'd3825};
      6'd19: entry = {18'd155851, 13'd3689};
      6'd20: entry = {18'd152163, 13'd3559};
      6'd21: entry = {18'd148604, 13'd3436};
      6'd22: entry = {18'd145168, 13'd3318};
      6'd23: entry = {18'd141850, 13'd3206};
      6'd24: entry = {18'd138645, 13'd3098};
      6'd25: entry = {18'd135547, 13'd2996};
      6'd26: entry = {18'd132552, 13'd2897};
      6'd27: entry = {18'd129655, 13'd2803};
      6'd28: entry = {18'd126852, 13'd2713};
      6'd29: entry = {18'd124138, 13'd2627};
      6'd30: entry = {18'd121511, 13'd2545};
      6'd31: entry = {18'd118967, 13'd2466};
      6'd32: entry = {18'd116501, 13'd2390};
      6'd33: entry = {18'd114112, 13'd2317};
      6'd34: entry = {18'd111795, 13'd2247};
      6'd35: entry = {18'd109548, 13'd2180};
      6'd36: entry = {18'd107368, 13'd2116};
      6'd37: entry = {18'd105253, 13'd2054};
      6'd38: entry = {18'd103199, 13'd1994};
      6'd39: entry = {18'd101205, 13'd1937};
      6'd40: entry = {18'd99268, 13'd1882};
      6'd41: entry = {18'd97386, 13'd1829};
      6'd42: entry = {18'd95558, 13'd1778};
      6'd43: entry = {18'd93780, 13'd1729};
      6'd44: entry = {18'd92051, 13'd1681};
      6'd45: entry = {18'd90370, 13'd1636};
      6'd46: entry = {18'd88735, 13'd1592};
      6'd47: entry = {18'd87143, 13'd1549};
      6'd48: entry = {18'd85594, 13'd1508};
      6'd49: entry = {18'd84086, 13'd1469};
      6'd50: entry = {18'd82617, 13'd1431};
      6'd51: entry = {18'd81187, 13'd1394};
      6'd52: entry = {18'd79793, 13'd1358};
      6'd53: entry = {18'd78435, 13'd1324};
      6'd54: entry = {18'd77111, 13'd1291};
      6'd55: entry = {18'd75821, 13'd1258};
      6'd56: entry = {18'd74562, 13'd1227};
      6'd57: entry = {18'd73335, 13'd1197};
      6'd58: entry = {18'd72138, 13'd1168};
      6'd59: entry = {18'd70970, 13'd1140};
      6'd60: entry = {18'd69830, 13'd1113};
      6'd61: entry = {18'd68717, 13'd1086};
      6'd62: entry = {18'd67630, 13'd1061};
      6'd63: entry = {18'd66570, 13'd1036};
    endcase
    return entry;
  endfunction

  // VALID BITS
  // power is valid four cycles after in_valid
  logic [3:1] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:1], in_valid};
    end
  end

  // STAGE 1: MAGNITUDES AND NORMALIZATION
  logic [31:0] magnitude_re;
  logic [31:0] magnitude_im;
  logic [31:0] magnitude_any;
  logic [5:0]  shift_pr;
  logic [5:0]  shift_rr;
  logic [31:0] aligned_re;
  logic [31:0] aligned_im;
  logic [31:0] aligned_rr;

  assign magnitude_re  = sum_re[31] ? 32'(-sum_re) : sum_re;
  assign magnitude_im  = sum_im[31] ? 32'(-sum_im) : sum_im;
  assign magnitude_any = magnitude_re | magnitude_im;
  assign shift_pr      = leading_zeros(magnitude_any);
  assign shift_rr      = leading_zeros({1'b0, srr});
  assign aligned_re    = magnitude_re << shift_pr[4:0];
  assign aligned_im    = magnitude_im << shift_pr[4:0];
  assign aligned_rr    = {1'b0, srr} << shift_rr[4:0];

  logic              stage1_clk;
  logic [15:0]       top_re;
  logic [15:0]       top_im;
  logic [15:0]       top_rr;
  logic signed [6:0] shift_difference;       // leading zeros of S_rr minus those of S_pr
  logic              stage1_zero;

  clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (in_valid),
    .test_mode (test_mode),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    top_re           <= aligned_re[31:16];
    top_im           <= aligned_im[31:16];
    top_rr           <= aligned_rr[31:16];
    shift_difference <= 7'(shift_rr) - 7'(shift_pr);
    stage1_zero      <= shift_pr[5] | shift_rr[5];
  end

  // STAGE 2: SQUARES AND RECIPROCAL SQUARE
  logic [30:0] entry;
  logic [17:0] segment_start;
  logic [12:0] segment_slope;
  logic [21:0] slope_product;

  assign entry         = reciprocal_entry(top_rr[14:9]);
  assign segment_start = entry[30:13];
  assign segment_slope = entry[12:0];
  assign slope_product = segment_slope * top_rr[8:0];

  logic              stage2_clk;
  logic [31:0]       square_re;
  logic [31:0]       square_im;
  logic [17:0]       reciprocal;             // 1 / S_rr mantissa squared, 0.18, between 1/4 and 1
  logic signed [6:0] stage2_difference;
  logic              stage2_zero;

  clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (stage_valid[1]),
    .test_mode (test_mode),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    square_re         <= top_re * top_re;
    square_im         <= top_im * top_im;
    reciprocal        <= segment_start - 18'(slope_product[21:9]);
    stage2_difference <= shift_difference;
    stage2_zero       <= stage1_zero;
  end

  // STAGE 3: NUMERATOR
  logic [32:0] magnitude_square;
  logic [17:0] numerator;                    // 1.17
  logic [7:0]  exponent_base;

  assign magnitude_square = 33'(square_re) + 33'(square_im);

  always_comb begin
    exponent_base = 8'(8'sd127 + 8'(2 * stage2_difference));
    if (magnitude_square[32]) begin
      numerator     = magnitude_square[32:15];
      exponent_base = exponent_base + 8'd2;
    end else if (magnitude_square[31]) begin
      numerator     = magnitude_square[31:14];
      exponent_base = exponent_base + 8'd1;
    end else begin
      numerator     = magnitude_square[30:13];
    end
  end

  logic        stage3_clk;
  logic [17:0] stage3_numerator;
  logic [17:0] stage3_reciprocal;
  logic [7:0]  stage3_exponent;
  logic        stage3_zero;

  clock_gate u_stage3_gate (
    .clk       (clk),
    .enable    (stage_valid[2]),
    .test_mode (test_mode),
    .gated_clk (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_numerator  <= numerator;
    stage3_reciprocal <= reciprocal;
    stage3_exponent   <= exponent_base;
    stage3_zero       <= stage2_zero;
  end

  // STAGE 4: PRODUCT AND PACKING
  logic [35:0] product;
  logic [31:0] word;

  assign product = stage3_numerator * stage3_reciprocal;

  always_comb begin
    if (stage3_zero) begin
      word = '0;
    end else if (product[35]) begin
      word = {stage3_exponent, product[35:12]};
    end else if (product[34]) begin
      word = {stage3_exponent - 8'd1, product[34:11]};
    end else begin
      word = {stage3_exponent - 8'd2, product[33:10]};
    end
  end

  logic stage4_clk;

  clock_gate u_stage4_gate (
    .clk       (clk),
    .enable    (stage_valid[3]),
    .test_mode (test_mode),
    .gated_clk (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    power <= word;
  end

endmodule
