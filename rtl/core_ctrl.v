// Core-side command execution, core registers and slice control.
module core_ctrl #(
  parameter ENGINES = 7,
  parameter MACROS = 5 * ENGINES + 7
) (
  input                     clk,
  input                     rst,
  input                     mbist_mode,

  // COMMAND FROM THE RING
  input                     cmd_req,
  input      [3:0]          cmd_op,
  input      [15:0]         cmd_operand,
  input      [127:0]        cmd_data,
  output reg                cmd_ack,
  output reg [31:0]         cmd_read_data,

  // STATUS LEVELS TO THE RING
  output reg                status_in_reset,
  output reg                status_initializing,
  output reg                status_tables_valid,
  output reg                status_quiesced,
  output reg                status_mbist_busy,
  output reg                status_mbist_done,
  output reg                status_mbist_fail,

  // SLICE CONTROL AND STATUS
  output reg                accept,
  output reg                sweep_request,
  output reg                clear_counters,
  input                     slice_idle,
  input                     initializing,
  input      [7:0]          open_segments,
  input      [7:0]          rescan_entries,
  input      [8:0]          nodes_used,
  input      [31:0]         events_sent,
  input      [31:0]         errors_sent,

  // TABLE WRITES
  output reg                tbl_valid,
  output reg [2:0]          tbl_sel,
  output reg [7:0]          tbl_row,
  output reg [127:0]        tbl_data,

  // MEMORY BIST
  output reg                mbist_start,
  input      [ENGINES:0]    mbist_busy,
  input      [ENGINES:0]    mbist_done,
  input      [MACROS-1:0]   mbist_pass,
  input      [8*MACROS-1:0] mbist_fail_addr
);

  localparam OP_WRITE_TABLE = 4'd1;
  localparam OP_WRITE_CORE  = 4'd2;
  localparam OP_READ_CORE   = 4'd3;

  localparam [2:0] ADDR_CONTROL      = 3'h0;
  localparam [2:0] ADDR_STATUS       = 3'h1;
  localparam [2:0] ADDR_NODES_USED   = 3'h2;
  localparam [2:0] ADDR_LIMITS       = 3'h3;
  localparam [2:0] ADDR_EVENTS_SENT  = 3'h4;
  localparam [2:0] ADDR_ERRORS_SENT  = 3'h5;
  localparam [2:0] ADDR_MBIST_CYCLES = 3'h6;

  localparam [7:0] OPEN_LIMIT = 2 * ENGINES;
  localparam [7:0] ENGINE_COUNT = ENGINES;
  localparam [31:0] LIMITS_WORD = {8'd14, 8'd32, ENGINE_COUNT, OPEN_LIMIT};

  // REQUEST SYNCHRONIZER
  wire req_seen;

  sync_2ff req_sync (
    .clk(clk),
    .rst(rst),
    .d(cmd_req),
    .q(req_seen)
  );

  // CONTROL STATE
  reg        control_quiesce;
  reg        tables_valid;
  reg        table_write_refused;
  reg        sweep_pending;
  reg        session_active;
  reg        session_started;
  reg [15:0] session_cycles;

  wire bist_all_done = &mbist_done;
  wire bist_any_busy = |mbist_busy;
  wire bist_all_pass = &mbist_pass;
  wire in_bist = mbist_mode | session_active;
  wire input_closed = control_quiesce | ~tables_valid;
  wire quiesced = slice_idle & input_closed & ~initializing;

  // COMMAND SEQUENCE
  reg        executing;
  reg        acting;
  reg [3:0]  command_op;
  reg [10:0] command_operand;           // table and row
  reg [6:0]  register_select;           // one-hot, CONTROL to MBIST_CYCLES
  reg        operand_is_bist;
  reg [MACROS-1:0] macro_select;        // one-hot, MBIST_RESULT[m]

  wire capture = req_seen & ~cmd_ack & ~executing;

  always @(posedge clk) begin
    if (rst) begin
      executing <= 1'b0;
      acting <= 1'b0;
      cmd_ack <= 1'b0;
    end else if (capture) begin
      executing <= 1'b1;
      acting <= 1'b1;
    end else if (acting) begin
      acting <= 1'b0;
    end else if (executing) begin
      executing <= 1'b0;
      cmd_ack <= 1'b1;
    end else if (cmd_ack & ~req_seen) begin
      cmd_ack <= 1'b0;
    end
  end

  // The request qualifies the held ring fields, so they are taken here
  // without a synchronizer. The data lands in the table bus register, and
  // the register address is decoded on the way in to keep the read mux short.
  integer k;

  always @(posedge clk) begin
    if (capture) begin
      command_op <= cmd_op;
      command_operand <= cmd_operand[10:0];
      tbl_data <= cmd_data;
      for (k = 0; k < 7; k = k + 1) begin
        register_select[k] <= (cmd_operand[15:3] == 13'd0) & (cmd_operand[2:0] == k[2:0]);
      end
      operand_is_bist <= (cmd_operand[15:8] == 8'h01);
      for (k = 0; k < MACROS; k = k + 1) begin
        macro_select[k] <= (cmd_operand[15:8] == 8'h01) & (cmd_operand[7:0] == k[7:0]);
      end
    end
  end

  wire table_command = acting & (command_op == OP_WRITE_TABLE);
  wire write_command = acting & (command_op == OP_WRITE_CORE);
  wire control_write = write_command & register_select[ADDR_CONTROL];
  wire [2:0] table_select = command_operand[10:8];
  wire [7:0] table_row = command_operand[7:0];
  wire table_in_range = (table_select <= 3'd4) & ((table_select != 3'd0) | (table_row < 8'd64));
  wire table_allowed = quiesced & ~in_bist & table_in_range;
  wire load_complete = control_write & tbl_data[1] & ~tables_valid & ~in_bist;
  wire bist_launch = control_write & tbl_data[2] & mbist_mode & ~session_active;

  // TABLE WRITE BROADCAST
  always @(posedge clk) begin
    if (rst) begin
      tbl_valid <= 1'b0;
    end else begin
      tbl_valid <= table_command & table_allowed;
    end
  end

  always @(posedge clk) begin
    if (table_command) begin
      tbl_sel <= table_select;
      tbl_row <= table_row;
    end
  end

  // CONTROL REGISTER
  always @(posedge clk) begin
    if (rst) begin
      control_quiesce <= 1'b0;
      tables_valid <= 1'b0;
      table_write_refused <= 1'b0;
      clear_counters <= 1'b0;
      mbist_start <= 1'b0;
    end else begin
      clear_counters <= control_write & tbl_data[3];
      mbist_start <= bist_launch;
      if (control_write) begin
        control_quiesce <= tbl_data[0];
      end
      if (bist_launch | session_active | (table_command & table_allowed)) begin
        tables_valid <= 1'b0;
      end else if (load_complete) begin
        tables_valid <= 1'b1;
      end
      if (table_command & ~table_allowed) begin
        table_write_refused <= 1'b1;
      end else if (control_write & tbl_data[3]) begin
        table_write_refused <= 1'b0;
      end
    end
  end

  // BIST SESSION
  // The controllers still show the previous session as done for a few
  // cycles after the start, so the end is only taken once one was busy.
  wire session_end = session_active & session_started & ~bist_any_busy & bist_all_done;

  always @(posedge clk) begin
    if (rst) begin
      session_active <= 1'b0;
      session_started <= 1'b0;
      session_cycles <= 16'd0;
      sweep_pending <= 1'b0;
      sweep_request <= 1'b0;
    end else begin
      if (bist_launch) begin
        session_active <= 1'b1;
        session_started <= 1'b0;
        session_cycles <= 16'd0;
      end else if (session_active) begin
        session_cycles <= session_cycles + 16'd1;
        if (bist_any_busy) begin
          session_started <= 1'b1;
        end
        if (session_end | ~mbist_mode) begin
          session_active <= 1'b0;
        end
      end

      // The list heads only take the sweep once they are back on the
      // functional side of their collar, so it waits for mbist_mode low.
      if (session_end | (session_active & ~mbist_mode)) begin
        sweep_pending <= 1'b1;
      end else if (~mbist_mode) begin
        sweep_pending <= 1'b0;
      end
      sweep_request <= load_complete | (sweep_pending & ~mbist_mode);
    end
  end

  // READ PATH
  reg [31:0] read_early;
  reg        read_bist;
  reg        bist_done_selected;
  reg        bist_pass_selected;
  reg [7:0]  bist_address_selected;
  reg [31:0] register_value;

  wire bist_done = bist_all_done & ~session_active;
  wire bist_fail = bist_done & ~bist_all_pass;
  wire [31:0] status_word = {8'd0, rescan_entries, open_segments, 1'b0, table_write_refused,
                             bist_fail, bist_done, session_active,
                             tables_valid, quiesced, initializing};

  always @(*) begin
    register_value = {32{register_select[ADDR_CONTROL]}} & {30'd0, tables_valid, control_quiesce};
    register_value = register_value | ({32{register_select[ADDR_STATUS]}} & status_word);
    register_value = register_value | ({32{register_select[ADDR_NODES_USED]}} & {23'd0, nodes_used});
    register_value = register_value | ({32{register_select[ADDR_LIMITS]}} & LIMITS_WORD);
    register_value = register_value | ({32{register_select[ADDR_EVENTS_SENT]}} & events_sent);
    register_value = register_value | ({32{register_select[ADDR_ERRORS_SENT]}} & errors_sent);
    register_value = register_value | ({32{register_select[ADDR_MBIST_CYCLES]}} & {16'd0, session_cycles});
  end

  // Macro m belongs to the controller of engine m / 5, or to the last one.
  wire [MACROS-1:0] macro_done_all;

  genvar m;
  generate
    for (m = 0; m < MACROS; m = m + 1) begin : macro
      if (m < 5 * ENGINES) begin : engine_macro
        assign macro_done_all[m] = mbist_done[m / 5];
      end else begin : tracker_macro
        assign macro_done_all[m] = mbist_done[ENGINES];
      end
    end
  endgenerate

  // One-hot over the macros, so every result bit is an AND-OR.
  reg [7:0] macro_address;
  reg       macro_done;
  reg       macro_pass;
  integer   n;

  always @(*) begin
    macro_done = |(macro_select & macro_done_all);
    macro_pass = |(macro_select & mbist_pass);
    macro_address = 8'd0;
    for (n = 0; n < MACROS; n = n + 1) begin
      macro_address = macro_address | ({8{macro_select[n]}} & mbist_fail_addr[8 * n +: 8]);
    end
  end

  // These load on every cycle, so that acting does not fan out to them. Only
  // the value taken at the end of the acting cycle is used.
  always @(posedge clk) begin
    read_early <= register_value;
    read_bist <= operand_is_bist;
    bist_done_selected <= macro_done;
    bist_pass_selected <= macro_pass;
    bist_address_selected <= macro_address;
  end

  // No reset, so that a read the ring has seen acknowledged keeps its data
  // through a core reset until the ring takes it.
  always @(posedge clk) begin
    if (executing & ~acting & (command_op == OP_READ_CORE)) begin
      cmd_read_data <= read_bist ? {bist_done_selected, bist_pass_selected, 22'd0, bist_address_selected}
                                 : read_early;
    end
  end

  // STATUS LEVELS
  // The reset level is copied into a flop, so that the ring synchronizes a
  // register and not the reset tree.
  always @(posedge clk) begin
    status_in_reset <= rst;
  end

  // Initializing reads 1 through the reset itself, so that the ring never
  // sees the core out of reset and not yet initializing.
  always @(posedge clk) begin
    if (rst) begin
      status_initializing <= 1'b1;
      status_tables_valid <= 1'b0;
      status_quiesced <= 1'b0;
      status_mbist_busy <= 1'b0;
      status_mbist_done <= 1'b0;
      status_mbist_fail <= 1'b0;
      accept <= 1'b0;
    end else begin
      status_initializing <= initializing;
      status_tables_valid <= tables_valid;
      status_quiesced <= quiesced;
      status_mbist_busy <= session_active;
      status_mbist_done <= bist_done;
      status_mbist_fail <= bist_fail;
      accept <= tables_valid & ~control_quiesce & ~in_bist & ~initializing;
    end
  end

endmodule
