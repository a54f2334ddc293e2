package axt_margin_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // RECIPROCAL SQUARE TABLE
  // 64 segments of the S_rr mantissa on [1, 2), 0.18 format
  localparam int RECIP_START [64] = '{
    262112, 254110, 246469, 239167, 232185, 225505, 219108, 212980,
    207106, 201471, 196063, 190870, 185880, 181084, 176471, 172032,
    167758, 163642, 159675, 155851, 152163, 148604, 145168, 141850,
    138645, 135547, 132552, 129655, 126852, 124138, 121511, 118967,
    116501, 114112, 111795, 109548, 107368, 105253, 103199, 101205,
    99268, 97386, 95558, 93780, 92051, 90370, 88735, 87143,
    85594, 84086, 82617, 81187, 79793, 78435, 77111, 75821,
    74562, 73335, 72138, 70970, 69830, 68717, 67630, 66570
  };

  localparam int RECIP_SLOPE [64] = '{
    8004, 7643, 7303, 6983, 6682, 6397, 6129, 5875,
    5636, 5409, 5194, 4990, 4797, 4614, 4440, 4274,
    4117, 3967, 3825, 3689, 3559, 3436, 3318, 3206,
    3098, 2996, 2897, 2803, 2713, 2627, 2545, 2466,
    2390, 2317, 2247, 2180, 2116, 2054, 1994, 1937,
    1882, 1829, 1778, 1729, 1681, 1636, 1592, 1549,
    1508, 1469, 1431, 1394, 1358, 1324, 1291, 1258,
    1227, 1197, 1168, 1140, 1113, 1086, 1061, 1036
  };

  // LOG TABLE
  // 32 segments of the mantissa on [1, 2), 640 log10(1 + f) with 8 fraction bits
  localparam int LOG_START [32] = '{
    5, 2195, 4318, 6381, 8385, 10334, 12232, 14080,
    15881, 17638, 19353, 21027, 22663, 24261, 25825, 27355,
    28853, 30320, 31758, 33167, 34548, 35904, 37234, 38539,
    39821, 41081, 42318, 43534, 44730, 45906, 47063, 48202
  };

  localparam int LOG_SLOPE [32] = '{
    2190, 2124, 2063, 2004, 1950, 1898, 1848, 1801,
    1757, 1715, 1674, 1636, 1599, 1564, 1530, 1498,
    1467, 1438, 1409, 1382, 1355, 1330, 1306, 1282,
    1259, 1238, 1216, 1196, 1176, 1157, 1139, 1121
  };

  // 640 log10(2) in 1/256 of a margin LSB per octave, 4 more fraction bits
  localparam longint OCTAVE = 789132;

  function automatic int leading_zeros(logic [31:0] value);
    for (int k = 31; k >= 0; k--)
      if (value[k])
        return 31 - k;
    return 32;
  endfunction

  function automatic longint top_bits(longint value, int zeros);
    return (value << zeros) >> 16;
  endfunction

  // COUPLED POWER
  // Word P of one pair and bin from its exact sums at the end of the
  // combination. The sums are cut to the accumulators' 32 and 31 bits first,
  // so that a wrapped sum gives the design's word.
  function automatic logic [31:0] coupled_power(longint cross_re, longint cross_im,
                                                longint reference_power);
    logic signed [31:0] re;
    logic signed [31:0] im;
    logic [31:0] rr;
    longint a;
    longint b;
    int zeros_pr;
    int zeros_rr;
    longint top_a;
    longint top_b;
    longint top_r;
    longint squares;
    longint reciprocal;
    longint numerator;
    longint product;
    int segment;
    int offset;
    int k;
    int j;
    int exponent;
    logic [23:0] mantissa;

    re = 32'(cross_re);
    im = 32'(cross_im);
    rr = {1'b0, 31'(reference_power)};

    a = longint'(re);
    b = longint'(im);
    if (a < 0)
      a = -a;
    if (b < 0)
      b = -b;

    zeros_pr = leading_zeros(32'(a) | 32'(b));
    zeros_rr = leading_zeros(rr);
    if (zeros_pr == 32 || zeros_rr == 32)
      return 32'd0;

    top_a = top_bits(a, zeros_pr);
    top_b = top_bits(b, zeros_pr);
    top_r = top_bits(longint'(rr), zeros_rr);

    squares = top_a * top_a + top_b * top_b;

    segment = int'((top_r >> 9) & 63);
    offset = int'(top_r & 511);
    reciprocal = longint'(RECIP_START[segment]) - ((longint'(RECIP_SLOPE[segment]) * offset) >> 9);

    if (squares >= (64'd1 << 32))
      k = 2;
    else if (squares >= (64'd1 << 31))
      k = 1;
    else
      k = 0;
    numerator = squares >> (13 + k);
    exponent = 127 + 2 * (zeros_rr - zeros_pr) + k;

    product = numerator * reciprocal;
    if (product >= (64'd1 << 35))
      j = 2;
    else if (product >= (64'd1 << 34))
      j = 1;
    else
      j = 0;

    mantissa = 24'(product >> (10 + j));
    exponent = exponent + j - 2;
    return {8'(exponent), mantissa};
  endfunction

  // POWER SUM
  function automatic logic [31:0] power_sum_add(logic [31:0] sum, logic [31:0] power);
    logic [31:0] larger;
    logic [31:0] smaller;
    int distance;
    longint aligned;
    longint total;

    if (sum[31:24] >= power[31:24]) begin
      larger = sum;
      smaller = power;
    end else begin
      larger = power;
      smaller = sum;
    end
    distance = int'(larger[31:24]) - int'(smaller[31:24]);
    aligned = (distance > 23) ? 0 : longint'(smaller[23:0]) >> distance;
    total = longint'(larger[23:0]) + aligned;

    // The exponent is 8 bits and wraps like the design's
    if (total >= (64'd1 << 24))
      return {8'(larger[31:24] + 8'd1), 24'(total >> 1)};
    return {larger[31:24], 24'(total)};
  endfunction

  // LEVEL
  // 640 log10(PS) with 8 fraction bits, for a word with a non-zero exponent
  function automatic longint level_of(logic [31:0] power_sum);
    longint octave;
    longint octave_term;
    int segment;
    longint fraction;

    octave = longint'(power_sum[31:24]) - 127;
    octave_term = (octave * OCTAVE) >>> 4;
    segment = int'(power_sum[22:18]);
    fraction = longint'(power_sum[17:8]);
    return octave_term + longint'(LOG_START[segment]) + ((longint'(LOG_SLOPE[segment]) * fraction) >> 10);
  endfunction

  // MARGIN
  function automatic logic signed [15:0] margin_bits(logic [31:0] power_sum, logic [31:0] limit_word,
                                                     bit limit_type);
    longint limit;
    longint rounded;

    if (power_sum[31:24] == 8'd0)
      return 16'sd32767;

    limit = longint'($signed(limit_type ? limit_word[31:16] : limit_word[15:0]));
    rounded = (256 * limit - level_of(power_sum) + 128) >>> 8;
    if (rounded > 32767)
      return 16'sd32767;
    if (rounded < -32768)
      return -16'sd32768;
    return 16'(rounded);
  endfunction

endpackage
