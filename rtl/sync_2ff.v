// Two-flop synchronizer for one level signal.
module sync_2ff (
  input  clk,
  input  rst,
  input  d,
  output q
);

  reg capture;                          // may go metastable
  reg settled;

  always @(posedge clk) begin
    if (rst) begin
      capture <= 1'b0;
      settled <= 1'b0;
    end else begin
      capture <= d;
      settled <= capture;
    end
  end

  assign q = settled;

endmodule
