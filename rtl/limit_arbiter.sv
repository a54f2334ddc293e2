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
  // Every flop here takes the synchronous reset, so the write enable only
  // changes at a clock edge and a reset cannot cut a write short.
  logic phase_delayed;
  logic ring_slot;              // two cycles after a take phase, never a checker read cycle
  logic issued;
  logic issued_delayed;
  logic issue;

  assign issue = ring_slot & lim_req & ~issued & ~issued_delayed & ~lim_ack;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      phase_delayed  <= 1'b0;
      ring_slot      <= 1'b0;
      issued         <= 1'b0;
      issued_delayed <= 1'b0;
      lim_ack        <= 1'b0;
    end else begin
      phase_delayed  <= take_phase;
      ring_slot      <= phase_delayed;
      issued         <= issue;
      issued_delayed <= issued;
      lim_ack        <= issued_delayed;
    end
  end

  // Read data reaches the capture flops three cycles after the issue, with lim_ack
  assign mem_rd_en   = check_read | (issue & ~lim_write);
  assign mem_rd_addr = check_read ? check_bin : lim_addr;
  assign mem_wr_en   = issue & lim_write;
  assign mem_wr_addr = lim_addr;
  assign mem_wr_data = lim_wdata;

  checker_off_ring_slot: assert property (@(posedge clk) disable iff (srst_n !== 1'b1) !(check_read && ring_slot));

endmodule
