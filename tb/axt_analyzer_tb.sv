`timescale 1ns / 1ps

module axt_analyzer_tb;

  import axt_tb_pkg::*;

  // CLOCKS AND RESETS
  real period_ns = 8.695;
  real ring_period_ns = 50.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("core clock period %.3f ns", period_ns);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts off the core clock's grid, so their phases drift.
  // A test can lengthen one phase by ring_stretch to place a frame against clk.
  realtime ring_stretch = 0.0;

  initial begin
    realtime stretch;
    #7.3;
    forever begin
      stretch = ring_stretch;
      ring_stretch = 0.0;
      #(ring_period_ns / 2.0 + stretch) ring_clk = ~ring_clk;
    end
  end

  // DUT
  logic        sp_valid = 1'b0;
  logic        sp_ready;
  beat_t       sp_beat = '0;
  logic        res_valid;
  logic [8:0]  res_bin;
  logic [4:0]  res_comb;
  logic        res_final;
  logic [63:0] res_margin;
  logic [3:0]  res_pass;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [15:0] scan_out;

  axt_analyzer dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .sp_valid       (sp_valid),
    .sp_ready       (sp_ready),
    .sp_ref_re      (sp_beat.ref_re),
    .sp_ref_im      (sp_beat.ref_im),
    .sp_ref_frame   (sp_beat.ref_frame),
    .sp_ref_bin     (sp_beat.ref_bin),
    .sp_dist_re     (sp_beat.dist_re),
    .sp_dist_im     (sp_beat.dist_im),
    .sp_dist_frame  (sp_beat.dist_frame),
    .sp_dist_bin    (sp_beat.dist_bin),
    .res_valid      (res_valid),
    .res_bin        (res_bin),
    .res_comb       (res_comb),
    .res_final      (res_final),
    .res_margin     (res_margin),
    .res_pass       (res_pass),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'b0),
    .scan_out       (scan_out)
  );

  // MODEL AND RUN STATE
  analyzer_model model;
  string test_name = "";
  int seed = 1;

  longint edge_count = 0;             // clk rising edges
  longint ring_edge = 0;              // ring_clk rising edges
  int core_since = 0;                 // clk edges since rst_n rose, 0 in reset
  int ring_since = 0;                 // ring_clk edges since ring_rst_n rose
  bit core_reset_seen = 1'b0;
  bit ring_reset_seen = 1'b0;

  int latency_fixed = -1;
  int latency_worst = 0;
  int results_seen = 0;
  longint last_taken_edge = -1;
  longint last_ready_edge = -1;
  bit bist_quiet = 1'b0;              // sp_ready must stay low
  longint frame_start_edge[256];
  int window_tag = -1;                // the workload's power window
  int window_combination = -1;
  realtime window_start = 0;
  realtime window_end = 0;

  // RESET DELAYS
  // The design takes a change of rst_n or ring_rst_n at the first rise of its
  // own clock at or after the port change plus a delay somewhere in
  // [reset_delay_min, reset_delay_max] ns. Where that delay decides an
  // outcome, every outcome that some delay gives is accepted.
  localparam int EDGE_DEPTH = 1 << 16;
  real     reset_delay_min = 0.0;
  real     reset_delay_max = 0.0;
  bit      reset_spread = 1'b0;
  realtime clk_time_at[EDGE_DEPTH];        // by clk rise
  realtime ring_clk_time_at[EDGE_DEPTH];   // by ring_clk rise
  longint  clk_rises = 0;
  longint  ring_rises = 0;
  realtime core_fall_at[$];                // the latest reset pulses, rise -1 until it comes
  realtime core_rise_at[$];
  realtime ring_fall_at[$];
  realtime ring_rise_at[$];
  bit      ready_at[EDGE_DEPTH];           // sp_ready sampled at each clk rise

  // REQUEST CROSSING
  // A request issued at a ring_clk rise is caught by the first clk rise at or
  // after it plus a delay in [crossing_min, crossing_max] ns. The two clock
  // trees differ in insertion delay, so on a netlist a clk rise just before
  // the ring_clk rise at the ports can catch it. A timed run that gives no
  // range of its own takes the reset window.
  real     crossing_min = 0.0;
  real     crossing_max = 0.0;
  bit      crossing_spread = 1'b0;

  initial begin
    void'($value$plusargs("reset_delay_min_ns=%f", reset_delay_min));
    void'($value$plusargs("reset_delay_max_ns=%f", reset_delay_max));
    reset_spread = reset_delay_min != 0.0 || reset_delay_max != 0.0;
    if (reset_delay_max < reset_delay_min)
      fail($sformatf("reset delay range %.3f to %.3f ns", reset_delay_min, reset_delay_max));

    crossing_min = reset_delay_min;
    crossing_max = reset_delay_max;
    void'($value$plusargs("crossing_min_ns=%f", crossing_min));
    void'($value$plusargs("crossing_max_ns=%f", crossing_max));
    crossing_spread = crossing_min != 0.0 || crossing_max != 0.0;
    if (crossing_max < crossing_min)
      fail($sformatf("crossing delay range %.3f to %.3f ns", crossing_min, crossing_max));
  end

  always @(negedge rst_n) begin
    core_fall_at.push_back($realtime);
    core_rise_at.push_back(-1.0);
    if (core_fall_at.size() > 4) begin
      void'(core_fall_at.pop_front());
      void'(core_rise_at.pop_front());
    end
  end

  always @(posedge rst_n)
    if (core_rise_at.size() > 0)
      core_rise_at[core_rise_at.size() - 1] = $realtime;

  always @(negedge ring_rst_n) begin
    ring_fall_at.push_back($realtime);
    ring_rise_at.push_back(-1.0);
    if (ring_fall_at.size() > 4) begin
      void'(ring_fall_at.pop_front());
      void'(ring_rise_at.pop_front());
    end
  end

  always @(posedge ring_rst_n)
    if (ring_rise_at.size() > 0)
      ring_rise_at[ring_rise_at.size() - 1] = $realtime;

  function automatic realtime rise_time_of(bit ring, longint number);
    if (number < 1)
      return -1.0e12;
    return ring ? ring_clk_time_at[int'(number % EDGE_DEPTH)] : clk_time_at[int'(number % EDGE_DEPTH)];
  endfunction

  // Reset as the design sees it at an edge at time now, for every delay
  // (every = 1) or for some delay. settle_from is the time of the edge that
  // decides the release: the same edge for the reset level, or two edges
  // back for "in reset", which lasts until the third edge after the rise.
  function automatic bit reset_seen_at(bit ring, realtime now, realtime settle_from, bit every);
    realtime falls[$];
    realtime rises[$];
    realtime first;
    realtime last;
    falls = ring ? ring_fall_at : core_fall_at;
    rises = ring ? ring_rise_at : core_rise_at;
    first = every ? reset_delay_max : reset_delay_min;
    last = every ? reset_delay_min : reset_delay_max;
    foreach (falls[i])
      if (now >= falls[i] + first && !(rises[i] >= 0.0 && settle_from >= rises[i] + last))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit in_reset_at_edge(bit ring, longint number, bit every, int settle = 2);
    return reset_seen_at(ring, rise_time_of(ring, number), rise_time_of(ring, number - settle), every);
  endfunction

  // First edge at or after a time that has passed
  function automatic longint edge_at_or_after(bit ring, realtime at);
    longint number;
    number = ring ? ring_rises : clk_rises;
    if (rise_time_of(ring, number) < at)
      return number + 1;
    while (number > 1 && rise_time_of(ring, number - 1) >= at)
      number--;
    return number;
  endfunction

  // Edges that a judgement waits, so that a reset change seen early is known
  function automatic int reset_lag(real period);
    return 1 + ((reset_delay_min < 0.0) ? int'($ceil(-reset_delay_min / period)) : 0);
  endfunction

  always @(posedge clk) begin
    clk_rises++;
    clk_time_at[int'(clk_rises % EDGE_DEPTH)] = $realtime;
    if (reset_spread) begin
      longint judged;
      ready_at[int'(clk_rises % EDGE_DEPTH)] = sp_ready === 1'b1;
      judged = clk_rises - reset_lag(period_ns);
      if (judged > 1 && ready_at[int'(judged % EDGE_DEPTH)] && in_reset_at_edge(1'b0, judged - 1, 1'b1))
        fail("sp_ready high while the core is in reset");
    end
  end

  always @(posedge ring_clk) begin
    ring_rises++;
    ring_clk_time_at[int'(ring_rises % EDGE_DEPTH)] = $realtime;
  end

  // STREAM DRIVER
  // Each queued beat carries the number of idle cycles in front of it.
  beat_t beat_queue[$];
  int gap_queue[$];
  bit beat_taken = 1'b0;
  int gap_left = 0;
  bit gap_loaded = 1'b0;
  longint beats_taken = 0;

  // The bench drives at the clk fall, or drive_ns after the clk rise
  real drive_ns = -1.0;

  initial
    void'($value$plusargs("drive_ns=%f", drive_ns));

  always @(negedge clk)
    if (drive_ns < 0.0)
      drive_stream();

  always @(posedge clk)
    if (drive_ns >= 0.0) begin
      #(drive_ns);
      drive_stream();
    end

  task drive_stream();
    if (sp_valid && beat_taken)
      sp_valid = 1'b0;
    beat_taken = 1'b0;
    if (!sp_valid) begin
      sp_beat = junk_beat();
      if (beat_queue.size() > 0) begin
        if (!gap_loaded) begin
          gap_left = gap_queue[0];
          gap_loaded = 1'b1;
        end
        if (gap_left > 0) begin
          gap_left--;
        end else begin
          sp_beat = beat_queue.pop_front();
          void'(gap_queue.pop_front());
          gap_loaded = 1'b0;
          sp_valid = 1'b1;
        end
      end
    end
  endtask

  function automatic beat_t junk_beat();
    beat_t beat;
    beat = {$urandom, $urandom, $urandom, $urandom, $urandom};
    return beat;
  endfunction

  function automatic void queue_beat(beat_t beat, int gap);
    beat_queue.push_back(beat);
    gap_queue.push_back(gap);
  endfunction

  // CORE MONITOR
  expected_result front;
  expected_result results_in_reset[$];  // results that may still leave after a core reset
  realtime results_in_reset_until = 0;
  string report;
  int latency;

  always @(posedge clk) begin
    edge_count++;
    if (rst_n !== 1'b1) begin
      core_since = 0;
      last_taken_edge = -1;
      last_ready_edge = -1;
    end else if (core_since < 1_000_000) begin
      core_since++;
    end

    // results leave before this edge's beat is taken
    if (res_valid === 1'b1) begin
      results_seen++;
      if (model.pending.size() == 0 && results_in_reset.size() > 0
          && rise_time_of(1'b0, edge_count - 1) < results_in_reset_until) begin
        // a result that left before the design took the reset
        front = results_in_reset.pop_front();
        model.results_expected++;
        if (res_bin !== 9'(front.bin) || res_comb !== 5'(front.combination))
          fail($sformatf("result bin %0d comb %0d as the core reset came, expected bin %0d comb %0d",
                         res_bin, res_comb, front.bin, front.combination));
      end else if (model.pending.size() == 0) begin
        fail($sformatf("unexpected result bin %0d comb %0d", res_bin, res_comb));
      end else begin
        front = model.pending.pop_front();
        latency = int'(edge_count - front.taken_edge);
        if (latency > latency_worst)
          latency_worst = latency;
        if (latency_fixed < 0)
          latency_fixed = latency;
        if (latency > MAX_LATENCY)
          fail($sformatf("result of bin %0d after %0d cycles", front.bin, latency));
        if (latency != latency_fixed)
          fail($sformatf("latency %0d, earlier results took %0d", latency, latency_fixed));
        if (res_bin !== 9'(front.bin) || res_comb !== 5'(front.combination)
            || res_final !== front.final_combination)
          fail($sformatf("result bin %0d comb %0d final %0b, expected bin %0d comb %0d final %0b",
                         res_bin, res_comb, res_final, front.bin, front.combination,
                         front.final_combination));
        else if (model.check_result(front, res_margin, res_pass, report) != 0)
          fail($sformatf("bin %0d comb %0d:%s", front.bin, front.combination, report));
        model.observe_result(front.bin, front.final_combination, res_margin);
        if (front.combination == window_combination && front.bin == BINS - 1 && window_start > 0
            && window_end == 0)
          window_end = $realtime;
      end
    end
    while (model.pending.size() > 0 && edge_count - model.pending[0].taken_edge >= MAX_LATENCY) begin
      front = model.pending.pop_front();
      fail($sformatf("no result for bin %0d comb %0d taken at edge %0d",
                     front.bin, front.combination, front.taken_edge));
    end

    // taken beat
    if (sp_valid === 1'b1 && sp_ready === 1'b1) begin
      if (last_taken_edge >= 0 && ((edge_count - last_taken_edge) % 2) != 0)
        fail($sformatf("beats taken %0d cycles apart", edge_count - last_taken_edge));
      last_taken_edge = edge_count;
      beats_taken++;
      model.take_beat(sp_beat, edge_count);
      beat_taken = 1'b1;
      if (sp_beat.ref_bin == 9'd0 && sp_beat.ref_frame == sp_beat.dist_frame)
        frame_start_edge[sp_beat.ref_frame] = edge_count;
      if (sp_beat.ref_frame == window_tag && sp_beat.ref_bin == 9'd0 && window_start == 0)
        window_start = $realtime;
    end
    if (sp_ready === 1'b1) begin
      if (last_ready_edge == edge_count - 1)
        fail("sp_ready high in two consecutive cycles");
      last_ready_edge = edge_count;
    end
  end

  // ASSERTIONS
  // Core outputs are judged once rst_n has been low at a clock edge.
  always @(posedge clk) begin
    if (reset_spread ? reset_seen_at(1'b0, $realtime, $realtime, 1'b1) : rst_n !== 1'b1)
      core_reset_seen <= 1'b1;
  end

  always @(posedge ring_clk) begin
    if (reset_spread ? reset_seen_at(1'b1, $realtime, $realtime, 1'b1) : ring_rst_n !== 1'b1)
      ring_reset_seen <= 1'b1;
  end

  int reset_low_edges = 0;

  always @(posedge clk) begin
    if ((reset_spread ? reset_seen_at(1'b0, $realtime, $realtime, 1'b1) : rst_n !== 1'b1)
        && reset_low_edges < MACRO_JUDGE_EDGES)
      reset_low_edges <= reset_low_edges + 1;
    if (reset_low_edges >= MACRO_JUDGE_EDGES)
      macro_pins_judged = 1'b1;
  end

  ready_low_in_reset: assert property (@(posedge clk) disable iff (reset_spread)
                                       core_since < 3 |-> sp_ready !== 1'b1)
    else fail("sp_ready high while the core is in reset");

  ready_low_in_bist: assert property (@(posedge clk) bist_quiet |-> sp_ready !== 1'b1)
    else fail("sp_ready high while BIST runs");

  result_single_cycle: assert property (@(posedge clk) disable iff (!core_reset_seen)
                                        res_valid === 1'b1 |=> res_valid !== 1'b1)
    else fail("res_valid high in two consecutive cycles");

  core_outputs_known: assert property (@(posedge clk) disable iff (!core_reset_seen)
      !$isunknown(sp_ready) && !$isunknown(res_valid)
      && (res_valid !== 1'b1 || !$isunknown({res_bin, res_comb, res_final, res_margin, res_pass})))
    else fail("core output unknown after reset");

  ring_outputs_known: assert property (@(posedge ring_clk) disable iff (!ring_reset_seen)
      !$isunknown(ring_out_valid) && (ring_out_valid !== 1'b1 || !$isunknown(ring_out_data)))
    else fail("ring output unknown after reset");

  scan_outputs_known: assert property (@(posedge clk) disable iff (!core_reset_seen)
      !$isunknown(scan_out))
    else fail("scan_out unknown after reset");

  // RING DRIVER
  // A module process drives the bytes, so the design sees each one at the edge
  // that follows; writes made from a class task reached it one edge late.
  logic [8:0] ring_tx_queue[$];         // {valid, data}, an idle entry ends a frame
  longint     ring_tx_edges[$];
  bit         ring_tx_abort = 1'b0;

  real ring_drive_ns = -1.0;

  initial
    void'($value$plusargs("ring_drive_ns=%f", ring_drive_ns));

  always @(negedge ring_clk)
    if (ring_drive_ns < 0.0)
      drive_ring();

  always @(posedge ring_clk)
    if (ring_drive_ns >= 0.0) begin
      #(ring_drive_ns);
      drive_ring();
    end

  task drive_ring();
    logic [8:0] entry;
    if (ring_tx_abort)
      ring_tx_queue.delete();
    // The first byte may be taken at the third edge after the ring reset rises
    if (ring_tx_queue.size() > 0 && ring_rst_n === 1'b1 && ring_since >= 2
        && !(reset_spread && reset_seen_at(1'b1, 1.0e12, rise_time_of(1'b1, ring_rises - 1), 1'b0))) begin
      entry = ring_tx_queue.pop_front();
      ring_in_valid = entry[8];
      ring_in_data = entry[7:0];
      if (entry[8])
        ring_tx_edges.push_back(ring_edge + 1);
    end else begin
      ring_in_valid = 1'b0;
    end
  endtask

  // RESET DRIVERS
  // Module processes drive the resets for the same reason as the ring bytes.
  event    core_reset_request;
  event    ring_reset_request;
  realtime core_reset_length = 200.0;
  realtime ring_reset_length = 200.0;

  always @(core_reset_request) begin
    rst_n = 1'b0;
    #(core_reset_length);
    rst_n = 1'b1;
  end

  always @(ring_reset_request) begin
    ring_rst_n = 1'b0;
    ring_tx_abort = 1'b1;
    #(ring_reset_length);
    ring_rst_n = 1'b1;
    ring_tx_abort = 1'b0;
  end

  // RING MONITOR
  localparam int RING_DEPTH = 1 << 16;
  localparam int RING_DELAY = 8;
  bit         ring_taken_at[RING_DEPTH];
  bit         ring_valid_at[RING_DEPTH];
  logic [7:0] ring_data_at[RING_DEPTH];
  bit         ring_reset_at[RING_DEPTH];
  bit         ring_replaced_at[RING_DEPTH];
  bit         ring_status_at[RING_DEPTH];
  logic       ring_out_valid_at[RING_DEPTH];
  logic [7:0] ring_out_data_at[RING_DEPTH];
  int         ring_position = -1;
  logic [7:0] ring_frame_node = '0;
  logic [7:0] ring_frame_command = '0;
  bit         ring_previous_taken = 1'b0;
  bit         ring_trace = 1'b0;

  initial
    ring_trace = $test$plusargs("ring_trace");

  always @(posedge ring_clk) begin
    int index;
    int source;
    bit taken;
    bit ours;
    bit lost;
    bit expected_valid;

    ring_edge++;
    index = int'(ring_edge % RING_DEPTH);
    if (ring_rst_n !== 1'b1)
      ring_since = 0;
    else if (ring_since < 1_000_000)
      ring_since++;

    taken = ring_in_valid === 1'b1 && ring_since >= 3;
    ring_taken_at[index] = taken;
    ring_valid_at[index] = ring_in_valid === 1'b1;
    ring_data_at[index] = ring_in_data;
    ring_reset_at[index] = ring_rst_n !== 1'b1;
    ring_replaced_at[index] = 1'b0;
    ring_status_at[index] = 1'b0;
    if (taken) begin
      ring_position = ring_previous_taken ? ring_position + 1 : 0;
      if (ring_position == 0)
        ring_frame_node = ring_in_data;
      if (ring_position == 1)
        ring_frame_command = ring_in_data;
      ours = ring_position >= 2 && ring_frame_node == NODE_ADDRESS
             && (ring_frame_command == COMMAND_READ || ring_frame_command == COMMAND_WRITE);
      ring_status_at[index] = ours && ring_position == 8;
      ring_replaced_at[index] = ours && (ring_position == 8
                                || (ring_frame_command == COMMAND_READ && ring_position >= 4 && ring_position <= 7));
    end
    ring_previous_taken = taken;
    if (ring_trace)
      $display("ring edge %0d in %b %02h out %b %02h", ring_edge, ring_in_valid, ring_in_data,
               ring_out_valid, ring_out_data);
    ring_out_valid_at[index] = ring_out_valid;
    ring_out_data_at[index] = ring_out_data;

    // every taken byte leaves exactly RING_DELAY cycles later unless a ring reset came between
    if (reset_spread) begin
      check_ring_output(ring_edge - reset_lag(ring_period_ns));
    end else if (ring_edge > RING_DELAY) begin
      source = int'((ring_edge - RING_DELAY) % RING_DEPTH);
      lost = 1'b0;
      for (int back = 0; back < RING_DELAY; back++)
        if (ring_reset_at[int'((ring_edge - back) % RING_DEPTH)])
          lost = 1'b1;
      expected_valid = ring_taken_at[source] && !lost;
      if (ring_reset_seen && ring_out_valid !== expected_valid)
        fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, expected_valid));
      else if (expected_valid && !ring_replaced_at[source] && ring_out_data !== ring_data_at[source])
        fail($sformatf("ring byte %02h forwarded as %02h", ring_data_at[source], ring_out_data));
      else if (expected_valid && ring_status_at[source] && ring_out_data !== 8'h01 && ring_out_data !== 8'h02)
        fail($sformatf("status byte %02h", ring_out_data));
    end
  end

  // Where the reset delay decides whether a byte was taken or lost, both
  // outcomes pass. A byte that comes out must still be the one that went in.
  function automatic void check_ring_output(longint out_edge);
    longint source;
    int out_index;
    int index;
    bit lost_sure;
    bit lost_maybe;
    bit settling;
    bit must;
    bit may;
    logic valid;
    longint last_judged;

    if (out_edge <= RING_DELAY)
      return;
    source = out_edge - RING_DELAY;
    index = int'(source % RING_DEPTH);
    out_index = int'(out_edge % RING_DEPTH);

    // At an edge where the reset may be taken, the asynchronous clear can be
    // on its way through the output flops while the ports are sampled. The
    // byte there may come out whole, cleared or mixed, so its data is not
    // judged and it may be lost.
    settling = in_reset_at_edge(1'b1, out_edge, 1'b0, 0) && !in_reset_at_edge(1'b1, out_edge - 1, 1'b1, 0);
    last_judged = settling ? out_edge - 1 : out_edge;

    lost_sure = 1'b0;
    lost_maybe = 1'b0;
    for (longint e = source + 1; e <= last_judged; e++) begin
      lost_sure |= in_reset_at_edge(1'b1, e, 1'b1, 0);
      lost_maybe |= in_reset_at_edge(1'b1, e, 1'b0, 0);
    end
    must = ring_valid_at[index] && !in_reset_at_edge(1'b1, source, 1'b0) && !lost_maybe && !settling;
    may = ring_valid_at[index] && !in_reset_at_edge(1'b1, source, 1'b1) && !lost_sure;
    valid = ring_out_valid_at[out_index];
    if (ring_reset_seen && (valid !== 1'b1 && valid !== 1'b0 || valid === 1'b1 && !may || valid !== 1'b1 && must))
      fail($sformatf("ring_out_valid %b, expected %0s", valid, must ? "1" : may ? "either" : "0"));
    else if (settling)
      return;
    else if (valid === 1'b1 && !ring_replaced_at[index] && ring_out_data_at[out_index] !== ring_data_at[index])
      fail($sformatf("ring byte %02h forwarded as %02h", ring_data_at[index], ring_out_data_at[out_index]));
    else if (valid === 1'b1 && ring_status_at[index] && ring_out_data_at[out_index] !== 8'h01
             && ring_out_data_at[out_index] !== 8'h02)
      fail($sformatf("status byte %02h", ring_out_data_at[out_index]));
  endfunction

  // CLOCK PHASE OF EACH RING EDGE
  realtime clk_rise_time = 0;
  realtime ring_phase_at[RING_DEPTH];      // ns since the last clk rise, by ring_edge
  longint  ring_core_edge_at[RING_DEPTH];  // clk rises so far, by ring_edge
  realtime ring_time_at[RING_DEPTH];
  longint  phase_edge = 0;

  always @(posedge clk)
    clk_rise_time = $realtime;

  always @(posedge ring_clk) begin
    phase_edge++;
    ring_phase_at[int'(phase_edge % RING_DEPTH)] = $realtime - clk_rise_time;
    ring_core_edge_at[int'(phase_edge % RING_DEPTH)] = edge_count;
    ring_time_at[int'(phase_edge % RING_DEPTH)] = $realtime;
  end

  // CORE RESET EDGES
  longint reset_fall_edge = -1;        // last clk rise before rst_n fell
  longint reset_rise_edge = -1;        // last clk rise before rst_n rose
  realtime reset_fall_time = 0;

  always @(negedge rst_n) begin
    reset_fall_edge = edge_count;
    reset_fall_time = $realtime;
  end

  always @(posedge rst_n)
    reset_rise_edge = edge_count;

  // The clk edge at which the core takes the request that a ring_clk edge issues
  function automatic longint take_edge_of(longint issue_ring_edge);
    return ring_core_edge_at[int'(issue_ring_edge % RING_DEPTH)] + REQUEST_TAKE_EDGES;
  endfunction

  // Every clk edge that may take the request, once the crossing window has passed
  function automatic void take_edges_of(longint issue_ring_edge, output longint first, output longint last);
    realtime issued;
    first = take_edge_of(issue_ring_edge);
    last = first;
    if (!crossing_spread)
      return;
    issued = ring_time_at[int'(issue_ring_edge % RING_DEPTH)];
    first = edge_at_or_after(1'b0, issued + crossing_min) + REQUEST_TAKE_EDGES - 1;
    last = edge_at_or_after(1'b0, issued + crossing_max) + REQUEST_TAKE_EDGES - 1;
  endfunction

  // Take edges counted from the latest fall of rst_n, for messages
  function automatic string take_edges_text(longint issue_ring_edge);
    longint first;
    longint last;
    take_edges_of(issue_ring_edge, first, last);
    if (first == last)
      return $sformatf("edge %0d", first - reset_fall_edge);
    return $sformatf("edges %0d to %0d", first - reset_fall_edge, last - reset_fall_edge);
  endfunction

  // Class of a take against the latest core reset: 1 at an edge with rst_n
  // high, 2 and 3 at the first and second edge after the fall, 4 later in reset
  function automatic int take_class_in_reset(longint take);
    longint after;
    after = take - reset_fall_edge;
    if (after <= 0 || (reset_rise_edge > reset_fall_edge && take > reset_rise_edge))
      return 1;
    return (after >= 3) ? 4 : int'(after) + 1;
  endfunction

  // Classes that a take can have for some reset delay, one bit each
  function automatic int take_classes(longint take);
    longint fall_first;
    longint fall_last;
    longint rise_first;
    longint rise_last;
    realtime fall;
    realtime rise;
    int classes;
    longint after;

    if (!reset_spread)
      return 1 << take_class_in_reset(take);
    fall = core_fall_at[core_fall_at.size() - 1];
    rise = core_rise_at[core_rise_at.size() - 1];
    fall_first = edge_at_or_after(1'b0, fall + reset_delay_min);
    fall_last = edge_at_or_after(1'b0, fall + reset_delay_max);
    rise_first = (rise < 0.0) ? 64'h7fff_ffff_ffff_ffff : edge_at_or_after(1'b0, rise + reset_delay_min);
    rise_last = (rise < 0.0) ? rise_first : edge_at_or_after(1'b0, rise + reset_delay_max);
    classes = 0;
    for (longint taken_fall = fall_first; taken_fall <= fall_last; taken_fall++) begin
      after = take - taken_fall + 1;
      if (after <= 0 || take >= rise_first)
        classes |= 1 << 1;
      if (after > 0 && take < rise_last)
        classes |= 1 << ((after >= 3) ? 4 : int'(after) + 1);
    end
    return classes;
  endfunction

  // Classes over every edge that may take the request
  function automatic int request_classes(longint issue_ring_edge);
    longint first;
    longint last;
    int classes;
    take_edges_of(issue_ring_edge, first, last);
    classes = 0;
    for (longint take = first; take <= last; take++)
      classes |= take_classes(take);
    return classes;
  endfunction

  // The class of a mask with one bit, 0 where the delay decides
  function automatic int single_class(int classes);
    for (int c = 0; c <= 4; c++)
      if (classes == (1 << c))
        return c;
    return 0;
  endfunction

  // MARCH LENGTH
  // While march_check is set, sp_ready low for more than one cycle means that
  // BIST runs, and every such stretch must last a whole number of marches.
  // The first stretch gives the length of one march.
  bit     march_check = 1'b0;
  longint march_low = 0;               // clk edges since sp_ready was last high
  longint march_cycles = 0;
  int     march_count = 0;             // stretches that have ended

  always @(posedge clk) begin
    longint marches;
    if (!march_check) begin
      march_low = 0;
    end else if (sp_ready !== 1'b1) begin
      march_low++;
    end else begin
      if (march_low > 1) begin
        if (march_cycles == 0)
          march_cycles = march_low;
        marches = (march_low + march_cycles / 2) / march_cycles;
        if (marches == 0 || march_low > marches * march_cycles + 3 || march_low < marches * march_cycles - 3)
          fail($sformatf("sp_ready low for %0d cycles, one march takes %0d", march_low, march_cycles));
        march_count++;
      end
      march_low = 0;
    end
  end

  // SEQUENCER
  localparam int STYLE_RANDOM = 0;
  localparam int STYLE_EXTREME = 1;
  localparam int STYLE_ZERO_REF = 2;
  localparam int STYLE_ZERO_DIST = 3;
  localparam int STYLE_SMALL = 4;
  localparam int STYLE_COUPLED = 5;

  // The tasks live in a class, so the simulator builds each one once
  // instead of copying it into every caller.
  class bench_sequencer;

    function new();
      for (int b = 0; b < BINS; b++)
        bin_style[b] = STYLE_RANDOM;
    endfunction

    // RING DRIVER
    int ring_retries = 0;

    typedef struct {
      bit complete;
      bit done;
      logic [7:0] status;
      logic [31:0] data;
      bit unchanged;                    // data bytes passed as sent
    } ring_reply_t;

    task ring_frame(input logic [7:0] bytes[$], output ring_reply_t reply);
      longint edges[$];
      int count;
      longint target;
      int index;
      logic [31:0] read_data;

      ring_tx_edges.delete();
      foreach (bytes[i])
        ring_tx_queue.push_back({1'b1, bytes[i]});
      ring_tx_queue.push_back({1'b0, 8'($urandom)});
      do
        @(negedge ring_clk);
      while (ring_tx_queue.size() > 0);
      @(negedge ring_clk);
      edges = ring_tx_edges;
      count = edges.size();

      reply.complete = 1'b0;
      reply.done = 1'b0;
      reply.status = '0;
      reply.data = '0;
      reply.unchanged = 1'b1;
      if (count == 0)
        return;
      target = edges[count - 1] + RING_DELAY;
      while (ring_edge < target)
        @(negedge ring_clk);

      reply.complete = count == bytes.size();
      for (int i = 0; i < count; i++) begin
        index = int'((edges[i] + RING_DELAY) % RING_DEPTH);
        if (ring_out_valid_at[index] !== 1'b1)
          reply.complete = 1'b0;
        if (i >= 4 && i <= 7) begin
          read_data[8 * (7 - i) +: 8] = ring_out_data_at[index];
          if (ring_out_data_at[index] !== bytes[i])
            reply.unchanged = 1'b0;
        end
        if (i == 8)
          reply.status = ring_out_data_at[index];
      end
      reply.data = read_data;
      if (reply.complete && count >= 9)
        reply.done = reply.status == 8'h01;
    endtask

    function void frame_bytes(ref logic [7:0] bytes[$], input logic [7:0] node,
                              input logic [7:0] command, input int address,
                              input logic [31:0] data, input int length = 9);
      logic [7:0] full[$];
      full = {node, command, 8'(address >> 8), 8'(address), data[31:24], data[23:16], data[15:8],
              data[7:0], 8'($urandom)};
      while (full.size() < length)
        full.push_back(8'($urandom));
      bytes.delete();
      for (int i = 0; i < length; i++)
        bytes.push_back(full[i]);
    endfunction

    task ring_gap(int cycles);
      repeat (cycles) @(negedge ring_clk);
    endtask

    // The core may still be answering the previous request, which the node
    // refuses; such a refusal is retried.
    int ring_gap_cycles = 2;

    task reg_read(input int address, output logic [31:0] data, output bit done,
                  input int attempts = 4);
      logic [7:0] bytes[$];
      ring_reply_t reply;
      done = 1'b0;
      data = '0;
      for (int attempt = 0; attempt < attempts; attempt++) begin
        frame_bytes(bytes, NODE_ADDRESS, COMMAND_READ, address, 32'($urandom));
        ring_frame(bytes, reply);
        ring_gap(ring_gap_cycles);
        if (!reply.complete) begin
          fail($sformatf("read of %04h lost on the ring", address));
          return;
        end
        if (reply.done) begin
          data = reply.data;
          done = 1'b1;
          return;
        end
        if (!reply.unchanged)
          fail($sformatf("refused read of %04h changed its data bytes", address));
        if (model.refuses_read(address)) begin
          model.refuse_read(address);
          return;
        end
        if (attempts == 1)
          return;
        ring_retries++;
        ring_gap(12);
      end
      fail($sformatf("read of %04h refused %0d times", address, attempts));
    endtask

    task check_read(int address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] data;
      bit done;
      reg_read(address, data, done);
      if (done && (data & mask) !== (expected & mask))
        fail($sformatf("register %04h reads %08h, expected %08h (mask %08h)", address, data, expected, mask));
    endtask

    task check_model_read(int address);
      logic [31:0] mask;
      mask = 32'hFFFF_FFFF;
      if (address == REG_STATUS)
        mask = model.status_mask();

      // the margin and bin of an invalid worst margin are not defined
      if (address >= REG_WORST && address < REG_WORST + PAIRS && !model.worst_valid[address - REG_WORST])
        mask = 32'hFE00_0000;
      check_read(address, model.read_register(address), mask);
    endtask

    // Writes go to the model once the status byte tells the outcome
    task reg_write(input int address, input logic [31:0] data, output bit done,
                   input int attempts = 4);
      logic [7:0] bytes[$];
      ring_reply_t reply;
      bit refuse;
      bit limit;
      done = 1'b0;
      limit = address >= REG_LIMIT && address < REG_LIMIT + BINS;
      for (int attempt = 0; attempt < attempts; attempt++) begin
        refuse = model.refuses_write(address);
        frame_bytes(bytes, NODE_ADDRESS, COMMAND_WRITE, address, data);
        if (limit)
          fork
            begin
              ring_frame(bytes, reply);
            end
            begin
              // the word may change once byte 7 is in
              repeat (8) @(negedge ring_clk);
              model.limit_write_sent(address - REG_LIMIT, data);
            end
          join
        else
          ring_frame(bytes, reply);
        ring_gap(ring_gap_cycles);
        if (!reply.complete) begin
          fail($sformatf("write of %04h lost on the ring", address));
          return;
        end
        if (limit)
          model.limit_write_ended(address - REG_LIMIT, reply.done, edge_count);
        if (reply.done && refuse)
          fail($sformatf("write of %04h carried out, expected refused", address));
        if (reply.done) begin
          model.write_register(address, data);
          done = 1'b1;
          return;
        end
        if (refuse) begin
          model.refuse_write(address);
          return;
        end
        if (attempts == 1)
          return;
        ring_retries++;
        ring_gap(12);
      end
      fail($sformatf("write of %04h refused %0d times", address, attempts));
    endtask

    task write(int address, logic [31:0] data);
      bit done;
      reg_write(address, data, done);
    endtask

    task command(logic [31:0] bits);
      write(REG_COMMAND, bits);
    endtask

    // LIMIT TABLE
    task load_limits();
      for (int b = 0; b < BINS; b++)
        write(REG_LIMIT + b, random_limit());
    endtask

    // Limits from -100 dB to +20 dB, with a few at the ends of the range
    function logic [31:0] random_limit();
      logic [15:0] psanext;
      logic [15:0] psafext;
      int choice;
      choice = $urandom_range(0, 19);
      if (choice == 0) begin
        psanext = 16'h7FFF;
        psafext = 16'h8000;
      end else if (choice == 1) begin
        psanext = 16'h8000;
        psafext = 16'h7FFF;
      end else begin
        psanext = 16'($urandom_range(0, 64 * 120) - 64 * 100);
        psafext = 16'($urandom_range(0, 64 * 120) - 64 * 100);
      end
      return {psafext, psanext};
    endfunction

    task check_limit_table();
      for (int b = 0; b < BINS; b++)
        check_read(REG_LIMIT + b, model.limit_word[b]);
    endtask

    task check_status_registers();
      check_model_read(REG_STATUS);
      check_model_read(REG_CONFIG);
      check_model_read(REG_BIST_FAIL);
      check_model_read(REG_TAG_REJECTS);
      check_model_read(REG_REPEAT_REJECTS);
      check_model_read(REG_WINDOW_REJECTS);
      check_model_read(REG_ZERO_REF_COUNT);
      for (int p = 0; p < PAIRS; p++)
        check_model_read(REG_WORST + p);
      for (int c = 0; c < MAX_COMBINATIONS; c++)
        check_model_read(REG_LAST_MISSES + c);
    endtask

    // BEATS
    // Bin styles pick the samples of a bin; the tests set them per bin.
    int bin_style[BINS];

    function logic [11:0] random_sample(int amplitude);
      return 12'($signed($urandom_range(0, 2 * amplitude)) - amplitude);
    endfunction

    function beat_t make_beat(logic [7:0] frame, int bin);
      beat_t beat;
      int amplitude;
      int style;
      style = bin_style[bin];
      beat.ref_frame = frame;
      beat.dist_frame = frame;
      beat.ref_bin = 9'(bin);
      beat.dist_bin = 9'(bin);
      amplitude = 2047;
      beat.ref_re = random_sample(amplitude);
      beat.ref_im = random_sample(amplitude);
      for (int p = 0; p < PAIRS; p++) begin
        case ($urandom_range(0, 3))
          0: amplitude = 2047;
          1: amplitude = 200;
          2: amplitude = 12;
          default: amplitude = 1;
        endcase
        beat.dist_re[12 * p +: 12] = random_sample(amplitude);
        beat.dist_im[12 * p +: 12] = random_sample(amplitude);
      end
      case (style)
        STYLE_EXTREME: begin
          beat.ref_re = 12'h800;
          beat.ref_im = 12'h800;
          for (int p = 0; p < PAIRS; p++) begin
            beat.dist_re[12 * p +: 12] = (p == 1) ? 12'h7FF : 12'h800;
            beat.dist_im[12 * p +: 12] = (p == 2) ? 12'h7FF : 12'h800;
          end
        end
        STYLE_ZERO_REF: begin
          beat.ref_re = '0;
          beat.ref_im = '0;
        end
        STYLE_ZERO_DIST: begin
          beat.dist_re = '0;
          beat.dist_im = '0;
        end
        STYLE_SMALL: begin
          beat.ref_re = random_sample(2047);
          beat.ref_im = random_sample(1);
          for (int p = 0; p < PAIRS; p++) begin
            beat.dist_re[12 * p +: 12] = random_sample(1);
            beat.dist_im[12 * p +: 12] = 12'(p == 3);
          end
        end
        STYLE_COUPLED: begin
          // a disturbed pair that follows the reference, near 0 dB
          for (int p = 0; p < PAIRS; p++) begin
            beat.dist_re[12 * p +: 12] = 12'($signed(beat.ref_re) >>> p);
            beat.dist_im[12 * p +: 12] = 12'($signed(beat.ref_im) >>> p);
          end
        end
        default: ;
      endcase
      return beat;
    endfunction

    function void set_styles(bit mixed);
      for (int b = 0; b < BINS; b++) begin
        bin_style[b] = STYLE_RANDOM;
        if (mixed) begin
          case ($urandom_range(0, 15))
            0: bin_style[b] = STYLE_EXTREME;
            1: bin_style[b] = STYLE_SMALL;
            2: bin_style[b] = STYLE_COUPLED;
            default: ;
          endcase
        end
      end
    endfunction

    // A frame of bins first to last, with a gap in front of every beat
    function void queue_frame(logic [7:0] frame, int first = 0, int last = BINS - 1,
                              int gap_percent = 0);
      for (int b = first; b <= last; b++)
        queue_beat(make_beat(frame, b), random_gap(gap_percent));
    endfunction

    function int random_gap(int gap_percent);
      if (gap_percent == 0 || $urandom_range(1, 100) > gap_percent)
        return 0;
      return $urandom_range(1, 5);
    endfunction

    task wait_stream_idle();
      while (beat_queue.size() > 0 || sp_valid === 1'b1)
        @(negedge clk);
      repeat (MAX_LATENCY + 4) @(negedge clk);
    endtask

    task wait_cycles(int cycles);
      repeat (cycles) @(negedge clk);
    endtask

    // Idle beats load the tracked tag before a START
    task prime_tag(logic [7:0] frame);
      queue_beat(make_beat(frame, 500), 0);
      queue_beat(make_beat(frame, 501), 0);
      wait_stream_idle();
    endtask

    // MEASUREMENT CONTROL
    task start_measurement(int frames, int combinations, bit limit_type);
      write(REG_CONFIG, {15'b0, limit_type, 3'b0, 5'(combinations - 1), 1'b0, 7'(frames - 1)});
      command(CMD_LIMIT_LOADED);
      command(CMD_START);
      if (model.state != ARMED)
        fail("START was not taken");
      check_model_read(REG_STATUS);
    endtask

    task finish_measurement();
      wait_stream_idle();
      if (model.state == MEASURING) begin
        command(CMD_STOP);
        wait_cycles(40);
      end
      $display("measurement ended%s: rejects %0d tag, %0d repeat, %0d window; %0d zero reference; misses %0d %0d %0d %0d",
               model.done ? " with done" : "", model.tag_rejects, model.repeat_rejects,
               model.window_rejects, model.zero_ref_count, BINS - model.last_accepted[0],
               BINS - model.last_accepted[1], BINS - model.last_accepted[2], BINS - model.last_accepted[3]);
      check_status_registers();
    endtask

    // RESETS
    task core_reset(realtime length = 200.0);
      core_reset_length = length;
      -> core_reset_request;
      if (reset_spread) begin
        results_in_reset = model.pending;
        results_in_reset_until = $realtime + reset_delay_max;
      end
      model.core_reset();
      #(length);
      wait (rst_n === 1'b1);
    endtask

    task ring_reset(realtime length = 200.0);
      ring_reset_length = length;
      -> ring_reset_request;
      #(length);
      wait (ring_rst_n === 1'b1);
    endtask

    task both_resets(realtime length = 200.0);
      fork
        core_reset(length);
        ring_reset(length);
      join
    endtask

    task power_on();
      #3.1;
      both_resets(200.0 + 37.0 * $urandom_range(0, 3));
      repeat (3) @(posedge ring_clk);
      wait_cycles(8);
    endtask

    // WORKLOAD
    // Two frames per combination at full rate. The power window is the last
    // frame of combination 1, in which every macro must read and write, so
    // limit words are rewritten over the ring inside it.
    task test_workload();
      longint reads_start[MACRO_COUNT + 4];
      longint writes_start[MACRO_COUNT + 4];
      longint cycles;
      longint frame_cycles;
      int bin;

      set_styles(1);
      load_limits();
      prime_tag(8'd40);
      start_measurement(2, 3, 1'b0);
      window_tag = 44;
      window_combination = 1;
      for (int f = 0; f < 6; f++)
        queue_frame(8'(41 + f));

      wait (window_start > 0);
      for (int m = 0; m < macro_registered; m++) begin
        reads_start[m] = macro_reads[m];
        writes_start[m] = macro_writes[m];
      end
      wait_cycles(100);
      for (int i = 0; i < 4; i++) begin
        bin = $urandom_range(0, BINS - 1);
        write(REG_LIMIT + bin, random_limit());
      end
      wait (window_end > 0);
      if (macro_registered != MACRO_COUNT)
        fail($sformatf("%0d SRAM models registered, expected %0d", macro_registered, MACRO_COUNT));
      for (int m = 0; m < macro_registered; m++)
        if (macro_reads[m] == reads_start[m] || macro_writes[m] == writes_start[m])
          fail($sformatf("%s idle in the power window (%0d reads, %0d writes)", macro_name[m],
                         macro_reads[m] - reads_start[m], macro_writes[m] - writes_start[m]));

      finish_measurement();
      if (!model.done)
        fail("workload did not end with done");

      frame_cycles = 0;
      for (int f = 42; f <= 46; f++) begin
        cycles = frame_start_edge[f] - frame_start_edge[f - 1];
        if (cycles > frame_cycles)
          frame_cycles = cycles;
      end
      $display("FIGURE frame_cycles %0d", frame_cycles);
      $display("FIGURE result_latency_cycles %0d", latency_worst);
      $display("FIGURE power_window_start_ns %0d", longint'(window_start));
      $display("FIGURE power_window_end_ns %0d", longint'(window_end) + 1);
    endtask

    // FRAMES AND COMBINATIONS
    task test_frames();
      int deep[$];
      int chosen[$];
      int jump_tags[$];

      set_styles(1);
      load_limits();

      // 128 frames in one combination; the middle frames carry a few bins only,
      // and the tags wrap through 255
      deep = {0, 1, 2, 255, 256, 509, 510, 511};
      for (int i = 0; i < 8; i++)
        deep.push_back($urandom_range(3, 508));
      deep.sort();
      deep = deep.unique();
      foreach (deep[i])
        if (i < 4)
          bin_style[deep[i]] = STYLE_EXTREME;
      prime_tag(8'd200);
      start_measurement(128, 1, 1'b1);
      queue_frame(8'd201);
      for (int f = 1; f < 127; f++)
        foreach (deep[i])
          queue_beat(make_beat(8'(201 + f), deep[i]), 0);
      queue_frame(8'(201 + 127));
      finish_measurement();
      if (!model.done)
        fail("128-frame measurement did not end with done");

      // 24 combinations of one frame; most carry a subset of bins
      set_styles(1);
      prime_tag(8'd10);
      start_measurement(1, 24, 1'b0);
      for (int c = 0; c < 24; c++) begin
        if (c < 3 || c == 23) begin
          queue_frame(8'(11 + c), 0, BINS - 1, 5);
        end else begin
          chosen.delete();
          for (int i = 0; i < 40; i++)
            chosen.push_back($urandom_range(0, BINS - 1));
          chosen.sort();
          chosen = chosen.unique();
          foreach (chosen[i])
            queue_beat(make_beat(8'(11 + c), chosen[i]), random_gap(10));
        end
      end
      finish_measurement();
      if (!model.done)
        fail("24-combination measurement did not end with done");

      // Lost frames give jumps of 16 to 48 tags, one of them across the wrap.
      // The measurement begins 17 tags past the tracked tag.
      set_styles(1);
      prime_tag(8'd230);
      start_measurement(4, 24, 1'b1);
      jump_tags = {247, 248, 249, 250, 10, 11, 59, 60, 61, 62};
      foreach (jump_tags[i])
        queue_sparse_frame(8'(jump_tags[i]), 24);
      queue_frame(8'd86, 0, BINS - 1, 5);
      finish_measurement();
      if (!model.done)
        fail("measurement with lost frames did not end with done");
    endtask

    function void queue_sparse_frame(logic [7:0] frame, int count);
      int chosen[$];
      for (int i = 0; i < count; i++)
        chosen.push_back($urandom_range(0, BINS - 1));
      chosen.sort();
      chosen = chosen.unique();
      foreach (chosen[i])
        queue_beat(make_beat(frame, chosen[i]), random_gap(10));
    endfunction

    // REJECTED AND DISORDERED BEATS
    // Disturbances: 0 tag mismatch, 1 immediate repeat, 2 repeat of the bin
    // before, 3 late tag, 4 far tag, 5 lost beat, 6 the bin again later.
    int later_bin[$];

    function beat_t mismatched(beat_t beat);
      case ($urandom_range(0, 2))
        0: beat.dist_bin = beat.dist_bin ^ 9'(1 << $urandom_range(0, 8));
        1: beat.dist_frame = beat.dist_frame ^ 8'(1 << $urandom_range(0, 7));
        default: beat.ref_frame = beat.ref_frame + 8'd1;
      endcase
      return beat;
    endfunction

    function void queue_disturbed_frame(logic [7:0] frame, int first = 0, int last = BINS - 1,
                                        int rate = 6);
      beat_t beat;
      later_bin.delete();
      for (int b = first; b <= last; b++) begin
        beat = make_beat(frame, b);
        if ($urandom_range(1, 100) <= rate) begin
          case ($urandom_range(0, 6))
            0: queue_beat(mismatched(beat), random_gap(40));
            1: begin
              queue_beat(beat, random_gap(40));
              beat = make_beat(frame, b);
            end
            2: if (b > first)
              queue_beat(make_beat(frame, b - 1), random_gap(40));
            3: queue_beat(make_beat(frame - 8'($urandom_range(1, 3)), b), random_gap(40));
            4: queue_beat(make_beat(frame + 8'($urandom_range(128, 250)), b), random_gap(40));
            5: continue;
            default: later_bin.push_back(b);
          endcase
        end
        queue_beat(beat, random_gap(40));
        if (later_bin.size() > 0 && $urandom_range(0, 9) == 0)
          queue_beat(make_beat(frame, later_bin.pop_front()), random_gap(40));
      end
    endfunction

    // Frame boundary: 0 clean, 1 a stale beat of the old frame after the new
    // one opened, 2 the last beat of the old frame swapped with the first of
    // the new one, 3 the old frame's last beat sent twice
    function void queue_boundary(logic [7:0] old_frame, logic [7:0] new_frame, int kind);
      case (kind)
        1: begin
          queue_beat(make_beat(old_frame, 511), random_gap(50));
          queue_beat(make_beat(new_frame, 0), random_gap(50));
          queue_beat(make_beat(old_frame, 511), random_gap(50));
        end
        2: begin
          queue_beat(make_beat(new_frame, 0), random_gap(50));
          queue_beat(make_beat(old_frame, 511), random_gap(50));
        end
        3: begin
          queue_beat(make_beat(old_frame, 511), random_gap(50));
          queue_beat(make_beat(old_frame, 511), random_gap(50));
          queue_beat(make_beat(new_frame, 0), random_gap(50));
        end
        default: begin
          queue_beat(make_beat(old_frame, 511), random_gap(50));
          queue_beat(make_beat(new_frame, 0), random_gap(50));
        end
      endcase
    endfunction

    task disturbed_measurement(int frames, int combinations, logic [7:0] first_tag,
                               int skip_tag_a, int skip_tag_b, bit drop_last_bin);
      int tag;
      int kind;
      int count;
      count = frames * combinations;
      for (int f = 0; f < count; f++) begin
        tag = int'(first_tag) + f;
        if (tag == skip_tag_a || tag == skip_tag_b)
          continue;
        kind = $urandom_range(0, 3);
        queue_disturbed_frame(8'(tag), 1, (f == count - 1 && drop_last_bin) ? 509 : 510);
        if (f < count - 1)
          queue_boundary(8'(tag), 8'(tag + 1 + ((tag + 1 == skip_tag_a || tag + 1 == skip_tag_b) ? 1 : 0)),
                         kind);
        else if (!drop_last_bin)
          queue_beat(make_beat(8'(tag), 511), random_gap(50));
      end
    endtask

    task test_reject();
      beat_t beat;
      set_styles(1);
      load_limits();

      if (seed % 2 == 1) begin
        // tag restart before the first frame, and a start in mid-frame
        prime_tag(8'd10);
        start_measurement(2, 3, 1'b0);
        beat = make_beat(8'd11, 20);
        beat.dist_frame = 8'd12;
        queue_beat(beat, 0);
        beat = make_beat(8'd11, 21);
        beat.dist_bin = 9'd22;
        queue_beat(beat, 0);
        for (int b = 0; b < 48; b++)
          queue_beat(make_beat(8'd150, b), random_gap(30));
        queue_disturbed_frame(8'd151, 300, 510);
        queue_boundary(8'd151, 8'd152, 1);
        disturbed_measurement(2, 3, 8'd152, 154, -1, 1'b0);
        finish_measurement();

        // one frame per combination, every frame a last frame
        prime_tag(8'd240);
        start_measurement(1, 3, 1'b1);
        queue_beat(make_beat(8'd241, 0), 0);
        disturbed_measurement(1, 3, 8'd241, -1, -1, 1'b0);
        finish_measurement();
      end else begin
        // 128 frames, sparse middle frames with disturbances at the boundaries
        prime_tag(8'd90);
        start_measurement(128, 1, 1'b0);
        queue_disturbed_frame(8'd91, 0, 510, 10);
        for (int f = 1; f < 127; f++) begin
          queue_boundary(8'(90 + f), 8'(91 + f), $urandom_range(0, 3));
          for (int b = 1; b < 8; b++)
            queue_beat(make_beat(8'(91 + f), b * 64 - 1), random_gap(30));
          if (f == 60)
            f += 3;
        end
        queue_boundary(8'(90 + 127), 8'(91 + 127), 2);
        queue_disturbed_frame(8'(91 + 127), 1, 510, 10);
        queue_beat(make_beat(8'(91 + 127), 511), 0);
        finish_measurement();

        // a lost last frame, and a measurement that ends on a frame past the last
        prime_tag(8'd3);
        start_measurement(2, 4, 1'b1);
        queue_beat(make_beat(8'd4, 0), 0);
        disturbed_measurement(2, 4, 8'd4, 7, 9, 1'b1);
        for (int b = 0; b < 8; b++)
          queue_beat(make_beat(8'd12, b), 0);
        finish_measurement();
        if (!model.done)
          fail("measurement did not end at the frame past its last");
      end
    endtask

    // ZERO BINS
    task test_zero();
      set_styles(0);
      load_limits();
      prime_tag(8'd60);
      start_measurement(2, 2, 1'b0);
      for (int f = 0; f < 4; f++) begin
        for (int b = 0; b < 16; b++)
          bin_style[b] = STYLE_ZERO_REF;
        for (int b = 16; b < 32; b++)
          bin_style[b] = STYLE_ZERO_DIST;
        for (int b = 32; b < 48; b++)
          bin_style[b] = (f == 0 || f == 2) ? STYLE_ZERO_REF : STYLE_RANDOM;
        for (int b = 48; b < 64; b++)
          bin_style[b] = (f < 2) ? STYLE_ZERO_DIST : STYLE_RANDOM;
        for (int b = 64; b < 80; b++)
          bin_style[b] = (f < 2) ? STYLE_RANDOM : STYLE_ZERO_REF;
        queue_frame(8'(61 + f), 0, BINS - 1, 10);
      end
      finish_measurement();
      if (model.zero_ref_count == 0)
        fail("no zero reference bin reached a result");

      // After a core reset the tracked tag is unloaded, so the first frame only
      // loads it. Every power sum is zero, so every worst margin reads +32767.
      core_reset(200.0);
      for (int b = 0; b < BINS; b++)
        bin_style[b] = STYLE_ZERO_DIST;
      start_measurement(1, 2, 1'b0);
      for (int f = 5; f < 8; f++)
        queue_sparse_frame(8'(f), 32);
      finish_measurement();
    endtask

    // RING ACCESS AND REGISTERS
    task ring_passthrough(logic [7:0] node, logic [7:0] command_byte, int address, int length);
      logic [7:0] bytes[$];
      ring_reply_t reply;
      frame_bytes(bytes, node, command_byte, address, 32'($urandom), length);
      ring_frame(bytes, reply);
      ring_gap(4);
      if (!reply.complete)
        fail("frame for another node lost");
    endtask

    task expect_refused_write(int address, logic [31:0] data);
      bit done;
      reg_write(address, data, done);
      if (done)
        fail($sformatf("write of %04h carried out, expected refused", address));
    endtask

    task test_ring();
      logic [31:0] data;
      bit done;
      int unmapped[$];
      logic [7:0] bytes[$];
      ring_reply_t reply;

      ring_gap_cycles = 12;

      // reset values
      check_read(REG_ID, ID_VALUE);
      check_status_registers();
      check_model_read(REG_COMMAND);

      // configuration readback, unused bits read zero
      write(REG_CONFIG, 32'hFFFF_FFFF);
      check_model_read(REG_CONFIG);
      write(REG_CONFIG, 32'h0001_0A05);
      check_model_read(REG_CONFIG);

      // read-only and unmapped addresses
      write(REG_ID, 32'h1234_5678);
      write(REG_STATUS, 32'hFFFF_FFFF);
      write(REG_TAG_REJECTS, 32'h0000_1234);
      write(REG_LAST_MISSES + 3, 32'h0000_0123);
      write(REG_WORST + 1, 32'h8000_0001);
      check_read(REG_ID, ID_VALUE);
      check_status_registers();
      unmapped = {'h0009, 'h000F, 'h0014, 'h001F, 'h0038, 'h01FF, 'h0400, 'h8200, 'h8201, 'hFFFF};
      foreach (unmapped[i])
        check_read(unmapped[i], 32'h0);

      // limit table loading over the ring and its readback
      ring_gap_cycles = 1;
      load_limits();
      ring_gap_cycles = 12;
      check_limit_table();
      write('h8201, 32'h5A5A_5A5A);
      write('h0401, 32'h5A5A_5A5A);
      check_model_read(REG_LIMIT + 1);

      // frames that pass unchanged and are not executed
      ring_passthrough(8'h2B, COMMAND_WRITE, REG_CONFIG, 9);
      ring_passthrough(8'h00, COMMAND_READ, REG_ID, 9);
      ring_passthrough(8'hAA, COMMAND_WRITE, REG_LIMIT + 2, 12);
      ring_passthrough(NODE_ADDRESS, 8'h03, REG_CONFIG, 9);
      ring_passthrough(NODE_ADDRESS, 8'h00, REG_CONFIG, 9);
      ring_passthrough(NODE_ADDRESS, 8'h82, REG_CONFIG, 9);
      ring_passthrough(NODE_ADDRESS, COMMAND_READ, REG_ID, 3);
      ring_passthrough(NODE_ADDRESS, COMMAND_WRITE, REG_CONFIG, 7);
      ring_passthrough(NODE_ADDRESS, COMMAND_WRITE, REG_LIMIT + 3, 7);
      ring_passthrough(8'h2A, 8'h2A, 'h2A2A, 2);
      check_model_read(REG_CONFIG);
      check_model_read(REG_LIMIT + 3);

      // a long frame: bytes after the ninth pass unchanged
      frame_bytes(bytes, NODE_ADDRESS, COMMAND_READ, REG_ID, 32'h0, 13);
      ring_frame(bytes, reply);
      ring_gap(12);
      if (!reply.done || reply.data !== ID_VALUE)
        fail($sformatf("long read frame gave status %02h data %08h", reply.status, reply.data));

      // back-to-back nine-byte frames with one idle cycle are past the
      // pending bound, so none is refused
      ring_gap_cycles = 1;
      for (int i = 0; i < 6; i++) begin
        reg_read(REG_LIMIT + i, data, done, 1);
        if (!done || data !== model.limit_word[i])
          fail($sformatf("back-to-back read of limit word %0d: done %0b data %08h", i, done, data));
      end
      ring_gap_cycles = 12;

      check_short_frames();
      check_pending_gap();

      // refused START: C above 24
      command(CMD_LIMIT_LOADED);
      write(REG_CONFIG, 32'h0000_1801);
      command(CMD_START);
      check_model_read(REG_STATUS);
      command(32'h0);
      check_model_read(REG_STATUS);

      // busy: configuration write refused, START and BIST_START refused, STOP ends
      prime_tag(8'd77);
      start_measurement(2, 1, 1'b0);
      expect_refused_write(REG_CONFIG, 32'h0000_0003);
      command(CMD_START);
      command(CMD_BIST_START);
      check_status_registers();
      command(CMD_STOP);
      check_status_registers();
      command(CMD_STOP);
      command(32'h0);
      check_status_registers();
      start_measurement(1, 1, 1'b1);
      check_status_registers();

      // a measurement after a START that was refused
      queue_frame(8'd78);
      finish_measurement();

      // accesses while the core is in reset are refused
      fork
        core_reset(3000.0);
        begin
          #600.0;
          reg_read(REG_ID, data, done, 1);
          if (done)
            fail("read carried out while the core was in reset");
          reg_write(REG_LIMIT + 9, 32'h0BAD_0BAD, done, 1);
          if (done)
            fail("limit write carried out while the core was in reset");
        end
      join
      wait_cycles(20);
      check_model_read(REG_LIMIT + 9);
      check_status_registers();
    endtask

    // MEMORY BIST
    task run_bist(output logic [11:0] flags, output longint cycles);
      logic [31:0] data;
      bit done;
      longint begin_edge;
      command(CMD_BIST_START);
      begin_edge = edge_count;
      bist_quiet = 1'b1;
      queue_beat(make_beat(8'd1, 1), 0);
      wait_cycles(4000);
      bist_quiet = 1'b0;
      flags = '0;
      data = '0;
      for (int i = 0; i < 100 && !data[ST_BIST_DONE]; i++)
        reg_read(REG_STATUS, data, done);
      cycles = edge_count - begin_edge;
      if (!data[ST_BIST_DONE])
        fail("BIST did not finish");
      reg_read(REG_BIST_FAIL, data, done);
      flags = data[11:0];
      model.bist_finished(flags);
      wait_stream_idle();
    endtask

    task test_bist();
      logic [11:0] flags;
      longint cycles;
      string part;
      int stuck_flag;
      bit done;
      logic [31:0] data;

      if ($value$plusargs("stuck=%s", part)) begin
        stuck_flag = -1;
        void'($value$plusargs("stuck_flag=%d", stuck_flag));
        for (int m = 0; m < macro_registered; m++)
          if (contains(macro_name[m], part))
            $display("stuck bit in %s", macro_name[m]);
        run_bist(flags, cycles);
        if (stuck_flag < 0 || flags !== 12'(1 << stuck_flag))
          fail($sformatf("BIST flags %03h with a stuck bit at flag %0d", flags, stuck_flag));
        check_model_read(REG_STATUS);
        return;
      end

      // table loaded, then BIST; writes and the START are refused while it runs
      load_limits();
      command(CMD_LIMIT_LOADED);
      check_model_read(REG_STATUS);
      fork
        run_bist(flags, cycles);
        begin
          #2000.0;
          expect_refused_write(REG_LIMIT + 5, 32'h1111_2222);
          reg_read(REG_LIMIT + 5, data, done);
          if (done)
            fail("limit read carried out while BIST ran");
          command(CMD_START);
          write(REG_CONFIG, 32'h0000_0101);
        end
      join
      $display("BIST took about %0d cycles", cycles);
      if (flags !== 12'h0)
        fail($sformatf("BIST failed on good macros: %03h", flags));
      check_status_registers();

      // the march leaves the table cleared, and START stays refused until reloaded
      for (int b = 0; b < BINS; b += 37) begin
        model.limit_word[b] = '0;
        check_model_read(REG_LIMIT + b);
      end
      command(CMD_START);
      check_status_registers();

      load_limits();
      prime_tag(8'd33);
      start_measurement(2, 1, 1'b0);
      queue_frame(8'd34);
      queue_frame(8'd35);
      finish_measurement();
    endtask

    // BIST_START AT THE END OF A MARCH
    // A BIST_START taken in the first idle cycle after a march must start a
    // whole new march. Ring bytes come on a 50 ns grid, so one ring_clk phase
    // is stretched to put byte 7 of the command at the target time.
    task bist_command_at(realtime target, output realtime placed);
      realtime edge_time;

      // byte 0 is taken two ring_clk edges after this one, byte 7 seven later
      do
        @(posedge ring_clk);
      while ($realtime + 9.0 * ring_period_ns <= target);
      edge_time = $realtime;
      #1.0;
      ring_stretch = target - edge_time - 8.0 * ring_period_ns;
      command(CMD_BIST_START);
      placed = ring_time_at[int'(ring_tx_edges[7] % RING_DEPTH)];
      if (placed - target > 0.01 || target - placed > 0.01)
        fail($sformatf("BIST_START byte 7 at %t, aimed at %t", placed, target));
    endtask

    // Each try puts the command a whole or half number of core cycles after
    // the one that began the running march, so that the core takes it in one
    // chosen cycle around the march's end. The tries sweep from 4 cycles
    // before to 4 after the end seen at sp_ready.
    task test_bist_restart();
      realtime period;
      realtime anchor;
      realtime placed;
      realtime target;
      bit running;
      int restarted;
      int ignored;
      logic [31:0] data;
      bit done;

      @(posedge clk);
      period = $realtime;
      @(posedge clk);
      period = $realtime - period;

      march_check = 1'b1;
      command(CMD_BIST_START);
      anchor = ring_time_at[int'(ring_tx_edges[7] % RING_DEPTH)];
      wait (march_count == 1);
      $display("one march holds sp_ready low for %0d cycles", march_cycles);

      running = 1'b0;
      restarted = 0;
      ignored = 0;
      for (int step = -8; step <= 8; step++) begin
        if (!running) begin
          command(CMD_BIST_START);
          anchor = ring_time_at[int'(ring_tx_edges[7] % RING_DEPTH)];
        end
        target = anchor + (real'(march_cycles) + 0.5 * step) * period;
        bist_command_at(target, placed);
        wait_cycles(250);
        running = march_low > 100;
        if (running) begin
          restarted++;
          anchor = placed;
        end else begin
          ignored++;
        end
      end
      do
        @(negedge clk);
      while (sp_ready !== 1'b1);
      march_check = 1'b0;
      $display("BIST_START around the end of a march: %0d started a new one, %0d came before the end",
               restarted, ignored);
      if (restarted == 0 || ignored == 0)
        fail("the BIST_START sweep did not cross the end of a march");

      reg_read(REG_BIST_FAIL, data, done);
      model.bist_finished(data[11:0]);
      if (data[11:0] !== 12'h0)
        fail($sformatf("BIST failed on good macros: %03h", data[11:0]));
      check_status_registers();
    endtask

    // ARMING CYCLES
    // The model arms from the edge at which the core takes START, found from
    // the ring_clk edge that issues it.
    longint start_take_edge = -1;

    task start_at_take();
      logic [7:0] bytes[$];
      ring_reply_t reply;
      start_take_edge = -1;
      frame_bytes(bytes, NODE_ADDRESS, COMMAND_WRITE, REG_COMMAND, CMD_START);
      ring_tx_edges.delete();
      fork
        ring_frame(bytes, reply);
        begin
          wait (ring_tx_edges.size() >= 8);
          wait (phase_edge >= ring_tx_edges[7]);
          start_take_edge = take_edge_of(ring_tx_edges[7]);
          wait (edge_count >= start_take_edge);
          @(negedge clk);
          model.command(CMD_START, start_take_edge);
        end
      join
      ring_gap(ring_gap_cycles);
      if (!reply.done || model.state == IDLE)
        fail($sformatf("START not taken: status %02h", reply.status));
    endtask

    // The first beat of a new frame lands before, in or after the arming
    // cycles. In them it only loads the tracked tag, so the measurement then
    // begins on the frame after.
    task check_arming();
      logic [7:0] tag;
      int on_first;
      int on_second;
      int offset;
      bit offset_seen[64];
      string line;

      write(REG_CONFIG, 32'h0000_0100);
      command(CMD_LIMIT_LOADED);
      tag = 8'd120;
      on_first = 0;
      on_second = 0;
      foreach (offset_seen[i])
        offset_seen[i] = 1'b0;
      for (int trial = 0; trial < 24; trial++) begin
        prime_tag(tag);
        ring_gap(trial % 4);
        start_take_edge = -1;
        fork
          start_at_take();
          begin
            wait (start_take_edge >= 0 && edge_count >= start_take_edge);
            repeat (26 + trial % 12) @(negedge clk);
            for (int b = 0; b < 8; b++)
              queue_beat(make_beat(tag + 8'd1, b), 0);
            for (int b = 0; b < 8; b++)
              queue_beat(make_beat(tag + 8'd2, b), 0);
            queue_beat(make_beat(tag + 8'd3, 0), 0);
          end
        join
        wait_stream_idle();
        offset = int'(frame_start_edge[tag + 8'd1] - start_take_edge);
        if (offset >= 0 && offset < 64)
          offset_seen[offset] = 1'b1;
        if (model.begin_tag == tag + 8'd1)
          on_first++;
        else if (model.begin_tag == tag + 8'd2)
          on_second++;
        else
          fail($sformatf("measurement began on tag %0d, the first frame was %0d", model.begin_tag,
                         tag + 8'd1));
        if (model.state == MEASURING)
          command(CMD_STOP);
        check_model_read(REG_STATUS);
        tag += 8'd4;
      end

      // the first frame must have come at the last arming cycle and at the first armed one
      line = "";
      foreach (offset_seen[i])
        if (offset_seen[i])
          line = {line, $sformatf(" %0d", i)};
      $display("arming: %0d starts began on the first frame, %0d on the frame after; first frame taken at edges%s after START",
               on_first, on_second, line);
      if (!offset_seen[ARMING_CYCLES] || !offset_seen[ARMING_CYCLES + 1])
        fail("the first frame never came at both edges around the end of the arming cycles");
    endtask

    // TRACKED TAG AND STATUS COMBINATION
    task check_tracked_tag();
      // ended by bin 511: its tag is tracked, so the same tag does not begin
      prime_tag(8'd50);
      start_measurement(1, 1, 1'b0);
      for (int b = 500; b < BINS; b++)
        queue_beat(make_beat(8'd51, b), 0);
      finish_measurement();
      if (!model.done)
        fail("measurement did not end at bin 511");
      start_measurement(1, 3, 1'b1);
      for (int b = 0; b < 8; b++)
        queue_beat(make_beat(8'd51, b), 0);
      for (int b = 0; b < 8; b++)
        queue_beat(make_beat(8'd52, b), 0);
      for (int b = 0; b < 8; b++)
        queue_beat(make_beat(8'd53, b), 0);
      wait_stream_idle();
      check_model_read(REG_STATUS);

      // ended by a frame past the last: that beat loads no tag
      for (int b = 0; b < 4; b++)
        queue_beat(make_beat(8'd54, b), 0);
      queue_beat(make_beat(8'd55, 0), 0);
      finish_measurement();
      if (!model.done)
        fail("measurement did not end at the frame past its last");
      start_measurement(2, 2, 1'b0);
      for (int b = 1; b < 8; b++)
        queue_beat(make_beat(8'd55, b), 0);
      for (int b = 0; b < 8; b++)
        queue_beat(make_beat(8'd56, b), 0);
      for (int b = 0; b < 8; b++)
        queue_beat(make_beat(8'd57, b), 0);
      wait_stream_idle();
      check_model_read(REG_STATUS);

      // stopped: the current tag is tracked
      finish_measurement();
      start_measurement(1, 1, 1'b0);
      for (int b = 10; b < 18; b++)
        queue_beat(make_beat(8'd57, b), 0);
      for (int b = 0; b < 8; b++)
        queue_beat(make_beat(8'd58, b), 0);
      finish_measurement();
      if (model.begin_tag != 8'd58)
        fail($sformatf("measurement after STOP began on tag %0d", model.begin_tag));

      core_reset(200.0);
      wait_cycles(8);
      check_model_read(REG_STATUS);
    endtask

    // BIST FLAGS
    // Needs a stuck macro, so that the flags have something to clear.
    task check_bist_flags();
      logic [11:0] flags;
      logic [11:0] expected_flags;
      logic [31:0] data;
      bit done;
      longint first_cycles;
      longint cycles;
      longint begin_edge;
      int stuck_flag;

      stuck_flag = -1;
      void'($value$plusargs("stuck_flag=%d", stuck_flag));
      if (stuck_flag < 0) begin
        fail("the BIST flag check needs +stuck and +stuck_flag");
        return;
      end
      expected_flags = 12'(1 << stuck_flag);
      run_bist(flags, first_cycles);
      if (flags !== expected_flags)
        fail($sformatf("BIST flags %03h, expected %03h", flags, expected_flags));
      check_status_registers();

      // accepted: done and every flag clear until a read differs
      command(CMD_BIST_START);
      begin_edge = edge_count;
      bist_quiet = 1'b1;
      check_model_read(REG_STATUS);
      check_model_read(REG_BIST_FAIL);
      // The stuck word is read at about cycle 700 of the march, so its flag
      // is set again by now and the model takes it.
      wait_cycles(1000);
      check_read(REG_BIST_FAIL, {20'b0, expected_flags});
      model.bist_flags = expected_flags;

      // limit accesses refused while BIST runs set limit_refused
      command(32'h0);
      reg_read(REG_LIMIT + 5, data, done, 1);
      if (done)
        fail("limit read carried out while BIST ran");
      check_model_read(REG_STATUS);
      command(32'h0);
      expect_refused_write(REG_LIMIT + 6, 32'h1234_5678);
      check_model_read(REG_STATUS);
      command(32'h0);
      command(CMD_LIMIT_LOADED);
      check_model_read(REG_STATUS);

      // a second BIST_START while it runs neither restarts it nor clears a flag
      command(CMD_BIST_START);
      check_model_read(REG_STATUS);
      check_model_read(REG_BIST_FAIL);
      bist_quiet = 1'b0;
      data = '0;
      for (int i = 0; i < 100 && !data[ST_BIST_DONE]; i++)
        reg_read(REG_STATUS, data, done);
      cycles = edge_count - begin_edge;
      reg_read(REG_BIST_FAIL, data, done);
      model.bist_finished(data[11:0]);
      $display("BIST took about %0d cycles, with a second BIST_START in its run %0d", first_cycles, cycles);
      if (data[11:0] !== expected_flags)
        fail($sformatf("BIST flags %03h after a second BIST_START, expected %03h", data[11:0], expected_flags));
      if (cycles > first_cycles + 500 || cycles < first_cycles - 500)
        fail("a BIST_START while BIST ran changed the length of the march");
      check_status_registers();

      // refused while busy: done and flags stay
      write(REG_CONFIG, 32'h0000_0100);
      command(CMD_LIMIT_LOADED);
      command(CMD_START);
      command(CMD_BIST_START);
      check_status_registers();
      command(CMD_STOP);
      check_status_registers();
    endtask

    // COMMANDS AT A CHOSEN EDGE
    // The model takes the command lead edges before the core takes it. A
    // START needs a lead of 2, because a beat reaches the measurement state
    // two edges after it is taken and the core judges START on that state.
    task command_at_take(logic [31:0] bits, int lead, output longint take);
      logic [7:0] bytes[$];
      ring_reply_t reply;
      longint core_take;
      frame_bytes(bytes, NODE_ADDRESS, COMMAND_WRITE, REG_COMMAND, bits);
      ring_tx_edges.delete();
      core_take = -1;
      fork
        ring_frame(bytes, reply);
        begin
          wait (ring_tx_edges.size() >= 8);
          wait (phase_edge >= ring_tx_edges[7]);
          core_take = take_edge_of(ring_tx_edges[7]);
          wait (edge_count >= core_take - lead);
          @(negedge clk);
          model.command(bits, core_take);
        end
      join
      take = core_take;
      ring_gap(ring_gap_cycles);
      if (!reply.done)
        fail($sformatf("COMMAND %08h gave status %02h", bits, reply.status));
    endtask

    // The ring_clk edge that issues the command is placed at a chosen time by
    // stretching one ring_clk phase, so that the core takes it at one chosen
    // clk edge.
    task command_at_time(logic [31:0] bits, int lead, realtime target, output longint take);
      realtime edge_time;
      do
        @(posedge ring_clk);
      while ($realtime + 9.0 * ring_period_ns <= target);
      edge_time = $realtime;
      #1.0;
      ring_stretch = target - edge_time - 8.0 * ring_period_ns;
      command_at_take(bits, lead, take);
    endtask

    // STOP AT THE LAST BEAT
    // The last beat of a measurement is taken at a known edge and the STOP
    // is placed from three edges before it to two after. An earlier STOP
    // drops the beat, one at the same edge lets its result out without done,
    // and a later one finds the core idle.
    task check_stop_at_end();
      realtime period;
      logic [7:0] tag;
      longint taken_before;
      longint first_edge;
      realtime first_time;
      longint end_edge;
      longint take;
      int dropped;
      int undone;
      int ended;

      @(posedge clk);
      period = $realtime;
      @(posedge clk);
      period = $realtime - period;
      dropped = 0;
      undone = 0;
      ended = 0;
      for (int step = -3; step <= 2; step++) begin
        tag = 8'(140 + 4 * step);
        prime_tag(tag);
        start_measurement(1, 1, 1'b0);
        taken_before = beats_taken;
        for (int b = BINS - 64; b < BINS; b++)
          queue_beat(make_beat(tag + 8'd1, b), 0);
        wait (beats_taken > taken_before);
        @(negedge clk);
        first_edge = last_taken_edge;
        first_time = clk_rise_time;

        // bin 511 is taken 63 beats after the first, at full rate
        end_edge = first_edge + 2 * 63;
        command_at_time(CMD_STOP, 0, first_time + (real'(end_edge + step - first_edge) - 2.5) * period, take);
        wait_stream_idle();
        if (last_taken_edge != end_edge)
          fail($sformatf("last beat taken at edge %0d, expected %0d", last_taken_edge, end_edge));
        if (take - end_edge != step)
          fail($sformatf("STOP taken %0d edges from the last beat, aimed at %0d", take - end_edge, step));
        if (model.done)
          ended++;
        else if (model.last_accepted[0] == 64)
          undone++;
        else
          dropped++;
        check_model_read(REG_STATUS);
        check_model_read(REG_LAST_MISSES);
      end
      $display("STOP around the last beat: %0d dropped it, %0d let it through without done, %0d came after done",
               dropped, undone, ended);
      if (dropped != 3 || undone != 1 || ended != 2)
        fail("the STOPs around the last beat did not split at its edge");
    endtask

    // READS OF A COUNTER THAT COUNTS
    // TAG_REJECTS is read while tag mismatches arrive at full rate. The core
    // takes each read at one edge inside its frame, so the value lies between
    // the model's counts at the start and the end of the frame, and never falls.
    task check_counting_read();
      logic [31:0] data;
      bit done;
      int count_before;
      int previous;
      int moving;

      prime_tag(8'd180);
      start_measurement(2, 1, 1'b0);
      queue_beat(make_beat(8'd181, 0), 0);
      for (int i = 0; i < 1500; i++)
        queue_beat(mismatched(make_beat(8'd181, 1 + i % 500)), 0);
      wait (model.tag_rejects > 0);
      previous = 0;
      moving = 0;
      for (int i = 0; i < 8; i++) begin
        count_before = model.tag_rejects;
        reg_read(REG_TAG_REJECTS, data, done);
        if (done && (int'(data) < count_before || int'(data) > model.tag_rejects || int'(data) < previous))
          fail($sformatf("TAG_REJECTS read %0d while counting from %0d to %0d, after a read of %0d",
                         data, count_before, model.tag_rejects, previous));
        if (model.tag_rejects > count_before)
          moving++;
        previous = int'(data);
      end
      if (moving != 8)
        fail($sformatf("only %0d of 8 TAG_REJECTS reads came while it counted", moving));
      finish_measurement();
    endtask

    task test_points();
      set_styles(1);
      load_limits();
      write(REG_LIMIT + 77, model.limit_word[77] | 32'h8);
      check_tracked_tag();
      check_arming();
      check_stop_at_end();
      check_counting_read();
      check_bist_flags();
    endtask

    // COMMAND COMBINATIONS
    // Each state is entered from a core reset, so the flags before the write
    // are known. In the busy states a refused CONFIG write first sets
    // cfg_refused, which no command sets, so every write shows whether it
    // clears the sticky flags.
    localparam int COMMAND_STATES = 5;

    task enter_command_state(int state, bit preset, logic [7:0] tag);
      bist_quiet = 1'b0;
      core_reset(200.0);
      wait_cycles(4);

      if (state == 4) begin
        command(CMD_BIST_START);
        bist_quiet = 1'b1;
        if (preset) begin
          command(CMD_LIMIT_LOADED);
          command(CMD_START);
        end
        return;
      end

      if (state == 0 && preset)
        command(CMD_START);
      if (state == 1 && preset) begin
        write(REG_CONFIG, 32'h0000_1800);
        command(CMD_START);
      end
      if (state >= 1) begin
        write(REG_CONFIG, 32'h0000_0001);
        command(CMD_LIMIT_LOADED);
      end
      if (state >= 2) begin
        if (state == 3)
          prime_tag(tag);
        command(CMD_START);
        if (state == 3) begin
          queue_beat(make_beat(tag + 8'd1, 0), 0);
          wait_stream_idle();
        end
        expect_refused_write(REG_CONFIG, 32'h0000_0100);
        if (preset) begin
          command(CMD_START);
          command(CMD_BIST_START);
        end
      end
    endtask

    task test_command();
      string names[COMMAND_STATES];
      run_state_t expected_state[COMMAND_STATES];
      logic [31:0] data;
      bit done;
      string line;

      names = '{"idle, limit_loaded clear", "idle, limit_loaded set", "armed", "measuring", "BIST running"};
      expected_state = '{IDLE, IDLE, ARMED, MEASURING, IDLE};
      set_styles(0);
      for (int state = 0; state < COMMAND_STATES; state++) begin
        line = "";
        for (int bits = 0; bits < 16; bits++) begin
          enter_command_state(state, bits == 0, 8'(10 + 4 * bits));
          if (model.state != expected_state[state] || model.bist_busy != (state == 4)
              || model.limit_loaded != (state >= 1 && state <= 3))
            fail($sformatf("the state %s was not reached for COMMAND %1h", names[state], bits));
          command(32'(bits));
          reg_read(REG_STATUS, data, done);
          if (done && ((data ^ model.status_word()) & model.status_mask()) != 0)
            fail($sformatf("STATUS reads %08h after COMMAND %1h in the state %s, expected %08h",
                           data, bits, names[state], model.status_word()));
          line = {line, $sformatf(" %1h:%03h", bits, data[10:0])};
        end
        $display("COMMAND in the state %s, STATUS bits 10:0 after each:%s", names[state], line);
      end

      bist_quiet = 1'b0;
      core_reset(200.0);
      wait_cycles(8);
      check_status_registers();
    endtask

    // SHORT READ FRAMES
    // Every data byte that a read frame holds carries the read data, since
    // at the rated clocks the answer is always there for byte 4.
    task check_short_frames();
      logic [7:0] bytes[$];
      ring_reply_t reply;
      logic [31:0] expected;
      logic [31:0] data;
      int addresses[$];

      addresses = {REG_ID, REG_CONFIG, REG_STATUS, REG_LIMIT + 7, REG_LIMIT + 300};
      for (int length = 4; length <= 8; length++)
        foreach (addresses[i]) begin
          expected = model.read_register(addresses[i]);
          frame_bytes(bytes, NODE_ADDRESS, COMMAND_READ, addresses[i], ~expected, length);
          ring_frame(bytes, reply);
          ring_gap(12);
          if (!reply.complete)
            fail($sformatf("%0d-byte read of %04h lost on the ring", length, addresses[i]));
          for (int b = 4; b < length; b++)
            if (reply.data[8 * (7 - b) +: 8] !== expected[8 * (7 - b) +: 8])
              fail($sformatf("%0d-byte read of %04h: byte %0d is %02h, expected %02h", length,
                             addresses[i], b, reply.data[8 * (7 - b) +: 8], expected[8 * (7 - b) +: 8]));
        end
      check_status_registers();

      // eight bytes carry out a write, seven do not
      data = 32'h0001_0302;
      frame_bytes(bytes, NODE_ADDRESS, COMMAND_WRITE, REG_CONFIG, data, 8);
      ring_frame(bytes, reply);
      ring_gap(12);
      model.write_register(REG_CONFIG, data);
      check_model_read(REG_CONFIG);
      frame_bytes(bytes, NODE_ADDRESS, COMMAND_WRITE, REG_CONFIG, 32'h0000_0505, 7);
      ring_frame(bytes, reply);
      ring_gap(12);
      check_model_read(REG_CONFIG);
      data = random_limit();
      frame_bytes(bytes, NODE_ADDRESS, COMMAND_WRITE, REG_LIMIT + 301, data, 8);
      ring_frame(bytes, reply);
      ring_gap(12);
      model.limit_word[301] = data;
      check_model_read(REG_LIMIT + 301);
    endtask

    // PENDING REQUESTS
    // A short first frame followed by a second after a chosen idle run. The
    // gap counts ring_clk cycles from the byte that issued the first request
    // to byte 2 of the second frame.
    function void frame_reply(logic [7:0] bytes[$], longint edges[$], int first,
                              output ring_reply_t reply);
      int index;
      logic [31:0] read_data;
      reply.complete = 1'b1;
      reply.done = 1'b0;
      reply.status = '0;
      reply.unchanged = 1'b1;
      read_data = '0;
      for (int i = 0; i < bytes.size(); i++) begin
        index = int'((edges[first + i] + RING_DELAY) % RING_DEPTH);
        if (ring_out_valid_at[index] !== 1'b1)
          reply.complete = 1'b0;
        if (i >= 4 && i <= 7) begin
          read_data[8 * (7 - i) +: 8] = ring_out_data_at[index];
          if (ring_out_data_at[index] !== bytes[i])
            reply.unchanged = 1'b0;
        end
        if (i == 8)
          reply.status = ring_out_data_at[index];
      end
      reply.data = read_data;
      reply.done = reply.complete && bytes.size() >= 9 && reply.status == 8'h01;
    endfunction

    task ring_pair(input logic [7:0] first[$], input int idle, input logic [7:0] second[$],
                   output ring_reply_t first_reply, output ring_reply_t second_reply,
                   output int gap, output realtime phase);
      longint edges[$];
      int issue;
      ring_tx_edges.delete();
      foreach (first[i])
        ring_tx_queue.push_back({1'b1, first[i]});
      repeat (idle)
        ring_tx_queue.push_back({1'b0, 8'($urandom)});
      foreach (second[i])
        ring_tx_queue.push_back({1'b1, second[i]});
      ring_tx_queue.push_back({1'b0, 8'($urandom)});
      do
        @(negedge ring_clk);
      while (ring_tx_queue.size() > 0);
      @(negedge ring_clk);
      edges = ring_tx_edges;
      gap = -1;
      phase = 0;
      first_reply.complete = 1'b0;
      second_reply.complete = 1'b0;
      if (edges.size() != first.size() + second.size()) begin
        fail("frame pair lost on the ring");
        return;
      end
      while (ring_edge < edges[edges.size() - 1] + RING_DELAY)
        @(negedge ring_clk);
      frame_reply(first, edges, 0, first_reply);
      frame_reply(second, edges, first.size(), second_reply);
      issue = (first[1] == COMMAND_READ) ? 3 : 7;
      gap = int'(edges[first.size() + 2] - edges[issue]);
      phase = ring_phase_at[int'(edges[issue] % RING_DEPTH)];
    endtask

    localparam int GAPS = 12;
    localparam int PHASE_BINS = 4;

    // Waits for the ring_clk rise after which a frame, pushed at once, has its
    // byte at the given position taken in the chosen quarter of a clk period.
    // Each ring_clk cycle moves the phase by about a quarter period.
    task wait_ring_phase(int position, int phase_bin);
      realtime at;
      realtime phase;
      for (int i = 0; i < 8; i++) begin
        @(posedge ring_clk);
        at = $realtime + ring_period_ns * (1 + position) - clk_rise_time;
        phase = at - period_ns * $floor(at / period_ns);
        if (int'($floor(phase * PHASE_BINS / period_ns)) % PHASE_BINS == phase_bin)
          return;
      end
    endtask

    task check_pending_gap();
      string names[4];
      logic [7:0] first[$];
      logic [7:0] second[$];
      ring_reply_t first_reply;
      ring_reply_t second_reply;
      logic [31:0] first_data;
      logic [31:0] second_data;
      logic [31:0] expected;
      int first_bin;
      int second_bin;
      int second_kind;
      int second_address;
      int gap;
      int bound;
      int never_from;
      realtime phase;
      string line;
      int trials[4][GAPS];
      int refused[4][GAPS];
      int phases[4][GAPS][PHASE_BINS];

      names = '{"register read", "register write", "limit read", "limit write"};
      foreach (trials[k, g]) begin
        trials[k][g] = 0;
        refused[k][g] = 0;
        for (int p = 0; p < PHASE_BINS; p++)
          phases[k][g][p] = 0;
      end
      command(32'h0);

      for (int round = 0; round < 16; round++)
        for (int kind = 0; kind < 4; kind++)
          for (int idle = 1; idle <= 7; idle++) begin
            first_bin = 400 + (round * 28 + kind * 7 + idle) % 100;
            second_bin = 300 + (round * 7 + idle) % 100;
            case (kind)
              0: frame_bytes(first, NODE_ADDRESS, COMMAND_READ, REG_ID, 32'($urandom), 4);
              1: begin
                first_data = {15'b0, 1'($urandom), 3'b0, 5'($urandom_range(0, 23)), 1'b0, 7'($urandom)};
                frame_bytes(first, NODE_ADDRESS, COMMAND_WRITE, REG_CONFIG, first_data, 8);
              end
              2: frame_bytes(first, NODE_ADDRESS, COMMAND_READ, REG_LIMIT + first_bin, 32'($urandom), 4);
              default: begin
                first_data = random_limit();
                frame_bytes(first, NODE_ADDRESS, COMMAND_WRITE, REG_LIMIT + first_bin, first_data, 8);
              end
            endcase

            // second: read CONFIG, read a limit word, write a limit word, write CONFIG
            second_kind = $urandom_range(0, 3);
            second_address = (second_kind == 0 || second_kind == 3) ? REG_CONFIG
                           : (second_kind == 1 && kind == 3) ? REG_LIMIT + first_bin : REG_LIMIT + second_bin;
            second_data = (second_kind == 3) ? {15'b0, 1'($urandom), 3'b0, 5'($urandom_range(0, 23)), 1'b0,
                                               7'($urandom)}
                        : (second_kind == 2) ? random_limit() : 32'($urandom);
            frame_bytes(second, NODE_ADDRESS, second_kind >= 2 ? COMMAND_WRITE : COMMAND_READ, second_address,
                        second_data);

            wait_ring_phase(kind % 2 ? 7 : 3, (round + idle + kind) % PHASE_BINS);
            ring_pair(first, idle, second, first_reply, second_reply, gap, phase);
            ring_gap(12);
            if (gap < 0)
              continue;
            if (kind == 1)
              model.write_register(REG_CONFIG, first_data);
            if (kind == 3)
              model.limit_word[first_bin] = first_data;

            if (!second_reply.complete || (second_reply.status !== 8'h01 && second_reply.status !== 8'h02)) begin
              fail($sformatf("frame after a %s: complete %0b status %02h", names[kind], second_reply.complete,
                             second_reply.status));
              continue;
            end
            trials[kind][gap]++;
            phases[kind][gap][int'($floor(phase * PHASE_BINS / period_ns)) % PHASE_BINS]++;
            if (second_reply.done) begin
              if (second_kind < 2) begin
                expected = model.read_register(second_address);
                if (second_reply.data !== expected)
                  fail($sformatf("read of %04h after a %s reads %08h, expected %08h", second_address,
                                 names[kind], second_reply.data, expected));
              end else begin
                model.write_register(second_address, second_data);
                if (second_kind == 2)
                  model.limit_word[second_address - REG_LIMIT] = second_data;
              end
            end else begin
              refused[kind][gap]++;
              if (!second_reply.unchanged)
                fail($sformatf("refused frame after a %s changed its data bytes", names[kind]));
            end
          end

      // a refusal of a pending request sets nothing in the core
      check_status_registers();
      for (int b = 300; b < 500; b++)
        check_model_read(REG_LIMIT + b);

      for (int kind = 0; kind < 4; kind++) begin
        bound = (kind < 2) ? PENDING_GAP_REGISTER : PENDING_GAP_LIMIT;
        never_from = 4;
        line = "";
        for (int g = 4; g < GAPS; g++) begin
          if (trials[kind][g] == 0)
            continue;
          line = {line, $sformatf(" %0d:%0d/%0d", g, refused[kind][g], trials[kind][g])};
          if (refused[kind][g] > 0)
            never_from = g + 1;
        end
        $display("pending gap after a %s, refused/trials by gap:%s; never refused from gap %0d",
                 names[kind], line, never_from);
        for (int g = bound - 1; g <= bound; g++)
          for (int p = 0; p < PHASE_BINS; p++)
            if (phases[kind][g][p] == 0)
              fail($sformatf("no %s at gap %0d with its issuing edge in quarter %0d of the clk period",
                             names[kind], g, p));
        if (never_from > bound)
          fail($sformatf("a frame %0d ring_clk cycles after a %s was refused, the bound is %0d",
                         never_from - 1, names[kind], bound));
        else if (never_from < bound)
          fail($sformatf("no frame %0d ring_clk cycles after a %s was refused, the bound %0d is not the smallest",
                         bound - 1, names[kind], bound));
      end
    endtask

    // RESETS
    // A limit read or write with a reset asserted at an offset from its first
    // byte, or from the byte that issues it. Kind 0 is the core reset, 1 the
    // ring reset, 2 both.
    int limit_trial_count = 0;
    int limit_trials[3][2][5][2];       // kind, write, take class, done
    int limit_could[2][5];              // write, take class that some reset delay gives under a core reset

    task reset_in_limit_access(int kind, realtime offset, int bin, bit write_access,
                               bit from_issue = 1'b0);
      logic [7:0] bytes[$];
      ring_reply_t reply;
      logic [31:0] data;
      logic [31:0] old_word;
      logic [31:0] word;
      bit done;
      bit landed;
      int issue;
      string taken_at;
      int classes;
      int take_class;
      string name;

      old_word = model.limit_word[bin];
      data = write_access ? random_limit() : ~old_word;
      name = write_access ? "limit write" : "limit read";
      name = $sformatf("%s of bin %0d", name, bin);
      issue = write_access ? 7 : 3;
      limit_trial_count++;
      frame_bytes(bytes, NODE_ADDRESS, write_access ? COMMAND_WRITE : COMMAND_READ, REG_LIMIT + bin, data);
      @(negedge ring_clk);
      ring_tx_edges.delete();
      fork
        ring_frame(bytes, reply);
        begin
          if (from_issue) begin
            wait (ring_tx_edges.size() > issue);
            wait (phase_edge >= ring_tx_edges[issue]);
          end
          #(offset);
          if (kind == 0)
            core_reset(200.0);
          else if (kind == 1)
            ring_reset(200.0);
          else
            both_resets(200.0);
        end
        begin
          repeat (8) @(negedge ring_clk);
          if (write_access)
            model.limit_write_sent(bin, data);
        end
      join
      ring_gap(12);

      // Issued after rst_n fell, the access is refused while the core is still
      // in reset at its take. After that the node may have refused it on its
      // own, so take class 0 judges only that the status is truthful.
      taken_at = "";
      classes = 1;
      if (ring_tx_edges.size() > issue) begin
        taken_at = take_edges_text(ring_tx_edges[issue]);
        classes = (kind == 1) ? 2 : request_classes(ring_tx_edges[issue]);
        if (kind != 1 && ring_time_at[int'(ring_tx_edges[issue] % RING_DEPTH)]
            >= reset_fall_time + reset_delay_min && classes[1])
          classes = 1;
      end
      take_class = single_class(classes);
      done = reply.complete && reply.done;
      limit_trials[kind][write_access][take_class][done]++;
      for (int c = 0; c <= 4; c++)
        if (kind == 0 && classes[c])
          limit_could[write_access][c]++;

      // The word is read back at once, so the model follows what landed
      landed = 1'b0;
      if (write_access) begin
        reg_read(REG_LIMIT + bin, word, landed);
        if (!landed)
          word = old_word;
        landed = word === data;
        model.limit_write_ended(bin, landed, edge_count);
        if (word !== data && word !== old_word)
          fail($sformatf("limit word %0d reads %08h after a write under reset, neither old %08h nor new %08h",
                         bin, word, old_word, data));
        if (done && !landed)
          fail($sformatf("%s under reset reported done, the word reads %08h", name, word));
      end else if (done && reply.data !== old_word) begin
        fail($sformatf("%s under reset gave %08h, expected %08h", name, reply.data, old_word));
      end

      // A core reset alone. The limit path sees the synchronous copy of the
      // reset from the third edge after the fall, so an access taken up to
      // the second edge is carried out and a later one is refused.
      if (kind == 0) begin
        if (classes != 0 && (classes & ~14) == 0 && !done)
          fail($sformatf("%s taken at %s after rst_n fell was refused", name, taken_at));
        if (classes == 16 && done)
          fail($sformatf("%s taken at %s after rst_n fell was carried out", name, taken_at));
        if (!done && landed)
          fail($sformatf("%s refused under core reset, yet the word changed", name));
      end
    endtask

    // CHECKER TRAFFIC
    // One frame per combination keeps every accepted beat a last-frame beat,
    // so the checker reads the limit macro every other cycle while a stream runs.
    bit stream_on = 1'b0;
    bit stream_hold = 1'b0;
    logic [7:0] stream_tag = 8'd100;

    task stream_frames();
      while (stream_on) begin
        if (!stream_hold && beat_queue.size() < 16) begin
          stream_tag++;
          for (int b = 0; b < 24; b++)
            queue_beat(make_beat(stream_tag, 21 * b + $urandom_range(0, 20)), 0);
        end
        @(negedge clk);
      end
    endtask

    task keep_checker_busy();
      if (model.state == MEASURING && model.frame_number < 16)
        return;
      stream_hold = 1'b1;
      wait_stream_idle();
      if (model.busy())
        command(CMD_STOP);
      write(REG_CONFIG, 32'h0000_1700);
      command(CMD_LIMIT_LOADED);
      command(CMD_START);
      stream_hold = 1'b0;
      for (int i = 0; i < 400 && model.state != MEASURING; i++)
        wait_cycles(4);
      if (model.state != MEASURING)
        fail("checker traffic did not begin a measurement");
    endtask

    // RESET HAZARD A
    // A register write (CONFIG, or COMMAND with LIMIT_LOADED) with rst_n
    // falling at a swept delay after the byte that issues it. Each trial is
    // classed by the clk edge at which the core takes the write, counted from
    // the fall; the edges 1 and 2 come before the synchronous copy asserts.
    // A write taken before the fall lands and is then cleared by the reset,
    // which the ports cannot show, so only its status is judged.
    int register_trials[2][5][2];       // kind, take class, done
    int register_could[2][5];           // kind, take class that some reset delay gives

    task reset_in_register_write(bit loaded_bit, realtime delay, int trial);
      logic [7:0] bytes[$];
      ring_reply_t reply;
      logic [31:0] data;
      int address;
      string taken_at;
      int classes;
      int take_class;
      string name;

      address = loaded_bit ? REG_COMMAND : REG_CONFIG;
      name = loaded_bit ? "LIMIT_LOADED" : "CONFIG";
      data = loaded_bit ? CMD_LIMIT_LOADED
                        : {15'b0, 1'b1, 3'b0, 5'(trial % 24), 1'b0, 7'(1 + trial % 100)};
      frame_bytes(bytes, NODE_ADDRESS, COMMAND_WRITE, address, data);
      ring_tx_edges.delete();
      fork
        ring_frame(bytes, reply);
        begin
          wait (ring_tx_edges.size() >= 8);
          wait (phase_edge >= ring_tx_edges[7]);
          #(delay);
          core_reset(200.0);
        end
      join

      classes = request_classes(ring_tx_edges[7]);
      take_class = single_class(classes);
      taken_at = take_edges_text(ring_tx_edges[7]);
      register_trials[loaded_bit][take_class][reply.done]++;
      for (int c = 1; c <= 4; c++)
        if (classes[c])
          register_could[loaded_bit][c]++;
      if (!reply.complete)
        fail($sformatf("%s write under reset lost on the ring", name));
      else if (classes == 2 && !reply.done)
        fail($sformatf("%s write taken at %s, before rst_n fell, gave status %02h, expected done",
                       name, taken_at, reply.status));
      else if (!classes[1] && reply.status !== 8'h02)
        fail($sformatf("%s write taken at %s after rst_n fell gave status %02h, expected refused",
                       name, taken_at, reply.status));

      ring_gap(4);
      check_model_read(REG_CONFIG);
      check_model_read(REG_STATUS);
    endtask

    task check_register_reset_hazard();
      string name;
      core_reset(200.0);
      wait_cycles(8);
      for (int kind = 0; kind < 2; kind++)
        for (int step = 0; step < 50; step++)
          reset_in_register_write(kind[0], 0.45 + 0.9 * step, step);
      for (int kind = 0; kind < 2; kind++) begin
        name = kind ? "LIMIT_LOADED" : "CONFIG";
        $display("reset hazard A, %s write: rst_n high %0d/%0d, edge 1 %0d/%0d, edge 2 %0d/%0d, later %0d/%0d (refused/done)",
                 name, register_trials[kind][1][0], register_trials[kind][1][1],
                 register_trials[kind][2][0], register_trials[kind][2][1],
                 register_trials[kind][3][0], register_trials[kind][3][1],
                 register_trials[kind][4][0], register_trials[kind][4][1]);
        for (int after = 1; after <= 2; after++)
          if (register_could[kind][after + 1] == 0)
            fail($sformatf("no %s write was taken at edge %0d after rst_n fell", name, after));
      end
    endtask

    // The first beat after a core reset is taken in the first ready phase
    task core_reset_and_beat(realtime length);
      longint rise_edge;
      longint earliest;
      longint latest;
      realtime rise;
      queue_beat(make_beat(8'd250, 5), 0);
      queue_beat(make_beat(8'd250, 6), 0);
      core_reset(length);
      rise_edge = edge_count;
      rise = $realtime;
      wait (beats_taken > 0 && last_taken_edge > rise_edge);
      earliest = rise_edge + 3;
      latest = rise_edge + 4;
      if (reset_spread) begin
        while ($realtime <= rise + reset_delay_max)
          @(posedge clk);
        earliest = edge_at_or_after(1'b0, rise + reset_delay_min) + 2;
        latest = edge_at_or_after(1'b0, rise + reset_delay_max) + 3;
      end
      if (last_taken_edge < earliest || last_taken_edge > latest)
        fail($sformatf("first beat after reset taken at edge %0d after the rise",
                       last_taken_edge - rise_edge));
      wait_stream_idle();
    endtask

    // The first ring frame arrives at the third ring_clk edge after the reset rises
    task ring_reset_and_read();
      logic [7:0] bytes[$];
      ring_reply_t reply;
      @(negedge ring_clk);
      #3.0;
      ring_reset(200.0);
      @(posedge ring_clk);
      @(posedge ring_clk);
      frame_bytes(bytes, NODE_ADDRESS, COMMAND_READ, REG_ID, 32'h0);
      ring_frame(bytes, reply);
      ring_gap(12);
      if (!reply.complete || !reply.done || reply.data !== ID_VALUE)
        fail($sformatf("read at the third edge after ring reset: complete %0b status %02h data %08h",
                       reply.complete, reply.status, reply.data));
    endtask

    task test_reset();
      logic [31:0] data;
      bit done;
      int bin;
      realtime offset;
      string reset_name;
      string access_name;

      ring_gap_cycles = 1;
      load_limits();
      ring_gap_cycles = 2;
      set_styles(1);

      // ring reset in mid-traffic: the measurement goes on
      prime_tag(8'd20);
      start_measurement(2, 2, 1'b0);
      queue_frame(8'd21);
      queue_frame(8'd22);
      wait_cycles(300);
      ring_reset_and_read();
      check_model_read(REG_STATUS);
      queue_frame(8'd23);
      queue_frame(8'd24);
      finish_measurement();

      // core reset in mid-traffic, then a ring access at once
      prime_tag(8'd30);
      start_measurement(2, 2, 1'b1);
      queue_frame(8'd31);
      queue_frame(8'd32);
      wait_cycles(1500);
      fork
        core_reset(200.0);
        begin
          wait (rst_n === 1'b1);
          @(negedge ring_clk);
          reg_read(REG_STATUS, data, done);
          if (done && data !== 32'h0)
            fail($sformatf("STATUS %08h just after core reset", data));
        end
      join
      wait_stream_idle();
      check_status_registers();
      core_reset_and_beat(200.0);
      check_status_registers();

      // both resets at their minimum length, then a measurement on the kept table
      both_resets(200.0);
      wait_cycles(6);
      check_status_registers();
      prime_tag(8'd40);
      start_measurement(1, 2, 1'b0);
      queue_frame(8'd41);
      queue_frame(8'd42);
      finish_measurement();
      core_reset_and_beat(200.0);

      // register writes in the cycles after rst_n falls
      check_register_reset_hazard();

      // each reset in every phase of a limit write and read, with the checker
      // reading the limit macro all the while
      stream_on = 1'b1;
      fork
        stream_frames();
      join_none
      for (int kind = 0; kind < 3; kind++) begin
        for (int write_access = 0; write_access < 2; write_access++) begin
          offset = 3.7 + 11.0 * kind + 5.3 * write_access;
          while (offset < 1000.0) begin
            keep_checker_busy();
            bin = 8 * limit_trial_count + 3 * kind + write_access + 1;
            reset_in_limit_access(kind, offset, bin % BINS, write_access[0]);
            offset += (kind == 2) ? 71.3 : 23.9;
          end
        end
      end

      // the core reset swept finely after the byte that issues a limit access
      for (int write_access = 0; write_access < 2; write_access++)
        for (int step = 0; step < 48; step++) begin
          keep_checker_busy();
          bin = 8 * limit_trial_count + write_access + 5;
          reset_in_limit_access(0, 0.45 + 0.9 * step, bin % BINS, write_access[0], 1'b1);
        end
      stream_on = 1'b0;
      finish_measurement();
      for (int kind = 0; kind < 3; kind++)
        for (int write_access = 0; write_access < 2; write_access++) begin
          reset_name = (kind == 0) ? "core" : (kind == 1) ? "ring" : "both";
          access_name = write_access ? "write" : "read";
          $display("reset hazard B, %s reset, limit %s: not issued, or taken after the reset %0d/%0d, rst_n high %0d/%0d, edge 1 %0d/%0d, edge 2 %0d/%0d, later in reset %0d/%0d (refused/done)",
                   reset_name, access_name,
                   limit_trials[kind][write_access][0][0], limit_trials[kind][write_access][0][1],
                   limit_trials[kind][write_access][1][0], limit_trials[kind][write_access][1][1],
                   limit_trials[kind][write_access][2][0], limit_trials[kind][write_access][2][1],
                   limit_trials[kind][write_access][3][0], limit_trials[kind][write_access][3][1],
                   limit_trials[kind][write_access][4][0], limit_trials[kind][write_access][4][1]);
          for (int take_class = 2; take_class <= 4; take_class++)
            if (kind == 0 && limit_could[write_access][take_class] == 0)
              fail($sformatf("no limit %s was taken at %s after rst_n fell", access_name,
                             take_class == 4 ? "edge 3 or later" : take_class == 3 ? "edge 2" : "edge 1"));
        end

      // whole table, each word as read back after its trial
      ring_gap_cycles = 1;
      for (int b = 0; b < BINS; b++)
        check_read(REG_LIMIT + b, model.limit_word[b]);
    endtask

  endclass

  bench_sequencer sequencer;

  // WATCHDOG
  initial begin
    realtime limit_us;
    limit_us = 20000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("watchdog expired at %t in test %s", $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  always @(posedge clk) begin
    if (error_count >= error_limit) begin
      $display("stopping after %0d errors", error_count);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // MAIN
  initial begin
    $timeformat(-9, 1, " ns", 0);
    model = new();
    sequencer = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s seed %0d", test_name, seed);

    sequencer.power_on();
    case (test_name)
      "workload": sequencer.test_workload();
      "frames":   sequencer.test_frames();
      "reject":   sequencer.test_reject();
      "ring":     sequencer.test_ring();
      "bist":     sequencer.test_bist();
      "bist_restart": sequencer.test_bist_restart();
      "reset":    sequencer.test_reset();
      "zero":     sequencer.test_zero();
      "points": begin
        sequencer.test_points();
        sequencer.test_command();
      end
      default:    fail($sformatf("unknown test '%s'", test_name));
    endcase

    sequencer.wait_stream_idle();
    if (model.pending.size() != 0)
      fail($sformatf("%0d results still missing", model.pending.size()));
    $display("%0d beats taken, %0d accepted, %0d results, %0d ring retries, worst latency %0d",
             beats_taken, model.accepted_beats, results_seen, sequencer.ring_retries, latency_worst);
    $display("worst margin error %.4f LSB", model.worst_error);
    if (error_count == 0 && results_seen != model.results_expected)
      fail("result count differs from the model");
    if (error_count != 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
