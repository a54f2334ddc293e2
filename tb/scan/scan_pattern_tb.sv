`timescale 1ns/10ps

module scan_pattern_tb;

  localparam int CHAINS = 16;
  localparam int INPUTS = 164;
  localparam int OUTPUTS = 94;
  localparam int SHOWN = 10;               // mismatches printed in full
  localparam realtime PERIOD = 40.0;       // scan shift at 25 MHz
  localparam realtime RISE = PERIOD / 4;   // rising edge within the cycle
  localparam realtime SAMPLE = RISE - 1.0;
  localparam realtime PULSE = PERIOD / 2;  // reset low with both clocks low
  localparam realtime RECOVERY = 5.0;      // release to the next clock edge, at least

  // DUT
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic [INPUTS-1:0] functional_in = '0;
  wire               sp_valid;
  wire  [11:0]       sp_ref_re;
  wire  [11:0]       sp_ref_im;
  wire  [7:0]        sp_ref_frame;
  wire  [8:0]        sp_ref_bin;
  wire  [47:0]       sp_dist_re;
  wire  [47:0]       sp_dist_im;
  wire  [7:0]        sp_dist_frame;
  wire  [8:0]        sp_dist_bin;
  wire               ring_in_valid;
  wire  [7:0]        ring_in_data;
  assign {sp_valid, sp_ref_re, sp_ref_im, sp_ref_frame, sp_ref_bin, sp_dist_re, sp_dist_im,
          sp_dist_frame, sp_dist_bin, ring_in_valid, ring_in_data} = functional_in;

  wire               sp_ready;
  wire               res_valid;
  wire  [8:0]        res_bin;
  wire  [4:0]        res_comb;
  wire               res_final;
  wire  [63:0]       res_margin;
  wire  [3:0]        res_pass;
  wire               ring_out_valid;
  wire  [7:0]        ring_out_data;
  wire  [OUTPUTS-1:0] functional_out = {sp_ready, res_valid, res_bin, res_comb, res_final, res_margin,
                                        res_pass, ring_out_valid, ring_out_data};

  axt_analyzer dut (
    .clk, .rst_n, .ring_clk, .ring_rst_n,
    .sp_valid, .sp_ready, .sp_ref_re, .sp_ref_im, .sp_ref_frame, .sp_ref_bin,
    .sp_dist_re, .sp_dist_im, .sp_dist_frame, .sp_dist_bin,
    .res_valid, .res_bin, .res_comb, .res_final, .res_margin, .res_pass,
    .ring_in_valid, .ring_in_data, .ring_out_valid, .ring_out_data,
    .scan_en, .test_mode, .scan_in, .scan_out
  );

  // PATTERNS
  typedef struct {
    int    line;
    bit    ring;                  // capture on ring_clk rather than clk
    bit    enable;                // scan_en during the capture cycle
    string pulse;                 // reset port pulsed instead of a capture, or empty
    string load [CHAINS];
    string inputs;
    string outputs;
    string unload [CHAINS];
  } record_t;

  record_t records [$];
  string   file_name;
  int      file;
  int      line_number;
  int      shift;
  int      length [CHAINS];
  int      applied;
  bit      finished;

  // RESULTS
  longint compared_scan;
  longint compared_outputs;
  int     chain_compared [CHAINS];
  int     chain_errors [CHAINS];
  int     output_errors;
  int     pattern_errors [];
  int     errors;
  int     pulses;
  realtime released = -1.0;

  // VERDICT LINES
  task automatic fail(string text);
    if (finished) return;
    finished = 1'b1;
    $display("FAIL scan-patterns: %s", text);
    $error("scan patterns failed");
    $finish;
  endtask

  task automatic parse_error(string text);
    fail($sformatf("%s line %0d: %s", file_name, line_number, text));
  endtask

  // READING
  // Lines that start with '#' and blank lines are passed over anywhere.
  function automatic bit is_space(byte character);
    return character == " " || character == "\t" || character == "\n" || character == 8'd13;
  endfunction

  function automatic bit next_line(output string words [$]);
    string text;
    words = {};
    while (!$feof(file)) begin
      int start;
      if ($fgets(text, file) == 0) break;
      line_number++;
      if (text.len() > 0 && text.getc(0) == "#") continue;
      start = -1;
      for (int i = 0; i <= text.len(); i++) begin
        if (i == text.len() || is_space(text.getc(i))) begin
          if (start >= 0) words.push_back(text.substr(start, i - 1));
          start = -1;
        end else if (start < 0) begin
          start = i;
        end
      end
      if (words.size() > 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit is_number(string word);
    if (word.len() == 0 || word.len() > 9) return 1'b0;
    for (int i = 0; i < word.len(); i++)
      if (word.getc(i) < "0" || word.getc(i) > "9") return 1'b0;
    return 1'b1;
  endfunction

  // An empty answer means the string is good.
  function automatic string check_bits(string word, int width, bit unknown_allowed);
    if (word.len() != width)
      return $sformatf("%0d characters where %0d are expected", word.len(), width);
    for (int i = 0; i < width; i++) begin
      byte character = word.getc(i);
      if (!(character == "0" || character == "1" || (unknown_allowed && character == "X")))
        return $sformatf("character %0d is '%s'", i, word.substr(i, i));
    end
    return "";
  endfunction

  task automatic expect_line(string keyword, int count, output string words [$]);
    if (!next_line(words)) begin
      parse_error($sformatf("the file ends where '%s' is expected", keyword));
      return;
    end
    if (words[0] != keyword) begin
      parse_error($sformatf("'%s' where '%s' is expected", words[0], keyword));
      return;
    end
    if (words.size() != count + 1)
      parse_error($sformatf("'%s' takes %0d values, not %0d", keyword, count, words.size() - 1));
  endtask

  task automatic read_header(int longest);
    string words [$];

    expect_line("chains", 2, words);
    if (finished) return;
    if (words[1] != $sformatf("%0d", CHAINS)) begin
      parse_error($sformatf("%s chains, but the block has %0d", words[1], CHAINS));
      return;
    end
    if (!is_number(words[2])) begin
      parse_error($sformatf("shift length '%s'", words[2]));
      return;
    end
    shift = words[2].atoi();
    if (shift != longest) begin
      parse_error($sformatf("%0d shift cycles, but the longest chain of the netlist holds %0d flops", shift, longest));
      return;
    end

    expect_line("inputs", 1, words);
    if (finished) return;
    if (words[1] != $sformatf("%0d", INPUTS)) begin
      parse_error($sformatf("%s inputs, but the block has %0d", words[1], INPUTS));
      return;
    end

    expect_line("outputs", 1, words);
    if (finished) return;
    if (words[1] != $sformatf("%0d", OUTPUTS))
      parse_error($sformatf("%s outputs, but the block has %0d", words[1], OUTPUTS));
  endtask

  task automatic read_record(string words [$]);
    record_t record;
    string problem;

    record.line = line_number;
    if (words[0] != "pattern") begin
      parse_error($sformatf("'%s' where 'pattern' is expected", words[0]));
      return;
    end
    if (words.size() != 4) begin
      parse_error($sformatf("'pattern' takes 3 values, not %0d", words.size() - 1));
      return;
    end
    if (words[1] != $sformatf("%0d", records.size())) begin
      parse_error($sformatf("pattern '%s' where pattern %0d is expected", words[1], records.size()));
      return;
    end
    if (words[2] == "pulse") begin
      if (words[3] != "rst_n" && words[3] != "ring_rst_n") begin
        parse_error($sformatf("reset port '%s'", words[3]));
        return;
      end
      record.pulse = words[3];
    end else begin
      if (words[2] == "clk") record.ring = 1'b0;
      else if (words[2] == "ring_clk") record.ring = 1'b1;
      else begin
        parse_error($sformatf("capture clock '%s'", words[2]));
        return;
      end
      if (words[3] == "0") record.enable = 1'b0;
      else if (words[3] == "1") record.enable = 1'b1;
      else begin
        parse_error($sformatf("scan enable '%s'", words[3]));
        return;
      end
    end

    expect_line("load", CHAINS, words);
    if (finished) return;
    for (int chain = 0; chain < CHAINS; chain++) begin
      problem = check_bits(words[chain + 1], shift, 1'b0);
      if (problem != "") begin
        parse_error($sformatf("load of chain %0d: %s", chain, problem));
        return;
      end
      record.load[chain] = words[chain + 1];
    end

    expect_line("in", 1, words);
    if (finished) return;
    problem = check_bits(words[1], INPUTS, 1'b0);
    if (problem != "") begin
      parse_error($sformatf("in: %s", problem));
      return;
    end
    record.inputs = words[1];

    expect_line("out", 1, words);
    if (finished) return;
    problem = check_bits(words[1], OUTPUTS, 1'b1);
    if (problem != "") begin
      parse_error($sformatf("out: %s", problem));
      return;
    end
    // No output is compared during a reset pulse, so a known one there is a fault in the file
    if (record.pulse != "")
      for (int i = 0; i < OUTPUTS; i++)
        if (words[1].getc(i) != "X") begin
          parse_error($sformatf("out: character %0d is '%s' in a reset pulse", i, words[1].substr(i, i)));
          return;
        end
    record.outputs = words[1];

    expect_line("unload", CHAINS, words);
    if (finished) return;
    for (int chain = 0; chain < CHAINS; chain++) begin
      problem = check_bits(words[chain + 1], shift, 1'b1);
      if (problem != "") begin
        parse_error($sformatf("unload of chain %0d: %s", chain, problem));
        return;
      end
      record.unload[chain] = words[chain + 1];
    end

    expect_line("end", 0, words);
    if (finished) return;
    records.push_back(record);
  endtask

  task automatic read_patterns();
    string words [$];
    int longest;

    if (!$value$plusargs("patterns=%s", file_name)) begin
      fail("no pattern file given (+patterns=FILE)");
      return;
    end

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])) begin
        fail($sformatf("no length given for chain %0d", chain));
        return;
      end
      if (length[chain] > longest) longest = length[chain];
    end

    file = $fopen(file_name, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", file_name));
      return;
    end

    read_header(longest);
    if (finished) return;

    while (next_line(words)) begin
      read_record(words);
      if (finished) return;
    end
    $fclose(file);
    if (records.size() == 0) fail($sformatf("%s holds no pattern", file_name));
  endtask

  // COMPARISON
  function automatic string output_name(int character);
    string name [9] = '{"sp_ready", "res_valid", "res_bin", "res_comb", "res_final", "res_margin",
                        "res_pass", "ring_out_valid", "ring_out_data"};
    int width [9] = '{1, 1, 9, 5, 1, 64, 4, 1, 8};
    int first = 0;
    foreach (name[field]) begin
      if (character < first + width[field]) begin
        if (width[field] == 1) return name[field];
        return $sformatf("%s[%0d]", name[field], first + width[field] - 1 - character);
      end
      first += width[field];
    end
    return "?";
  endfunction

  function automatic bit differs(byte expected, logic seen);
    if (expected == "0") return seen !== 1'b0;
    return seen !== 1'b1;
  endfunction

  task automatic compare_unload(int pattern, int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      byte expected = records[pattern].unload[chain].getc(cycle);
      if (expected == "X") continue;
      compared_scan++;
      chain_compared[chain]++;
      if (differs(expected, scan_out[chain])) begin
        if (errors < SHOWN)
          $display("  pattern %0d chain %0d shift cycle %0d: expected %s, seen %b", pattern, chain, cycle,
                   records[pattern].unload[chain].substr(cycle, cycle), scan_out[chain]);
        errors++;
        chain_errors[chain]++;
        pattern_errors[pattern]++;
      end
    end
  endtask

  task automatic compare_outputs(int pattern);
    for (int i = 0; i < OUTPUTS; i++) begin
      byte expected = records[pattern].outputs.getc(i);
      if (expected == "X") continue;
      compared_outputs++;
      if (differs(expected, functional_out[OUTPUTS - 1 - i])) begin
        if (errors < SHOWN)
          $display("  pattern %0d output %s at capture: expected %s, seen %b", pattern, output_name(i),
                   records[pattern].outputs.substr(i, i), functional_out[OUTPUTS - 1 - i]);
        errors++;
        output_errors++;
        pattern_errors[pattern]++;
      end
    end
  endtask

  // SEQUENCE
  // Each cycle starts with both clocks low. Inputs change at its start, the
  // clocks rise a quarter period later and fall at three quarters. A shift
  // compares the unload of one pattern and drives the load of the next, and
  // either may be -1 for none.
  //
  // The latch of a clock gate is open while its clock is low. scan_en
  // therefore changes only at the start of a cycle, so that in capture each
  // gate whose test enable is scan_en passes the functional enable of the
  // loaded state, and in shift every gate is open.
  task automatic shift_chains(int unloaded, int loaded);
    for (int cycle = 0; cycle < shift; cycle++) begin
      scan_en = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = loaded >= 0 && records[loaded].load[chain].getc(cycle) == "1";
      #(SAMPLE);
      if (unloaded >= 0) compare_unload(unloaded, cycle);
      #(RISE - SAMPLE);
      clk = 1'b1;
      ring_clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      ring_clk = 1'b0;
      #(PERIOD - RISE - PERIOD / 2);
    end
  endtask

  always @(scan_en)
    if (clk !== 1'b0 || ring_clk !== 1'b0)
      fail($sformatf("scan_en changed at %0.3f us while a clock was high", $realtime / 1000.0));

  always @(rst_n or ring_rst_n)
    if (clk !== 1'b0 || ring_clk !== 1'b0)
      fail($sformatf("a reset changed at %0.3f us while a clock was high", $realtime / 1000.0));

  always @(posedge clk or posedge ring_clk)
    if (released >= 0.0 && $realtime - released < RECOVERY)
      fail($sformatf("a clock rose at %0.3f us, %0.1f ns after a reset was released", $realtime / 1000.0,
                     $realtime - released));

  task automatic capture(int pattern);
    scan_en = records[pattern].enable;
    scan_in = '0;
    for (int i = 0; i < INPUTS; i++)
      functional_in[INPUTS - 1 - i] = records[pattern].inputs.getc(i) == "1";
    #(SAMPLE);
    compare_outputs(pattern);
    #(RISE - SAMPLE);
    if (records[pattern].ring) ring_clk = 1'b1;
    else clk = 1'b1;
    #(PERIOD / 2);
    clk = 1'b0;
    ring_clk = 1'b0;
    #(PERIOD - RISE - PERIOD / 2);
  endtask

  // A reset pulse takes one cycle with both clocks low. The port is asserted
  // a quarter period in and released at three quarters, so the next clock
  // edge comes half a period after the release.
  task automatic pulse_reset(int pattern);
    scan_en = 1'b0;
    scan_in = '0;
    for (int i = 0; i < INPUTS; i++)
      functional_in[INPUTS - 1 - i] = records[pattern].inputs.getc(i) == "1";
    #(RISE);
    if (records[pattern].pulse == "rst_n") rst_n = 1'b0;
    else ring_rst_n = 1'b0;
    #(PULSE);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = $realtime;
    pulses++;
    #(PERIOD - RISE - PULSE);
  endtask

  task automatic run();
    int limit;

    applied = records.size();
    if ($value$plusargs("max_patterns=%d", limit) && limit > 0 && limit < applied) applied = limit;
    pattern_errors = new[records.size()];
    $display("%s: %0d patterns of %0d shift cycles, %0d to be applied", file_name, records.size(), shift, applied);

    #(PERIOD);
    for (int pattern = 0; pattern < applied; pattern++) begin
      shift_chains(pattern - 1, pattern);
      if (records[pattern].pulse != "") pulse_reset(pattern);
      else capture(pattern);
      if ((pattern + 1) % 250 == 0) $display("pattern %0d applied at %0.3f us", pattern, $realtime / 1000.0);
    end

    // A run stopped early still shifts in the next load, because the last
    // unload may expect its bits on the chains shorter than the shift.
    shift_chains(applied - 1, applied < records.size() ? applied : -1);
    report();
  endtask

  initial begin
    read_patterns();
    if (!finished) run();
    $finish;
  end

  // A simulator time limit or a $finish in a model ends the run without the
  // report, so the verdict is given here instead.
  final begin
    if (!finished) begin
      $display("FAIL scan-patterns: the simulation ended at %0.3f us before the last unload was compared",
               $realtime / 1000.0);
      $error("scan patterns failed");
    end
  end

  // Nothing in the sequence waits on the design, so this only catches a
  // testbench that stalls.
  initial begin
    wait (applied > 0);
    #((applied + 2) * (shift + 1) * PERIOD + 100 * PERIOD);
    fail($sformatf("time-out at %0.3f us before the last unload was compared", $realtime / 1000.0));
  end

  // REPORT
  task automatic report();
    int failing;
    int listed;
    longint compared;

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %2d: %4d flops, %0d bits compared, %0d mismatched", chain, length[chain],
               chain_compared[chain], chain_errors[chain]);
    $display("outputs: %0d bits compared, %0d mismatched", compared_outputs, output_errors);

    failing = 0;
    listed = 0;
    for (int pattern = 0; pattern < applied; pattern++) begin
      if (pattern_errors[pattern] == 0) continue;
      failing++;
      if (listed < 20) begin
        $display("pattern %0d (line %0d): %0d mismatched bits", pattern, records[pattern].line, pattern_errors[pattern]);
        listed++;
      end
    end
    if (failing > listed) $display("and %0d more patterns with mismatches", failing - listed);

    compared = compared_scan + compared_outputs;
    finished = 1'b1;
    if (errors > 0) begin
      $display("FAIL scan-patterns: %0d mismatched bits in %0d of %0d patterns applied, %0d bits compared",
               errors, failing, applied, compared);
      $error("scan patterns failed");
    end else if (compared == 0) begin
      $display("FAIL scan-patterns: %0d patterns applied, but no bit was compared", applied);
      $error("scan patterns failed");
    end else if (applied < records.size()) begin
      $display("PASS scan-patterns: only %0d of %0d patterns applied (+max_patterns), %0d bits compared (%0d scan, %0d outputs)",
               applied, records.size(), compared, compared_scan, compared_outputs);
    end else if (pulses > 0) begin
      $display("PASS scan-patterns: %0d patterns applied, %0d of them reset pulses, %0d bits compared (%0d scan, %0d outputs)",
               applied, pulses, compared, compared_scan, compared_outputs);
    end else begin
      $display("PASS scan-patterns: %0d patterns applied, %0d bits compared (%0d scan, %0d outputs)",
               applied, compared, compared_scan, compared_outputs);
    end
  endtask

endmodule
