// Shifts a pattern through every scan chain of the stitched netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 24;
  localparam int PATTERN = 80;
  localparam real PERIOD = 10.0;

  reg          core_clk = 1'b0;
  reg          ring_clk = 1'b0;
  reg  [23:0]  scan_in = '0;
  wire [23:0]  scan_out;
  wire         seg_ready;
  wire         evt_valid;
  wire [63:0]  evt_data;
  wire [511:0] pbuf_out_data;
  wire [31:0]  pbuf_out_side;
  wire         ring_out_valid;
  wire [31:0]  ring_out_data;

  dpi_slice dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(1'b1),
    .ring_rst_n(1'b1),
    .seg_valid(1'b0),
    .seg_ready(seg_ready),
    .seg_data(128'd0),
    .seg_side(64'd0),
    .evt_valid(evt_valid),
    .evt_ready(1'b0),
    .evt_data(evt_data),
    .pbuf_in_data(512'd0),
    .pbuf_in_side(32'd0),
    .pbuf_out_data(pbuf_out_data),
    .pbuf_out_side(pbuf_out_side),
    .ring_in_valid(1'b0),
    .ring_in_data(32'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .mbist_mode(1'b0)
  );

  always #(PERIOD / 2) core_clk = ~core_clk;

  // PATTERN
  // 0011 repeated, then a marker that carries the chain number, so that a
  // pattern which arrives at another chain's output is caught too.
  function automatic bit pattern_bit(int chain, int index);
    bit [15:0] marker;
    marker = {1'b1, chain[4:0], ~chain[4:0], 5'b10110};
    if (index < 64) begin
      return index[1];
    end
    return marker[15 - (index - 64)];
  endfunction

  // CHAIN LENGTHS
  logic [15:0] chain_table [2 * CHAINS];
  int          length [CHAINS];
  bit          inverting [CHAINS];
  int          longest;
  string       chain_file;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "scan_shift_tb: no +chains=FILE given");
    end
    $readmemh(chain_file, chain_table);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = chain_table[2 * chain];
      inverting[chain] = chain_table[2 * chain + 1][0];
      if (length[chain] === 'x || length[chain] == 0) begin
        $fatal(1, "scan_shift_tb: no length for chain %0d in %s", chain, chain_file);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
  end

  // SHIFT AND COMPARE
  // Inputs change on the falling edge. After rising edge number n the output
  // of a chain of L flops shows pattern bit n - L, inverted for odd L.
  int errors [CHAINS];
  int compared [CHAINS];

  initial begin
    int edges;
    bit expected;
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      compared[chain] = 0;
    end
    for (edges = 0; edges < longest + PATTERN; edges++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = edges - length[chain];
        if (index >= 0 && index < PATTERN) begin
          expected = pattern_bit(chain, index) ^ inverting[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("scan_shift_tb: chain %0d bit %0d of the pattern: scan_out %b, expected %b", chain, index, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = (edges < PATTERN) ? pattern_bit(chain, edges) : 1'b0;
      end
    end
    @(negedge core_clk);

    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("scan_shift_tb: chain %2d  %4d flops  %2d of %2d bits right", chain, length[chain],
                 compared[chain] - errors[chain], compared[chain]);
        if (errors[chain] != 0 || compared[chain] != PATTERN) begin
          failed++;
        end
      end
      if (failed != 0) begin
        $error("scan_shift_tb: FAIL, %0d of %0d chains do not shift the pattern", failed, CHAINS);
      end else begin
        $display("scan_shift_tb: PASS, %0d chains shift the pattern in %0d cycles", CHAINS, longest + PATTERN);
      end
    end
    $finish;
  end

endmodule
