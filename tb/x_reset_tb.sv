// Checks that no control output is unknown once both resets have been released.
`timescale 1ns/1ps

module x_reset_tb;

  localparam real CORE_PERIOD = 0.709;
  localparam real RING_PERIOD = 4.0;
  localparam int  RESET_RING_CYCLES = 8;
  localparam int  SETTLE_CYCLES = 4;
  localparam int  WATCH_CYCLES = 2000;

  reg          core_clk = 1'b0;
  reg          ring_clk = 1'b0;
  reg          core_rst_n = 1'b0;
  reg          ring_rst_n = 1'b0;
  wire         seg_ready;
  wire         evt_valid;
  wire [63:0]  evt_data;
  wire [511:0] pbuf_out_data;
  wire [31:0]  pbuf_out_side;
  wire         ring_out_valid;
  wire [31:0]  ring_out_data;
  wire [23:0]  scan_out;

  // Every input idles from time 0, in func mode.
  dpi_slice dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .seg_valid(1'b0),
    .seg_ready(seg_ready),
    .seg_data(128'd0),
    .seg_side(64'd0),
    .evt_valid(evt_valid),
    .evt_ready(1'b1),
    .evt_data(evt_data),
    .pbuf_in_data(512'd0),
    .pbuf_in_side(32'd0),
    .pbuf_out_data(pbuf_out_data),
    .pbuf_out_side(pbuf_out_side),
    .ring_in_valid(1'b0),
    .ring_in_data(32'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_in(24'd0),
    .scan_out(scan_out),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .mbist_mode(1'b0)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // RESETS
  // Both pins are released away from either clock edge, ring reset a little later.
  bit watching = 1'b0;

  initial begin
    #(RESET_RING_CYCLES * RING_PERIOD + 0.1);
    core_rst_n = 1'b1;
    #(1.3);
    ring_rst_n = 1'b1;
    repeat (2 + SETTLE_CYCLES) @(posedge ring_clk);
    repeat (2 + SETTLE_CYCLES) @(posedge core_clk);
    watching = 1'b1;
  end

  // WATCH
  int core_cycles = 0;
  int ring_cycles = 0;
  int unknowns = 0;

  task automatic report(input string name, input string value, input string clock, input int cycle);
    if (unknowns < 10) begin
      $display("x_reset_tb: %s is %s at %0.3f ns, %s cycle %0d of the watch", name, value, $realtime, clock, cycle);
    end
    unknowns++;
  endtask

  always @(negedge core_clk) begin
    if (watching) begin
      if ($isunknown(seg_ready)) report("seg_ready", $sformatf("%b", seg_ready), "core", core_cycles);
      if ($isunknown(evt_valid)) report("evt_valid", $sformatf("%b", evt_valid), "core", core_cycles);
      if ($isunknown(scan_out)) report("scan_out", $sformatf("%b", scan_out), "core", core_cycles);
      core_cycles++;
    end
  end

  always @(negedge ring_clk) begin
    if (watching) begin
      if ($isunknown(ring_out_valid)) report("ring_out_valid", $sformatf("%b", ring_out_valid), "ring", ring_cycles);
      ring_cycles++;
    end
  end

  initial begin
    wait (watching);
    wait (core_cycles == WATCH_CYCLES);
    if (ring_cycles == 0) begin
      $error("x_reset_tb: FAIL, the ring clock never ran during the watch");
    end else if (unknowns != 0) begin
      $error("x_reset_tb: FAIL, %0d unknown or floating control outputs in %0d core and %0d ring cycles",
             unknowns, core_cycles, ring_cycles);
    end else begin
      $display("x_reset_tb: PASS, seg_ready, evt_valid, scan_out and ring_out_valid known for %0d core and %0d ring cycles",
               core_cycles, ring_cycles);
    end
    $finish;
  end

endmodule
