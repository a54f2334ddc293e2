// West input register and beat aligner, with frame numbering and the per-bin flags.
module capture_aligner #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        srst_n,         // synchronously asserted copy, for the take phase
  input  logic        test_mode,

  // WEST INPUT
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

  // PHASE AND BIST
  output logic        take_phase,
  input  logic        bist_busy,

  // CONFIGURATION AND COMMANDS
  input  logic [6:0]  cfg_frames_m1,
  input  logic [4:0]  cfg_combs_m1,
  input  logic        meas_start,
  input  logic        meas_stop,

  // BEAT TO THE ANALYSIS PATH
  output logic        beat_valid,
  output logic [8:0]  beat_bin,
  output logic        beat_acc_first,
  output logic        beat_last,
  output logic        beat_ps_first,
  output logic [4:0]  beat_comb,
  output logic        beat_final,
  output logic [11:0] beat_ref_re,
  output logic [11:0] beat_ref_im,
  output logic [47:0] beat_dist_re,
  output logic [47:0] beat_dist_im,

  // STATUS
  output logic        meas_busy,
  output logic        meas_armed,
  output logic        meas_done,
  output logic [4:0]  meas_comb,
  output logic        tag_reject,
  output logic        repeat_reject,
  output logic        window_reject,
  output logic        last_write,     // last_count is the accepted last-frame count of last_comb
  output logic [4:0]  last_comb,
  output logic [9:0]  last_count
);

  localparam int PHASE_BITS = (LANES == 1) ? 2 : 1;
  localparam int COMBS = 24;

  // TAKE PHASE
  // The limit arbiter times its ring slot from take_phase, so the counter
  // runs on srst_n and never changes between edges. sp_ready still falls at
  // once with rst_n through out_of_reset, a flop rather than the reset net, to
  // keep test_mode off a path to the port.
  logic [PHASE_BITS-1:0] phase_count;
  logic                  out_of_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_of_reset <= 1'b0;
    end else begin
      out_of_reset <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      phase_count <= '0;
      take_phase  <= 1'b0;
    end else begin
      phase_count <= phase_count + 1'b1;
      take_phase  <= (phase_count == PHASE_BITS'((4 / LANES) - 2));
    end
  end

  assign sp_ready = take_phase & ~bist_busy & out_of_reset;

  // INPUT REGISTER
  logic        taken;
  logic        in_valid;
  logic        input_clk;
  logic [11:0] in_ref_re;
  logic [11:0] in_ref_im;
  logic [7:0]  in_ref_frame;
  logic [8:0]  in_ref_bin;
  logic [47:0] in_dist_re;
  logic [47:0] in_dist_im;
  logic        in_tags_match;
  logic [7:0]  in_distance;
  logic        in_same;
  logic        in_ahead;
  logic [7:0]  frame_tag;        // tracked tag before the beginning, current tag after
  logic [7:0]  sp_distance;

  assign taken = sp_valid & sp_ready;

  // The tag compare and the frame distance are formed ahead of the input
  // register to shorten the rule cycle. frame_tag has settled by then, since
  // the previous beat was taken two or more cycles earlier.
  assign sp_distance = sp_ref_frame - frame_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= taken;
    end
  end

  clock_gate u_input_gate (
    .clk       (clk),
    .enable    (taken),
    .test_mode (test_mode),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_ref_re     <= sp_ref_re;
    in_ref_im     <= sp_ref_im;
    in_ref_frame  <= sp_ref_frame;
    in_ref_bin    <= sp_ref_bin;
    in_dist_re    <= sp_dist_re;
    in_dist_im    <= sp_dist_im;
    in_tags_match <= (sp_ref_frame == sp_dist_frame) && (sp_ref_bin == sp_dist_bin);
    in_distance   <= sp_distance;
    in_same       <= (sp_distance == 8'd0);
    in_ahead      <= !sp_distance[7] && (sp_distance != 8'd0);
  end

  // MEASUREMENT STATE
  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    ARMED,
    RUNNING
  } state_t;

  state_t      state;
  logic [4:0]  setup_count;
  logic        setup_done;
  logic        running;
  logic        armed;
  logic        tag_loaded;
  logic [11:0] frame_number;
  logic [8:0]  history_bin [2];
  logic [1:0]  history_valid;

  assign running    = (state == RUNNING);
  assign armed      = (state == ARMED);
  assign setup_done = (state == SETUP) && (setup_count == 5'd31);
  assign meas_busy  = (state != IDLE);
  assign meas_armed = (state == SETUP) || armed;

  // COMBINATION BOUNDARIES
  // During setup the last frame number of every combination, (k+1)F-1, is
  // shifted in from the top, so entry k holds it after 24 shifts.
  logic [11:0] boundary_sum;
  logic [11:0] last_frame [COMBS];
  logic [COMBS-1:0] end_select;  // one-hot at combination C-1
  logic        boundary_shift;
  logic        boundary_clk;

  assign boundary_shift = (state == SETUP) && (setup_count < 5'(COMBS));

  always_ff @(posedge clk) begin
    if (meas_start) begin
      boundary_sum <= {5'd0, cfg_frames_m1};
    end else if (boundary_shift) begin
      boundary_sum <= boundary_sum + {4'd0, cfg_frames_m1} + 12'd1;
    end
    if (meas_start) begin
      for (int k = 0; k < COMBS; k++) begin
        end_select[k] <= (cfg_combs_m1 == 5'(k));
      end
    end
  end

  clock_gate u_boundary_gate (
    .clk       (clk),
    .enable    (boundary_shift),
    .test_mode (test_mode),
    .gated_clk (boundary_clk)
  );

  always_ff @(posedge boundary_clk) begin
    for (int k = 0; k < COMBS - 1; k++) begin
      last_frame[k] <= last_frame[k + 1];
    end
    last_frame[COMBS - 1] <= boundary_sum;
  end

  // DISTANCE TO EACH BOUNDARY
  // The boundary compare of a beat is too slow after the frame adder, so the
  // distance from the current frame to every boundary is kept ready. It is
  // refreshed the cycle after each accepted beat, before the next one is taken.
  logic [12:0]      remaining_full [COMBS];
  logic [7:0]       remaining [COMBS];   // frames to the boundary, held at 255
  logic [COMBS-1:0] passed;              // thermometer code of the current combination
  logic [COMBS-1:0] at_zero;             // the current frame is the last of combination k
  logic             distance_load;
  logic             distance_clk;

  assign distance_load = beat_valid || !running;

  always_comb begin
    for (int k = 0; k < COMBS; k++) begin
      remaining_full[k] = {1'b0, last_frame[k]} - {1'b0, frame_number};
    end
  end

  clock_gate u_distance_gate (
    .clk       (clk),
    .enable    (distance_load),
    .test_mode (test_mode),
    .gated_clk (distance_clk)
  );

  always_ff @(posedge distance_clk) begin
    for (int k = 0; k < COMBS; k++) begin
      passed[k]    <= remaining_full[k][12];
      at_zero[k]   <= (remaining_full[k] == 13'd0);
      remaining[k] <= (remaining_full[k][11:8] != 4'd0) ? 8'd255 : remaining_full[k][7:0];
    end
  end

  // PER-BIN FLAG STORAGE
  logic [511:0] acc_written;
  logic [511:0] last_seen;
  logic [511:0] ps_written;

  // RULES
  logic        tags_match;
  logic        consistent;
  logic [7:0]  distance;
  logic        same_frame;
  logic        ahead;
  logic        repeated;
  logic        advance;
  logic [11:0] frame_next;
  logic [COMBS-1:0] past_boundary;
  logic [COMBS-1:0] at_boundary;
  logic [4:0]  comb_next;
  logic        last_next;
  logic        begin_now;
  logic        run_beat;
  logic        tag_bad;
  logic        repeat_bad;
  logic        window_bad;
  logic        new_frame;
  logic        beyond_end;
  logic        comb_start;
  logic        acc_seen;
  logic        last_seen_bin;
  logic        ps_seen;
  logic        duplicate_bad;
  logic        accept;
  logic        finish;

  assign tags_match = in_tags_match;
  assign consistent = in_valid && tags_match;
  assign distance   = in_distance;
  assign same_frame = in_same;
  assign ahead      = in_ahead;

  assign repeated = (history_valid[0] && (in_ref_bin == history_bin[0]))
                 || (history_valid[1] && (in_ref_bin == history_bin[1]));

  // The frame number stays zero until the beginning, so the first beat lands in frame 0
  assign advance    = running && ahead;
  assign frame_next = frame_number + {4'd0, advance ? distance : 8'd0};

  always_comb begin
    for (int k = 0; k < COMBS; k++) begin
      past_boundary[k] = passed[k] || (advance && (distance > remaining[k]));
      at_boundary[k]   = !passed[k] && (advance ? (distance == remaining[k]) : at_zero[k]);
    end
  end

  // past_boundary is a thermometer code of the combination
  always_comb begin
    comb_next = 5'd0;
    for (int k = 0; k < COMBS; k++) begin
      if (past_boundary[k] && ((k == COMBS - 1) || !past_boundary[(k + 1) % COMBS])) begin
        comb_next = comb_next | 5'(k + 1);
      end
    end
  end

  assign last_next = |at_boundary;

  assign begin_now  = armed && tag_loaded && consistent && ahead;
  assign run_beat   = running && in_valid;
  assign tag_bad    = run_beat && !tags_match;
  assign repeat_bad = run_beat && tags_match && repeated;
  assign window_bad = run_beat && tags_match && !repeated && !same_frame && !ahead;
  assign new_frame  = run_beat && tags_match && !repeated && ahead;
  assign beyond_end = new_frame && |(past_boundary & end_select);
  assign comb_start = begin_now || |(past_boundary & ~passed);

  assign acc_seen      = acc_written[in_ref_bin];
  assign last_seen_bin = last_seen[in_ref_bin];
  assign ps_seen       = ps_written[in_ref_bin];

  assign duplicate_bad = run_beat && tags_match && !repeated && (same_frame || ahead) && !beyond_end
                      && last_next && !comb_start && last_seen_bin;

  assign accept = begin_now
               || (run_beat && tags_match && !repeated && (same_frame || ahead) && !beyond_end
                   && !(last_next && !comb_start && last_seen_bin));

  assign finish = accept && |(at_boundary & end_select) && (in_ref_bin == 9'd511);

  // STATE UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      setup_count   <= 5'd0;
      meas_done     <= 1'b0;
      meas_comb     <= 5'd0;
      frame_tag     <= 8'd0;
      tag_loaded    <= 1'b0;
      frame_number  <= 12'd0;
      history_valid <= 2'b00;
    end else begin
      if (meas_stop) begin
        state <= IDLE;
      end else if (meas_start) begin
        state <= SETUP;
      end else if (setup_done) begin
        state <= ARMED;
      end else if (begin_now) begin
        state <= RUNNING;
      end else if (finish || beyond_end) begin
        state <= IDLE;
      end

      if (meas_start) begin
        setup_count <= 5'd0;
      end else if (state == SETUP) begin
        setup_count <= setup_count + 5'd1;
      end

      if (meas_start) begin
        meas_done <= 1'b0;
      end else if (running && !meas_stop && (finish || beyond_end)) begin
        meas_done <= 1'b1;
      end

      if (consistent && (!running || accept)) begin
        frame_tag  <= in_ref_frame;
        tag_loaded <= 1'b1;
      end

      if (meas_start) begin
        frame_number  <= 12'd0;
        meas_comb     <= 5'd0;
        history_valid <= 2'b00;
      end else if (accept) begin
        frame_number  <= frame_next;
        meas_comb     <= comb_next;
        history_valid <= {history_valid[0], 1'b1};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      history_bin[0] <= in_ref_bin;
      history_bin[1] <= history_bin[0];
    end
  end

  // BEAT REGISTER
  logic beat_clk;
  logic comb_start_q;
  logic begin_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid    <= 1'b0;
      comb_start_q  <= 1'b0;
      begin_q       <= 1'b0;
      tag_reject    <= 1'b0;
      repeat_reject <= 1'b0;
      window_reject <= 1'b0;
    end else begin
      beat_valid    <= accept;
      comb_start_q  <= accept && comb_start;
      begin_q       <= begin_now;
      tag_reject    <= tag_bad;
      repeat_reject <= repeat_bad || duplicate_bad;
      window_reject <= window_bad;
    end
  end

  clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (in_valid),
    .test_mode (test_mode),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_bin       <= in_ref_bin;
    beat_acc_first <= comb_start || !acc_seen;
    beat_last      <= last_next;
    beat_ps_first  <= begin_now || !ps_seen;
    beat_comb      <= comb_next;
    beat_final     <= (comb_next == cfg_combs_m1);
    beat_ref_re    <= in_ref_re;
    beat_ref_im    <= in_ref_im;
    beat_dist_re   <= in_dist_re;
    beat_dist_im   <= in_dist_im;
  end

  // PER-BIN FLAG UPDATE
  // Updated one edge after the beat register. The next beat is taken at that
  // edge at the earliest, so its lookups already see the update.
  logic [511:0] bin_hit;
  logic [511:0] last_hit;

  assign bin_hit  = beat_valid ? (512'd1 << beat_bin) : 512'd0;
  assign last_hit = beat_last ? bin_hit : 512'd0;

  always_ff @(posedge clk) begin
    acc_written <= (comb_start_q ? 512'd0 : acc_written) | bin_hit;
    last_seen   <= (comb_start_q ? 512'd0 : last_seen) | last_hit;
    ps_written  <= (begin_q ? 512'd0 : ps_written) | last_hit;
  end

  // LAST-FRAME COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_write <= 1'b0;
      last_count <= 10'd0;
    end else begin
      last_write <= beat_valid && beat_last;
      if (comb_start_q) begin
        last_count <= {9'd0, beat_last};
      end else if (beat_valid && beat_last) begin
        last_count <= last_count + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      last_comb <= beat_comb;
    end
  end

  // Beats are taken at least two cycles apart, which the flag update relies on
  beat_spacing: assert property (@(posedge clk) disable iff (!rst_n) !(in_valid && taken));

endmodule
