`timescale 1ps/1ps

module mbist_tb;

  // CLOCKS AND RESETS
  bit core_clk = 1'b0;
  bit ring_clk = 1'b0;
  bit core_rst_n = 1'b0;
  bit ring_rst_n = 1'b0;
  bit mbist_mode = 1'b0;

  always begin
    #354 core_clk = 1'b1;
    #355 core_clk = 1'b0;
  end

  always begin
    #2000 ring_clk = ~ring_clk;
  end

  bit        ring_in_valid = 1'b0;
  bit [31:0] ring_in_data = 32'h0;
  wire        ring_out_valid;
  wire [31:0] ring_out_data;
  wire        core_rst_n_sync;
  wire        ring_rst_n_sync;
  wire        core_rst = ~core_rst_n_sync;
  wire        ring_rst = ~ring_rst_n_sync;

  reset_sync core_reset (.clk(core_clk), .rst_n_in(core_rst_n), .test_mode(1'b0), .rst_n_out(core_rst_n_sync));
  reset_sync ring_reset (.clk(ring_clk), .rst_n_in(ring_rst_n), .test_mode(1'b0), .rst_n_out(ring_rst_n_sync));

  // RING AND CORE CONTROL
  wire         cmd_req;
  wire [3:0]   cmd_op;
  wire [15:0]  cmd_operand;
  wire [127:0] cmd_data;
  wire         cmd_ack;
  wire [31:0]  cmd_read_data;
  wire [6:0]   status_level;
  wire         sweep_request;
  wire         mbist_start;
  wire [1:0]   mbist_busy;
  wire [1:0]   mbist_done;
  wire [11:0]  mbist_pass;
  wire [95:0]  mbist_fail_addr;

  reg_ring #(.ENGINES(1)) ring (
    .clk(ring_clk),
    .rst(ring_rst),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .cmd_req(cmd_req),
    .cmd_op(cmd_op),
    .cmd_operand(cmd_operand),
    .cmd_data(cmd_data),
    .cmd_ack(cmd_ack),
    .cmd_read_data(cmd_read_data),
    .core_in_reset(status_level[6]),
    .core_initializing(status_level[0]),
    .core_tables_valid(status_level[1]),
    .core_quiesced(status_level[2]),
    .core_mbist_busy(status_level[3]),
    .core_mbist_done(status_level[4]),
    .core_mbist_fail(status_level[5])
  );

  core_ctrl #(.ENGINES(1)) core (
    .clk(core_clk),
    .rst(core_rst),
    .mbist_mode(mbist_mode),
    .cmd_req(cmd_req),
    .cmd_op(cmd_op),
    .cmd_operand(cmd_operand),
    .cmd_data(cmd_data),
    .cmd_ack(cmd_ack),
    .cmd_read_data(cmd_read_data),
    .status_in_reset(status_level[6]),
    .status_initializing(status_level[0]),
    .status_tables_valid(status_level[1]),
    .status_quiesced(status_level[2]),
    .status_mbist_busy(status_level[3]),
    .status_mbist_done(status_level[4]),
    .status_mbist_fail(status_level[5]),
    .accept(),
    .sweep_request(sweep_request),
    .clear_counters(),
    .slice_idle(1'b1),
    .initializing(1'b0),
    .open_segments(8'd0),
    .rescan_entries(8'd0),
    .nodes_used(9'd0),
    .events_sent(32'd0),
    .errors_sent(32'd0),
    .tbl_valid(),
    .tbl_sel(),
    .tbl_row(),
    .tbl_data(),
    .mbist_start(mbist_start),
    .mbist_busy(mbist_busy),
    .mbist_done(mbist_done),
    .mbist_pass(mbist_pass),
    .mbist_fail_addr(mbist_fail_addr)
  );

  // ENGINE MEMORIES
  wire       engine_ce;
  wire       engine_we;
  wire [7:0] engine_addr;
  wire [4:0] engine_data;
  wire       engine_check;
  wire       engine_expect;
  wire       engine_clear;
  wire [4:0]  engine_fail;
  wire [39:0] engine_fail_addr;

  mbist_ctrl #(.MACROS(5)) engine_bist (
    .clk(core_clk),
    .rst(core_rst),
    .enable(mbist_mode),
    .start(mbist_start),
    .bist_ce(engine_ce),
    .bist_we(engine_we),
    .bist_addr(engine_addr),
    .bist_data(engine_data),
    .bist_check(engine_check),
    .bist_expect(engine_expect),
    .bist_clear(engine_clear),
    .bist_fail(engine_fail),
    .bist_fail_addr(engine_fail_addr),
    .busy(mbist_busy[0]),
    .done(mbist_done[0]),
    .result_pass(mbist_pass[4:0]),
    .result_fail_addr(mbist_fail_addr[39:0])
  );

  for (genvar k = 0; k < 4; k++) begin : bank
    sram_256x128 wrapper (
      .clk(core_clk), .ce(1'b0), .we(1'b0), .addr(8'd0), .wdata(128'd0), .rdata(),
      .bist_mode(mbist_mode), .bist_ce(engine_ce), .bist_we(engine_we), .bist_addr(engine_addr),
      .bist_data(engine_data[k]), .bist_check(engine_check), .bist_expect(engine_expect),
      .bist_clear(engine_clear), .bist_fail(engine_fail[k]), .bist_fail_addr(engine_fail_addr[8*k+7:8*k])
    );
  end

  sram_64x21 class_map (
    .clk(core_clk), .ce(1'b0), .we(1'b0), .addr(6'd0), .wdata(21'd0), .rdata(),
    .bist_mode(mbist_mode), .bist_ce(engine_ce), .bist_we(engine_we), .bist_addr(engine_addr),
    .bist_data(engine_data[4]), .bist_check(engine_check), .bist_expect(engine_expect),
    .bist_clear(engine_clear), .bist_fail(engine_fail[4]), .bist_fail_addr(engine_fail_addr[39:32])
  );

  // TRACKER MEMORIES
  wire       tracker_ce;
  wire       tracker_we;
  wire [7:0] tracker_addr;
  wire [6:0] tracker_data;
  wire       tracker_check;
  wire       tracker_expect;
  wire       tracker_clear;
  wire [6:0]  tracker_fail;
  wire [55:0] tracker_fail_addr;

  mbist_ctrl #(.MACROS(7)) tracker_bist (
    .clk(core_clk),
    .rst(core_rst),
    .enable(mbist_mode),
    .start(mbist_start),
    .bist_ce(tracker_ce),
    .bist_we(tracker_we),
    .bist_addr(tracker_addr),
    .bist_data(tracker_data),
    .bist_check(tracker_check),
    .bist_expect(tracker_expect),
    .bist_clear(tracker_clear),
    .bist_fail(tracker_fail),
    .bist_fail_addr(tracker_fail_addr),
    .busy(mbist_busy[1]),
    .done(mbist_done[1]),
    .result_pass(mbist_pass[11:5]),
    .result_fail_addr(mbist_fail_addr[95:40])
  );

  sram_256x32 list_heads (
    .clk(core_clk), .ce(1'b0), .we(1'b0), .addr(8'd0), .wdata(32'd0), .rdata(),
    .bist_mode(mbist_mode), .bist_ce(tracker_ce), .bist_we(tracker_we), .bist_addr(tracker_addr),
    .bist_data(tracker_data[0]), .bist_check(tracker_check), .bist_expect(tracker_expect),
    .bist_clear(tracker_clear), .bist_fail(tracker_fail[0]), .bist_fail_addr(tracker_fail_addr[7:0])
  );

  for (genvar k = 0; k < 2; k++) begin : nodes
    sram_256x64 wrapper (
      .clk(core_clk), .ce(1'b0), .we(1'b0), .addr(8'd0), .wdata(64'd0), .rdata(),
      .bist_mode(mbist_mode), .bist_ce(tracker_ce), .bist_we(tracker_we), .bist_addr(tracker_addr),
      .bist_data(tracker_data[1+k]), .bist_check(tracker_check), .bist_expect(tracker_expect),
      .bist_clear(tracker_clear), .bist_fail(tracker_fail[1+k]), .bist_fail_addr(tracker_fail_addr[8*k+15:8*k+8])
    );
  end

  for (genvar k = 0; k < 4; k++) begin : windows
    sram_256x128 wrapper (
      .clk(core_clk), .ce(1'b0), .we(1'b0), .addr(8'd0), .wdata(128'd0), .rdata(),
      .bist_mode(mbist_mode), .bist_ce(tracker_ce), .bist_we(tracker_we), .bist_addr(tracker_addr),
      .bist_data(tracker_data[3+k]), .bist_check(tracker_check), .bist_expect(tracker_expect),
      .bist_clear(tracker_clear), .bist_fail(tracker_fail[3+k]), .bist_fail_addr(tracker_fail_addr[8*k+31:8*k+24])
    );
  end

  `include "ring_driver.svh"

  int sweeps = 0;

  always @(posedge core_clk) begin
    if (sweep_request) begin
      sweeps++;
    end
  end

  // SESSION
  task automatic run_session(output bit [31:0] status, output bit [31:0] cycles);
    int polls = 0;
    core_write(16'h000, 32'h5);
    do begin
      ring_read(16'h0001, status);
      polls++;
    end while (!status[6] && polls < 400);
    check(status[6] == 1'b1, "BIST session ends");
    check(status[5] == 1'b0, "BIST not busy once done");
    core_read(16'h006, cycles);
    $display("MBIST_CYCLES %0d", cycles);
    check(cycles >= 32'd2560 && cycles < 32'd40000, "session length");
  endtask

  // 0x80000000 + address marks a fail, 0xC0000000 a pass.
  task automatic check_results(input bit [31:0] expected [12]);
    bit [31:0] value;
    for (int m = 0; m < 12; m++) begin
      core_read(16'h100 + m, value);
      check(value == expected[m], $sformatf("MBIST_RESULT[%0d] reads %h, expected %h", m, value, expected[m]));
    end
    core_read(16'h10C, value);
    check(value == 32'h0, "MBIST_RESULT beyond the last macro reads 0");
  endtask

  bit [31:0] status;
  bit [31:0] cycles;
  bit [31:0] value;
  bit [31:0] expected [12];

  initial begin
    repeat (4) @(negedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait (ring_rst_n_sync == 1'b1);

    // START REFUSED OUTSIDE BIST MODE
    core_write(16'h000, 32'h4);
    repeat (20) @(posedge core_clk);
    check(mbist_busy == 2'b00, "no session without mbist_mode");
    core_read(16'h001, value);
    check(value[4:3] == 2'b00, "STATUS shows no session");

    // CLEAN SESSION
    mbist_mode = 1'b1;
    run_session(status, cycles);
    check(status[7] == 1'b0, "clean memories pass");
    for (int m = 0; m < 12; m++) expected[m] = 32'hC000_0000;
    check_results(expected);
    check(sweeps == 0, "no sweep while mbist_mode is high");

    // INJECTED FAULTS
    // Stuck-at-1 in bank 2, stuck-at-0 in the class map, stuck-at-1 in
    // node memory 1 and stuck-at-0 at address 0 of window 3.
    bank[2].wrapper.memory.array.stuck_enable = 1'b1;
    bank[2].wrapper.memory.array.stuck_address = $test$plusargs("misplace_fault") ? 8'h5B : 8'h5A;
    bank[2].wrapper.memory.array.stuck_bit = 16'd77;
    bank[2].wrapper.memory.array.stuck_value = 1'b1;
    class_map.memory.array.stuck_enable = 1'b1;
    class_map.memory.array.stuck_address = 6'h21;
    class_map.memory.array.stuck_bit = 16'd3;
    class_map.memory.array.stuck_value = 1'b0;
    nodes[1].wrapper.memory.array.stuck_enable = 1'b1;
    nodes[1].wrapper.memory.array.stuck_address = 8'd200;
    nodes[1].wrapper.memory.array.stuck_bit = 16'd63;
    nodes[1].wrapper.memory.array.stuck_value = 1'b1;
    windows[3].wrapper.memory.array.stuck_enable = 1'b1;
    windows[3].wrapper.memory.array.stuck_address = 8'd0;
    windows[3].wrapper.memory.array.stuck_bit = 16'd0;
    windows[3].wrapper.memory.array.stuck_value = 1'b0;

    run_session(status, cycles);
    check(status[7] == 1'b1, "STATUS shows a failing macro");
    expected[2] = 32'h8000_005A;
    expected[4] = 32'h8000_0021;
    expected[7] = 32'h8000_00C8;
    expected[11] = 32'h8000_0000;
    check_results(expected);

    // LEAVING BIST
    core_read(16'h000, value);
    check(value[1] == 1'b0, "BIST leaves tables_valid clear");
    mbist_mode = 1'b0;
    repeat (10) @(posedge core_clk);
    check(sweeps == 1, "one sweep once mbist_mode is low");

    if (failures == 0) begin
      $display("PASS mbist_tb");
    end else begin
      $fatal(1, "mbist_tb: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "mbist_tb: timeout");
  end

endmodule
