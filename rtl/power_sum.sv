// Power-sum read-add-write of two pairs in one single-port 512x64 word.
module power_sum (
  input  logic        clk,
  input  logic        test_mode,

  // SCHEDULE
  input  logic        read_request,
  input  logic [8:0]  read_bin,
  input  logic        take_first,     // pair A's power is at the input
  input  logic        take_second,    // pair B's power, one cycle later
  input  logic        ps_first,       // write the power, don't add
  input  logic        write_request,
  input  logic [8:0]  write_bin,

  input  logic [31:0] power,

  // MACRO
  output logic        mem_rd_en,
  output logic [8:0]  mem_rd_addr,
  input  logic [63:0] mem_rd_data,
  output logic        mem_wr_en,
  output logic [8:0]  mem_wr_addr,
  output logic [63:0] mem_wr_data,

  // NEW SUM, pair A then pair B
  output logic [31:0] sum
);

  // Sum of two non-negative words. The zero word has a zero mantissa, so it
  // drops out of the alignment and needs no case of its own.
  function automatic logic [31:0] float_add(input logic [31:0] left, input logic [31:0] right);
    logic [31:0] larger;
    logic [31:0] smaller;
    logic [7:0]  distance;
    logic [23:0] aligned;
    logic [24:0] total;
    if (left[31:24] >= right[31:24]) begin
      larger  = left;
      smaller = right;
    end else begin
      larger  = right;
      smaller = left;
    end
    distance = larger[31:24] - smaller[31:24];
    aligned  = (distance > 8'd23) ? 24'd0 : smaller[23:0] >> distance[4:0];
    total    = 25'(larger[23:0]) + 25'(aligned);
    if (total[24]) begin
      return {larger[31:24] + 8'd1, total[24:1]};
    end
    return {larger[31:24], total[23:0]};
  endfunction

  // READ
  assign mem_rd_en   = read_request;
  assign mem_rd_addr = read_bin;

  // ADD
  logic [31:0] old_sum;

  always_comb begin
    old_sum = '0;
    if (!ps_first) begin
      old_sum = take_second ? mem_rd_data[63:32] : mem_rd_data[31:0];
    end
  end

  logic sum_clk;
  logic first_clk;
  logic [31:0] first_sum;

  clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (take_first | take_second),
    .test_mode (test_mode),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= float_add(power, old_sum);
  end

  // Pair A's sum waits here for pair B's
  clock_gate u_first_gate (
    .clk       (clk),
    .enable    (take_second),
    .test_mode (test_mode),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_sum <= sum;
  end

  // WRITE BACK
  assign mem_wr_en   = write_request;
  assign mem_wr_addr = write_bin;
  assign mem_wr_data = {sum, first_sum};

endmodule
