// Register slice for a broadcast bus without backpressure.
module feed_stage #(
  parameter WIDTH = 8
) (
  input                  clk,
  input                  rst,
  input                  valid_in,
  input      [WIDTH-1:0] data_in,
  output reg             valid_out,
  output reg [WIDTH-1:0] data_out
);

  always @(posedge clk) begin
    if (rst) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= valid_in;
    end
  end

  // Data is only read with its valid, so it needs no reset.
  always @(posedge clk) begin
    data_out <= data_in;
  end

endmodule
