// Clock select for the ring domain, core clock in test mode.
module clock_mux (
  input  ring_clk,
  input  core_clk,
  input  test_mode,
  output clk_out
);

  wire test_mode_n;

  // Kit cells by name, so that synthesis cannot restructure the clock path.
  // The select is static in every mode, so an AND-OR cell is glitch free.
  INVx1_ASAP7_75t_R select_inverter (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_R select_gate (
    .A1(test_mode),
    .A2(core_clk),
    .B1(test_mode_n),
    .B2(ring_clk),
    .Y(clk_out)
  );

endmodule
