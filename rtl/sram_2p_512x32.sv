// Two-port 512x32 SRAM with pin flops, read capture flops and its BIST collar.
module sram_2p_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // FUNCTIONAL PORTS, sampled at the edge before the macro's
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  output logic [31:0] rd_data,      // two edges after rd_en is sampled

  // BIST
  input  logic        bist_en,
  input  logic [8:0]  bist_addr,
  input  logic        bist_rd,
  input  logic        bist_wr,
  input  logic        bist_data,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  // PIN FLOPS
  // No reset here, so a reset asserted inside a cycle cannot cut an access short.
  logic        rd_q;
  logic [8:0]  rd_addr_q;
  logic        wr_q;
  logic [8:0]  wr_addr_q;
  logic [31:0] wr_data_q;
  logic        bist_en_q;
  logic [8:0]  bist_addr_q;
  logic        bist_rd_q;
  logic        bist_wr_q;
  logic        bist_data_q;
  logic        bist_expect_q;

  always_ff @(posedge clk) begin
    rd_q          <= rd_en;
    rd_addr_q     <= rd_addr;
    wr_q          <= wr_en;
    wr_addr_q     <= wr_addr;
    wr_data_q     <= wr_data;
    bist_en_q     <= bist_en;
    bist_addr_q   <= bist_addr;
    bist_rd_q     <= bist_rd;
    bist_wr_q     <= bist_wr;
    bist_data_q   <= bist_data;
    bist_expect_q <= bist_expect;
  end

  // MACRO
  logic [31:0] dout;
  logic        men_read;
  logic        men_write;
  logic        bist_men_read;
  logic        bist_men_write;

  // Test mode holds the macro disabled
  assign men_read       = rd_q & ~test_mode;
  assign men_write      = wr_q & ~test_mode;
  assign bist_men_read  = bist_rd_q & ~test_mode;
  assign bist_men_write = bist_wr_q & ~test_mode;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (men_read),
    .A_WEN       (1'b0),
    .A_REN       (men_read),
    .A_ADDR      (rd_addr_q),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_q),
    .A_BIST_MEN  (bist_men_read),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (bist_men_read),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (men_write),
    .B_WEN       (men_write),
    .B_REN       (1'b0),
    .B_ADDR      (wr_addr_q),
    .B_DIN       (wr_data_q),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en_q),
    .B_BIST_MEN  (bist_men_write),
    .B_BIST_WEN  (bist_men_write),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (bist_addr_q),
    .B_BIST_DIN  ({32{bist_data_q}}),
    .B_BIST_BM   ({32{1'b1}})
  );

  // READ CAPTURE
  logic read_pending;
  logic check_pending;
  logic expect_pending;
  logic check;
  logic expect_bit;
  logic capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending   <= 1'b0;
      check_pending  <= 1'b0;
      expect_pending <= 1'b0;
      check          <= 1'b0;
      expect_bit     <= 1'b0;
    end else begin
      read_pending   <= (rd_q & ~bist_en_q) | (bist_rd_q & bist_en_q);
      check_pending  <= bist_rd_q & bist_en_q;
      expect_pending <= bist_expect_q;
      check          <= check_pending;
      expect_bit     <= expect_pending;
    end
  end

  // Functional and BIST reads open the capture gate alike
  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_pending),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rd_data <= dout;
  end

  // BIST COLLAR
  mbist_collar #(.WIDTH(32)) u_collar (
    .clk        (clk),
    .rst_n      (rst_n),
    .check      (check),
    .expect_bit (expect_bit),
    .clear      (bist_clear),
    .captured   (rd_data),
    .fail       (bist_fail)
  );

endmodule
