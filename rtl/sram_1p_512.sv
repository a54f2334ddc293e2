// Single-port 512-word SRAM with pin flops, read capture flops and its BIST collar.
module sram_1p_512 #(
  parameter int WIDTH = 32   // 32 or 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // FUNCTIONAL PORTS, sampled at the edge before the macro's
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [WIDTH-1:0] wr_data,
  output logic [WIDTH-1:0] rd_data,  // two edges after rd_en is sampled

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

  // A single port serves one access a cycle
  single_access: assert property (@(posedge clk) disable iff (!rst_n) !(rd_en && wr_en));

  // PIN FLOPS
  // No reset here, so a reset asserted inside a cycle cannot cut an access short.
  logic        rd_q;
  logic        wr_q;
  logic [8:0]  addr_q;
  logic [WIDTH-1:0] wr_data_q;
  logic        bist_en_q;
  logic [8:0]  bist_addr_q;
  logic        bist_rd_q;
  logic        bist_wr_q;
  logic        bist_data_q;
  logic        bist_expect_q;

  always_ff @(posedge clk) begin
    rd_q          <= rd_en;
    wr_q          <= wr_en;
    addr_q        <= wr_en ? wr_addr : rd_addr;
    wr_data_q     <= wr_data;
    bist_en_q     <= bist_en;
    bist_addr_q   <= bist_addr;
    bist_rd_q     <= bist_rd;
    bist_wr_q     <= bist_wr;
    bist_data_q   <= bist_data;
    bist_expect_q <= bist_expect;
  end

  // MACRO
  logic [WIDTH-1:0] dout;
  logic        men;
  logic        bist_men;

  // Test mode holds the macro disabled
  assign men      = (rd_q | wr_q) & ~test_mode;
  assign bist_men = (bist_rd_q | bist_wr_q) & ~test_mode;

  if (WIDTH == 64) begin : g_macro
    RM_IHPSG13_1P_512x64_c2_bm_bist u_mem (
      .A_CLK       (clk),
      .A_MEN       (men),
      .A_WEN       (wr_q),
      .A_REN       (rd_q),
      .A_ADDR      (addr_q),
      .A_DIN       (wr_data_q),
      .A_DLY       (1'b1),
      .A_DOUT      (dout),
      .A_BM        ({WIDTH{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en_q),
      .A_BIST_MEN  (bist_men),
      .A_BIST_WEN  (bist_wr_q),
      .A_BIST_REN  (bist_rd_q),
      .A_BIST_ADDR (bist_addr_q),
      .A_BIST_DIN  ({WIDTH{bist_data_q}}),
      .A_BIST_BM   ({WIDTH{1'b1}})
    );
  end else if (WIDTH == 32) begin : g_macro
    RM_IHPSG13_1P_512x32_c2_bm_bist u_mem (
      .A_CLK       (clk),
      .A_MEN       (men),
      .A_WEN       (wr_q),
      .A_REN       (rd_q),
      .A_ADDR      (addr_q),
      .A_DIN       (wr_data_q),
      .A_DLY       (1'b1),
      .A_DOUT      (dout),
      .A_BM        ({WIDTH{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en_q),
      .A_BIST_MEN  (bist_men),
      .A_BIST_WEN  (bist_wr_q),
      .A_BIST_REN  (bist_rd_q),
      .A_BIST_ADDR (bist_addr_q),
      .A_BIST_DIN  ({WIDTH{bist_data_q}}),
      .A_BIST_BM   ({WIDTH{1'b1}})
    );
  end else begin : g_width_check
    $error("sram_1p_512 has a 32 or 64 bit macro, not %0d", WIDTH);
  end

  // READ CAPTURE
  logic read_pending;
  logic check_pending;
  logic expect_pending;
  logic check;
  logic expect_bit;
  logic capture_clk;

  // No reset on read_pending, so that a limit read finished during a core
  // reset still captures its word
  always_ff @(posedge clk) begin
    read_pending <= (rd_q & ~bist_en_q) | (bist_rd_q & bist_en_q);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_pending  <= 1'b0;
      expect_pending <= 1'b0;
      check          <= 1'b0;
      expect_bit     <= 1'b0;
    end else begin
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
  mbist_collar #(.WIDTH(WIDTH)) u_collar (
    .clk        (clk),
    .rst_n      (rst_n),
    .check      (check),
    .expect_bit (expect_bit),
    .clear      (bist_clear),
    .captured   (rd_data),
    .fail       (bist_fail)
  );

endmodule
