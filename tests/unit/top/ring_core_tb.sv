`timescale 1ps/1ps

module ring_core_tb;

  // CLOCKS AND RESETS
  bit core_clk = 1'b0;
  bit ring_clk = 1'b0;
  bit core_rst_n = 1'b0;
  bit ring_rst_n = 1'b0;

  always begin
    #354 core_clk = 1'b1;
    #355 core_clk = 1'b0;
  end

  always begin
    #2000 ring_clk = ~ring_clk;
  end

  // SLICE STAND-INS
  bit        ring_in_valid = 1'b0;
  bit [31:0] ring_in_data = 32'h0;
  bit        slice_idle = 1'b0;
  bit        initializing = 1'b0;
  bit        mbist_mode = 1'b0;

  wire        ring_out_valid;
  wire [31:0] ring_out_data;
  wire        core_rst_n_sync;
  wire        ring_rst_n_sync;
  wire        core_rst = ~core_rst_n_sync;
  wire        ring_rst = ~ring_rst_n_sync;

  wire         cmd_req;
  wire [3:0]   cmd_op;
  wire [15:0]  cmd_operand;
  wire [127:0] cmd_data;
  wire         cmd_ack;
  wire [31:0]  cmd_read_data;
  wire         status_in_reset;
  wire         status_initializing;
  wire         status_tables_valid;
  wire         status_quiesced;
  wire         status_mbist_busy;
  wire         status_mbist_done;
  wire         status_mbist_fail;
  wire         accept;
  wire         sweep_request;
  wire         clear_counters;
  wire         tbl_valid;
  wire [2:0]   tbl_sel;
  wire [7:0]   tbl_row;
  wire [127:0] tbl_data;
  wire         mbist_start;

  reset_sync core_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(1'b0),
    .rst_n_out(core_rst_n_sync)
  );

  reset_sync ring_reset (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .test_mode(1'b0),
    .rst_n_out(ring_rst_n_sync)
  );

  reg_ring #(.ENGINES(7)) ring (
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
    .core_in_reset(status_in_reset),
    .core_initializing(status_initializing),
    .core_tables_valid(status_tables_valid),
    .core_quiesced(status_quiesced),
    .core_mbist_busy(status_mbist_busy),
    .core_mbist_done(status_mbist_done),
    .core_mbist_fail(status_mbist_fail)
  );

  core_ctrl #(.ENGINES(7)) core (
    .clk(core_clk),
    .rst(core_rst),
    .mbist_mode(mbist_mode),
    .cmd_req(cmd_req),
    .cmd_op(cmd_op),
    .cmd_operand(cmd_operand),
    .cmd_data(cmd_data),
    .cmd_ack(cmd_ack),
    .cmd_read_data(cmd_read_data),
    .status_in_reset(status_in_reset),
    .status_initializing(status_initializing),
    .status_tables_valid(status_tables_valid),
    .status_quiesced(status_quiesced),
    .status_mbist_busy(status_mbist_busy),
    .status_mbist_done(status_mbist_done),
    .status_mbist_fail(status_mbist_fail),
    .accept(accept),
    .sweep_request(sweep_request),
    .clear_counters(clear_counters),
    .slice_idle(slice_idle),
    .initializing(initializing),
    .open_segments(8'd3),
    .rescan_entries(8'd5),
    .nodes_used(9'd17),
    .events_sent(32'h0001_2345),
    .errors_sent(32'h0000_0067),
    .tbl_valid(tbl_valid),
    .tbl_sel(tbl_sel),
    .tbl_row(tbl_row),
    .tbl_data(tbl_data),
    .mbist_start(mbist_start),
    .mbist_busy(8'd0),
    .mbist_done(8'd0),
    .mbist_pass(42'd0),
    .mbist_fail_addr(336'd0)
  );

  `include "ring_driver.svh"

  // CORE OUTPUT MONITORS
  int         table_writes = 0;
  bit [2:0]   last_sel;
  bit [7:0]   last_row;
  bit [127:0] last_data;
  int         sweeps = 0;
  int         clears = 0;

  always @(posedge core_clk) begin
    if (tbl_valid) begin
      table_writes++;
      last_sel = tbl_sel;
      last_row = tbl_row;
      last_data = tbl_data;
    end
    if (sweep_request) begin
      sweeps++;
    end
    if (clear_counters) begin
      clears++;
    end
  end

  task automatic quiet_ring(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // SEQUENCE
  bit [31:0] value;
  bit [31:0] header;
  bit [31:0] data;
  int        writes_before;

  initial begin
    repeat (4) @(negedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait (ring_rst_n_sync == 1'b1);

    // READS IN PLACE
    // First access in the first ring cycle after the ring reset ends.
    drop_data_beat = $test$plusargs("drop_data_beat");
    ring_read(16'h0000, value);
    check(value == 32'hB0D7_0007, $sformatf("ID reads %h", value));

    ring_frame(1'b1, 1'b0, 6'd3, 16'h0000, 32'hDEAD_BEEF, header, data);
    check(header[29:24] == 6'd2 && header[30] == 1'b0, "hop counts down on a passing frame");
    check(data == 32'hDEAD_BEEF, "passing frame keeps its data");

    ring_frame(1'b0, 1'b1, 6'd0, 16'h0004, 32'h1111_2222, header, data);
    check(header == 32'h4000_0004 && data == 32'h1111_2222, "done frame passes unchanged");
    ring_read(16'h0004, value);
    check(value == 32'h0, "done frame was not taken");

    ring_write(16'h0004, 32'h0101_0101);
    ring_write(16'h0005, 32'h0202_0202);
    ring_write(16'h0006, 32'h0303_0303);
    ring_write(16'h0007, 32'h0404_0404);
    ring_read(16'h0006, value);
    check(value == 32'h0303_0303, "WDATA2 reads back");
    ring_read(16'h0001, value);
    check(value[1] == 1'b0 && value[3] == 1'b0, "core out of reset, tables not valid");

    // BACK-TO-BACK FRAMES
    // Random frames with no gap between them, checked against a model of
    // the ring registers.
    begin
      bit [31:0] beats [$];
      bit [31:0] expected [$];
      bit [31:0] model [4];
      bit [31:0] header_word;
      bit [31:0] data_word;
      bit [15:0] address;
      for (int r = 0; r < 4; r++) begin
        ring_read(16'h0004 + r, model[r]);
      end
      for (int f = 0; f < 200; f++) begin
        address = ($urandom_range(0, 4) == 4) ? 16'h0000 : 16'h0004 + $urandom_range(0, 3);
        header_word = {$urandom_range(0, 1) == 1, $urandom_range(0, 3) == 0, 6'($urandom_range(0, 2)), 8'h00, address};
        data_word = $urandom;
        beats.push_back(header_word);
        beats.push_back(data_word);
        if (header_word[30]) begin
          expected.push_back(header_word);
          expected.push_back(data_word);
        end else if (header_word[29:24] != 6'd0) begin
          expected.push_back({header_word[31:30], header_word[29:24] - 6'd1, header_word[23:0]});
          expected.push_back(data_word);
        end else begin
          expected.push_back(header_word | 32'h4000_0000);
          if (!header_word[31]) begin
            expected.push_back(data_word);
            if (address != 16'h0000) model[address - 16'h0004] = data_word;
          end else if (address == 16'h0000) begin
            expected.push_back(32'hB0D7_0007);
          end else begin
            expected.push_back(model[address - 16'h0004]);
          end
        end
      end
      fork
        begin
          foreach (beats[i]) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data = beats[i];
          end
          @(negedge ring_clk);
          ring_in_valid = 1'b0;
        end
        begin
          @(negedge ring_clk);
          @(negedge ring_clk);
          foreach (expected[i]) begin
            @(negedge ring_clk);
            check(ring_out_valid && ring_out_data == expected[i],
                  $sformatf("back-to-back beat %0d reads %h, expected %h", i, ring_out_data, expected[i]));
          end
        end
      join
      @(negedge ring_clk);
      check(!ring_out_valid, "no beat after the last frame");
      for (int r = 0; r < 4; r++) begin
        ring_write(16'h0004 + r, {4{8'(r + 1)}});
      end
    end

    // COMMAND ROUND TRIP
    core_read(16'h003, value);
    check(value == 32'h0E20_070E, $sformatf("LIMITS reads %h", value));
    core_read(16'h001, value);
    check(value[15:8] == 8'd3 && value[23:16] == 8'd5, "core STATUS carries the slice counts");
    core_read(16'h004, value);
    check(value == 32'h0001_2345, "EVENTS_SENT");
    core_read(16'h002, value);
    check(value == 32'd17, "NODES_USED");
    core_read(16'h1FF, value);
    check(value == 32'h0, "unused MBIST_RESULT reads 0");

    // TABLE WRITES
    ring_write(16'h0004, 32'hA5A5_0001);
    ring_write(16'h0007, 32'h7777_0004);
    core_command(4'd1, 16'h0235);
    check(table_writes == 0, "table write refused while not quiesced");
    core_read(16'h001, value);
    check(value[6] == 1'b1, "refusal is flagged in core STATUS");

    core_write(16'h000, 32'h1);
    slice_idle = 1'b1;
    core_read(16'h001, value);
    check(value[1] == 1'b1, "slice reports quiesced");
    ring_write(16'h0004, 32'hA5A5_0001);
    core_command(4'd1, 16'h0235);
    check(table_writes == 1, "one table write broadcast");
    check(last_sel == 3'd2 && last_row == 8'h35, "table select and row");
    check(last_data == {32'h7777_0004, 32'h0303_0303, 32'h0202_0202, 32'hA5A5_0001}, "table data");
    core_command(4'd1, 16'h0040);
    check(table_writes == 1, "class map row 64 refused");

    // LOAD COMPLETE AND CLEAR
    core_write(16'h000, 32'h3);
    check(sweeps == 1, "load complete requests one sweep");
    core_read(16'h000, value);
    check(value == 32'h3, "CONTROL holds quiesce and tables_valid");
    quiet_ring(4);
    ring_read(16'h0001, value);
    check(value[3] == 1'b1 && value[4] == 1'b1, "ring STATUS shows tables_valid and quiesced");
    core_write(16'h000, 32'h3);
    check(sweeps == 1, "load complete while valid starts no sweep");
    core_command(4'd1, 16'h0100);
    check(table_writes == 2, "table write after load");
    core_read(16'h000, value);
    check(value == 32'h1, "first table write clears tables_valid");
    core_write(16'h000, 32'h9);
    check(clears == 1, "clear_counters pulses once");
    core_read(16'h001, value);
    check(value[6] == 1'b0, "clear_counters clears the refusal flag");

    // OVERRUN
    ring_write(16'h0008, {4'd3, 12'h000, 16'h003});
    ring_write(16'h0008, {4'd3, 12'h000, 16'h004});
    ring_read(16'h0001, value);
    check(value[9] == 1'b1, "second COMMAND while busy sets overrun");
    wait_command(50);
    ring_read(16'h0009, value);
    check(value == 32'h0E20_070E, "the dropped command did not run");
    ring_write(16'h0002, 32'h200);
    ring_read(16'h0001, value);
    check(value[9] == 1'b0, "ERR_CLEAR clears overrun");

    // BROKEN FRAME
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = 32'h8000_0000;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    @(negedge ring_clk);
    check(ring_out_valid && ring_out_data == 32'h8000_0000, "header without data passes unchanged");
    @(negedge ring_clk);
    check(!ring_out_valid, "no beat follows the broken header");
    ring_read(16'h0001, value);
    check(value[8] == 1'b1, "missing data beat sets frame_error");
    ring_write(16'h0002, 32'h100);
    ring_read(16'h0001, value);
    check(value[8] == 1'b0, "ERR_CLEAR clears frame_error");

    // RING RESET DURING A COMMAND
    // The reset lands at several points of the handshake. At most one
    // table write may result, and the ring must serve a command after it.
    for (int offset = 0; offset < 24; offset++) begin
      writes_before = table_writes;
      ring_write(16'h0008, {4'd1, 12'h000, 16'h0102});
      repeat (offset) @(posedge core_clk);
      #100 ring_rst_n = 1'b0;
      repeat (3) @(negedge ring_clk);
      ring_rst_n = 1'b1;
      wait (ring_rst_n_sync == 1'b1);
      ring_read(16'h0001, value);
      check(value[0] == 1'b0 && value[9:8] == 2'b00, "ring reset clears busy and sticky bits");
      core_read(16'h003, value);
      check(value == 32'h0E20_070E, $sformatf("command after ring reset, offset %0d", offset));
      check(table_writes - writes_before <= 1, "no repeated table write");
    end
    core_read(16'h000, value);
    check(value == 32'h1, "ring reset leaves CONTROL unchanged");

    // CORE RESET ALONE
    #123 core_rst_n = 1'b0;
    quiet_ring(3);
    ring_read(16'h0001, value);
    check(value[1] == 1'b1, "ring reports the core in reset");
    check(value[2] == 1'b1, "initializing is shown through the reset");
    ring_write(16'h0008, {4'd3, 12'h000, 16'h003});
    quiet_ring(10);
    ring_read(16'h0001, value);
    check(value[0] == 1'b1, "command waits while the core is in reset");
    core_rst_n = 1'b1;
    wait_command(50);
    ring_read(16'h0009, value);
    check(value == 32'h0E20_070E, "waiting command completes after core reset");
    core_read(16'h000, value);
    check(value == 32'h0, "core reset clears CONTROL");
    ring_read(16'h0001, value);
    check(value[1] == 1'b0 && value[3] == 1'b0, "ring sees the core out of reset");

    // ACCESS RIGHT AFTER CORE RESET
    core_rst_n = 1'b0;
    ring_write(16'h0004, 32'h1);
    ring_write(16'h0008, {4'd2, 12'h000, 16'h000});
    @(posedge core_clk);
    core_rst_n = 1'b1;
    wait_command(50);
    core_read(16'h000, value);
    check(value == 32'h1, "command taken in the first cycles after core reset");

    if (failures == 0) begin
      $display("PASS ring_core_tb");
    end else begin
      $fatal(1, "ring_core_tb: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "ring_core_tb: timeout");
  end

endmodule
