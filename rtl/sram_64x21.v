// Byte-class map memory of 64 words by 21 bits with its BIST collar.
module sram_64x21 (
  input               clk,
  input               ce,
  input               we,
  input      [5:0]    addr,
  input      [20:0]   wdata,
  output     [20:0]   rdata,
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
  // BIST addresses 64 to 255 leave the macro disabled, so the controller can sweep
  // all 256 addresses on every macro at once.
  wire         bist_in_range = (bist_addr[7:6] == 2'b00);
  wire         macro_ce = bist_mode ? (bist_ce & bist_in_range) : ce;
  wire         macro_we = bist_mode ? bist_we : we;
  wire [5:0]   macro_addr = bist_mode ? bist_addr[5:0] : addr;
  wire [20:0]  macro_wdata = bist_mode ? {21{bist_data}} : wdata;

  fakeram7_64x21 memory (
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
  // the compare have a cycle to themselves.
  reg  [7:0] read_address;
  reg        read_in_range;
  reg  [7:0] mismatch_address_n;  // inverted, as the flops' only output is
  reg        mismatch;

  always @(posedge clk) begin
    read_address <= bist_addr;
    read_in_range <= bist_in_range;
    mismatch_address_n <= ~read_address;
    mismatch <= bist_mode & bist_check & read_in_range & (bist_expect ? ~(&rdata) : (|rdata));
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
