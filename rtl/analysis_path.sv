// Data path from the aligned beat to the res_ ports, with its twelve macros.
module analysis_path #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,          // core reset, asynchronous assertion
  input  logic        srst_n,         // core reset, synchronous assertion (limit macro path)
  input  logic        test_mode,
  input  logic        take_phase,     // high in the cycles whose closing edge may take a beat

  // BEAT, registered by the aligner at edge 1 (the beat was taken at edge 0)
  input  logic        beat_valid,
  input  logic [8:0]  beat_bin,
  input  logic        beat_acc_first, // first accepted beat of this bin in its combination
  input  logic        beat_last,      // the beat lies in the last frame of its combination
  input  logic        beat_ps_first,  // first last-frame beat of this bin in the measurement
  input  logic [4:0]  beat_comb,
  input  logic        beat_final,     // combination C-1
  input  logic [11:0] beat_ref_re,
  input  logic [11:0] beat_ref_im,
  input  logic [47:0] beat_dist_re,
  input  logic [47:0] beat_dist_im,

  // CONFIG AND CONTROL
  input  logic        cfg_type,       // 0 PSANEXT limit bits 15:0, 1 PSAFEXT bits 31:16
  input  logic        meas_start,     // clears the worst margins

  // RESULTS
  output logic        res_valid,
  output logic [8:0]  res_bin,
  output logic [4:0]  res_comb,
  output logic        res_final,
  output logic [63:0] res_margin,
  output logic [3:0]  res_pass,

  // STATUS
  output logic        zero_ref,       // one cycle for each last-frame bin with S_rr = 0
  output logic [63:0] worst_margin,   // pair p in 16p+15:16p
  output logic [35:0] worst_bin,      // pair p in 9p+8:9p
  output logic [3:0]  worst_valid,

  // LIMIT TABLE ACCESS FROM THE RING
  input  logic        lim_req,        // held until lim_ack
  input  logic        lim_write,
  input  logic [8:0]  lim_addr,
  input  logic [31:0] lim_wdata,
  output logic        lim_ack,        // one cycle, lim_rdata valid with it for a read
  output logic [31:0] lim_rdata,

  // BIST BUNDLE
  input  logic        bist_en,
  input  logic [8:0]  bist_addr,
  input  logic        bist_rd,
  input  logic        bist_wr,
  input  logic        bist_data,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [11:0] bist_fail       // Re0-3, Im0-3, reference, power sums 0-1, limit
);

  // SCHEDULE, two lanes
  // Edge 0 takes the beat. Pair A of each lane is shown, pair B runs one
  // cycle behind it. A step "at edge n" is registered by that edge.
  //
  //   edge  step
  //   1     beat registered, accumulator and reference reads requested
  //   2     read addresses in the pin flops, beat copied into the lanes
  //   3     accumulator reads, products
  //   4     read data captured, cross terms
  //   5     new sums and S_rr
  //   6     normalizer stage 1
  //   7     normalizer stage 2, accumulators written (pair B at edge 8),
  //         power-sum read address in the pin flops
  //   8     normalizer stage 3, power-sum read
  //   9     P, power-sum read data captured, limit read address in the pin flops
  //   10    new power sum of pair A, limit read
  //   11    new power sum of pair B, table and octave, limit read data captured
  //   12    level, power-sum word in the pin flops, limit half registered
  //   13    margin of pair A held, power-sum word written
  //   14    res_ registered with all four pairs, sampled at edge 15
  //
  // Read-add-write distances, in cycles from macro read to macro write:
  // accumulators 4 (pair A) and 5 (pair B), power sums 5. Taken beats are an
  // even number of cycles apart and a bin never returns within two accepted
  // beats, so its next read comes 6 cycles or more after its read, behind
  // its write. The power-sum macros read on even cycles after edge 0 and
  // write on odd ones. The checker reads the limit macro on even cycles
  // and the ring takes the odd ones.
  //
  // With one lane the pairs run one a cycle, the second power-sum macro two
  // cycles behind the first, and res_ is registered at edge 16.

  localparam int PAIRS = 4 / LANES;

  // DELAY LINES
  // beat_delay[k] and last_delay[k] are high k cycles after beat_valid.
  // Both run on srst_n because they time the checker's limit read and clock
  // the tag stages of its address, so an rst_n assertion cannot move the
  // limit macro's inputs between edges. The first stage can catch beat_valid
  // as rst_n clears it, but srst_n empties the lines two edges later, long
  // before that value reaches the read.
  logic [3:1]  beat_delay;
  logic [12:1] last_delay;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      beat_delay <= '0;
      last_delay <= '0;
    end else begin
      beat_delay <= {beat_delay[2:1], beat_valid};
      last_delay <= {last_delay[11:1], beat_valid & beat_last};
    end
  end

  beat_spacing: assert property (@(posedge clk) disable iff (!rst_n) !(beat_valid && (|beat_delay[PAIRS-1:1])));

  // TAGS
  // Each stage holds a beat's tags for two cycles, the shortest beat
  // spacing, from the odd edge shown in its name.
  localparam int TAG_STAGES = 7;

  logic [15:0]           tag [TAG_STAGES];   // ps_first, final, comb, bin
  logic [TAG_STAGES-1:0] tag_enable;

  assign tag_enable = {last_delay[11], last_delay[9], last_delay[7], last_delay[5],
                       beat_delay[3], beat_delay[1], beat_valid};

  for (genvar s = 0; s < TAG_STAGES; s++) begin : g_tag
    logic        tag_clk;
    logic [15:0] stage;

    clock_gate u_tag_gate (
      .clk       (clk),
      .enable    (tag_enable[s]),
      .test_mode (test_mode),
      .gated_clk (tag_clk)
    );

    if (s == 0) begin : g_first
      always_ff @(posedge tag_clk) begin
        stage <= {beat_ps_first, beat_final, beat_comb, beat_bin};
      end
    end else begin : g_next
      always_ff @(posedge tag_clk) begin
        stage <= tag[s-1];
      end
    end

    assign tag[s] = stage;
  end

  logic [8:0] bin_at_5;
  logic       ps_first_at_5;
  logic [8:0] bin_at_7;
  logic       ps_first_at_9;
  logic [8:0] bin_at_11;

  assign bin_at_5      = tag[2][8:0];
  assign ps_first_at_5 = tag[2][15];
  assign bin_at_7      = tag[3][8:0];
  assign ps_first_at_9 = tag[4][15];
  assign bin_at_11     = tag[5][8:0];

  // ACCUMULATOR MACRO PORTS, by pair
  logic        pair_rd_en   [4];
  logic [8:0]  pair_rd_addr [4];
  logic [31:0] pair_rd_re   [4];
  logic [31:0] pair_rd_im   [4];
  logic        pair_wr_en   [4];
  logic [8:0]  pair_wr_addr [4];
  logic [31:0] pair_wr_re   [4];
  logic [31:0] pair_wr_im   [4];

  // REFERENCE
  logic        ref_rd_en;
  logic [8:0]  ref_rd_addr;
  logic [31:0] ref_rd_data;
  logic        ref_wr_en;
  logic [8:0]  ref_wr_addr;
  logic [31:0] ref_wr_data;
  logic [30:0] srr;

  ref_accumulator u_ref_accumulator (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .beat_valid     (beat_valid),
    .beat_bin       (beat_bin),
    .beat_acc_first (beat_acc_first),
    .beat_last      (beat_last),
    .ref_re         (beat_ref_re),
    .ref_im         (beat_ref_im),
    .write_bin      (bin_at_5),
    .mem_rd_en      (ref_rd_en),
    .mem_rd_addr    (ref_rd_addr),
    .mem_rd_data    (ref_rd_data),
    .mem_wr_en      (ref_wr_en),
    .mem_wr_addr    (ref_wr_addr),
    .mem_wr_data    (ref_wr_data),
    .srr            (srr),
    .zero_ref       (zero_ref)
  );

  // LANES AND NORMALIZERS
  logic        normalize_valid;
  logic [31:0] lane_power [LANES];

  assign normalize_valid = |last_delay[PAIRS+3:4];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic                      acc_rd_en;
    logic [8:0]                acc_rd_addr;
    logic [32*PAIRS-1:0]       acc_rd_re;
    logic [32*PAIRS-1:0]       acc_rd_im;
    logic [PAIRS-1:0]          acc_wr_en;
    logic [8:0]                acc_wr_addr;
    logic [31:0]               acc_wr_re;
    logic [31:0]               acc_wr_im;
    logic signed [31:0]        sum_re;
    logic signed [31:0]        sum_im;

    for (genvar j = 0; j < PAIRS; j++) begin : g_pair
      assign pair_rd_en[l*PAIRS+j]   = acc_rd_en;
      assign pair_rd_addr[l*PAIRS+j] = acc_rd_addr;
      assign pair_wr_en[l*PAIRS+j]   = acc_wr_en[j];
      assign pair_wr_addr[l*PAIRS+j] = acc_wr_addr;
      assign pair_wr_re[l*PAIRS+j]   = acc_wr_re;
      assign pair_wr_im[l*PAIRS+j]   = acc_wr_im;
      assign acc_rd_re[32*j +: 32]   = pair_rd_re[l*PAIRS+j];
      assign acc_rd_im[32*j +: 32]   = pair_rd_im[l*PAIRS+j];
    end

    mac_lane #(.PAIRS(PAIRS)) u_mac_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_mode      (test_mode),
      .beat_valid     (beat_valid),
      .beat_bin       (beat_bin),
      .beat_acc_first (beat_acc_first),
      .dist_re        (beat_dist_re[12*PAIRS*l +: 12*PAIRS]),
      .dist_im        (beat_dist_im[12*PAIRS*l +: 12*PAIRS]),
      .ref_re         (beat_ref_re),
      .ref_im         (beat_ref_im),
      .write_bin      (bin_at_5),
      .acc_rd_en      (acc_rd_en),
      .acc_rd_addr    (acc_rd_addr),
      .acc_rd_re      (acc_rd_re),
      .acc_rd_im      (acc_rd_im),
      .acc_wr_en      (acc_wr_en),
      .acc_wr_addr    (acc_wr_addr),
      .acc_wr_re      (acc_wr_re),
      .acc_wr_im      (acc_wr_im),
      .sum_re         (sum_re),
      .sum_im         (sum_im)
    );

    normalizer u_normalizer (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .in_valid  (normalize_valid),
      .sum_re    (sum_re),
      .sum_im    (sum_im),
      .srr       (srr),
      .power     (lane_power[l])
    );
  end

  // POWER SUMS
  // With one lane the single normalizer feeds both power sums, the second
  // taking pairs 2 and 3 two cycles later.
  logic        ps_rd_en      [2];
  logic [8:0]  ps_rd_addr    [2];
  logic [63:0] ps_rd_data    [2];
  logic        ps_wr_en      [2];
  logic [8:0]  ps_wr_addr    [2];
  logic [63:0] ps_wr_data    [2];
  logic [31:0] ps_sum        [2];
  logic [1:0]  level_first;
  logic [1:0]  level_second;

  for (genvar s = 0; s < 2; s++) begin : g_power_sum
    localparam int OFFSET = (LANES == 2) ? 0 : 2 * s;

    power_sum u_power_sum (
      .clk           (clk),
      .test_mode     (test_mode),
      .read_request  (last_delay[5+OFFSET] & ~ps_first_at_5),
      .read_bin      (bin_at_5),
      .take_first    (last_delay[8+OFFSET]),
      .take_second   (last_delay[9+OFFSET]),
      .ps_first      (ps_first_at_9),
      .write_request (last_delay[10+OFFSET]),
      .write_bin     (bin_at_11),
      .power         (lane_power[(LANES == 2) ? s : 0]),
      .mem_rd_en     (ps_rd_en[s]),
      .mem_rd_addr   (ps_rd_addr[s]),
      .mem_rd_data   (ps_rd_data[s]),
      .mem_wr_en     (ps_wr_en[s]),
      .mem_wr_addr   (ps_wr_addr[s]),
      .mem_wr_data   (ps_wr_data[s]),
      .sum           (ps_sum[s])
    );

    assign level_first[s]  = last_delay[9+OFFSET];
    assign level_second[s] = last_delay[10+OFFSET];
  end

  // LIMIT MACRO PORT
  logic        limit_rd_en;
  logic [8:0]  limit_rd_addr;
  logic        limit_wr_en;
  logic [8:0]  limit_wr_addr;
  logic [31:0] limit_wr_data;
  logic [31:0] limit_rd_data;

  limit_arbiter u_limit_arbiter (
    .clk         (clk),
    .srst_n      (srst_n),
    .take_phase  (take_phase),
    .check_read  (last_delay[7]),
    .check_bin   (bin_at_7),
    .lim_req     (lim_req),
    .lim_write   (lim_write),
    .lim_addr    (lim_addr),
    .lim_wdata   (lim_wdata),
    .lim_ack     (lim_ack),
    .mem_rd_en   (limit_rd_en),
    .mem_rd_addr (limit_rd_addr),
    .mem_wr_en   (limit_wr_en),
    .mem_wr_addr (limit_wr_addr),
    .mem_wr_data (limit_wr_data)
  );

  assign lim_rdata = limit_rd_data;

  // CHECKER AND RESULTS
  limit_checker #(.LANES(LANES)) u_limit_checker (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .take_first   (level_first),
    .take_second  (level_second),
    .power_sum_0  (ps_sum[0]),
    .power_sum_1  (ps_sum[1]),
    .limit_take   (last_delay[10]),
    .limit_word   (limit_rd_data),
    .cfg_type     (cfg_type),
    .tag_bin      (tag[6][8:0]),
    .tag_comb     (tag[6][13:9]),
    .tag_final    (tag[6][14]),
    .meas_start   (meas_start),
    .res_valid    (res_valid),
    .res_bin      (res_bin),
    .res_comb     (res_comb),
    .res_final    (res_final),
    .res_margin   (res_margin),
    .res_pass     (res_pass),
    .worst_margin (worst_margin),
    .worst_bin    (worst_bin),
    .worst_valid  (worst_valid)
  );

  // MACROS
  sram_2p_512x32 u_acc_re_0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rd_en       (pair_rd_en[0]),
    .rd_addr     (pair_rd_addr[0]),
    .wr_en       (pair_wr_en[0]),
    .wr_addr     (pair_wr_addr[0]),
    .wr_data     (pair_wr_re[0]),
    .rd_data     (pair_rd_re[0]),
    .bist_en     (bist_en),
    .bist_addr   (bist_addr),
    .bist_rd     (bist_rd),
    .bist_wr     (bist_wr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[0])
  );

  sram_2p_512x32 u_acc_re_1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rd_en       (pair_rd_en[1]),
    .rd_addr     (pair_rd_addr[1]),
    .wr_en       (pair_wr_en[1]),
    .wr_addr     (pair_wr_addr[1]),
    .wr_data     (pair_wr_re[1]),
    .rd_data     (pair_rd_re[1]),
    .bist_en     (bist_en),
    .bist_addr   (bist_addr),
    .bist_rd     (bist_rd),
    .bist_wr     (bist_wr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[1])
  );

  sram_2p_512x32 u_acc_re_2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rd_en       (pair_rd_en[2]),
    .rd_addr     (pair_rd_addr[2]),
    .wr_en       (pair_wr_en[2]),
    .wr_addr     (pair_wr_addr[2]),
    .wr_data     (pair_wr_re[2]),
    .rd_data     (pair_rd_re[2]),
    .bist_en     (bist_en),
    .bist_addr   (bist_addr),
    .bist_rd     (bist_rd),
    .bist_wr     (bist_wr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[2])
  );

  sram_2p_512x32 u_acc_re_3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rd_en       (pair_rd_en[3]),
    .rd_addr     (pair_rd_addr[3]),
    .wr_en       (pair_wr_en[3]),
    .wr_addr     (pair_wr_addr[3]),
    .wr_data     (pair_wr_re[3]),
    .rd_data     (pair_rd_re[3]),
    .bist_en     (bist_en),
    .bist_addr   (bist_addr),
    .bist_rd     (bist_rd),
    .bist_wr     (bist_wr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[3])
  );

  sram_2p_512x32 u_acc_im_0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rd_en       (pair_rd_en[0]),
    .rd_addr     (pair_rd_addr[0]),
    .wr_en       (pair_wr_en[0]),
    .wr_addr     (pair_wr_addr[0]),
    .wr_data     (pair_wr_im[0]),
    .rd_data     (pair_rd_im[0]),
    .bist_en     (bist_en),
    .bist_addr   (bist_addr),
    .bist_rd     (bist_rd),
    .bist_wr     (bist_wr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[4])
  );

  sram_2p_512x32 u_acc_im_1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rd_en       (pair_rd_en[1]),
    .rd_addr     (pair_rd_addr[1]),
    .wr_en       (pair_wr_en[1]),
    .wr_addr     (pair_wr_addr[1]),
    .wr_data     (pair_wr_im[1]),
    .rd_data     (pair_rd_im[1]),
    .bist_en     (bist_en),
    .bist_addr   (bist_addr),
    .bist_rd     (bist_rd),
    .bist_wr     (bist_wr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[5])
  );

  sram_2p_512x32 u_acc_im_2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rd_en       (pair_rd_en[2]),
    .rd_addr     (pair_rd_addr[2]),
    .wr_en       (pair_wr_en[2]),
    .wr_addr     (pair_wr_addr[2]),
    .wr_data     (pair_wr_im[2]),
    .rd_data     (pair_rd_im[2]),
    .bist_en     (bist_en),
    .bist_addr   (bist_addr),
    .bist_rd     (bist_rd),
    .bist_wr     (bist_wr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[6])
  );

  sram_2p_512x32 u_acc_im_3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rd_en       (pair_rd_en[3]),
    .rd_addr     (pair_rd_addr[3]),
    .wr_en       (pair_wr_en[3]),
    .wr_addr     (pair_wr_addr[3]),
    .wr_data     (pair_wr_im[3]),
    .rd_data     (pair_rd_im[3]),
    .bist_en     (bist_en),
    .bist_addr   (bist_addr),
    .bist_rd     (bist_rd),
    .bist_wr     (bist_wr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[7])
  );

  sram_2p_512x32 u_ref_acc_mem (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rd_en       (ref_rd_en),
    .rd_addr     (ref_rd_addr),
    .wr_en       (ref_wr_en),
    .wr_addr     (ref_wr_addr),
    .wr_data     (ref_wr_data),
    .rd_data     (ref_rd_data),
    .bist_en     (bist_en),
    .bist_addr   (bist_addr),
    .bist_rd     (bist_rd),
    .bist_wr     (bist_wr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[8])
  );

  sram_1p_512 #(.WIDTH(64)) u_ps_mem_0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rd_en       (ps_rd_en[0]),
    .rd_addr     (ps_rd_addr[0]),
    .wr_en       (ps_wr_en[0]),
    .wr_addr     (ps_wr_addr[0]),
    .wr_data     (ps_wr_data[0]),
    .rd_data     (ps_rd_data[0]),
    .bist_en     (bist_en),
    .bist_addr   (bist_addr),
    .bist_rd     (bist_rd),
    .bist_wr     (bist_wr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[9])
  );

  sram_1p_512 #(.WIDTH(64)) u_ps_mem_1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rd_en       (ps_rd_en[1]),
    .rd_addr     (ps_rd_addr[1]),
    .wr_en       (ps_wr_en[1]),
    .wr_addr     (ps_wr_addr[1]),
    .wr_data     (ps_wr_data[1]),
    .rd_data     (ps_rd_data[1]),
    .bist_en     (bist_en),
    .bist_addr   (bist_addr),
    .bist_rd     (bist_rd),
    .bist_wr     (bist_wr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[10])
  );

  sram_1p_512 #(.WIDTH(32)) u_limit_mem (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rd_en       (limit_rd_en),
    .rd_addr     (limit_rd_addr),
    .wr_en       (limit_wr_en),
    .wr_addr     (limit_wr_addr),
    .wr_data     (limit_wr_data),
    .rd_data     (limit_rd_data),
    .bist_en     (bist_en),
    .bist_addr   (bist_addr),
    .bist_rd     (bist_rd),
    .bist_wr     (bist_wr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[11])
  );

endmodule
