// Runs one memory BIST session on the netlist and reads every result over the ring.
`timescale 1ns/1ps

module bist_netlist_tb;

  localparam real CORE_PERIOD = 0.709;
  localparam real RING_PERIOD = 4.0;
  localparam int  MACROS = 42;
  localparam int  CYCLE_LIMIT = 40000;

  localparam bit [15:0] RING_STATUS = 16'h0001;
  localparam bit [15:0] RING_WDATA0 = 16'h0004;
  localparam bit [15:0] RING_COMMAND = 16'h0008;
  localparam bit [15:0] RING_RDATA = 16'h0009;
  localparam bit [15:0] CORE_CONTROL = 16'h0000;
  localparam bit [15:0] CORE_MBIST_CYCLES = 16'h0006;
  localparam bit [15:0] CORE_MBIST_RESULT = 16'h0100;
  localparam bit [3:0]  OP_WRITE_CORE = 4'd2;
  localparam bit [3:0]  OP_READ_CORE = 4'd3;

  reg          core_clk = 1'b0;
  reg          ring_clk = 1'b0;
  reg          core_rst_n = 1'b0;
  reg          ring_rst_n = 1'b0;
  reg          mbist_mode = 1'b0;
  reg          ring_in_valid = 1'b0;
  reg  [31:0]  ring_in_data = 32'd0;
  wire         ring_out_valid;
  wire [31:0]  ring_out_data;
  wire         seg_ready;
  wire         evt_valid;
  wire [63:0]  evt_data;
  wire [511:0] pbuf_out_data;
  wire [31:0]  pbuf_out_side;
  wire [23:0]  scan_out;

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
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_in(24'd0),
    .scan_out(scan_out),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .mbist_mode(mbist_mode)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  int core_cycles = 0;
  always @(posedge core_clk) core_cycles++;

  task automatic fail(input string what);
    $error("bist_netlist_tb: FAIL, %s", what);
    $finish;
  endtask

  // RING ACCESS
  // Beats go out on the falling edge, and the frame is taken back from the
  // falling edges after the node returns it.
  task automatic ring_frame(input bit read, input bit [15:0] address, input bit [31:0] data,
                            output bit [31:0] header_out, output bit [31:0] data_out);
    int waited;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {read, 1'b0, 6'd0, 8'd0, address};
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 32'd0;
    waited = 0;
    while (ring_out_valid !== 1'b1) begin
      if (waited == 8) fail($sformatf("frame to %h never came back", address));
      @(negedge ring_clk);
      waited++;
    end
    header_out = ring_out_data;
    @(negedge ring_clk);
    if (ring_out_valid !== 1'b1) fail($sformatf("frame to %h came back without its data beat", address));
    data_out = ring_out_data;
    if (header_out[30] !== 1'b1) fail($sformatf("frame to %h was not served (header %h)", address, header_out));
  endtask

  task automatic ring_read(input bit [15:0] address, output bit [31:0] value);
    bit [31:0] header;
    ring_frame(1'b1, address, 32'd0, header, value);
  endtask

  task automatic ring_write(input bit [15:0] address, input bit [31:0] value);
    bit [31:0] header;
    bit [31:0] data;
    ring_frame(1'b0, address, value, header, data);
  endtask

  task automatic core_command(input bit [3:0] op, input bit [15:0] operand);
    bit [31:0] status;
    int polls;
    ring_write(RING_COMMAND, {op, 12'd0, operand});
    polls = 0;
    do begin
      ring_read(RING_STATUS, status);
      polls++;
      if (polls > 200) fail($sformatf("command %0d on %h stays busy", op, operand));
    end while (status[0] !== 1'b0);
  endtask

  task automatic core_write(input bit [15:0] address, input bit [31:0] value);
    ring_write(RING_WDATA0, value);
    core_command(OP_WRITE_CORE, address);
  endtask

  task automatic core_read(input bit [15:0] address, output bit [31:0] value);
    core_command(OP_READ_CORE, address);
    ring_read(RING_RDATA, value);
  endtask

  // SESSION
  initial begin
    bit [31:0] status;
    bit [31:0] value;
    bit [31:0] session_cycles;
    int polls;
    int start_cycle;
    int failed;

    // resets
    #(8 * RING_PERIOD + 0.1);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    // quiesce
    core_write(CORE_CONTROL, 32'h1);
    polls = 0;
    do begin
      ring_read(RING_STATUS, status);
      polls++;
      if (polls > 400) fail($sformatf("the slice never reports quiesced (STATUS %h)", status));
    end while (status[4] !== 1'b1);

    // start
    mbist_mode = 1'b1;
    repeat (4) @(posedge ring_clk);
    start_cycle = core_cycles;
    core_write(CORE_CONTROL, 32'h5);

    // wait for done
    polls = 0;
    do begin
      ring_read(RING_STATUS, status);
      polls++;
      if (core_cycles - start_cycle > 2 * CYCLE_LIMIT) begin
        fail($sformatf("no mbist_done after %0d core cycles (STATUS %h)", core_cycles - start_cycle, status));
      end
    end while (status[6] !== 1'b1);
    $display("bist_netlist_tb: done seen after %0d core cycles, STATUS %h", core_cycles - start_cycle, status);

    // results
    failed = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      core_read(CORE_MBIST_RESULT + macro, value);
      $display("bist_netlist_tb: result %0d %h", macro, value);
      if (value[31] !== 1'b1 || value[30] !== 1'b1) begin
        failed++;
      end
    end
    core_read(CORE_MBIST_CYCLES, session_cycles);
    $display("bist_netlist_tb: cycles %0d", session_cycles);
    $display("bist_netlist_tb: status %h", status);
    mbist_mode = 1'b0;

    if (failed != 0) begin
      $error("bist_netlist_tb: FAIL, %0d of %0d macros without done and pass", failed, MACROS);
    end else if (session_cycles === 'x || session_cycles >= CYCLE_LIMIT || session_cycles == 0) begin
      $error("bist_netlist_tb: FAIL, session of %0d cycles against the limit of %0d", session_cycles, CYCLE_LIMIT);
    end else begin
      $display("bist_netlist_tb: PASS, %0d macros pass in %0d cycles", MACROS, session_cycles);
    end
    $finish;
  end

endmodule
