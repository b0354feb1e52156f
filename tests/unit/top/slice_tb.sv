`timescale 1ps/1ps

module slice_tb;

  // CLOCKS AND PINS
  bit core_clk = 1'b0;
  bit ring_clk = 1'b0;
  bit core_rst_n = 1'b0;
  bit ring_rst_n = 1'b0;
  bit test_mode = 1'b0;
  bit scan_en = 1'b0;
  bit mbist_mode = 1'b0;

  always begin
    #354 core_clk = 1'b1;
    #355 core_clk = 1'b0;
  end

  always begin
    #2000 ring_clk = ~ring_clk;
  end

  bit         seg_valid = 1'b0;
  bit [127:0] seg_data = 128'h0;
  bit [63:0]  seg_side = 64'h0;
  bit         evt_ready = 1'b1;
  bit [511:0] pbuf_in_data = 512'h0;
  bit [31:0]  pbuf_in_side = 32'h0;
  bit         ring_in_valid = 1'b0;
  bit [31:0]  ring_in_data = 32'h0;

  wire         seg_ready;
  wire         evt_valid;
  wire [63:0]  evt_data;
  wire [511:0] pbuf_out_data;
  wire [31:0]  pbuf_out_side;
  wire         ring_out_valid;
  wire [31:0]  ring_out_data;
  wire [23:0]  scan_out;

  dpi_slice #(.ENGINES(7)) dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .seg_valid(seg_valid),
    .seg_ready(seg_ready),
    .seg_data(seg_data),
    .seg_side(seg_side),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready),
    .evt_data(evt_data),
    .pbuf_in_data(pbuf_in_data),
    .pbuf_in_side(pbuf_in_side),
    .pbuf_out_data(pbuf_out_data),
    .pbuf_out_side(pbuf_out_side),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_in(24'h0),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .mbist_mode(mbist_mode)
  );

  `include "ring_driver.svh"

  // Waits for a ring STATUS bit with a bound in polls.
  task automatic wait_status(input int bit_index, input bit level, input int limit, input string what);
    bit [31:0] status;
    int polls = 0;
    do begin
      ring_read(16'h0001, status);
      polls++;
    end while (status[bit_index] != level && polls < limit);
    check(status[bit_index] == level, what);
  endtask

  // HANDSHAKE WATCH
  // seg_ready and evt_valid must stay low while the core is in reset.
  always @(core_clk or core_rst_n) begin
    if (!core_rst_n) begin
      #1;
      check(!seg_ready && !evt_valid, "handshake outputs low in core reset");
    end
  end

  // THROUGH BUS
  task automatic through_bus(input int beats);
    bit [543:0] sent [$];
    bit [543:0] word;
    for (int i = 0; i < beats + 2; i++) begin
      @(negedge core_clk);
      if (i >= 2) begin
        word = sent.pop_front();
        check({pbuf_out_side, pbuf_out_data} == word, "through bus returns each word two cycles later");
      end
      for (int j = 0; j < 17; j++) begin
        word[32*j +: 32] = $urandom;
      end
      {pbuf_in_side, pbuf_in_data} = word;
      sent.push_back(word);
    end
  endtask

  // MACRO ACCESS
  // Macro m in the order of MBIST_RESULT.
  task automatic inject(input int m, input bit [7:0] address, input bit value);
    case (m)
      16: begin
        dut.engine[3].scanner.transition_bank[1].memory.memory.array.stuck_enable = 1'b1;
        dut.engine[3].scanner.transition_bank[1].memory.memory.array.stuck_address = address;
        dut.engine[3].scanner.transition_bank[1].memory.memory.array.stuck_bit = 16'd100;
        dut.engine[3].scanner.transition_bank[1].memory.memory.array.stuck_value = value;
      end
      34: begin
        dut.engine[6].scanner.class_map.memory.array.stuck_enable = 1'b1;
        dut.engine[6].scanner.class_map.memory.array.stuck_address = address[5:0];
        dut.engine[6].scanner.class_map.memory.array.stuck_bit = 16'd20;
        dut.engine[6].scanner.class_map.memory.array.stuck_value = value;
      end
      41: begin
        dut.tracker.window[3].macro.memory.array.stuck_enable = 1'b1;
        dut.tracker.window[3].macro.memory.array.stuck_address = address;
        dut.tracker.window[3].macro.memory.array.stuck_bit = 16'd127;
        dut.tracker.window[3].macro.memory.array.stuck_value = value;
      end
      default: $fatal(1, "no fault site for macro %0d", m);
    endcase
  endtask

  function automatic bit [127:0] bank_word(input int engine, input int bank, input int row);
    case (engine * 4 + bank)
      2:  return dut.engine[0].scanner.transition_bank[2].memory.memory.array.word[row];
      6:  return dut.engine[1].scanner.transition_bank[2].memory.memory.array.word[row];
      10: return dut.engine[2].scanner.transition_bank[2].memory.memory.array.word[row];
      14: return dut.engine[3].scanner.transition_bank[2].memory.memory.array.word[row];
      18: return dut.engine[4].scanner.transition_bank[2].memory.memory.array.word[row];
      22: return dut.engine[5].scanner.transition_bank[2].memory.memory.array.word[row];
      26: return dut.engine[6].scanner.transition_bank[2].memory.memory.array.word[row];
      default: return 128'h0;
    endcase
  endfunction

  // SEQUENCE
  bit [31:0]  value;
  bit [31:0]  cycles;
  bit [127:0] row_data;
  int         ready_cycles;

  initial begin
    repeat (6) @(negedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait (dut.ring_rst_n_sync == 1'b1);

    // RING AND CORE AFTER RESET
    check(!$isunknown({seg_ready, evt_valid, ring_out_valid, scan_out}), "control outputs known after reset");
    ring_read(16'h0000, value);
    check(value == 32'hB0D7_0007, $sformatf("ID reads %h", value));
    wait_status(2, 1'b0, 200, "list-head sweep ends after core reset");
    core_read(16'h003, value);
    check(value == 32'h0E20_070E, $sformatf("LIMITS reads %h", value));
    check(scan_out == 24'h0, "scan outputs tied low");

    through_bus(40);

    // TABLE BROADCAST
    core_write(16'h000, 32'h1);
    wait_status(4, 1'b1, 50, "slice quiesced before the load");
    row_data = {32'hCAFE_0003, 32'h1234_5678, 32'h9ABC_DEF0, 32'h0BAD_F00D};
    ring_write(16'h0004, row_data[31:0]);
    ring_write(16'h0005, row_data[63:32]);
    ring_write(16'h0006, row_data[95:64]);
    ring_write(16'h0007, row_data[127:96]);
    core_command(4'd1, 16'h0312);
    repeat (10) @(posedge core_clk);
    for (int e = 0; e < 7; e++) begin
      check(bank_word(e, 2, 8'h12) === row_data, $sformatf("engine %0d bank 2 row 0x12 written", e));
    end
    core_read(16'h001, value);
    check(value[6] == 1'b0, "table write accepted");

    // LOAD COMPLETE
    core_write(16'h000, 32'h3);
    core_write(16'h000, 32'h2);
    ready_cycles = 0;
    while (!seg_ready && ready_cycles < 2000) begin
      @(posedge core_clk);
      ready_cycles++;
    end
    check(seg_ready == 1'b1, "seg_ready rises after load complete and the sweep");
    $display("SEG_READY_AFTER_LOAD %0d", ready_cycles);

    // CORE RESET IN MID-TRAFFIC
    // The handshake watch checks seg_ready on the very edge of the reset.
    @(negedge core_clk);
    #200 core_rst_n = 1'b0;
    repeat (5) @(posedge core_clk);
    core_rst_n = 1'b1;
    ring_read(16'h0000, value);
    check(value == 32'hB0D7_0007, "ring answers after a core reset");
    wait_status(1, 1'b0, 50, "ring sees the core out of reset");
    core_read(16'h000, value);
    check(value == 32'h0, "core reset clears CONTROL");

    // MEMORY BIST
    core_write(16'h000, 32'h1);
    wait_status(4, 1'b1, 200, "slice quiesced before BIST");
    mbist_mode = 1'b1;
    inject(16, $test$plusargs("misplace_fault") ? 8'h3D : 8'h3C, 1'b1);
    inject(34, 8'h3F, 1'b0);
    inject(41, 8'hFF, 1'b1);
    core_write(16'h000, 32'h5);
    wait_status(6, 1'b1, 400, "BIST session ends");
    check(seg_ready == 1'b0, "seg_ready low in BIST mode");
    ring_read(16'h0001, value);
    check(value[7] == 1'b1, "ring STATUS shows a failing macro");
    core_read(16'h006, cycles);
    $display("MBIST_CYCLES %0d", cycles);
    check(cycles < 32'd40000, "session under 40,000 cycles");
    for (int m = 0; m < 42; m++) begin
      core_read(16'h100 + m, value);
      case (m)
        16: check(value == 32'h8000_003C, $sformatf("macro 16 fails at 0x3C, reads %h", value));
        34: check(value == 32'h8000_003F, $sformatf("macro 34 fails at 0x3F, reads %h", value));
        41: check(value == 32'h8000_00FF, $sformatf("macro 41 fails at 0xFF, reads %h", value));
        default: check(value == 32'hC000_0000, $sformatf("macro %0d passes, reads %h", m, value));
      endcase
    end
    core_read(16'h12A, value);
    check(value == 32'h0, "MBIST_RESULT[42] reads 0");
    mbist_mode = 1'b0;
    wait_status(2, 1'b0, 200, "sweep after BIST ends");
    core_read(16'h000, value);
    check(value == 32'h1, "BIST leaves tables_valid clear");

    // TEST MODE BYPASS
    // The reset synchronizers follow their pins at once and the ring
    // domain takes the core clock.
    test_mode = 1'b1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #1;
    check(dut.core_rst_n_sync == 1'b0 && dut.ring_rst_n_sync == 1'b0, "test mode resets follow the pins low");
    repeat (3) @(posedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #1;
    check(dut.core_rst_n_sync == 1'b1 && dut.ring_rst_n_sync == 1'b1, "test mode resets follow the pins high");
    check(dut.ring_domain_clk == core_clk, "ring domain on the core clock");
    @(negedge core_clk);
    #1;
    check(dut.ring_domain_clk == core_clk, "ring domain on the core clock");
    test_mode = 1'b0;

    if (failures == 0) begin
      $display("PASS slice_tb");
    end else begin
      $fatal(1, "slice_tb: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "slice_tb: timeout");
  end

endmodule
