// March C- sequencer driving the shared BIST bundle of all twelve macros.
module mbist (
  input  logic       clk,
  input  logic       srst_n,
  input  logic       start,
  output logic       busy,
  output logic       done,

  // BIST BUNDLE
  output logic       bist_en,
  output logic [8:0] bist_addr,
  output logic       bist_rd,
  output logic       bist_wr,
  output logic       bist_data,
  output logic       bist_expect,
  output logic       bist_clear
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    MARCH,
    TAIL
  } state_t;

  // Results of the last measurement beats are still on their way to the
  // macros when BIST starts, so the march waits DRAIN_CYCLES first.
  localparam logic [4:0] DRAIN_CYCLES = 5'd20;
  // A read is compared three edges after it leaves here
  localparam logic [4:0] TAIL_CYCLES = 5'd4;

  state_t     state;
  logic [4:0] wait_count;
  logic [2:0] element;      // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  logic [8:0] step;
  logic       second;       // write half of a read-write element
  logic       single;
  logic       step_done;

  assign single    = (element == 3'd0) || (element == 3'd5);
  assign step_done = single || second;

  // SEQUENCE
  // The bundle also drives the limit macro's BIST pins, and busy reaches its
  // functional port through the register block, so the sequencer runs on the
  // synchronous reset
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      state      <= IDLE;
      wait_count <= 5'd0;
      element    <= 3'd0;
      step       <= 9'd0;
      second     <= 1'b0;
      done       <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state      <= DRAIN;
            wait_count <= 5'd0;
            element    <= 3'd0;
            step       <= 9'd0;
            second     <= 1'b0;
            done       <= 1'b0;
          end
        end

        DRAIN: begin
          wait_count <= wait_count + 5'd1;
          if (wait_count == DRAIN_CYCLES - 5'd1) begin
            state <= MARCH;
          end
        end

        MARCH: begin
          second <= !step_done;
          if (step_done) begin
            step <= step + 9'd1;
            if (step == 9'd511) begin
              if (element == 3'd5) begin
                state      <= TAIL;
                wait_count <= 5'd0;
              end else begin
                element <= element + 3'd1;
              end
            end
          end
        end

        default: begin
          wait_count <= wait_count + 5'd1;
          if (wait_count == TAIL_CYCLES - 5'd1) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end
      endcase
    end
  end

  // BUNDLE
  logic marching;
  logic reading;
  logic down;

  assign marching = (state == MARCH);
  assign reading  = (element == 3'd5) || ((element != 3'd0) && !second);
  assign down     = (element == 3'd3) || (element == 3'd4);

  assign busy        = (state != IDLE);
  assign bist_en     = marching;
  assign bist_addr   = down ? ~step : step;
  assign bist_rd     = marching && reading;
  assign bist_wr     = marching && !reading;
  assign bist_data   = (element == 3'd1) || (element == 3'd3);
  assign bist_expect = (element == 3'd2) || (element == 3'd4);
  assign bist_clear  = (state == DRAIN) && (wait_count == 5'd0);

endmodule
