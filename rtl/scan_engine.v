// Two-slot DFA scan engine with its transition and byte-class memories.
module scan_engine #(
  parameter ENGINE_ID = 0,
  parameter SLOT_BEATS = 6,
  parameter SLOT_JOBS = 3,              // jobs a slot holds from first beat to end report
  parameter EVENT_DEPTH = 15            // bytes in flight and queued events
) (
  input          clk,
  input          rst,
  input          test_enable,

  // FEED BUS
  input          feed_valid,
  input  [3:0]   feed_slot,
  input  [127:0] feed_data,
  input  [4:0]   feed_count,
  input          feed_first,
  input          feed_last,
  input  [7:0]   feed_ctx,
  input  [31:0]  feed_seq,
  input          feed_rescan,
  input  [31:0]  feed_boundary,
  output [1:0]   beat_credit,
  output [1:0]   job_credit,

  // START BUS
  input          start_valid,
  input  [3:0]   start_slot,
  input  [8:0]   start_state,
  input          start_head_write,
  input          start_tail_write,
  input  [7:0]   start_node,
  input          start_continue,

  // END BUS
  output         end_valid,
  input          end_ready,
  output [3:0]   end_slot,
  output [7:0]   end_ctx,
  output [8:0]   end_state,
  output [31:0]  end_seq,
  output         end_rescan,

  // WINDOW WRITES
  output         win_valid,
  input          win_ready,
  output [7:0]   win_node,
  output [1:0]   win_part,
  output [127:0] win_data,

  // EVENTS
  output         ev_valid,
  input          ev_ready,
  output [1:0]   ev_type,
  output [5:0]   ev_rule,
  output [7:0]   ev_ctx,
  output [31:0]  ev_seq,
  output         ev_rescan,
  output [31:0]  ev_boundary,
  output [4:0]   ev_rule_len,

  // TABLE WRITES
  input          tbl_valid,
  input  [2:0]   tbl_sel,
  input  [7:0]   tbl_row,
  input  [127:0] tbl_data,

  output         idle,

  // BIST
  input          bist_mode,
  input          bist_ce,
  input          bist_we,
  input  [7:0]   bist_addr,
  input  [4:0]   bist_data,      // one copy for each macro
  input          bist_check,
  input          bist_expect,
  input          bist_clear,
  output [4:0]   bist_fail,
  output [39:0]  bist_fail_addr
);

  localparam [2:0] ENGINE_INDEX = ENGINE_ID;
  localparam       BEAT_BITS = 135;
  localparam       JOB_BITS = 49;
  localparam       START_BITS = 20;
  localparam       EVENT_BITS = 47;
  localparam       EVENT_COUNT_BITS = $clog2(EVENT_DEPTH + 1);
  localparam [31:0] EVENT_FULL_WORD = EVENT_DEPTH;
  localparam [EVENT_COUNT_BITS-1:0] EVENT_FULL = EVENT_FULL_WORD[EVENT_COUNT_BITS-1:0];
  localparam [255:0] ODD_BYTES = {16{16'hff00}};

  // TURN
  // The slots alternate on a free-running phase, whether or not a slot has work.
  // This is what gives each slot's state loop its two cycles.
  reg phase;

  always @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  wire fetch_slot = ~phase;
  wire map_slot = phase;
  wire class_slot = ~phase;
  wire bank_slot = phase;
  wire match_slot = ~phase;
  wire length_slot = ~phase;

  // SLOT REGISTERS
  reg        job_active [0:1];    // between the first and the last byte fetched
  reg [3:0]  beat_index [0:1];
  reg        fetch_rescan [0:1];  // the job last started is a boundary job
  reg [7:0]  job_node [0:1];
  reg        job_head_write [0:1];
  reg        job_tail_write [0:1];
  reg        head_held [0:1];     // head register still waits for its window write
  reg [8:0]  dfa_state [0:1];
  reg [31:0] scan_seq [0:1];
  reg [7:0]  job_ctx [0:1];
  reg        job_rescan [0:1];
  reg [7:0]  job_boundary [0:1];  // low byte of the boundary sequence number
  reg [5:0]  head_count [0:1];

  // REPORT REGISTERS
  // Each slot keeps the end report of its finished job. The window writes of one job at a
  // time per engine are made from a shared set, which also holds the tail.
  reg        report_reserved [0:1];  // from the job's last fetch to its end report
  reg        report_ready [0:1];     // from the job's last byte leaving the pipeline
  reg [7:0]  report_ctx [0:1];
  reg        report_rescan [0:1];
  reg [31:0] report_seq [0:1];
  reg [8:0]  report_state [0:1];
  reg        window_reserved;        // from the job's last fetch to its last window part
  reg        window_slot;
  reg [1:0]  window_part;
  reg [7:0]  window_node;
  reg        window_tail_write;

  // PIPELINE REGISTERS
  // Each stage runs a fixed number of cycles behind the fetch, which alternates the slots on
  // the phase, so a stage's slot is the phase or its inverse and is not carried.
  // Fields that only pass from stage to stage are held inverted in every other stage. The
  // kit's flops have only an inverted output, so a plain copy costs one inverter per bit.
  reg        fetch_valid;
  reg        fetch_rule_item;
  reg        fetch_first;
  reg        fetch_last;
  reg        fetch_close;         // ends an open job without a byte
  reg [8:0]  fetch_start;
  reg        fetch_continue;      // keep the state the slot's previous job left
  reg [7:0]  fetch_byte;          // byte, or rule ID of a rule item
  reg [7:0]  capture_byte;        // copy of the byte for the head and tail registers
  reg [31:0] fetch_rule_seq;

  reg        map_valid;
  reg        map_rule_item;
  reg        map_first;
  reg        map_last;
  reg        map_close;
  reg [8:0]  map_start_n;         // inverted
  reg        map_continue;
  reg [1:0]  map_column;
  reg [5:0]  map_rule_n;          // inverted
  reg [31:0] map_rule_seq_n;      // inverted

  reg        class_valid;
  reg        class_first;
  reg        class_last;
  reg        class_close;
  reg [3:0]  byte_class;

  reg        bank_valid;
  reg        bank_first;
  reg        bank_last;
  reg        bank_close;
  reg [3:0]  bank_select;         // one-hot
  reg [7:0]  entry_select;        // one-hot

  reg        match_valid;
  reg        match_first;
  reg        match_last;
  reg        match_close;
  reg        match_hit;
  reg [5:0]  match_rule;
  reg [31:0] match_seq;

  reg        rule_request;
  reg [5:0]  rule_request_id_n;   // inverted
  reg [31:0] rule_request_seq_n;  // inverted

  reg        length_valid;
  reg [5:0]  length_rule;
  reg [31:0] length_seq;
  reg [4:0]  length_value;

  // SLOT STORAGE
  wire [2*BEAT_BITS-1:0]  beat_heads;
  wire [1:0]              beat_empty;
  wire [1:0]              beat_pop;
  wire [2*JOB_BITS-1:0]   job_heads;
  wire [1:0]              job_empty;
  wire [1:0]              job_pop;
  wire [2*START_BITS-1:0] start_heads;
  wire [1:0]              start_empty;
  wire [1:0]              start_pop;
  wire [511:0]            head_windows;
  wire [511:0]            tail_windows;
  wire [1:0]              slot_ready;
  wire [1:0]              slot_close;
  wire [1:0]              slot_beat_end;
  wire [1:0]              slot_job_end;
  wire [1:0]              slot_busy;
  wire [1:0]              slot_rescan;
  wire [15:0]             slot_bytes;
  wire [7:0]              slot_next_index;
  wire                    job_finish;
  wire                    finish_head_write;
  wire                    finish_tail_write;

  wire [3:0]            feed_last_index = feed_count[3:0] - 4'd1;
  wire [BEAT_BITS-1:0]  feed_word = {feed_rescan, feed_last, feed_first, feed_last_index, feed_data};
  wire [JOB_BITS-1:0]   job_word = {feed_boundary[7:0], feed_rescan, feed_seq, feed_ctx};
  wire [START_BITS-1:0] start_word = {start_continue, start_node, start_tail_write, start_head_write, start_state};
  wire                  feed_here = feed_valid & (feed_slot[3:1] == ENGINE_INDEX);
  wire                  start_here = start_valid & (start_slot[3:1] == ENGINE_INDEX);

  genvar slot;
  generate
    for (slot = 0; slot < 2; slot = slot + 1) begin : slot_storage
      wire        beat_push = feed_here & (feed_slot[0] == slot);
      wire        capture = fetch_valid & ~fetch_rule_item & ~fetch_close & (fetch_slot == slot);
      wire [5:0]  head_target = fetch_first ? 6'd0 : head_count[slot];
      wire        tail_clock;
      wire [255:0] head;
      reg  [255:0] tail;              // odd bytes inverted
      wire [BEAT_BITS-1:0] beat_head = beat_heads[slot*BEAT_BITS +: BEAT_BITS];

      fifo_sync #(
        .WIDTH      (BEAT_BITS),
        .DEPTH      (SLOT_BEATS),
        .COUNT_BITS (4)
      ) beat_fifo (
        .clk       (clk),
        .rst       (rst),
        .push      (beat_push),
        .push_data (feed_word),
        .pop       (beat_pop[slot]),
        .head_data (beat_heads[slot*BEAT_BITS +: BEAT_BITS]),
        .empty     (beat_empty[slot]),
        .full      (),
        .count     ()
      );

      // Job fields arrive with the first beat and are taken when that byte leaves the pipeline.
      fifo_sync #(
        .WIDTH      (JOB_BITS),
        .DEPTH      (SLOT_JOBS),
        .COUNT_BITS (3)
      ) job_fifo (
        .clk       (clk),
        .rst       (rst),
        .push      (beat_push & feed_first),
        .push_data (job_word),
        .pop       (job_pop[slot]),
        .head_data (job_heads[slot*JOB_BITS +: JOB_BITS]),
        .empty     (job_empty[slot]),
        .full      (),
        .count     ()
      );

      fifo_sync #(
        .WIDTH      (START_BITS),
        .DEPTH      (2),
        .COUNT_BITS (2)
      ) start_queue (
        .clk       (clk),
        .rst       (rst),
        .push      (start_here & (start_slot[0] == slot)),
        .push_data (start_word),
        .pop       (start_pop[slot]),
        .head_data (start_heads[slot*START_BITS +: START_BITS]),
        .empty     (start_empty[slot]),
        .full      (),
        .count     ()
      );

      // HEAD AND TAIL CAPTURE
      // Bytes outside a short job keep what the previous job left there. Nothing reads them,
      // because a boundary job uses a tail only after at least 31 bytes and a piece is never
      // shorter than 64.
      //
      // Odd bytes are held inverted. The kit's flops have only an inverted output, so each
      // stage of the tail shift then takes its neighbour's output with no inverter between.
      clock_gate tail_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (test_enable),
        .gated_clk   (tail_clock)
      );

      always @(posedge tail_clock) begin
        tail <= {capture_byte, tail[255:8] ^ ODD_BYTES[255:8]} ^ ODD_BYTES;
      end

      genvar position;
      for (position = 0; position < 32; position = position + 1) begin : head_byte
        wire      byte_clock;
        reg [7:0] stored;

        clock_gate byte_gate (
          .clk         (clk),
          .enable      (capture & (head_target == position)),
          .test_enable (test_enable),
          .gated_clk   (byte_clock)
        );

        always @(posedge byte_clock) begin
          stored <= capture_byte ^ ODD_BYTES[8*position +: 8];
        end

        assign head[8*position +: 8] = stored;
      end

      assign head_windows[256*slot +: 256] = head ^ ODD_BYTES;
      assign tail_windows[256*slot +: 256] = tail;

      // FETCH READINESS
      // Each slot works out its next fetch during the other slot's turn, when its own beat
      // queue head, byte index and job flags can no longer change. A beat or start message that
      // arrives at that edge waits one turn.
      //
      // A job starts on the turn after the previous one's last byte, except after a job whose
      // head still waits for its window write, and after a boundary job, whose late events
      // still read the slot's job registers. A job's last byte waits until the slot's own
      // previous end report has gone and, if the job writes windows, until the engine's window
      // registers are free, also when the other slot takes them on this very turn.
      //
      // A first beat that finds a job still open ends that job with a close item in place of
      // a byte. The dispatcher does this to a segment that was open across a list-head sweep.
      wire at_beat_end = (beat_index[slot] == beat_head[131:128]);
      wire at_job_end = at_beat_end & beat_head[133];
      wire new_job_waits = beat_head[132] & (beat_index[slot] == 4'd0);
      wire behind_clear = ~head_held[slot] & ~(fetch_rescan[slot] & slot_busy[slot]);
      wire job_windows = job_active[slot] ? (job_head_write[slot] | job_tail_write[slot]) : (start_heads[slot*START_BITS + 9] | start_heads[slot*START_BITS + 10]);
      wire windows_taken = window_reserved | (job_finish & (finish_head_write | finish_tail_write));
      wire report_taken = report_reserved[slot] | (job_windows & windows_taken);
      wire can_start = ~job_active[slot] & new_job_waits & ~start_empty[slot] & behind_clear;
      wire can_fetch = ~beat_empty[slot] & ((job_active[slot] & ~new_job_waits) | can_start) & ~(at_job_end & report_taken);
      wire can_close = ~beat_empty[slot] & job_active[slot] & new_job_waits & ~report_taken;
      reg  ready;
      reg  close;
      reg  beat_end;
      reg  job_end;
      reg  rescan;
      reg  [7:0] next_byte;
      reg  [3:0] next_index;

      always @(posedge clk) begin
        if (rst) begin
          ready <= 1'b0;
          close <= 1'b0;
        end else begin
          ready <= can_fetch;
          close <= can_close;
        end
      end

      always @(posedge clk) begin
        beat_end <= at_beat_end;
        job_end <= at_job_end;
        rescan <= beat_head[134];
        next_byte <= beat_head[8*beat_index[slot] +: 8];
        next_index <= at_beat_end ? 4'd0 : beat_index[slot] + 4'd1;
      end

      assign slot_ready[slot] = ready;
      assign slot_close[slot] = close;
      assign slot_beat_end[slot] = beat_end;
      assign slot_job_end[slot] = job_end;
      assign slot_rescan[slot] = rescan;
      assign slot_bytes[8*slot +: 8] = next_byte;
      assign slot_next_index[4*slot +: 4] = next_index;
    end
  endgenerate

  // FETCH STAGE
  wire [START_BITS-1:0] turn_start = start_heads[phase*START_BITS +: START_BITS];
  wire [7:0]            turn_byte = slot_bytes[8*phase +: 8];
  wire                  turn_rescan = slot_rescan[phase];
  wire                  beat_end = slot_beat_end[phase];
  wire                  job_end = slot_job_end[phase];

  reg  [EVENT_COUNT_BITS-1:0] event_reserved;
  wire       event_room = (event_reserved != EVENT_FULL);
  wire       issue_byte = slot_ready[phase] & ~rule_request & event_room;
  wire       issue_first = issue_byte & ~job_active[phase];
  wire       issue_last = issue_byte & job_end;
  wire       issue_close = slot_close[phase] & ~rule_request;

  assign job_finish = issue_last | issue_close;
  assign beat_pop[0] = issue_byte & beat_end & ~phase;
  assign beat_pop[1] = issue_byte & beat_end & phase;
  assign start_pop[0] = issue_first & ~phase;
  assign start_pop[1] = issue_first & phase;

  always @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= issue_byte | rule_request | issue_close;
    end
  end

  always @(posedge clk) begin
    fetch_rule_item <= rule_request;
    fetch_first <= issue_first;
    fetch_last <= job_finish;
    fetch_close <= issue_close;
    fetch_start <= turn_start[8:0];
    fetch_continue <= turn_start[19];
    fetch_byte <= rule_request ? {2'b00, ~rule_request_id_n} : turn_byte;
    capture_byte <= turn_byte;
    fetch_rule_seq <= ~rule_request_seq_n;
  end

  // TABLE WRITE DECODE
  wire       table_map_write = tbl_valid & (tbl_sel == 3'd0);
  wire [3:0] table_bank_write;

  assign table_bank_write[0] = tbl_valid & (tbl_sel == 3'd1);
  assign table_bank_write[1] = tbl_valid & (tbl_sel == 3'd2);
  assign table_bank_write[2] = tbl_valid & (tbl_sel == 3'd3);
  assign table_bank_write[3] = tbl_valid & (tbl_sel == 3'd4);

  // CLASS MAP ACCESS
  wire        map_ce = (fetch_valid & ~fetch_close) | table_map_write;
  wire [5:0]  map_lookup = fetch_rule_item ? fetch_byte[5:0] : fetch_byte[7:2];
  wire [5:0]  map_addr = table_map_write ? tbl_row[5:0] : map_lookup;
  wire [20:0] map_rdata;

  sram_64x21 class_map (
    .clk            (clk),
    .ce             (map_ce),
    .we             (table_map_write),
    .addr           (map_addr),
    .wdata          (tbl_data[20:0]),
    .rdata          (map_rdata),
    .bist_mode      (bist_mode),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data[4]),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[4]),
    .bist_fail_addr (bist_fail_addr[39:32])
  );

  always @(posedge clk) begin
    if (rst) begin
      map_valid <= 1'b0;
    end else begin
      map_valid <= fetch_valid;
    end
  end

  always @(posedge clk) begin
    map_rule_item <= fetch_rule_item;
    map_first <= fetch_first;
    map_last <= fetch_last;
    map_close <= fetch_close;
    map_start_n <= ~fetch_start;
    map_continue <= fetch_continue;
    map_column <= fetch_byte[1:0];
    map_rule_n <= ~fetch_byte[5:0];
    map_rule_seq_n <= ~fetch_rule_seq;
  end

  // CLASS SELECT
  wire [3:0] map_class = map_rdata[4*map_column +: 4];

  always @(posedge clk) begin
    if (rst) begin
      class_valid <= 1'b0;
      length_valid <= 1'b0;
    end else begin
      class_valid <= map_valid & ~map_rule_item;
      length_valid <= map_valid & map_rule_item;
    end
  end

  always @(posedge clk) begin
    class_first <= map_first;
    class_last <= map_last;
    class_close <= map_close;
    byte_class <= map_class;
    length_rule <= ~map_rule_n;
    length_seq <= ~map_rule_seq_n;
    length_value <= map_rdata[20:16];
  end

  // TRANSITION ACCESS
  wire [8:0]   address_state = dfa_state[class_slot];
  wire [1:0]   address_bank = {address_state[0], byte_class[3]};
  wire         table_bank_any = |table_bank_write;
  wire [7:0]   bank_addr = table_bank_any ? tbl_row : address_state[8:1];
  wire [511:0] bank_rdata;

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : transition_bank
      wire bank_ce = (class_valid & ~class_close & (address_bank == bank)) | table_bank_write[bank];

      sram_256x128 memory (
        .clk            (clk),
        .ce             (bank_ce),
        .we             (table_bank_write[bank]),
        .addr           (bank_addr),
        .wdata          (tbl_data),
        .rdata          (bank_rdata[128*bank +: 128]),
        .bist_mode      (bist_mode),
        .bist_ce        (bist_ce),
        .bist_we        (bist_we),
        .bist_addr      (bist_addr),
        .bist_data      (bist_data[bank]),
        .bist_check     (bist_check),
        .bist_expect    (bist_expect),
        .bist_clear     (bist_clear),
        .bist_fail      (bist_fail[bank]),
        .bist_fail_addr (bist_fail_addr[8*bank +: 8])
      );
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      bank_valid <= 1'b0;
    end else begin
      bank_valid <= class_valid;
    end
  end

  always @(posedge clk) begin
    bank_first <= class_first;
    bank_last <= class_last;
    bank_close <= class_close;
    bank_select <= 4'd1 << address_bank;
    entry_select <= 8'd1 << byte_class[2:0];
  end

  // ENTRY AND BANK SELECT
  // Each bank picks its entry first so that the 8:1 select sits next to its macro. The
  // selects arrive decoded, so the read data meets no decoder on its way to the state.
  reg [63:0] bank_entries;
  reg [15:0] entry;
  integer    bank_index;
  integer    entry_index;

  always @(*) begin
    bank_entries = 64'd0;
    entry = 16'd0;
    for (bank_index = 0; bank_index < 4; bank_index = bank_index + 1) begin
      for (entry_index = 0; entry_index < 8; entry_index = entry_index + 1) begin
        bank_entries[16*bank_index +: 16] = bank_entries[16*bank_index +: 16] | (bank_rdata[128*bank_index + 16*entry_index +: 16] & {16{entry_select[entry_index]}});
      end
      entry = entry | (bank_entries[16*bank_index +: 16] & {16{bank_select[bank_index]}});
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= bank_valid;
    end
  end

  // The byte's sequence number is picked a stage early to keep the increment off the mux.
  // The previous byte of the slot has updated its count by then, and the previous job has
  // left the job queue.
  wire [JOB_BITS-1:0] bank_job = job_heads[bank_slot*JOB_BITS +: JOB_BITS];

  always @(posedge clk) begin
    match_first <= bank_first;
    match_last <= bank_last;
    match_close <= bank_close;
    match_hit <= entry[6];
    match_rule <= entry[5:0];
    match_seq <= bank_first ? bank_job[39:8] : scan_seq[bank_slot];
  end

  // STATE REGISTERS
  // A job's start state is loaded as its first byte leaves the class select, two cycles
  // after the fetch. That edge is the last one at which the previous job can still write
  // the register, so the load takes priority and that job's end state goes to the report.
  // A job with a continue start skips the load and goes on from the state the slot's
  // previous job left.
  always @(posedge clk) begin
    if (rst) begin
      dfa_state[0] <= 9'd0;
      dfa_state[1] <= 9'd0;
    end else begin
      if (bank_valid & ~bank_close) begin
        dfa_state[bank_slot] <= entry[15:7];
      end
      if (map_valid & map_first & ~map_rule_item & ~map_continue) begin
        dfa_state[map_slot] <= ~map_start_n;
      end
    end
  end

  always @(posedge clk) begin
    if (bank_valid & bank_last) begin
      report_state[bank_slot] <= bank_close ? dfa_state[bank_slot] : entry[15:7];
    end
  end

  // MATCH STAGE
  // The first byte of a job takes its fields from the job queue as it passes.
  wire [JOB_BITS-1:0] match_job = job_heads[match_slot*JOB_BITS +: JOB_BITS];
  wire [7:0]          match_ctx = match_first ? match_job[7:0] : job_ctx[match_slot];
  wire                match_rescan = match_first ? match_job[40] : job_rescan[match_slot];
  wire [7:0]          match_boundary = match_first ? match_job[48:41] : job_boundary[match_slot];
  wire [31:0]         match_next_seq = match_seq + 32'd1;
  wire                match_byte = match_valid & ~match_close;
  wire                plain_event = match_byte & match_hit & ~match_rescan;

  assign job_pop[0] = match_valid & match_first & ~match_slot;
  assign job_pop[1] = match_valid & match_first & match_slot;

  always @(posedge clk) begin
    if (match_byte) begin
      scan_seq[match_slot] <= match_next_seq;
      job_ctx[match_slot] <= match_ctx;
      job_rescan[match_slot] <= match_rescan;
      job_boundary[match_slot] <= match_boundary;
    end
    if (match_valid & match_last) begin
      report_ctx[match_slot] <= match_ctx;
      report_rescan[match_slot] <= match_rescan;
      report_seq[match_slot] <= match_close ? match_seq : match_next_seq;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      rule_request <= 1'b0;
    end else begin
      rule_request <= match_byte & match_hit & match_rescan;
    end
  end

  always @(posedge clk) begin
    rule_request_id_n <= ~match_rule;
    rule_request_seq_n <= ~match_seq;
  end

  // BOUNDARY FILTER
  // A boundary job reports a match only if it ends at or right of the boundary and starts
  // left of it, that is if 0 <= seq - boundary < L, where L is the rule's length minus one
  // from class-map bits 20:16. Only the low byte of the boundary is kept with the job,
  // which is exact while the two lie less than 128 apart, as they do in a boundary job of
  // at most 64 bytes.
  wire [7:0] boundary_distance = length_seq[7:0] - job_boundary[length_slot];
  wire       crosses = ~boundary_distance[7] & (boundary_distance[6:0] < {2'b00, length_value});
  wire       boundary_event = length_valid & crosses;
  wire       boundary_dropped = length_valid & ~crosses;

  // EVENT QUEUE
  // A plain match and a rule-length answer never meet in one cycle. Both come from the slot
  // off its turn, and no other job of that slot is in the pipeline while a boundary job
  // still has rule-length reads to make.
  wire                  event_push = plain_event | boundary_event;
  wire [31:0]           event_seq = length_valid ? length_seq : match_seq;
  wire [7:0]            event_ctx = length_valid ? job_ctx[length_slot] : match_ctx;
  wire [5:0]            event_rule = length_valid ? length_rule : match_rule;
  wire [EVENT_BITS-1:0] event_word = {length_valid, event_seq, event_ctx, event_rule};
  wire [EVENT_BITS-1:0] event_head;
  wire                  event_empty;
  wire                  event_pop = ev_ready & ~event_empty;

  fifo_sync #(
    .WIDTH      (EVENT_BITS),
    .DEPTH      (EVENT_DEPTH),
    .COUNT_BITS (EVENT_COUNT_BITS)
  ) event_fifo (
    .clk       (clk),
    .rst       (rst),
    .push      (event_push),
    .push_data (event_word),
    .pop       (event_pop),
    .head_data (event_head),
    .empty     (event_empty),
    .full      (),
    .count     ()
  );

  assign ev_valid = ~event_empty;
  assign ev_type = 2'd0;
  assign ev_rule = event_head[5:0];
  assign ev_ctx = event_head[13:6];
  assign ev_seq = event_head[45:14];
  assign ev_rescan = event_head[46];

  // The engine has already filtered boundary matches. These two values let a filter
  // downstream keep every event it gets from the engine.
  assign ev_boundary = ev_seq;
  assign ev_rule_len = {4'd0, ev_rescan};

  // EVENT RESERVATION
  // Every byte reserves an event entry when it is fetched and returns it once it is known
  // not to need one, so the queue cannot overflow with bytes in flight.
  // The fetch decision arrives late, so it only picks between two precomputed counts, and
  // a dropped boundary match returns its entry a cycle late to keep the filter off this path.
  reg        release_dropped;
  wire       release_unmatched = match_byte & ~match_hit;
  wire [1:0] released = {1'b0, release_unmatched} + {1'b0, release_dropped} + {1'b0, event_pop};
  wire [EVENT_COUNT_BITS-1:0] reserved_kept = event_reserved - {{(EVENT_COUNT_BITS-2){1'b0}}, released};
  wire [EVENT_COUNT_BITS-1:0] reserved_issued = reserved_kept + 1'b1;

  always @(posedge clk) begin
    if (rst) begin
      event_reserved <= {EVENT_COUNT_BITS{1'b0}};
      release_dropped <= 1'b0;
    end else begin
      event_reserved <= issue_byte ? reserved_issued : reserved_kept;
      release_dropped <= boundary_dropped;
    end
  end

  // SLOT CONTROL
  wire window_taken = win_valid & win_ready;
  wire window_done = window_taken & ((window_part == 2'd3) | ((window_part == 2'd1) & ~window_tail_write));
  wire end_taken = end_valid & end_ready;

  assign finish_head_write = issue_first ? turn_start[9] : job_head_write[phase];
  assign finish_tail_write = issue_first ? turn_start[10] : job_tail_write[phase];

  assign slot_busy[0] = (fetch_valid & ~fetch_slot) | (map_valid & ~map_slot) | (class_valid & ~class_slot) | (bank_valid & ~bank_slot) | (match_valid & ~match_slot) | (rule_request & ~phase) | (length_valid & ~length_slot);
  assign slot_busy[1] = (fetch_valid & fetch_slot) | (map_valid & map_slot) | (class_valid & class_slot) | (bank_valid & bank_slot) | (match_valid & match_slot) | (rule_request & phase) | (length_valid & length_slot);

  always @(posedge clk) begin
    if (rst) begin
      job_active[0] <= 1'b0;
      job_active[1] <= 1'b0;
      beat_index[0] <= 4'd0;
      beat_index[1] <= 4'd0;
      fetch_rescan[0] <= 1'b0;
      fetch_rescan[1] <= 1'b0;
      head_held[0] <= 1'b0;
      head_held[1] <= 1'b0;
      head_count[0] <= 6'd0;
      head_count[1] <= 6'd0;
    end else begin
      if (issue_byte) begin
        beat_index[phase] <= slot_next_index[4*phase +: 4];
        job_active[phase] <= ~job_end;
      end
      if (issue_close) begin
        job_active[phase] <= 1'b0;
      end
      if (issue_first) begin
        fetch_rescan[phase] <= turn_rescan;
      end
      if (job_finish) begin
        head_held[phase] <= finish_head_write;
      end
      if (window_taken & (window_part == 2'd1)) begin
        head_held[window_slot] <= 1'b0;
      end

      if (fetch_valid & ~fetch_rule_item & ~fetch_close) begin
        head_count[fetch_slot] <= fetch_first ? 6'd1 : head_count[fetch_slot] + {5'd0, ~head_count[fetch_slot][5]};
      end
    end
  end

  always @(posedge clk) begin
    if (issue_first) begin
      job_node[phase] <= turn_start[18:11];
      job_head_write[phase] <= turn_start[9];
      job_tail_write[phase] <= turn_start[10];
    end
  end

  // TAIL COPY
  // The tail of a job with window writes is copied two cycles after its last fetch, once its
  // last byte has been captured and before the slot's next job can capture its first. The
  // slot then goes on at once, so an in-order job, which writes only its tail, costs no turn.
  reg [1:0]   copy_fill;
  reg [255:0] tail_copy;              // odd bytes inverted, as in the slots
  wire        copy_clock;

  clock_gate copy_gate (
    .clk         (clk),
    .enable      (copy_fill[1]),
    .test_enable (test_enable),
    .gated_clk   (copy_clock)
  );

  always @(posedge copy_clock) begin
    tail_copy <= tail_windows[256*window_slot +: 256];
  end

  always @(posedge clk) begin
    if (rst) begin
      copy_fill <= 2'b00;
    end else begin
      copy_fill <= {copy_fill[0], job_finish & finish_tail_write};
    end
  end

  // WINDOW REGISTERS
  always @(posedge clk) begin
    if (rst) begin
      window_reserved <= 1'b0;
    end else if (job_finish & (finish_head_write | finish_tail_write)) begin
      window_reserved <= 1'b1;
    end else if (window_done) begin
      window_reserved <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (job_finish & (finish_head_write | finish_tail_write)) begin
      window_slot <= phase;
      window_part <= finish_head_write ? 2'd0 : 2'd2;
      window_node <= issue_first ? turn_start[18:11] : job_node[phase];
      window_tail_write <= finish_tail_write;
    end else if (window_taken) begin
      window_part <= (window_part == 2'd1) ? 2'd2 : window_part + 2'd1;
    end
  end

  // REPORT PORT
  // One slot at a time owns the window and end ports, from its first window part to its end
  // report. A slot whose job holds the window registers writes its parts first.
  reg        report_active;
  reg        report_slot;
  reg        report_window;
  wire [1:0] slot_reporting = {report_ready[1], report_ready[0]};
  wire       report_choice = slot_reporting[phase] ? phase : ~phase;

  always @(posedge clk) begin
    if (rst) begin
      report_reserved[0] <= 1'b0;
      report_reserved[1] <= 1'b0;
      report_ready[0] <= 1'b0;
      report_ready[1] <= 1'b0;
      report_active <= 1'b0;
      report_window <= 1'b0;
    end else begin
      if (job_finish) begin
        report_reserved[phase] <= 1'b1;
      end
      if (match_valid & match_last) begin
        report_ready[match_slot] <= 1'b1;
      end

      if (~report_active) begin
        if (|slot_reporting) begin
          report_active <= 1'b1;
          report_window <= window_reserved & (window_slot == report_choice);
        end
      end else if (window_done) begin
        report_window <= 1'b0;
      end else if (end_taken) begin
        report_active <= 1'b0;
        report_reserved[report_slot] <= 1'b0;
        report_ready[report_slot] <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (~report_active) begin
      report_slot <= report_choice;
    end
  end

  wire [511:0] report_windows = {tail_copy ^ ODD_BYTES, head_windows[256*window_slot +: 256]};

  assign win_valid = report_active & report_window;
  assign win_node = window_node;
  assign win_part = window_part;
  assign win_data = report_windows[128*window_part +: 128];

  assign end_valid = report_active & ~report_window;
  assign end_slot = {ENGINE_INDEX, report_slot};
  assign end_ctx = report_ctx[report_slot];
  assign end_state = report_state[report_slot];
  assign end_seq = report_seq[report_slot];
  assign end_rescan = report_rescan[report_slot];

  // CREDITS
  reg [1:0] beat_credit_pulse;
  reg [1:0] job_credit_pulse;

  always @(posedge clk) begin
    if (rst) begin
      beat_credit_pulse <= 2'b00;
      job_credit_pulse <= 2'b00;
    end else begin
      beat_credit_pulse <= beat_pop;
      job_credit_pulse <= {end_taken & report_slot, end_taken & ~report_slot};
    end
  end

  assign beat_credit = beat_credit_pulse;
  assign job_credit = job_credit_pulse;

  // IDLE
  wire slots_empty = (&beat_empty) & (&start_empty) & (&job_empty) & ~(|slot_busy);

  // A job still open with all its bytes scanned counts as idle, so that the slice can
  // quiesce with a segment open. Events in the event queue do not count: they are found
  // and only wait for ev_ready, and neither a table load nor a BIST session touches them.
  wire slots_quiet = ~report_reserved[0] & ~report_reserved[1];

  assign idle = slots_empty & slots_quiet;

endmodule
