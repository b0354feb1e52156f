// Behavioural stand-ins for the kit macros and clock gate used by the scan engine.
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] words [0:255];

  // A read with the macro disabled returns all ones, so any use of it shows up
  // as a wrong state or a false match.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        words[addr_in] <= wd_in;
      end
      rd_out <= words[addr_in];
    end else begin
      rd_out <= {128{1'b1}};
    end
  end

endmodule

module fakeram7_64x21 (
  output reg [20:0] rd_out,
  input      [5:0]  addr_in,
  input             we_in,
  input      [20:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [20:0] words [0:63];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        words[addr_in] <= wd_in;
      end
      rd_out <= words[addr_in];
    end else begin
      rd_out <= {21{1'b1}};
    end
  end

endmodule

module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
