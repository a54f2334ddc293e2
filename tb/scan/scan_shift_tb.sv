`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int OBSERVED = 128;      // bits compared at each chain's output
  localparam realtime PERIOD = 40.0;  // scan shift at 25 MHz

  // DUT
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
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
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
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

  // Both clocks shift together
  always begin
    #(PERIOD / 2);
    clk = ~clk;
    ring_clk = ~ring_clk;
  end

  // CHAIN LENGTHS
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])) begin
        $display("FAIL scan-shift: no length given for chain %0d", chain);
        $fatal(1);
      end
      if (!$value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), inverted[chain]))
        inverted[chain] = 1'b0;
    end
    longest = 0;
    foreach (length[chain]) if (length[chain] > longest) longest = length[chain];
  end

  // SHIFT
  // A new bit is set up at each falling edge, and scan_out is read a quarter
  // period after the rising edge that moved the chain.
  bit pattern [CHAINS][$];
  int errors [CHAINS];
  int compared [CHAINS];
  int first_error [CHAINS];

  initial begin
    int cycles;
    #1;
    cycles = longest + OBSERVED;

    @(negedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = $urandom_range(1);
        pattern[chain].push_back(value);
        scan_in[chain] = value;
      end

      @(posedge clk);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        logic expected;
        entered = cycle + 1 - length[chain];
        if (entered < 0) continue;
        expected = pattern[chain][entered] ^ inverted[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] == 0) first_error[chain] = cycle;
          errors[chain]++;
        end
      end
      @(negedge clk);
    end

    report();
    $finish;
  end

  // VERDICT
  task automatic report();
    int broken;
    int total;
    int shortest;
    broken = 0;
    total = 0;
    shortest = longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total += length[chain];
      if (length[chain] < shortest) shortest = length[chain];
      $display("chain %2d: %4d flops, %0d of %0d bits returned", chain, length[chain],
               compared[chain] - errors[chain], compared[chain]);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0 || compared[chain] == 0) begin
        broken++;
        $display("  chain %0d: %0d of %0d bits wrong, the first at shift cycle %0d", chain, errors[chain],
                 compared[chain], first_error[chain]);
      end
    end
    if (broken == 0) begin
      $display("PASS scan-shift: %0d chains of %0d to %0d flops (%0d in all) returned %0d or more bits each",
               CHAINS, shortest, longest, total, OBSERVED);
    end else begin
      $display("FAIL scan-shift: %0d of %0d chains lost the pattern", broken, CHAINS);
      $error("scan shift failed");
    end
  endtask

endmodule
