// BIST comparator on a macro's read-data capture flops.
module mbist_collar #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             check,        // captured data is a BIST read
  input  logic             expect_bit,   // solid background of that read
  input  logic             clear,
  input  logic [WIDTH-1:0] captured,
  output logic             fail
);

  logic mismatch;

  assign mismatch = check && (captured != {WIDTH{expect_bit}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (clear) begin
      fail <= 1'b0;
    end else if (mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
