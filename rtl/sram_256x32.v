// List-head memory of 256 words by 32 bits with its BIST collar.
module sram_256x32 (
  input               clk,
  input               ce,
  input               we,
  input      [7:0]    addr,
  input      [31:0]   wdata,
  output     [31:0]   rdata,
  input               bist_mode,
  input               bist_ce,
  input               bist_we,
  input      [7:0]    bist_addr,
  input               bist_data,
  input               bist_check,
  input               bist_expect,
  input               bist_clear,
  output reg          bist_fail,
  output reg [7:0]    bist_fail_addr
);

  // MACRO SIDE MUX
  wire         macro_ce = bist_mode ? bist_ce : ce;
  wire         macro_we = bist_mode ? bist_we : we;
  wire [7:0]   macro_addr = bist_mode ? bist_addr : addr;
  wire [31:0]  macro_wdata = bist_mode ? {32{bist_data}} : wdata;

  fakeram7_256x32 memory (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // READ COMPARATOR
  // The word is compared against a replicated bit, so one AND and one OR reduction do it.
  // The compare result is registered before it sets the flags, so that the access time and
  // the 32-bit compare have a cycle to themselves.
  reg  [7:0] read_address;
  reg  [7:0] mismatch_address_n;  // inverted, as the flops' only output is
  reg        mismatch;

  always @(posedge clk) begin
    read_address <= bist_addr;
    mismatch_address_n <= ~read_address;
    mismatch <= bist_mode & bist_check & (bist_expect ? ~(&rdata) : (|rdata));
  end

  always @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
      bist_fail_addr <= 8'd0;
    end else if (mismatch & ~bist_fail) begin
      bist_fail <= 1'b1;
      bist_fail_addr <= ~mismatch_address_n;
    end
  end

endmodule
