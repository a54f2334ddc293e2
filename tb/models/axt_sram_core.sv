module axt_sram_core
  import axt_tb_pkg::*;
#(
  parameter int WIDTH = 32,
  parameter bit TWO_PORT = 1'b0
) (
  input  logic             a_clk,
  input  logic             a_men,
  input  logic             a_wen,
  input  logic             a_ren,
  input  logic [8:0]       a_addr,
  input  logic [WIDTH-1:0] a_din,
  input  logic [WIDTH-1:0] a_bm,
  output logic [WIDTH-1:0] a_dout,
  input  logic             a_bist_clk,
  input  logic             a_bist_en,
  input  logic             a_bist_men,
  input  logic             a_bist_wen,
  input  logic             a_bist_ren,
  input  logic [8:0]       a_bist_addr,
  input  logic [WIDTH-1:0] a_bist_din,
  input  logic [WIDTH-1:0] a_bist_bm,
  input  logic             b_clk,
  input  logic             b_men,
  input  logic             b_wen,
  input  logic             b_ren,
  input  logic [8:0]       b_addr,
  input  logic [WIDTH-1:0] b_din,
  input  logic [WIDTH-1:0] b_bm,
  output logic [WIDTH-1:0] b_dout,
  input  logic             b_bist_clk,
  input  logic             b_bist_en,
  input  logic             b_bist_men,
  input  logic             b_bist_wen,
  input  logic             b_bist_ren,
  input  logic [8:0]       b_bist_addr,
  input  logic [WIDTH-1:0] b_bist_din,
  input  logic [WIDTH-1:0] b_bist_bm
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int STUCK_ADDRESS = 77;
  localparam int STUCK_BIT = 3;

  logic [WIDTH-1:0] memory [512];
  logic [WIDTH-1:0] a_dout_q;
  logic [WIDTH-1:0] b_dout_q;
  int index;
  bit stuck;

  assign a_dout = a_dout_q;
  assign b_dout = b_dout_q;

  initial begin
    index = register_macro($sformatf("%m"));
    stuck = macro_stuck($sformatf("%m"));
  end

  // SAMPLED PINS
  // Pins are sampled on the falling clock edge, half a cycle after the pin
  // flops change, so a zero-delay netlist cannot race the macro clock. With
  // +sram_timed they are taken at the rising edge of the port's own clock
  // pin, as the macro takes them. That needs the netlist's delays, since
  // without them the pin flops change at the same edge.
  bit timed;

  initial timed = $test$plusargs("sram_timed");

  typedef struct packed {
    logic             men;
    logic             wen;
    logic             ren;
    logic [8:0]       addr;
    logic [WIDTH-1:0] din;
    logic [WIDTH-1:0] bm;
  } pins_t;

  pins_t a_pins;
  pins_t b_pins;
  logic  a_use_bist = 1'b0;
  logic  b_use_bist = 1'b0;
  bit    a_sampled = 1'b0;           // no access before the pins were first sampled
  bit    b_sampled = 1'b0;

  always @(negedge a_clk)
    if (!timed && a_bist_en !== 1'b1) begin
      march_address = -1;
      march_armed = 1'b1;
      a_use_bist = 1'b0;
      a_sampled = 1'b1;
      a_pins = {a_men, a_wen, a_ren, a_addr, a_din, a_bm};
    end

  always @(negedge a_bist_clk)
    if (!timed && a_bist_en === 1'b1) begin
      a_use_bist = 1'b1;
      a_sampled = 1'b1;
      a_pins = {a_bist_men, a_bist_wen, a_bist_ren, a_bist_addr, a_bist_din, a_bist_bm};
    end

  always @(negedge b_clk)
    if (!timed && TWO_PORT && b_bist_en !== 1'b1) begin
      b_use_bist = 1'b0;
      b_sampled = 1'b1;
      b_pins = {b_men, b_wen, b_ren, b_addr, b_din, b_bm};
    end

  always @(negedge b_bist_clk)
    if (!timed && TWO_PORT && b_bist_en === 1'b1) begin
      b_use_bist = 1'b1;
      b_sampled = 1'b1;
      b_pins = {b_bist_men, b_bist_wen, b_bist_ren, b_bist_addr, b_bist_din, b_bist_bm};
    end

  // MARCH ORDER
  // Each BIST access must follow the previous one at the same address, the
  // next or previous address, or wrap from one end to the other between
  // elements. Checking starts once BIST has been seen off, so a pin state left
  // over from before the reset is not judged.
  int march_address = -1;
  bit march_armed = 1'b0;

  function automatic void march_step(logic [8:0] address);
    int step;
    bit in_order;
    if (!march_armed)
      return;
    step = int'(address) - march_address;
    if (march_address < 0)
      in_order = address == 9'd0;
    else
      in_order = (step >= -1 && step <= 1) || (march_address == 511 && address == 9'd0)
                 || (march_address == 0 && address == 9'd511);
    if (!in_order)
      fail($sformatf("%s BIST access at %0d after %0d", macro_name[index], address, march_address));
    march_address = int'(address);
  endfunction

  // ACCESS
  logic a_port_clk;
  logic b_port_clk;
  logic a_last = 1'b0;
  logic b_last = 1'b0;

  assign a_port_clk = (timed ? a_bist_en === 1'b1 : a_use_bist) ? a_bist_clk : a_clk;
  assign b_port_clk = (timed ? b_bist_en === 1'b1 : b_use_bist) ? b_bist_clk : b_clk;

  function automatic void take_a_pins();
    a_use_bist = a_bist_en === 1'b1;
    if (!a_use_bist) begin
      march_address = -1;
      march_armed = 1'b1;
    end
    a_sampled = 1'b1;
    if (a_use_bist)
      a_pins = {a_bist_men, a_bist_wen, a_bist_ren, a_bist_addr, a_bist_din, a_bist_bm};
    else
      a_pins = {a_men, a_wen, a_ren, a_addr, a_din, a_bm};
  endfunction

  function automatic void take_b_pins();
    b_use_bist = b_bist_en === 1'b1;
    b_sampled = 1'b1;
    if (b_use_bist)
      b_pins = {b_bist_men, b_bist_wen, b_bist_ren, b_bist_addr, b_bist_din, b_bist_bm};
    else
      b_pins = {b_men, b_wen, b_ren, b_addr, b_din, b_bm};
  endfunction

  function automatic logic [WIDTH-1:0] read_word(logic [8:0] address);
    logic [WIDTH-1:0] word;
    word = memory[address];
    if (stuck && address == STUCK_ADDRESS)
      word[STUCK_BIT] = 1'b1;
    return word;
  endfunction

  always @(a_port_clk or b_port_clk) begin
    bit a_edge;
    bit b_edge;
    bit a_rise;
    bit b_rise;
    bit a_write;
    bit b_write;

    a_edge = a_port_clk === 1'b1 && a_last !== 1'b1;
    b_edge = TWO_PORT && b_port_clk === 1'b1 && b_last !== 1'b1;
    if (timed && a_edge)
      take_a_pins();
    if (timed && b_edge)
      take_b_pins();
    a_rise = a_sampled && a_edge;
    b_rise = b_sampled && b_edge;
    a_last = a_port_clk;
    b_last = b_port_clk;
    a_write = a_rise && a_pins.men === 1'b1 && a_pins.wen === 1'b1;
    b_write = b_rise && b_pins.men === 1'b1 && b_pins.wen === 1'b1;

    if (a_rise && a_use_bist && a_pins.men === 1'b1 && (a_pins.ren === 1'b1 || a_pins.wen === 1'b1))
      march_step(a_pins.addr);
    if (b_rise && b_use_bist && b_pins.men === 1'b1 && (b_pins.ren === 1'b1 || b_pins.wen === 1'b1))
      march_step(b_pins.addr);

    if (a_rise && a_pins.men === 1'b1 && a_pins.ren === 1'b1) begin
      if (!TWO_PORT && a_write && macro_pins_judged)
        fail($sformatf("%m read and written in one cycle"));
      a_dout_q <= read_word(a_pins.addr);
      macro_reads[index]++;
    end
    if (b_rise && b_pins.men === 1'b1 && b_pins.ren === 1'b1) begin
      b_dout_q <= read_word(b_pins.addr);
      macro_reads[index]++;
    end
    if (a_write) begin
      memory[a_pins.addr] = (memory[a_pins.addr] & ~a_pins.bm) | (a_pins.din & a_pins.bm);
      macro_writes[index]++;
    end
    if (b_write) begin
      memory[b_pins.addr] = (memory[b_pins.addr] & ~b_pins.bm) | (b_pins.din & b_pins.bm);
      macro_writes[index]++;
    end
  end

endmodule
