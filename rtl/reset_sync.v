// Reset synchronizer that asserts at once and releases on its own clock.
module reset_sync (
  input  clk,
  input  rst_n_in,
  input  test_mode,
  output rst_n_out
);

  reg first;
  reg second;

  // The only asynchronous reset in the design, so that the reset reaches
  // the domain without waiting for a clock edge.
  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // Scan capture drives the reset straight from its pin. An OR instead of a
  // mux leaves one gate after the flop, because a low pin has already
  // cleared it.
  assign rst_n_out = second | (test_mode & rst_n_in);

endmodule
