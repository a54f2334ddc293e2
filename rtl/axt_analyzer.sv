// Alien-crosstalk power-sum analyzer of the cabling certifier.
module axt_analyzer #(
  parameter int LANES = 2
) (
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // WEST SPECTRAL INPUT
  input  logic        sp_valid,
  output logic        sp_ready,
  input  logic [11:0] sp_ref_re,
  input  logic [11:0] sp_ref_im,
  input  logic [7:0]  sp_ref_frame,
  input  logic [8:0]  sp_ref_bin,
  input  logic [47:0] sp_dist_re,
  input  logic [47:0] sp_dist_im,
  input  logic [7:0]  sp_dist_frame,
  input  logic [8:0]  sp_dist_bin,

  // EAST RESULTS
  output logic        res_valid,
  output logic [8:0]  res_bin,
  output logic [4:0]  res_comb,
  output logic        res_final,
  output logic [63:0] res_margin,
  output logic [3:0]  res_pass,

  // REGISTER RING
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Only the two-lane pipeline is timed and verified
  if (LANES != 2) begin : g_lanes_check
    $error("axt_analyzer is built with LANES = 2 only, not %0d", LANES);
  end

  // Chains are stitched by the flow
  assign scan_out = 16'd0;

  // RESETS
  logic core_rst_n;
  logic core_srst_n;
  logic ring_sync_rst_n;

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (core_rst_n),
    .srst_out_n (core_srst_n)
  );

  reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_in_n   (ring_rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (ring_sync_rst_n),
    .srst_out_n ()
  );

  // INTERNAL SIGNALS
  logic        take_phase;
  logic        beat_valid;
  logic [8:0]  beat_bin;
  logic        beat_acc_first;
  logic        beat_last;
  logic        beat_ps_first;
  logic [4:0]  beat_comb;
  logic        beat_final;
  logic [11:0] beat_ref_re;
  logic [11:0] beat_ref_im;
  logic [47:0] beat_dist_re;
  logic [47:0] beat_dist_im;

  logic [6:0]  cfg_frames_m1;
  logic [4:0]  cfg_combs_m1;
  logic        cfg_type;
  logic        meas_start;
  logic        meas_stop;
  logic        meas_busy;
  logic        meas_armed;
  logic        meas_done;
  logic [4:0]  meas_comb;
  logic        tag_reject;
  logic        repeat_reject;
  logic        window_reject;
  logic        last_write;
  logic [4:0]  last_comb;
  logic [9:0]  last_count;

  logic        zero_ref;
  logic [63:0] worst_margin;
  logic [35:0] worst_bin;
  logic [3:0]  worst_valid;

  logic        lim_req;
  logic        lim_write;
  logic [8:0]  lim_addr;
  logic [31:0] lim_wdata;
  logic        lim_ack;
  logic [31:0] lim_rdata;

  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_en;
  logic [8:0]  bist_addr;
  logic        bist_rd;
  logic        bist_wr;
  logic        bist_data;
  logic        bist_expect;
  logic        bist_clear;
  logic [11:0] bist_fail;

  logic        ring_req;
  logic        ring_write;
  logic [15:0] ring_addr;
  logic [31:0] ring_wdata;
  logic        ring_ack;
  logic        ring_refused;
  logic [31:0] ring_rdata;

  // WEST INPUT AND ALIGNER
  capture_aligner #(
    .LANES (LANES)
  ) u_align (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .srst_n         (core_srst_n),
    .test_mode      (test_mode),
    .sp_valid       (sp_valid),
    .sp_ready       (sp_ready),
    .sp_ref_re      (sp_ref_re),
    .sp_ref_im      (sp_ref_im),
    .sp_ref_frame   (sp_ref_frame),
    .sp_ref_bin     (sp_ref_bin),
    .sp_dist_re     (sp_dist_re),
    .sp_dist_im     (sp_dist_im),
    .sp_dist_frame  (sp_dist_frame),
    .sp_dist_bin    (sp_dist_bin),
    .take_phase     (take_phase),
    .bist_busy      (bist_busy),
    .cfg_frames_m1  (cfg_frames_m1),
    .cfg_combs_m1   (cfg_combs_m1),
    .meas_start     (meas_start),
    .meas_stop      (meas_stop),
    .beat_valid     (beat_valid),
    .beat_bin       (beat_bin),
    .beat_acc_first (beat_acc_first),
    .beat_last      (beat_last),
    .beat_ps_first  (beat_ps_first),
    .beat_comb      (beat_comb),
    .beat_final     (beat_final),
    .beat_ref_re    (beat_ref_re),
    .beat_ref_im    (beat_ref_im),
    .beat_dist_re   (beat_dist_re),
    .beat_dist_im   (beat_dist_im),
    .meas_busy      (meas_busy),
    .meas_armed     (meas_armed),
    .meas_done      (meas_done),
    .meas_comb      (meas_comb),
    .tag_reject     (tag_reject),
    .repeat_reject  (repeat_reject),
    .window_reject  (window_reject),
    .last_write     (last_write),
    .last_comb      (last_comb),
    .last_count     (last_count)
  );

  // LANES, NORMALIZERS, POWER SUMS AND LIMIT CHECK
  analysis_path #(
    .LANES (LANES)
  ) u_path (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .srst_n         (core_srst_n),
    .test_mode      (test_mode),
    .take_phase     (take_phase),
    .beat_valid     (beat_valid),
    .beat_bin       (beat_bin),
    .beat_acc_first (beat_acc_first),
    .beat_last      (beat_last),
    .beat_ps_first  (beat_ps_first),
    .beat_comb      (beat_comb),
    .beat_final     (beat_final),
    .beat_ref_re    (beat_ref_re),
    .beat_ref_im    (beat_ref_im),
    .beat_dist_re   (beat_dist_re),
    .beat_dist_im   (beat_dist_im),
    .cfg_type       (cfg_type),
    .meas_start     (meas_start),
    .res_valid      (res_valid),
    .res_bin        (res_bin),
    .res_comb       (res_comb),
    .res_final      (res_final),
    .res_margin     (res_margin),
    .res_pass       (res_pass),
    .zero_ref       (zero_ref),
    .worst_margin   (worst_margin),
    .worst_bin      (worst_bin),
    .worst_valid    (worst_valid),
    .lim_req        (lim_req),
    .lim_write      (lim_write),
    .lim_addr       (lim_addr),
    .lim_wdata      (lim_wdata),
    .lim_ack        (lim_ack),
    .lim_rdata      (lim_rdata),
    .bist_en        (bist_en),
    .bist_addr      (bist_addr),
    .bist_rd        (bist_rd),
    .bist_wr        (bist_wr),
    .bist_data      (bist_data),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail)
  );

  // REGISTER RING, ring_clk domain
  ring_node u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_sync_rst_n),
    .test_mode      (test_mode),
    .core_rst_n     (core_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .req            (ring_req),
    .req_write      (ring_write),
    .req_addr       (ring_addr),
    .req_wdata      (ring_wdata),
    .ack            (ring_ack),
    .ack_refused    (ring_refused),
    .ack_rdata      (ring_rdata)
  );

  // REGISTERS
  control_regs u_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .srst_n        (core_srst_n),
    .test_mode     (test_mode),
    .ring_req      (ring_req),
    .ring_write    (ring_write),
    .ring_addr     (ring_addr),
    .ring_wdata    (ring_wdata),
    .ring_ack      (ring_ack),
    .ring_refused  (ring_refused),
    .ring_rdata    (ring_rdata),
    .cfg_frames_m1 (cfg_frames_m1),
    .cfg_combs_m1  (cfg_combs_m1),
    .cfg_type      (cfg_type),
    .meas_start    (meas_start),
    .meas_stop     (meas_stop),
    .bist_start    (bist_start),
    .meas_busy     (meas_busy),
    .meas_armed    (meas_armed),
    .meas_done     (meas_done),
    .meas_comb     (meas_comb),
    .tag_reject    (tag_reject),
    .repeat_reject (repeat_reject),
    .window_reject (window_reject),
    .zero_ref      (zero_ref),
    .last_write    (last_write),
    .last_comb     (last_comb),
    .last_count    (last_count),
    .worst_margin  (worst_margin),
    .worst_bin     (worst_bin),
    .worst_valid   (worst_valid),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .lim_req       (lim_req),
    .lim_write     (lim_write),
    .lim_addr      (lim_addr),
    .lim_wdata     (lim_wdata),
    .lim_ack       (lim_ack),
    .lim_rdata     (lim_rdata)
  );

  // MEMORY BIST
  mbist u_bist (
    .clk         (clk),
    .srst_n      (core_srst_n),
    .start       (bist_start),
    .busy        (bist_busy),
    .done        (bist_done),
    .bist_en     (bist_en),
    .bist_addr   (bist_addr),
    .bist_rd     (bist_rd),
    .bist_wr     (bist_wr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear)
  );

endmodule
