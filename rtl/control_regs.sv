// Core side of the ring handshake, with the register map, commands and status.
module control_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        srst_n,
  input  logic        test_mode,

  // RING HANDSHAKE, held by the ring node while ring_req is high
  input  logic        ring_req,
  input  logic        ring_write,
  input  logic [15:0] ring_addr,
  input  logic [31:0] ring_wdata,
  output logic        ring_ack,
  output logic        ring_refused,
  output logic [31:0] ring_rdata,

  // CONFIGURATION AND COMMANDS
  output logic [6:0]  cfg_frames_m1,
  output logic [4:0]  cfg_combs_m1,
  output logic        cfg_type,
  output logic        meas_start,
  output logic        meas_stop,
  output logic        bist_start,

  // MEASUREMENT STATUS
  input  logic        meas_busy,
  input  logic        meas_armed,
  input  logic        meas_done,
  input  logic [4:0]  meas_comb,
  input  logic        tag_reject,
  input  logic        repeat_reject,
  input  logic        window_reject,
  input  logic        zero_ref,
  input  logic        last_write,
  input  logic [4:0]  last_comb,
  input  logic [9:0]  last_count,
  input  logic [63:0] worst_margin,
  input  logic [35:0] worst_bin,
  input  logic [3:0]  worst_valid,

  // BIST STATUS
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [11:0] bist_fail,

  // LIMIT TABLE
  output logic        lim_req,
  output logic        lim_write,
  output logic [8:0]  lim_addr,
  output logic [31:0] lim_wdata,
  input  logic        lim_ack,
  input  logic [31:0] lim_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4158_5401;

  // HANDSHAKE
  // Everything that decides a limit access runs on srst_n, so an rst_n
  // assertion cannot change lim_req, lim_addr or lim_wdata inside a cycle.
  // The handshake answers every request it takes, also in reset, and is
  // cleared only while no request is up. A limit access taken before srst_n
  // falls therefore completes and reads done, and one taken later is refused.
  typedef enum logic [1:0] {
    HS_IDLE,
    HS_LIMIT,
    HS_ACK
  } handshake_t;

  handshake_t handshake;
  logic       req_sync;
  logic       handshake_clear;
  logic       bist_running;   // bist_busy registered, both on srst_n
  logic       accept;
  logic       limit_access;
  logic       limit_refuse;
  logic       limit_in_reset;
  logic       limit_go;

  // No reset, so a core reset cannot drop a request that is still up
  sync_2ff u_req_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (ring_req),
    .sync_out (req_sync)
  );

  assign handshake_clear = !srst_n && !req_sync;
  assign accept          = (handshake == HS_IDLE) && req_sync;
  assign limit_access    = (ring_addr[15:9] == 7'd1);
  assign limit_refuse    = accept && limit_access && bist_running;
  assign limit_in_reset  = limit_access && !srst_n;
  assign limit_go        = accept && limit_access && !bist_running && srst_n;

  always_ff @(posedge clk) begin
    if (handshake_clear) begin
      handshake    <= HS_IDLE;
      ring_ack     <= 1'b0;
      lim_req      <= 1'b0;
      bist_running <= 1'b0;
    end else begin
      bist_running <= bist_busy;

      case (handshake)
        HS_IDLE: begin
          if (limit_go) begin
            lim_req   <= 1'b1;
            handshake <= HS_LIMIT;
          end else if (accept) begin
            ring_ack  <= 1'b1;
            handshake <= HS_ACK;
          end
        end

        HS_LIMIT: begin
          if (lim_ack) begin
            lim_req   <= 1'b0;
            ring_ack  <= 1'b1;
            handshake <= HS_ACK;
          end
        end

        default: begin
          if (!req_sync) begin
            ring_ack  <= 1'b0;
            handshake <= HS_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (limit_go) begin
      lim_write <= ring_write;
      lim_addr  <= ring_addr[8:0];
      lim_wdata <= ring_wdata;
    end
  end

  // REGISTER ACCESS
  logic reg_write;
  logic config_write;
  logic command_write;
  logic config_refuse;

  assign reg_write     = accept && ring_write && !limit_access;
  assign config_write  = reg_write && (ring_addr == 16'h0001);
  assign command_write = reg_write && (ring_addr == 16'h0002);
  assign config_refuse = config_write && meas_busy;

  // Read data and the refused bit stay put while ring_ack is high
  logic [31:0] read_value;
  logic        register_in_reset;

  // The registers are held in reset from the fall of rst_n, while the
  // handshake still takes requests. A register access taken at an edge with
  // rst_n low is refused so that its status tells the truth. rst_n is sampled
  // here only, never on the way to the limit macro.
  assign register_in_reset = !limit_access && !rst_n;

  always_ff @(posedge clk) begin
    if (accept) begin
      ring_rdata   <= read_value;
      ring_refused <= limit_refuse || limit_in_reset || config_refuse || register_in_reset;
    end else if ((handshake == HS_LIMIT) && lim_ack) begin
      ring_rdata <= lim_rdata;
    end
  end

  // CONFIGURATION
  logic config_load;
  logic config_clk;

  assign config_load = config_write && !meas_busy;

  clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_load),
    .test_mode (test_mode),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_frames_m1 <= 7'd0;
      cfg_combs_m1  <= 5'd0;
      cfg_type      <= 1'b0;
    end else begin
      cfg_frames_m1 <= ring_wdata[6:0];
      cfg_combs_m1  <= ring_wdata[12:8];
      cfg_type      <= ring_wdata[16];
    end
  end

  // COMMANDS
  // Every bit of one COMMAND write is judged against the state before it. A
  // BIST_START that comes with an accepted START is refused.
  logic start_cmd;
  logic stop_cmd;
  logic bist_cmd;
  logic loaded_cmd;
  logic clear_cmd;
  logic start_ok;
  logic start_go;
  logic bist_go;
  logic limit_loaded;
  logic start_refused;
  logic limit_refused;
  logic cfg_refused;
  logic bist_refused;

  assign start_cmd  = command_write && ring_wdata[0];
  assign stop_cmd   = command_write && ring_wdata[1];
  assign bist_cmd   = command_write && ring_wdata[2];
  assign loaded_cmd = command_write && ring_wdata[3];
  assign clear_cmd  = command_write && (ring_wdata[3:0] == 4'd0);

  assign start_ok = limit_loaded && !bist_busy && !meas_busy && (cfg_combs_m1 <= 5'd23);
  assign start_go = start_cmd && start_ok;
  assign bist_go  = bist_cmd && !meas_busy && !start_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_start    <= 1'b0;
      meas_stop     <= 1'b0;
      bist_start    <= 1'b0;
      limit_loaded  <= 1'b0;
      start_refused <= 1'b0;
      limit_refused <= 1'b0;
      cfg_refused   <= 1'b0;
      bist_refused  <= 1'b0;
    end else begin
      meas_start <= start_go;
      meas_stop  <= stop_cmd && meas_busy;
      // A BIST_START taken while the march runs must not restart it, even when
      // the march ends at the same edge
      bist_start <= bist_go && !bist_busy;

      if (bist_go) begin
        limit_loaded <= 1'b0;
      end else if (loaded_cmd && !bist_busy) begin
        limit_loaded <= 1'b1;
      end

      if (start_go) begin
        start_refused <= 1'b0;
      end else if (start_cmd) begin
        start_refused <= 1'b1;
      end

      if (clear_cmd) begin
        limit_refused <= 1'b0;
        cfg_refused   <= 1'b0;
        bist_refused  <= 1'b0;
      end else begin
        if (limit_refuse || (loaded_cmd && bist_busy)) begin
          limit_refused <= 1'b1;
        end
        if (config_refuse) begin
          cfg_refused <= 1'b1;
        end
        if (bist_cmd && !bist_go) begin
          bist_refused <= 1'b1;
        end
      end
    end
  end

  // COUNTERS
  logic [15:0] tag_count;
  logic [15:0] repeat_count;
  logic [15:0] window_count;
  logic [15:0] zero_ref_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_count      <= 16'd0;
      repeat_count   <= 16'd0;
      window_count   <= 16'd0;
      zero_ref_count <= 16'd0;
    end else if (meas_start) begin
      tag_count      <= 16'd0;
      repeat_count   <= 16'd0;
      window_count   <= 16'd0;
      zero_ref_count <= 16'd0;
    end else begin
      if (tag_reject && (tag_count != 16'hFFFF)) begin
        tag_count <= tag_count + 16'd1;
      end
      if (repeat_reject && (repeat_count != 16'hFFFF)) begin
        repeat_count <= repeat_count + 16'd1;
      end
      if (window_reject && (window_count != 16'hFFFF)) begin
        window_count <= window_count + 16'd1;
      end
      if (zero_ref && (zero_ref_count != 16'hFFFF)) begin
        zero_ref_count <= zero_ref_count + 16'd1;
      end
    end
  end

  // LAST-FRAME ACCEPTED COUNTS
  // Kept as accepted beats, so a cleared entry reads 512 misses
  logic [9:0] last_accepted [24];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 24; c++) begin
        last_accepted[c] <= 10'd0;
      end
    end else begin
      for (int c = 0; c < 24; c++) begin
        if (meas_start) begin
          last_accepted[c] <= 10'd0;
        end else if (last_write && (last_comb == 5'(c))) begin
          last_accepted[c] <= last_count;
        end
      end
    end
  end

  // READ MULTIPLEXER
  logic [31:0] status_value;
  logic [1:0]  pair;
  logic [4:0]  miss_comb;
  logic [9:0]  misses;

  assign status_value = {11'd0, meas_comb, 5'd0, bist_refused, cfg_refused, limit_refused,
                         start_refused, limit_loaded, |bist_fail, bist_done, bist_busy,
                         meas_armed, meas_done, meas_busy};

  assign pair      = ring_addr[1:0];
  assign miss_comb = ring_addr[4:0];
  assign misses    = 10'd512 - last_accepted[miss_comb];

  always_comb begin
    read_value = 32'd0;
    if (ring_addr == 16'h0000) begin
      read_value = ID_VALUE;
    end else if (ring_addr == 16'h0001) begin
      read_value = {15'd0, cfg_type, 3'd0, cfg_combs_m1, 1'b0, cfg_frames_m1};
    end else if (ring_addr == 16'h0003) begin
      read_value = status_value;
    end else if (ring_addr == 16'h0004) begin
      read_value = {20'd0, bist_fail};
    end else if (ring_addr == 16'h0005) begin
      read_value = {16'd0, tag_count};
    end else if (ring_addr == 16'h0006) begin
      read_value = {16'd0, repeat_count};
    end else if (ring_addr == 16'h0007) begin
      read_value = {16'd0, window_count};
    end else if (ring_addr == 16'h0008) begin
      read_value = {16'd0, zero_ref_count};
    end else if ((ring_addr[15:2] == 14'h0004) && worst_valid[pair]) begin
      read_value = {1'b1, 6'd0, worst_bin[9 * pair +: 9], worst_margin[16 * pair +: 16]};
    end else if ((ring_addr >= 16'h0020) && (ring_addr <= 16'h0037)) begin
      read_value = {22'd0, misses};
    end
  end

endmodule
