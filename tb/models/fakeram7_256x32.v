// Model of the 256 by 32 macro with plain writes, for netlist simulation.
module fakeram7_256x32 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [7:0]   addr_in,
  input  [31:0] wd_in,
  output [31:0] rd_out
);

  memory_model #(
    .WORDS(256),
    .BITS(32),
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
