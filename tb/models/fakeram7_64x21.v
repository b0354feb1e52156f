// Model of the 64 by 21 macro with plain writes, for netlist simulation.
module fakeram7_64x21 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [5:0]   addr_in,
  input  [20:0] wd_in,
  output [20:0] rd_out
);

  memory_model #(
    .WORDS(64),
    .BITS(21),
    .ADDR_BITS(6)
  ) array (
    .clk(clk),
    .ce_in(ce_in),
    .we_in(we_in),
    .addr_in(addr_in),
    .wd_in(wd_in),
    .rd_out(rd_out)
  );

endmodule
