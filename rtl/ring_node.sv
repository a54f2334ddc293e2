// Register ring node: forwards every byte eight cycles later and serves frames for node 8'h2A.
module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        core_rst_n,     // core reset state, from the clk domain

  // RING
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // HANDSHAKE TO THE CORE
  output logic        req,
  output logic        req_write,      // holding registers, loaded only while idle
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic        ack_refused,    // stable while ack is high
  input  logic [31:0] ack_rdata
);

  localparam logic [7:0] NODE_ADDRESS  = 8'h2A;
  localparam logic [7:0] COMMAND_READ  = 8'h01;
  localparam logic [7:0] COMMAND_WRITE = 8'h02;

  // Tag kinds carried with each byte through the delay line
  localparam logic [1:0] KIND_NONE    = 2'd0;
  localparam logic [1:0] KIND_DATA    = 2'd1;
  localparam logic [1:0] KIND_REFUSED = 2'd2;
  localparam logic [1:0] KIND_STATUS  = 2'd3;

  // SYNCHRONIZERS
  logic ack_sync;
  logic core_up;

  sync_2ff u_ack_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  sync_2ff u_core_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (core_rst_n),
    .sync_out (core_up)
  );

  // FRAME DECODE
  logic [3:0] position;       // index of the incoming byte, held at 9 after the ninth
  logic       for_node;
  logic       command_read;
  logic       command_write;
  logic       loaded;
  logic       issued;
  logic       slot;           // result slot of the latest request
  logic       idle;
  logic       issue;

  assign idle  = !req && !ack_sync;
  assign issue = ring_in_valid && loaded && idle && core_up
              && ((command_read && (position == 4'd3)) || (command_write && (position == 4'd7)));

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      position      <= 4'd0;
      for_node      <= 1'b0;
      command_read  <= 1'b0;
      command_write <= 1'b0;
      loaded        <= 1'b0;
      issued        <= 1'b0;
    end else if (!ring_in_valid) begin
      position <= 4'd0;
    end else begin
      if (position != 4'd9) begin
        position <= position + 4'd1;
      end
      case (position)
        4'd0: for_node <= (ring_in_data == NODE_ADDRESS);
        4'd1: begin
          command_read  <= for_node && (ring_in_data == COMMAND_READ);
          command_write <= for_node && (ring_in_data == COMMAND_WRITE);
        end
        4'd2: begin
          loaded <= (command_read || command_write) && idle;
          issued <= 1'b0;
        end
        default: begin
          if (issue) begin
            issued <= 1'b1;
          end
        end
      endcase
    end
  end

  // HOLDING REGISTERS
  logic hold_first;

  assign hold_first = ring_in_valid && (position == 4'd2) && (command_read || command_write) && idle;

  always_ff @(posedge ring_clk) begin
    if (hold_first) begin
      req_write      <= command_write;
      req_addr[15:8] <= ring_in_data;
    end
    if (ring_in_valid && loaded && (position == 4'd3)) begin
      req_addr[7:0] <= ring_in_data;
    end
    if (ring_in_valid && loaded && command_write) begin
      case (position)
        4'd4: req_wdata[31:24] <= ring_in_data;
        4'd5: req_wdata[23:16] <= ring_in_data;
        4'd6: req_wdata[15:8]  <= ring_in_data;
        4'd7: req_wdata[7:0]   <= ring_in_data;
        default: ;
      endcase
    end
  end

  // REQUEST AND RESULT SLOTS
  // Two slots, used in turn, so a result can arrive while the status byte of
  // the previous access is still in the delay line.
  logic [1:0]  answered;
  logic [1:0]  refused;
  logic [31:0] slot_data;      // of the slot that the leaving byte belongs to
  logic        capture;

  // The core answers every request, also while it is in reset, so the node
  // waits for the acknowledge and never drops a request on its own
  assign capture = req && ack_sync;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      req      <= 1'b0;
      slot     <= 1'b0;
      answered <= 2'b00;
      refused  <= 2'b00;
    end else begin
      if (issue) begin
        req            <= 1'b1;
        slot           <= !slot;
        answered[!slot] <= 1'b0;
      end else if (capture) begin
        req            <= 1'b0;
        answered[slot] <= 1'b1;
        refused[slot]  <= ack_refused;
      end
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_slot
    logic slot_clk;

    clock_gate u_slot_gate (
      .clk       (ring_clk),
      .enable    (capture && !req_write && (slot == 1'(index))),
      .test_mode (test_mode),
      .gated_clk (slot_clk)
    );

    logic [31:0] data;

    always_ff @(posedge slot_clk) begin
      data <= ack_rdata;
    end
  end

  // DELAY LINE
  typedef struct packed {
    logic       valid;
    logic [7:0] data;
    logic [1:0] kind;
    logic       read;
    logic       slot;
    logic [1:0] index;
  } entry_t;

  entry_t entry_in;
  entry_t stage [8];

  always_comb begin
    entry_in.valid = ring_in_valid;
    entry_in.data  = ring_in_data;
    entry_in.read  = command_read;
    entry_in.slot  = slot;
    entry_in.index = position[1:0];
    entry_in.kind  = KIND_NONE;
    if (ring_in_valid && command_read && issued && (position >= 4'd4) && (position <= 4'd7)) begin
      entry_in.kind = KIND_DATA;
    end else if (ring_in_valid && (command_read || command_write) && (position == 4'd8)) begin
      entry_in.kind = issued ? KIND_STATUS : KIND_REFUSED;
    end
  end

  // REPLACEMENT
  // A read counts as answered only if its result was there for the first data
  // byte, so its four bytes and its status always agree.
  logic       slot_ok;
  logic       read_ok;
  logic       byte_ok;
  logic [7:0] read_byte;
  entry_t     entry_out;

  assign slot_ok   = answered[stage[6].slot] && !refused[stage[6].slot];
  assign slot_data = stage[6].slot ? g_slot[1].data : g_slot[0].data;

  always_comb begin
    case (stage[6].index)
      2'd0:    read_byte = slot_data[31:24];
      2'd1:    read_byte = slot_data[23:16];
      2'd2:    read_byte = slot_data[15:8];
      default: read_byte = slot_data[7:0];
    endcase
  end

  always_comb begin
    byte_ok = read_ok;
    if ((stage[6].kind == KIND_DATA) && (stage[6].index == 2'd0)) begin
      byte_ok = slot_ok;
    end else if ((stage[6].kind == KIND_STATUS) && !stage[6].read) begin
      byte_ok = slot_ok;
    end
  end

  always_comb begin
    entry_out = stage[6];
    case (stage[6].kind)
      KIND_DATA:    entry_out.data = byte_ok ? read_byte : stage[6].data;
      KIND_STATUS:  entry_out.data = {6'd0, !byte_ok, byte_ok};
      KIND_REFUSED: entry_out.data = 8'h02;
      default:      ;
    endcase
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      for (int k = 0; k < 8; k++) begin
        stage[k] <= '0;
      end
      read_ok <= 1'b0;
    end else begin
      stage[0] <= entry_in;
      for (int k = 1; k < 7; k++) begin
        stage[k] <= stage[k - 1];
      end
      stage[7] <= entry_out;
      if ((stage[6].kind == KIND_DATA) && (stage[6].index == 2'd0)) begin
        read_ok <= slot_ok;
      end
    end
  end

  assign ring_out_valid = stage[7].valid;
  assign ring_out_data  = stage[7].data;

endmodule
