// Round-robin arbiter that moves past each granted requester.
module round_robin_arbiter #(
  parameter WIDTH = 4
) (
  input              clk,
  input              rst,
  input  [WIDTH-1:0] request,
  input              advance,
  output [WIDTH-1:0] grant
);

  reg  [WIDTH-1:0] mask;

  wire [WIDTH-1:0] masked = request & mask;
  wire [WIDTH-1:0] masked_grant = masked & (~masked + 1'b1);
  wire [WIDTH-1:0] plain_grant = request & (~request + 1'b1);

  assign grant = (|masked) ? masked_grant : plain_grant;

  // Only requesters above the last grant keep priority.
  always @(posedge clk) begin
    if (rst) begin
      mask <= {WIDTH{1'b1}};
    end else if (advance & (|request)) begin
      mask <= ~((grant << 1) - 1'b1);
    end
  end

endmodule
