--- a/tb/axt_tb_pkg.sv
+++ b/tb/axt_tb_pkg.sv
@@ -43,7 +43,7 @@
   localparam int REG_LAST_MISSES = 'h0020;
   localparam int REG_LIMIT = 'h0200;
 
-  localparam logic [31:0] ID_VALUE = 32'h41585401;
+  localparam logic [31:0] ID_VALUE = 32'h41585402;
   localparam logic [31:0] CONFIG_MASK = 32'h0001_1F7F;
 
   localparam logic [31:0] CMD_START = 32'h1;
@@ -63,6 +63,7 @@
   localparam int ST_LIMIT_REFUSED = 8;
   localparam int ST_CFG_REFUSED = 9;
   localparam int ST_BIST_REFUSED = 10;
+  localparam int ST_REJECTED = 11;
 
   // ERRORS
   int error_count = 0;
@@ -426,12 +427,18 @@
       word[ST_LIMIT_REFUSED] = limit_refused;
       word[ST_CFG_REFUSED] = cfg_refused;
       word[ST_BIST_REFUSED] = bist_refused;
+      word[ST_REJECTED] = rejected();
       word[20:16] = 5'(status_combination);
       return word;
     endfunction
 
     function logic [31:0] status_mask();
-      return 32'h001F_07FF;
+      return 32'h001F_0FFF;
+    endfunction
+
+    // Follows the counters, so a saturated counter keeps it set
+    function bit rejected();
+      return tag_rejects != 0 || repeat_rejects != 0 || window_rejects != 0;
     endfunction
 
     function logic [31:0] read_register(int address);
--- a/tb/axt_analyzer_tb.sv
+++ b/tb/axt_analyzer_tb.sv
@@ -605,8 +605,12 @@
     reset_fall_time = $realtime;
   end
 
-  always @(posedge rst_n)
+  longint reset_rise_ring_edge = -1;   // last ring_clk rise before rst_n rose
+
+  always @(posedge rst_n) begin
     reset_rise_edge = edge_count;
+    reset_rise_ring_edge = ring_edge;
+  end
 
   // The clk edge at which the core takes the request that a ring_clk edge issues
   function automatic longint take_edge_of(longint issue_ring_edge);
@@ -2787,6 +2791,247 @@
         check_read(REG_LIMIT + b, model.limit_word[b]);
     endtask
 
+    // REJECTED FLAG
+    // Beats that a running measurement rejects: 0 tag mismatch, 1 the bin
+    // just accepted, 2 a late tag
+    function beat_t rejected_beat(int kind, logic [7:0] frame, int last_bin);
+      case (kind)
+        0: return mismatched(make_beat(frame, last_bin + 1));
+        1: return make_beat(frame, last_bin);
+        default: return make_beat(frame - 8'd1, last_bin + 1);
+      endcase
+    endfunction
+
+    task check_rejected(string step);
+      logic [31:0] data;
+      logic [31:0] expected;
+      bit done;
+      reg_read(REG_STATUS, data, done);
+      expected = model.status_word();
+      if (done && ((data ^ expected) & model.status_mask()) != 0)
+        fail($sformatf("STATUS reads %08h %s (rejected %0b), expected %08h (rejected %0b)", data, step,
+                       data[ST_REJECTED], expected, expected[ST_REJECTED]));
+      check_model_read(REG_TAG_REJECTS);
+      check_model_read(REG_REPEAT_REJECTS);
+      check_model_read(REG_WINDOW_REJECTS);
+    endtask
+
+    // Rejected beats at full rate, a tag mismatch and a late tag in turn
+    bit reject_stream = 1'b0;
+
+    task stream_rejected_beats(logic [7:0] frame);
+      int bin;
+      bin = 100;
+      while (reject_stream) begin
+        if (beat_queue.size() < 4) begin
+          queue_beat(mismatched(make_beat(frame, bin)), 0);
+          queue_beat(make_beat(frame - 8'd1, bin), 0);
+          bin = (bin + 1) % BINS;
+        end
+        @(negedge clk);
+      end
+    endtask
+
+    // A STATUS read whose byte 3 comes offset ring_clk edges after the first
+    // edge past the rise of a core reset. The reset is held so that it rises
+    // between the sixth and seventh ring_clk edges after it fell.
+    task status_read_after_reset(int offset, realtime length, output bit done, output logic [31:0] data,
+                                 output int issue_offset);
+      @(posedge ring_clk);
+      fork
+        core_reset(length);
+        begin
+          repeat (3 + offset) @(posedge ring_clk);
+          reg_read(REG_STATUS, data, done, 1);
+        end
+      join
+      issue_offset = int'(ring_tx_edges[3] - reset_rise_ring_edge - 1);
+    endtask
+
+    task start_at_time(realtime target, output longint take);
+      command_at_time(CMD_START, 2, target, take);
+    endtask
+
+    // A reject counts two edges before the first edge at which the core is
+    // idle, because the measurement ends on the next beat. A START is
+    // placed from three edges before that idle edge to two after it.
+    task start_around_end(int step, realtime period, ref int refused, ref int accepted);
+      logic [7:0] tag;
+      longint taken_before;
+      longint first_edge;
+      realtime first_time;
+      longint end_edge;
+      longint take;
+      int offset;
+
+      tag = 8'(120 + 4 * step);
+      if (model.busy())
+        command(CMD_STOP);
+      prime_tag(tag);
+      command(CMD_START);
+      taken_before = beats_taken;
+      queue_beat(make_beat(tag + 8'd1, 10), 0);
+      for (int i = 0; i < 60; i++)
+        queue_beat(rejected_beat(0, tag + 8'd1, 10 + i), 0);
+      queue_beat(make_beat(tag + 8'd3, 0), 0);
+      wait (beats_taken > taken_before);
+      @(negedge clk);
+      first_edge = last_taken_edge;
+      first_time = clk_rise_time;
+
+      // the end beat is taken 61 beats after the first, at full rate
+      end_edge = first_edge + 2 * 61;
+      start_at_time(first_time + (real'(end_edge + 2 + step - first_edge) - 2.5) * period, take);
+      wait_stream_idle();
+      if (last_taken_edge != end_edge)
+        fail($sformatf("end beat taken at edge %0d, expected %0d", last_taken_edge, end_edge));
+      offset = int'(take - end_edge - 2);
+      if (offset != step)
+        fail($sformatf("START taken %0d edges from the first idle edge, aimed at %0d", offset, step));
+      if (model.start_refused)
+        refused++;
+      else
+        accepted++;
+      check_rejected($sformatf("after a START taken %0d edges from the first idle edge", offset));
+    endtask
+
+    task test_rejected();
+      string names[3];
+      logic [7:0] tag;
+      logic [31:0] data;
+      logic [31:0] expected;
+      bit done;
+      longint take;
+      int issue_offset;
+      int earliest;
+      int refused_after;
+      beat_t beat;
+      realtime period;
+      int refused;
+      int accepted;
+
+      names = '{"tag", "repeat", "window"};
+      set_styles(0);
+      check_read(REG_ID, ID_VALUE);
+
+      // One reject of each kind. Two frames per combination keep every
+      // accepted beat out of the last frame, so no result needs a limit word.
+      tag = 8'd20;
+      for (int kind = 0; kind < 3; kind++) begin
+        if (model.busy())
+          command(CMD_STOP);
+        prime_tag(tag);
+        start_measurement(2, 1, 1'b0);
+        queue_beat(make_beat(tag + 8'd1, 10), 0);
+        queue_beat(make_beat(tag + 8'd1, 11), 0);
+        queue_beat(rejected_beat(kind, tag + 8'd1, 11), 0);
+        wait_stream_idle();
+        check_rejected($sformatf("after one %s reject", names[kind]));
+        tag += 8'd4;
+      end
+
+      // refused STARTs keep the flag, an accepted one clears it
+      command(CMD_START);
+      check_rejected("after a START refused while busy");
+      command(CMD_STOP);
+      write(REG_CONFIG, 32'h0000_1801);
+      command(CMD_START);
+      check_rejected("after a START refused for C above 24");
+      start_measurement(2, 1, 1'b0);
+      check_rejected("after an accepted START");
+
+      // Rejected beats go on across a STOP and an accepted START. Both
+      // commands reach the model at the edge where the core takes them, so
+      // the counts stay exact while the beats run.
+      command(CMD_STOP);
+      prime_tag(tag);
+      start_measurement(2, 1, 1'b0);
+      queue_beat(make_beat(tag + 8'd1, 10), 0);
+      reject_stream = 1'b1;
+      fork
+        stream_rejected_beats(tag + 8'd1);
+      join_none
+      wait_cycles(200);
+      command_at_take(CMD_STOP, 0, take);
+      check_rejected("after a STOP among rejected beats");
+      command_at_take(CMD_START, 2, take);
+      check_rejected("after a START taken among rejected beats");
+      wait_cycles(40);
+      check_rejected("after arming among rejected beats");
+      reject_stream = 1'b0;
+      wait_stream_idle();
+      queue_beat(make_beat(tag + 8'd1, 20), 0);
+      queue_beat(rejected_beat(0, tag + 8'd1, 20), 0);
+      wait_stream_idle();
+      check_rejected("after the first reject of the next measurement");
+
+      // START around the end of a measurement
+      @(posedge clk);
+      period = $realtime;
+      @(posedge clk);
+      period = $realtime - period;
+      refused = 0;
+      accepted = 0;
+      for (int step = -3; step <= 2; step++)
+        start_around_end(step, period, refused, accepted);
+      $display("START around the end of a measurement: %0d refused, %0d accepted", refused, accepted);
+      if (refused != 3 || accepted != 3)
+        fail("the STARTs around the end of a measurement did not split at the first idle edge");
+
+      // A core reset clears the flag. The sweep moves the STATUS read in
+      // ring_clk steps from the first edge after the reset rises, so the
+      // first read carried out is the earliest that the node issues.
+      core_reset(200.0);
+      wait_cycles(8);
+      earliest = -1;
+      refused_after = 0;
+      for (int trial = 0; trial < 6; trial++) begin
+        write(REG_CONFIG, 32'h0000_0001);
+        command(CMD_LIMIT_LOADED);
+        command(CMD_START);
+        queue_beat(make_beat(8'd90, 0), 0);
+        queue_beat(make_beat(8'd91, 0), 0);
+        queue_beat(rejected_beat(0, 8'd91, 0), 0);
+        wait_stream_idle();
+        check_rejected("before a core reset");
+        status_read_after_reset(trial, 305.0 + 8.0 * trial, done, data, issue_offset);
+        if (issue_offset != trial)
+          fail($sformatf("STATUS read issued %0d ring_clk edges after the reset rose, aimed at %0d",
+                         issue_offset, trial));
+        expected = model.status_word();
+        if (done && ((data ^ expected) & model.status_mask()) != 0)
+          fail($sformatf("STATUS reads %08h in a read issued %0d ring_clk edges after a core reset (rejected %0b), expected %08h",
+                         data, issue_offset, data[ST_REJECTED], expected));
+        if (done && earliest < 0)
+          earliest = issue_offset;
+        if (!done && earliest >= 0)
+          refused_after++;
+        wait_cycles(8);
+        check_rejected("after a core reset");
+      end
+      $display("first STATUS read after a core reset carried out when issued %0d ring_clk edges after the rise",
+               earliest);
+      if (earliest <= 0 || refused_after > 0)
+        fail("the reads after a core reset did not pass from refused to carried out once");
+
+      // TAG_REJECTS runs into saturation and holds the flag there
+      write(REG_CONFIG, 32'h0000_0001);
+      command(CMD_LIMIT_LOADED);
+      command(CMD_START);
+      queue_beat(make_beat(8'd100, 0), 0);
+      queue_beat(make_beat(8'd101, 0), 0);
+      beat = rejected_beat(0, 8'd101, 0);
+      for (int i = 0; i < 65540; i++)
+        queue_beat(beat, 0);
+      wait_stream_idle();
+      check_rejected("with TAG_REJECTS saturated");
+      command(CMD_STOP);
+      command(CMD_START);
+      check_rejected("after an accepted START with TAG_REJECTS saturated");
+      command(CMD_STOP);
+      check_status_registers();
+    endtask
+
   endclass
 
   bench_sequencer sequencer;
@@ -2830,6 +3075,7 @@
       "bist_restart": sequencer.test_bist_restart();
       "reset":    sequencer.test_reset();
       "zero":     sequencer.test_zero();
+      "rejected": sequencer.test_rejected();
       "points": begin
         sequencer.test_points();
         sequencer.test_command();
