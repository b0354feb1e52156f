// Model of the 256 by 128 macro with plain writes, for netlist simulation.
module fakeram_256x128 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [7:0]   addr_in,
  input  [127:0] wd_in,
  output [127:0] rd_out
);

  memory_model #(
    .WORDS(256),
    .BITS(128),
    .ADDR_BITS(8)
  ) array (
    .clk(clk),
    .ce_in(ce_in),
    .we_in(we_in),
    .addr_in(addr_in),
    .wd_in(wd_in),
    .rd_out(rd_out)
  );

endmodule
