`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CLK_PERIOD = 8.695;
  localparam realtime RING_PERIOD = 50.0;
  localparam realtime RESET_LENGTH = 200.0;   // minimum for either reset, alone or together
  localparam realtime TRAFFIC = 2000.0;       // mean time between resets
  localparam logic [7:0] NODE = 8'h2A;

  // DUT
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        sp_valid = 1'b0;
  logic        sp_ready;
  logic [11:0] sp_ref_re = '0;
  logic [11:0] sp_ref_im = '0;
  logic [7:0]  sp_ref_frame = '0;
  logic [8:0]  sp_ref_bin = '0;
  logic [47:0] sp_dist_re = '0;
  logic [47:0] sp_dist_im = '0;
  logic [7:0]  sp_dist_frame = '0;
  logic [8:0]  sp_dist_bin = '0;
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
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  axt_analyzer dut (
    .clk, .rst_n, .ring_clk, .ring_rst_n,
    .sp_valid, .sp_ready, .sp_ref_re, .sp_ref_im, .sp_ref_frame, .sp_ref_bin,
    .sp_dist_re, .sp_dist_im, .sp_dist_frame, .sp_dist_bin,
    .res_valid, .res_bin, .res_comb, .res_final, .res_margin, .res_pass,
    .ring_in_valid, .ring_in_data, .ring_out_valid, .ring_out_data,
    .scan_en, .test_mode, .scan_in, .scan_out
  );

  // CLOCKS
  // The ring clock starts at a random phase, since the two are asynchronous
  realtime ring_phase;

  initial ring_phase = $urandom_range(49000) / 1000.0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #1;
    #(ring_phase);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // RESETS
  // Both resets from power-up, then in each round the core reset alone, the
  // ring reset alone and both with a random stagger, each held for its
  // minimum length and placed at a random time in the traffic
  int rounds;
  int resets_applied;
  bit core_watched;
  bit ring_watched;
  event core_reset_done;
  event ring_reset_done;

  task automatic pulse_core();
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    resets_applied++;
    -> core_reset_done;
  endtask

  task automatic pulse_ring();
    ring_rst_n = 1'b0;
    #(RESET_LENGTH);
    ring_rst_n = 1'b1;
    resets_applied++;
    -> ring_reset_done;
  endtask

  task automatic traffic();
    #(TRAFFIC / 2 + $urandom_range(int'(TRAFFIC)));
  endtask

  // The design's assertions are held off until the first reset has acted,
  // because the synchronous reset copy is unknown for its first two edges
  // and disable iff does not act on an unknown.
  initial begin
    $assertoff(0, dut);
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 4;
    #1;
    #(RESET_LENGTH + $urandom_range(50000) / 1000.0);
    $asserton(0, dut);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    resets_applied = 2;
    core_watched = 1'b1;
    ring_watched = 1'b1;
    -> core_reset_done;
    -> ring_reset_done;

    repeat (rounds) begin
      traffic();
      pulse_core();
      traffic();
      pulse_ring();
      traffic();
      fork
        begin
          #($urandom_range(100000) / 1000.0);
          pulse_core();
        end
        begin
          #($urandom_range(100000) / 1000.0);
          pulse_ring();
        end
      join
    end

    traffic();
    report();
    $finish;
  end

  // WEST STREAM
  // Random beats follow the valid/ready rules. Most carry consistent tags,
  // the frame tag moves on every 24 beats, and now and then a tag is bad.
  int beats_taken;
  logic [7:0] frame_tag = 8'd3;

  task automatic new_beat();
    sp_valid      = ($urandom_range(9) < 7);
    sp_ref_re     = 12'($urandom);
    sp_ref_im     = 12'($urandom);
    sp_dist_re    = {$urandom, $urandom};
    sp_dist_im    = {$urandom, $urandom};
    sp_ref_bin    = 9'($urandom);
    sp_dist_bin   = ($urandom_range(19) == 0) ? 9'($urandom) : sp_ref_bin;
    sp_ref_frame  = frame_tag;
    sp_dist_frame = ($urandom_range(19) == 0) ? 8'($urandom) : frame_tag;
  endtask

  // sp_ready comes from a register, so it is read at the falling edge
  bit will_take;

  always @(negedge clk) begin
    will_take = sp_valid && (sp_ready === 1'b1);
    if (will_take) begin
      beats_taken++;
      if (beats_taken % 24 == 0) frame_tag = frame_tag + 8'd1;
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      #(CLK_PERIOD / 4);
      if (!sp_valid || will_take) new_beat();
    end
  end

  // RING FRAMES
  // Set-up frames (CONFIG with one frame per combination, LIMIT_LOADED,
  // START), then random reads of status registers and limit writes. The
  // set-up is sent again after every reset.
  task automatic send_byte(input logic [7:0] value);
    ring_in_valid = 1'b1;
    ring_in_data = value;
    @(posedge ring_clk);
    #(RING_PERIOD / 4);
  endtask

  task automatic send_frame(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data);
    send_byte(NODE);
    send_byte(command);
    send_byte(address[15:8]);
    send_byte(address[7:0]);
    for (int index = 3; index >= 0; index--) send_byte(data[8 * index +: 8]);
    send_byte(8'h00);
    ring_in_valid = 1'b0;
    ring_in_data = 8'($urandom);
    repeat (1 + $urandom_range(3)) begin
      @(posedge ring_clk);
      #(RING_PERIOD / 4);
    end
  endtask

  task automatic set_up();
    send_frame(8'h02, 16'h0001, 32'h0000_1700);  // F = 1, C = 24
    send_frame(8'h02, 16'h0002, 32'h0000_0008);  // LIMIT_LOADED
    send_frame(8'h02, 16'h0002, 32'h0000_0001);  // START
  endtask

  // WORST is not read, because it holds margins against a limit table that
  // the SRAM model starts unknown and that is never written whole here
  task automatic random_frame();
    logic [15:0] readable [10];
    readable = '{16'h0000, 16'h0001, 16'h0003, 16'h0004, 16'h0005, 16'h0006,
                 16'h0007, 16'h0008, 16'h0020, 16'h0037};
    case ($urandom_range(5))
      0: send_frame(8'h02, 16'h0200 + 16'($urandom_range(511)), $urandom);
      1: send_frame(8'h55, 16'($urandom), $urandom);
      default: send_frame(8'h01, readable[$urandom_range(9)], $urandom);
    endcase
  endtask

  initial begin
    @(ring_reset_done);
    forever begin
      fork : ring_traffic
        begin
          @(posedge ring_clk);
          #(RING_PERIOD / 4);
          set_up();
          forever random_frame();
        end
        begin
          @(core_reset_done or ring_reset_done);
        end
      join_any
      disable ring_traffic;
      ring_in_valid = 1'b0;
    end
  end

  // WATCH
  // Control outputs must be known at every sample once a reset has acted.
  // Flags and data count only while their valid is high, and the margins
  // are left out because the SRAM models start unknown.
  int core_samples;
  int ring_samples;
  int unknown_samples;
  int results;

  task automatic unknown(input string name, input string value);
    unknown_samples++;
    if (unknown_samples <= 10) $display("  %0.3f ns: %s is %s", $realtime, name, value);
  endtask

  always @(negedge clk) begin
    if (core_watched) begin
      core_samples++;
      if ($isunknown(sp_ready)) unknown("sp_ready", $sformatf("%b", sp_ready));
      if ($isunknown(res_valid)) unknown("res_valid", $sformatf("%b", res_valid));
      if (res_valid === 1'b1) begin
        results++;
        if ($isunknown(res_final)) unknown("res_final", $sformatf("%b", res_final));
        if ($isunknown(res_bin)) unknown("res_bin", $sformatf("%b", res_bin));
        if ($isunknown(res_comb)) unknown("res_comb", $sformatf("%b", res_comb));
      end
      if ($isunknown(scan_out)) unknown("scan_out", $sformatf("%b", scan_out));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_watched) begin
      ring_samples++;
      if ($isunknown(ring_out_valid)) unknown("ring_out_valid", $sformatf("%b", ring_out_valid));
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) unknown("ring_out_data", $sformatf("%b", ring_out_data));
    end
  end

  // VERDICT
  task automatic report();
    string figure;
    figure = $sformatf("%0d unknown samples in %0d clk and %0d ring_clk cycles after %0d resets (%0d beats, %0d results)",
                       unknown_samples, core_samples, ring_samples, resets_applied, beats_taken, results);
    if (unknown_samples == 0 && results > 0) begin
      $display("PASS reset-x: %s", figure);
    end else begin
      $display("FAIL reset-x: %s", figure);
      $error("unknown control outputs after reset");
    end
  endtask

endmodule
