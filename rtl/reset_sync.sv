// Reset synchronizer with an asynchronously asserted and a fully synchronous output.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,      // asserted at once, released at the second edge
  output logic srst_out_n      // asserted and released at the second edge
);

  logic async_stage1;
  logic async_stage2;
  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      async_stage1 <= 1'b0;
      async_stage2 <= 1'b0;
    end else begin
      async_stage1 <= 1'b1;
      async_stage2 <= async_stage1;
    end
  end

  // Logic that feeds the limit macro's pin flops must not see a reset edge
  // inside a cycle, so it takes this copy, sampled as data.
  always_ff @(posedge clk) begin
    sync_stage1 <= rst_in_n;
    sync_stage2 <= sync_stage1;
  end

  // Test mode holds every synchronized reset inactive
  assign rst_out_n  = async_stage2 | test_mode;
  assign srst_out_n = sync_stage2 | test_mode;

endmodule
