// Limit macro port shared by the checker's reads and the ring's accesses.
module limit_arbiter (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        take_phase,

  // CHECKER
  input  logic        check_read,
  input  logic [8:0]  check_bin,

  // RING
  input  logic        lim_req,
  input  logic        lim_write,
  input  logic [8:0]  lim_addr,
  input  logic [31:0] lim_wdata,
  output logic        lim_ack,

  // MACRO
  output logic        mem_rd_en,
  output logic [8:0]  mem_rd_addr,
  output logic        mem_wr_en,
  output logic [8:0]  mem_wr_addr,
  output logic [31:0] mem_wr_data
);

  // RING SLOT
  // The slot timing takes the synchronous reset, so the enables only change
  // at a clock edge and a reset cannot cut an access short.
  logic phase_delayed;
  logic ring_slot;              // two cycles after a take phase, never a checker read cycle
  logic reset_quiet;            // from the third edge of a core reset, no checker reads
  logic issued;
  logic issued_delayed;
  logic issue;

  // An access taken just before the reset still gets its cycle after the
  // slots stop, since srst_n has emptied the checker's delay lines by then
  assign issue = (ring_slot | reset_quiet) & lim_req & ~issued & ~issued_delayed & ~lim_ack;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      phase_delayed <= 1'b0;
      ring_slot     <= 1'b0;
    end else begin
      phase_delayed <= take_phase;
      ring_slot     <= phase_delayed;
    end
  end

  // No reset, so an issued access is acknowledged even when the core reset
  // comes between. The pipe empties itself once lim_req is low.
  always_ff @(posedge clk) begin
    reset_quiet    <= !srst_n;
    issued         <= issue;
    issued_delayed <= issued;
    lim_ack        <= issued_delayed;
  end

  // Read data reaches the capture flops three cycles after the issue, with lim_ack
  assign mem_rd_en   = check_read | (issue & ~lim_write);
  assign mem_rd_addr = check_read ? check_bin : lim_addr;
  assign mem_wr_en   = issue & lim_write;
  assign mem_wr_addr = lim_addr;
  assign mem_wr_data = lim_wdata;

  checker_off_ring_slot: assert property (@(posedge clk) disable iff (srst_n !== 1'b1) !(check_read && ring_slot));
  checker_off_reset_slot: assert property (@(posedge clk) disable iff (srst_n !== 1'b1) !(check_read && reset_quiet));

endmodule
