module aligner_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        srst_n,
  input  logic        sp_valid,
  input  logic [11:0] sp_ref_re,
  input  logic [11:0] sp_ref_im,
  input  logic [7:0]  sp_ref_frame,
  input  logic [8:0]  sp_ref_bin,
  input  logic [47:0] sp_dist_re,
  input  logic [47:0] sp_dist_im,
  input  logic [7:0]  sp_dist_frame,
  input  logic [8:0]  sp_dist_bin,
  input  logic        bist_busy,
  input  logic        meas_start,
  input  logic        meas_stop,
  input  logic        config_write,
  input  logic [6:0]  config_frames_m1,
  input  logic [4:0]  config_combs_m1
);

  // CONFIGURATION
  // As in control_regs, CONFIG loads only while the aligner is idle. The
  // COMMAND write that gives meas_start still holds the ring handshake in
  // that cycle, so no CONFIG write can come with it either.
  logic [6:0] cfg_frames_m1;
  logic [4:0] cfg_combs_m1;
  logic       meas_busy;
  logic       config_load;

`ifdef CONFIG_WHILE_BUSY
  assign config_load = config_write;
`else
  assign config_load = config_write && !meas_busy && !meas_start;
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_frames_m1 <= '0;
      cfg_combs_m1  <= '0;
    end else if (config_load) begin
      cfg_frames_m1 <= config_frames_m1;
      cfg_combs_m1  <= config_combs_m1;
    end
  end

  // DESIGNS
  typedef struct packed {
    logic        sp_ready;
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
  } outputs_t;

  outputs_t gold_out;
  outputs_t mutant_out;

  assign meas_busy = gold_out.meas_busy;

  capture_aligner gold (
    .clk, .rst_n, .srst_n, .test_mode (1'b0),
    .sp_valid, .sp_ready (gold_out.sp_ready),
    .sp_ref_re, .sp_ref_im, .sp_ref_frame, .sp_ref_bin,
    .sp_dist_re, .sp_dist_im, .sp_dist_frame, .sp_dist_bin,
    .take_phase (gold_out.take_phase), .bist_busy,
    .cfg_frames_m1, .cfg_combs_m1, .meas_start, .meas_stop,
    .beat_valid (gold_out.beat_valid), .beat_bin (gold_out.beat_bin),
    .beat_acc_first (gold_out.beat_acc_first), .beat_last (gold_out.beat_last),
    .beat_ps_first (gold_out.beat_ps_first), .beat_comb (gold_out.beat_comb),
    .beat_final (gold_out.beat_final), .beat_ref_re (gold_out.beat_ref_re),
    .beat_ref_im (gold_out.beat_ref_im), .beat_dist_re (gold_out.beat_dist_re),
    .beat_dist_im (gold_out.beat_dist_im), .meas_busy (gold_out.meas_busy),
    .meas_armed (gold_out.meas_armed), .meas_done (gold_out.meas_done),
    .meas_comb (gold_out.meas_comb), .tag_reject (gold_out.tag_reject),
    .repeat_reject (gold_out.repeat_reject), .window_reject (gold_out.window_reject),
    .last_write (gold_out.last_write), .last_comb (gold_out.last_comb),
    .last_count (gold_out.last_count)
  );

  capture_aligner_mutant mutant (
    .clk, .rst_n, .srst_n, .test_mode (1'b0),
    .sp_valid, .sp_ready (mutant_out.sp_ready),
    .sp_ref_re, .sp_ref_im, .sp_ref_frame, .sp_ref_bin,
    .sp_dist_re, .sp_dist_im, .sp_dist_frame, .sp_dist_bin,
    .take_phase (mutant_out.take_phase), .bist_busy,
    .cfg_frames_m1, .cfg_combs_m1, .meas_start, .meas_stop,
    .beat_valid (mutant_out.beat_valid), .beat_bin (mutant_out.beat_bin),
    .beat_acc_first (mutant_out.beat_acc_first), .beat_last (mutant_out.beat_last),
    .beat_ps_first (mutant_out.beat_ps_first), .beat_comb (mutant_out.beat_comb),
    .beat_final (mutant_out.beat_final), .beat_ref_re (mutant_out.beat_ref_re),
    .beat_ref_im (mutant_out.beat_ref_im), .beat_dist_re (mutant_out.beat_dist_re),
    .beat_dist_im (mutant_out.beat_dist_im), .meas_busy (mutant_out.meas_busy),
    .meas_armed (mutant_out.meas_armed), .meas_done (mutant_out.meas_done),
    .meas_comb (mutant_out.meas_comb), .tag_reject (mutant_out.tag_reject),
    .repeat_reject (mutant_out.repeat_reject), .window_reject (mutant_out.window_reject),
    .last_write (mutant_out.last_write), .last_comb (mutant_out.last_comb),
    .last_count (mutant_out.last_count)
  );

  // OUTPUTS
  // The combination tags of the beat register load with every taken beat,
  // but the analysis path reads them only with beat_valid.
  outputs_t gold_rest;
  outputs_t mutant_rest;
  logic [6:0] gold_tags;
  logic [6:0] mutant_tags;

  always_comb begin
    gold_rest = gold_out;
    mutant_rest = mutant_out;
    {gold_rest.beat_last, gold_rest.beat_comb, gold_rest.beat_final} = '0;
    {mutant_rest.beat_last, mutant_rest.beat_comb, mutant_rest.beat_final} = '0;
    gold_tags = {gold_out.beat_last, gold_out.beat_comb, gold_out.beat_final};
    mutant_tags = {mutant_out.beat_last, mutant_out.beat_comb, mutant_out.beat_final};
    assert (gold_rest == mutant_rest);
`ifdef LAST_FRAME_MUTANT
    if (gold_out.beat_valid)
      assert (gold_tags == mutant_tags);
`else
    assert (gold_tags == mutant_tags);
`endif
  end

  // INVARIANTS
  // Induction needs the two copies tied together. Every register is equal,
  // except those the mutation reaches, which agree wherever they are read.
  logic        armed_or_running;
  logic [23:0] combination_end;
  logic [11:0] frames;
  logic [4:0]  shifts;

  // states: 0 idle, 1 setup, 2 armed, 3 running
  assign armed_or_running = (gold.state == 2'd2) || (gold.state == 2'd3);
  assign combination_end  = 24'd1 << cfg_combs_m1;
  assign frames           = 12'(cfg_frames_m1) + 12'd1;
  assign shifts           = (gold.setup_count < 5'd24) ? gold.setup_count : 5'd24;

`define SAME(name) assert (gold.name == mutant.name);

  always_comb begin
    `SAME(out_of_reset)
    `SAME(phase_count)
    `SAME(take_phase)
    `SAME(in_valid)
    `SAME(in_ref_re)
    `SAME(in_ref_im)
    `SAME(in_ref_frame)
    `SAME(in_ref_bin)
    `SAME(in_dist_re)
    `SAME(in_dist_im)
    `SAME(in_tags_match)
    `SAME(in_distance)
    `SAME(in_same)
    `SAME(in_ahead)
    `SAME(boundary_sum)
    `SAME(last_frame)
    `SAME(acc_written)
    `SAME(last_seen)
    `SAME(ps_written)
    `SAME(state)
    `SAME(setup_count)
    `SAME(meas_done)
    `SAME(meas_comb)
    `SAME(frame_tag)
    `SAME(tag_loaded)
    `SAME(frame_number)
    `SAME(history_valid)
    `SAME(history_bin)
    `SAME(beat_valid)
    `SAME(comb_start_q)
    `SAME(begin_q)
    `SAME(last_count)
    `SAME(last_comb)
    `SAME(u_input_gate.u_icg.enable)
    `SAME(u_boundary_gate.u_icg.enable)
    `SAME(u_distance_gate.u_icg.enable)
    `SAME(u_beat_gate.u_icg.enable)

    // comb_start_q comes only with beat_valid, so last_count takes no stale tag
    if (gold.comb_start_q)
      assert (gold.beat_valid);

    // While busy, both copies hold the last combination of CONFIG in
    // end_select. It is read only while armed or running.
    if (gold.state != 2'd0) begin
      assert (gold.end_select == combination_end);
      assert (mutant.end_select == combination_end);
    end

    // The distance registers are read while armed or running, and in the
    // beat tags, which count only with beat_valid.
`ifdef LAST_FRAME_MUTANT
    if (armed_or_running) begin
`else
    begin
`endif
      `SAME(passed)
      `SAME(at_zero)
      `SAME(remaining)
    end

`ifdef LAST_FRAME_MUTANT
    // Boundaries shifted in so far, and all of them once armed. Entry k
    // holds (k+1)F-1, written as steps of F to keep multipliers out.
    if (gold.state == 2'd1) begin
      if (shifts == 5'd0) begin
        assert (gold.boundary_sum == frames - 12'd1);
      end else begin
        assert (gold.boundary_sum == gold.last_frame[23] + frames);
        assert (gold.last_frame[5'd24 - shifts] == frames - 12'd1);
      end
      for (int k = 0; k < 23; k++)
        if (k + shifts >= 24)
          assert (gold.last_frame[k + 1] == gold.last_frame[k] + frames);
    end
    if (armed_or_running) begin
      assert (gold.last_frame[0] == frames - 12'd1);
      for (int k = 0; k < 23; k++)
        assert (gold.last_frame[k + 1] == gold.last_frame[k] + frames);
    end
`endif
  end

endmodule
