// Gap tracker: list heads, nodes, edge windows, rescan queue and start messages.
module gap_tracker #(
  parameter ENGINES = 7
) (
  input                        clk,
  input                        rst,

  // CORE CONTROL
  input                        sweep_request,
  output                       initializing,
  output                       idle,
  output     [7:0]             rescan_entries,
  output     [8:0]             nodes_used,

  // JOB ANNOUNCEMENTS
  input                        job_valid,
  output                       job_ready,
  input      [3:0]             job_slot,
  input      [7:0]             job_ctx,
  input      [1:0]             job_kind,
  input      [31:0]            job_seq,
  input      [15:0]            job_len,
  output                       release_valid,
  output     [2:0]             release_count,
  input      [2:0]             spare_places,

  // RESCAN JOBS
  output                       rsc_valid,
  input                        rsc_ready,
  output     [127:0]           rsc_data,
  output                       rsc_first,
  output                       rsc_last,
  output     [7:0]             rsc_ctx,
  output     [31:0]            rsc_seq,
  output     [31:0]            rsc_boundary,
  input      [3:0]             rsc_slot,
  input                        rescan_blocked,

  // START BUS
  output                       start_valid,
  output     [3:0]             start_slot,
  output     [8:0]             start_state,
  output                       start_head_write,
  output                       start_tail_write,
  output     [7:0]             start_node,
  output                       start_continue,

  // END BUS
  input      [ENGINES-1:0]     end_valid,
  output     [ENGINES-1:0]     end_ready,
  input      [4*ENGINES-1:0]   end_slot,
  input      [8*ENGINES-1:0]   end_ctx,
  input      [9*ENGINES-1:0]   end_state,
  input      [32*ENGINES-1:0]  end_seq,
  input      [ENGINES-1:0]     end_rescan,

  // WINDOW WRITES
  input      [ENGINES-1:0]     win_valid,
  output     [ENGINES-1:0]     win_ready,
  input      [8*ENGINES-1:0]   win_node,
  input      [2*ENGINES-1:0]   win_part,
  input      [128*ENGINES-1:0] win_data,

  // EVENTS
  output                       ev_valid,
  input                        ev_ready,
  output     [1:0]             ev_type,
  output     [5:0]             ev_rule,
  output     [7:0]             ev_ctx,
  output     [31:0]            ev_seq,

  // BIST
  input                        bist_mode,
  input                        bist_ce,
  input                        bist_we,
  input      [7:0]             bist_addr,
  input      [6:0]             bist_data,    // one copy for each macro
  input                        bist_check,
  input                        bist_expect,
  input                        bist_clear,
  output     [6:0]             bist_fail,
  output     [55:0]            bist_fail_addr
);

  localparam SLOTS = 2 * ENGINES;
  localparam JOBS = 3 * SLOTS;
  localparam KIND_OPEN = 2'd0;
  localparam KIND_PIECE = 2'd2;
  localparam KIND_CLOSE = 2'd3;
  localparam EVENT_NOT_INSPECTED = 2'd2;
  localparam EVENT_ERROR = 2'd3;
  localparam ERROR_NODE_POOL_EMPTY = 6'd3;

  // List-head word fields
  localparam LH_VALID = 0;
  localparam LH_PENDING = 1;
  localparam LH_LAST = 2;
  localparam LH_STATE = 8;
  localparam LH_FIRST_VALID = 17;
  localparam LH_FIRST = 18;
  localparam LH_CLOSING = 26;

  // Node word fields
  localparam ND_START = 0;
  localparam ND_END = 32;
  localparam ND_NEXT = 64;
  localparam ND_NEXT_VALID = 72;
  localparam ND_END_STATE = 73;
  localparam ND_SCANNED = 82;
  localparam ND_CTX = 83;
  localparam ND_LEFT_OPEN = 91;
  localparam ND_LEFT_READY = 92;
  localparam ND_LEFT_STATE = 93;
  localparam ND_JOB = 102;
  localparam ND_FRONTIER = 108;

  // FSM states
  localparam S_IDLE = 5'd0;
  localparam S_ANN_WAIT = 5'd1;
  localparam S_ANN_DECIDE = 5'd2;
  localparam S_INSERT_WAIT = 5'd3;
  localparam S_INSERT_DECIDE = 5'd4;
  localparam S_INSERT_WRITE = 5'd5;
  localparam S_INSERT_LINK = 5'd6;
  localparam S_END_WAIT = 5'd7;
  localparam S_PIECE_DECIDE = 5'd8;
  localparam S_RIGHT_WAIT = 5'd9;
  localparam S_RIGHT_DECIDE = 5'd10;
  localparam S_PIECE_WRITE = 5'd11;
  localparam S_ORDER_DECIDE = 5'd12;
  localparam S_ADVANCE_READ = 5'd13;
  localparam S_ADVANCE_WAIT = 5'd14;
  localparam S_ADVANCE_CHECK = 5'd15;
  localparam S_ADVANCE_DONE = 5'd16;
  localparam S_FINISH = 5'd17;
  localparam S_RELEASE_READ = 5'd18;
  localparam S_RELEASE_WAIT = 5'd19;
  localparam S_RELEASE_CHECK = 5'd20;
  localparam S_RELEASE_DONE = 5'd21;
  localparam S_DEGRADE = 5'd22;
  localparam S_SWEEP = 5'd23;
  localparam S_SWEEP_WAIT = 5'd24;
  localparam S_SWEEP_CHECK = 5'd25;
  localparam S_SWEEP_DONE = 5'd26;
  localparam S_RIGHT_WRITE = 5'd27;
  localparam S_PENDING_WRITE = 5'd28;
  localparam S_INSERT_RESTART = 5'd29;

  // What follows a release walk
  localparam AFTER_OPEN = 2'd0;
  localparam AFTER_CLOSE = 2'd1;
  localparam AFTER_DEGRADE = 2'd2;

  genvar e;
  integer i;

  // Jobs are numbered three to a slot, in the order the slot is given them.
  function automatic [5:0] job_number(input [3:0] slot, input [1:0] entry);
    job_number = {1'b0, slot, 1'b0} + {2'b00, slot} + {4'b0000, entry};
  endfunction

  function automatic [1:0] next_entry(input [1:0] entry);
    next_entry = (entry == 2'd2) ? 2'd0 : entry + 2'd1;
  endfunction

  // The tracker numbers each slot's jobs itself: announcements and rescan
  // grants both reach it one cycle after their dispatch, in dispatch order.
  reg  [1:0]  given_entry [0:15];
  reg         feed_taken;
  reg  [3:0]  feed_slot;
  wire [1:0]  announce_entry = given_entry[job_slot];
  wire [1:0]  feed_entry = given_entry[feed_slot];

  always @(posedge clk) begin
    if (rst) begin
      for (i = 0; i < 16; i = i + 1) begin
        given_entry[i] <= 2'd0;
      end
    end else begin
      if (job_valid) begin
        given_entry[job_slot] <= next_entry(announce_entry);
      end
      if (feed_taken) begin
        given_entry[feed_slot] <= next_entry(feed_entry);
      end
    end
  end

  // ANNOUNCEMENT QUEUE
  wire [63:0] announce_word;
  wire        announce_empty;
  wire [2:0]  announce_count;
  wire        announce_full;
  wire        announce_pop;

  fifo_sync #(
    .WIDTH      (64),
    .DEPTH      (4),
    .COUNT_BITS (3)
  ) announce_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (job_valid),
    .push_data ({announce_entry, job_slot, job_ctx, job_kind, job_seq, job_len}),
    .pop       (announce_pop),
    .head_data (announce_word),
    .empty     (announce_empty),
    .full      (announce_full),
    .count     (announce_count)
  );

  assign job_ready = (announce_count <= 3'd2);

  wire [15:0] head_len = announce_word[15:0];
  wire [31:0] head_seq = announce_word[47:16];
  wire [1:0]  head_kind = announce_word[49:48];
  wire [7:0]  head_ctx = announce_word[57:50];
  wire [3:0]  head_slot = announce_word[61:58];
  wire [1:0]  head_entry = announce_word[63:62];
  wire [5:0]  head_job = job_number(head_slot, head_entry);

  // MEMORIES
  reg          head_ce;
  reg          head_we;
  reg  [7:0]   head_addr;
  reg  [31:0]  head_wdata;
  wire [31:0]  head_rdata;
  reg          node_ce;
  reg          node_we;
  reg  [7:0]   node_addr;
  reg  [127:0] node_wdata;
  wire [127:0] node_rdata;
  wire [3:0]   window_ce;
  wire [3:0]   window_we;
  wire [7:0]   window_addr [0:3];
  wire [127:0] window_wdata;
  wire [127:0] window_rdata [0:3];

  sram_256x32 list_heads (
    .clk            (clk),
    .ce             (head_ce),
    .we             (head_we),
    .addr           (head_addr),
    .wdata          (head_wdata),
    .rdata          (head_rdata),
    .bist_mode      (bist_mode),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data[0]),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[0]),
    .bist_fail_addr (bist_fail_addr[7:0])
  );

  sram_256x64 nodes_low (
    .clk            (clk),
    .ce             (node_ce),
    .we             (node_we),
    .addr           (node_addr),
    .wdata          (node_wdata[63:0]),
    .rdata          (node_rdata[63:0]),
    .bist_mode      (bist_mode),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data[1]),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[1]),
    .bist_fail_addr (bist_fail_addr[15:8])
  );

  sram_256x64 nodes_high (
    .clk            (clk),
    .ce             (node_ce),
    .we             (node_we),
    .addr           (node_addr),
    .wdata          (node_wdata[127:64]),
    .rdata          (node_rdata[127:64]),
    .bist_mode      (bist_mode),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data[2]),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[2]),
    .bist_fail_addr (bist_fail_addr[23:16])
  );

  generate
    for (e = 0; e < 4; e = e + 1) begin : window
      sram_256x128 macro (
        .clk            (clk),
        .ce             (window_ce[e]),
        .we             (window_we[e]),
        .addr           (window_addr[e]),
        .wdata          (window_wdata),
        .rdata          (window_rdata[e]),
        .bist_mode      (bist_mode),
        .bist_ce        (bist_ce),
        .bist_we        (bist_we),
        .bist_addr      (bist_addr),
        .bist_data      (bist_data[3 + e]),
        .bist_check     (bist_check),
        .bist_expect    (bist_expect),
        .bist_clear     (bist_clear),
        .bist_fail      (bist_fail[3 + e]),
        .bist_fail_addr (bist_fail_addr[8*(3+e) +: 8])
      );
    end
  endgenerate

  // WINDOW WRITES
  // The engine whose turn it is may write. The write is registered once,
  // which keeps the seven-way select away from the macro pins. A write goes
  // ahead of a feeder read.
  reg  [ENGINES-1:0] window_grant;
  reg                write_valid;
  reg  [1:0]         write_part;
  reg  [7:0]         write_node;
  reg  [127:0]       write_data;
  reg  [1:0]         granted_part;
  reg  [7:0]         granted_node;
  reg  [127:0]       granted_data;

  reg  [ENGINES-1:0] window_arbiter_seen;
  wire [ENGINES-1:0] window_arbiter_next;
  wire window_arbiter_move = (|(win_valid & window_grant)) | ~(|(window_arbiter_seen & window_grant));

  round_robin_arbiter #(
    .WIDTH (ENGINES)
  ) window_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (window_arbiter_seen & ~window_grant),
    .advance (window_arbiter_move),
    .grant   (window_arbiter_next)
  );

  always @(posedge clk) begin
    if (rst) begin
      window_arbiter_seen <= {ENGINES{1'b0}};
      window_grant <= {{(ENGINES-1){1'b0}}, 1'b1};
    end else begin
      window_arbiter_seen <= win_valid & ~(win_valid & window_grant);
      if (window_arbiter_move & (|window_arbiter_next)) begin
        window_grant <= window_arbiter_next;
      end
    end
  end

  assign win_ready = window_grant;

  always @(*) begin
    granted_part = 2'd0;
    granted_node = 8'd0;
    granted_data = 128'd0;
    for (i = 0; i < ENGINES; i = i + 1) begin
      if (window_grant[i]) begin
        granted_part = granted_part | win_part[2*i +: 2];
        granted_node = granted_node | win_node[8*i +: 8];
        granted_data = granted_data | win_data[128*i +: 128];
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= |(win_valid & window_grant);
    end
  end

  always @(posedge clk) begin
    write_part <= granted_part;
    write_node <= granted_node;
    write_data <= granted_data;
  end

  // RESCAN QUEUE
  // An entry names the right node, whose word gives the boundary and the
  // context when the feeder takes the job.
  reg         queue_push;
  reg  [25:0] queue_word;
  wire        queue_pop;
  wire [25:0] queue_head;
  wire        queue_empty;
  wire        queue_full;
  wire [5:0]  queue_count;

  fifo_sync #(
    .WIDTH      (26),
    .DEPTH      (32),
    .COUNT_BITS (6)
  ) queue (
    .clk       (clk),
    .rst       (rst),
    .push      (queue_push),
    .push_data (queue_word),
    .pop       (queue_pop),
    .head_data (queue_head),
    .empty     (queue_empty),
    .full      (queue_full),
    .count     (queue_count)
  );

  wire [7:0]  queue_right = queue_head[7:0];
  wire [7:0]  queue_left = queue_head[15:8];
  wire        queue_full_window = queue_head[16];
  wire [8:0]  queue_state = queue_head[25:17];

  // NODE FREE LIST
  reg          alloc_general;
  wire [7:0]   general_node;
  wire         general_ok;
  wire         alloc_reserved;
  wire [7:0]   reserved_node;
  wire         reserved_ok;
  reg          fsm_free_valid;
  reg  [7:0]   fsm_free_node;
  wire         drain;
  reg          sweep_clear;
  reg  [7:0]   probe_node;
  wire         probe_used;

  node_free_list #(
    .GENERAL (242)
  ) free_list (
    .clk            (clk),
    .rst            (rst),
    .clear          (sweep_clear),
    .alloc_general  (alloc_general),
    .general_node   (general_node),
    .general_ok     (general_ok),
    .alloc_reserved (alloc_reserved),
    .reserved_node  (reserved_node),
    .reserved_ok    (reserved_ok),
    .free_valid     (fsm_free_valid),
    .free_node      (fsm_free_node),
    .drain          (drain),
    .drain_map      (batch),
    .drain_count    (batch_count),
    .probe_node     (probe_node),
    .probe_used     (probe_used),
    .general_used   (nodes_used)
  );

  // Nodes taken out of their lists wait, since a queued job may still read
  // their windows. They are moved over in batches: a batch goes back once
  // every job that was queued when it was closed has read its windows.
  reg [255:0] retired;
  reg [8:0]   retired_count;  // general nodes among them
  reg [255:0] batch;
  reg [8:0]   batch_count;
  reg         batch_waiting;
  reg [5:0]   batch_ahead;  // jobs queued before the batch closed, still to be read
  reg         retire_valid;
  reg [7:0]   retire_node;

  // TRACKER EVENTS
  reg         fsm_event;
  reg [1:0]   fsm_event_type;
  reg [5:0]   fsm_event_rule;
  reg [7:0]   fsm_event_ctx;
  reg [31:0]  fsm_event_seq;
  wire        start_event;
  wire        start_queue_full;
  wire [7:0]  start_event_ctx;
  wire [31:0] start_event_seq;
  wire        event_full;
  wire        event_empty;
  wire [47:0] event_word;
  wire [2:0]  event_count;

  fifo_sync #(
    .WIDTH      (48),
    .DEPTH      (4),
    .COUNT_BITS (3)
  ) event_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (fsm_event),
    .push_data ({fsm_event_type, fsm_event_rule, fsm_event_ctx, fsm_event_seq}),
    .pop       (ev_ready & ~event_empty),
    .head_data (event_word),
    .empty     (event_empty),
    .full      (event_full),
    .count     (event_count)
  );

  // Left ends reported by starts have a queue of their own, so the start
  // path never waits on the sequencer's events.
  wire        start_queue_empty;
  wire [39:0] start_queue_word;
  wire [1:0]  start_queue_count;

  fifo_sync #(
    .WIDTH      (40),
    .DEPTH      (2),
    .COUNT_BITS (2)
  ) start_event_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (start_event),
    .push_data ({start_event_ctx, start_event_seq}),
    .pop       (ev_ready & event_empty & ~start_queue_empty),
    .head_data (start_queue_word),
    .empty     (start_queue_empty),
    .full      (start_queue_full),
    .count     (start_queue_count)
  );

  assign ev_valid = ~event_empty | ~start_queue_empty;
  assign ev_type = event_empty ? EVENT_NOT_INSPECTED : event_word[47:46];
  assign ev_rule = event_empty ? 6'd0 : event_word[45:40];
  assign ev_ctx = event_empty ? start_queue_word[39:32] : event_word[39:32];
  assign ev_seq = event_empty ? start_queue_word[31:0] : event_word[31:0];

  // JOB RECORDS
  // One record per job, indexed by its number.
  reg [JOBS-1:0] rec_valid;
  reg [JOBS-1:0] rec_ready;
  reg [JOBS-1:0] rec_sent;
  reg [JOBS-1:0] rec_waiting;
  reg [JOBS-1:0] rec_report;
  reg [JOBS-1:0] rec_stale;
  reg [JOBS-1:0] rec_rescan;
  reg [JOBS-1:0] rec_node_valid;
  reg [JOBS-1:0] rec_tail_valid;
  reg [JOBS-1:0] rec_long;  // in-order job of 31 bytes or more in a context that stores pieces
  reg [JOBS-1:0] rec_continue;
  reg [7:0]  rec_ctx [0:JOBS-1];
  reg [1:0]  rec_kind [0:JOBS-1];
  reg [31:0] rec_seq [0:JOBS-1];
  reg [8:0]  rec_state [0:JOBS-1];
  reg [5:0]  rec_prev [0:JOBS-1];
  reg [7:0]  rec_node [0:JOBS-1];  // a piece's node, or an in-order job's tail node

  // FSM REGISTERS
  reg [4:0]   state;
  reg [1:0]   after_release;
  reg         sweep_pending;
  reg         contents_lost;
  reg [7:0]   sweep_index;
  reg         prefer_end;
  reg [7:0]   op_ctx;
  reg [5:0]   op_job;
  reg [5:0]   op_slot_previous;  // the job given to the same slot just before
  reg [1:0]   op_kind;
  reg [31:0]  op_seq;
  reg [15:0]  op_len;
  reg [8:0]   op_state;
  reg [31:0]  op_end;
  reg [7:0]   op_node;
  reg [1:0]   op_need;
  reg         op_tail_valid;
  reg         op_tail_used;
  reg [7:0]   op_tail;
  reg         op_long;
  reg [2:0]   op_queued;
  reg [5:0]   producer;
  reg [31:0]  lh;
  reg [127:0] cur;
  reg [7:0]   cur_index;
  reg         cur_valid;
  reg [127:0] prev;
  reg [7:0]   prev_index;
  reg         prev_valid;
  reg [7:0]   new_node;
  reg [31:0]  frontier;
  reg [8:0]   frontier_state;
  reg         first_step;
  reg         frontier_here;
  reg         right_dirty;
  reg         release_pulse;
  reg [2:0]   release_amount;

  // Last piece stored, where a walk for the same context starts
  reg         cache_valid;
  reg [7:0]   cache_ctx;
  reg [7:0]   cache_node;
  reg         from_cache;
  wire        cache_hit = cache_valid & (cache_ctx == op_ctx);

  // RECORD SEARCHES
  reg  [7:0]  search_ctx;
  reg  [JOBS-1:0] ctx_others;
  reg  [JOBS-1:0] waiter_hit;
  reg  [JOBS-1:0] holder_hit;
  reg  [JOBS-1:0] restart_hit;
  reg  [5:0]  waiter_job;

  always @(*) begin
    search_ctx = (state == S_IDLE) ? head_ctx : op_ctx;
    waiter_job = 6'd0;
    for (i = 0; i < JOBS; i = i + 1) begin
      ctx_others[i] = rec_valid[i] & ~rec_rescan[i] & (rec_ctx[i] == search_ctx);
      waiter_hit[i] = rec_valid[i] & rec_waiting[i] & (rec_prev[i] == producer);
      holder_hit[i] = rec_valid[i] & rec_node_valid[i] & (rec_node[i] == cur_index);
      restart_hit[i] = rec_valid[i] & rec_waiting[i] & (rec_ctx[i] == op_ctx);
      if (waiter_hit[i]) begin
        waiter_job = waiter_job | i[5:0];
      end
    end
  end

  wire any_others = (|ctx_others) | (hold_valid & ~hold_rescan & (hold_ctx == search_ctx));

  // The waiter, holder and restart searches are registered. Their keys
  // (producer, cur_index, op_ctx) settle at least a cycle before the states
  // that use them, and only the sequencer changes the fields they look at.
  reg        any_waiter;
  reg [5:0]  waiter_job_q;
  reg [JOBS-1:0] holder_q;
  reg [JOBS-1:0] restart_q;

  always @(posedge clk) begin
    any_waiter <= |waiter_hit;
    waiter_job_q <= waiter_job;
    holder_q <= holder_hit;
    restart_q <= restart_hit;
  end

  // END REPORT SELECTION
  wire [ENGINES-1:0] end_grant;
  wire               announce_blocked = (head_kind == KIND_OPEN) & any_others;
  wire               announce_go = ~announce_empty & ~announce_blocked;
  wire               fsm_free = (state == S_IDLE) & ~sweep_pending;
  reg                hold_valid;
  reg                hold_naming;
  reg                hold_fresh;

  // end_ready comes from registers only, so an engine far away sees it early.
  // The turn moves after a transfer, or when its holder did not ask in the
  // cycle before, to the next engine that asked then.
  reg  [ENGINES-1:0] end_turn;
  wire               hold_load = ~hold_valid & (|(end_valid & end_turn));
  wire               take_end = fsm_free & hold_valid & ~hold_naming & ~hold_fresh & (prefer_end | ~announce_go);
  wire               take_announce = fsm_free & announce_go & ~take_end;

  reg  [ENGINES-1:0] end_arbiter_seen;
  wire [ENGINES-1:0] end_arbiter_next;
  wire end_arbiter_move = (|(end_valid & end_ready)) | ~(|(end_arbiter_seen & end_turn));

  round_robin_arbiter #(
    .WIDTH (ENGINES)
  ) end_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (end_arbiter_seen & ~end_turn),
    .advance (end_arbiter_move),
    .grant   (end_arbiter_next)
  );

  always @(posedge clk) begin
    if (rst) begin
      end_arbiter_seen <= {ENGINES{1'b0}};
      end_turn <= {{(ENGINES-1){1'b0}}, 1'b1};
    end else begin
      end_arbiter_seen <= end_valid & ~(end_valid & end_ready);
      if (end_arbiter_move & (|end_arbiter_next)) begin
        end_turn <= end_arbiter_next;
      end
    end
  end

  assign end_grant = end_turn;
  assign end_ready = end_turn & {ENGINES{~hold_valid}};
  assign announce_pop = take_announce;

  reg [3:0]  granted_slot;
  reg [7:0]  granted_ctx;
  reg [8:0]  granted_state;
  reg [31:0] granted_seq;
  reg        granted_rescan;

  always @(*) begin
    granted_slot = 4'd0;
    granted_ctx = 8'd0;
    granted_state = 9'd0;
    granted_seq = 32'd0;
    granted_rescan = 1'b0;
    for (i = 0; i < ENGINES; i = i + 1) begin
      if (end_grant[i]) begin
        granted_slot = granted_slot | end_slot[4*i +: 4];
        granted_ctx = granted_ctx | end_ctx[8*i +: 8];
        granted_state = granted_state | end_state[9*i +: 9];
        granted_seq = granted_seq | end_seq[32*i +: 32];
        granted_rescan = granted_rescan | end_rescan[i];
      end
    end
  end

  // Jobs of one slot end in the order they were given.
  reg  [1:0]       end_entry [0:15];

  // END REPORT HOLD
  // An end report is taken into a register at once, so end_ready never waits
  // on the sequencer. The job is named in the next cycle and its record copied
  // and cleared in the one after, well before the dispatcher can give the
  // same job name again.
  reg [3:0]  hold_slot;
  reg [5:0]  hold_job;
  reg [7:0]  hold_ctx;
  reg [8:0]  hold_state;
  reg [31:0] hold_seq;
  reg        hold_rescan;
  reg [1:0]  hold_kind;
  reg [7:0]  hold_node;
  reg        hold_node_valid;
  reg        hold_stale;
  reg [7:0]  hold_tail;
  reg        hold_tail_valid;
  reg        hold_long;
  wire       hold_quick = hold_stale | ((hold_kind == KIND_PIECE) & ~hold_node_valid);

  // NODE WORD HELPERS
  wire [31:0] cur_start = cur[ND_START +: 32];
  wire [31:0] cur_end = cur[ND_END +: 32];
  wire [7:0]  cur_next = cur[ND_NEXT +: 8];
  wire        cur_next_valid = cur[ND_NEXT_VALID];
  wire [8:0]  cur_end_state = cur[ND_END_STATE +: 9];
  wire        cur_scanned = cur[ND_SCANNED];
  wire        cur_left_open = cur[ND_LEFT_OPEN];
  wire        cur_left_ready = cur[ND_LEFT_READY];
  wire [8:0]  cur_left_state = cur[ND_LEFT_STATE +: 9];
  wire [5:0]  cur_job = cur[ND_JOB +: 6];
  wire [31:0] prev_end = prev[ND_END +: 32];
  wire [31:0] piece_end = op_seq + {16'd0, op_len};
  wire [31:0] order_offset = cur_start - op_seq;
  wire        cur_before = order_offset[31];  // wrapping compare

  wire        event_room = ~event_full;

  // An in-order segment continues the slot's own state when the job given to
  // its slot just before is the context's in-order predecessor and the
  // context stores no piece, so no gap can close at the joint.
  wire        continues = (op_kind != KIND_OPEN) & (op_kind != KIND_PIECE) & lh[LH_VALID] & lh[LH_PENDING]
                          & ~lh[LH_FIRST_VALID] & (lh[LH_LAST +: 6] == op_slot_previous);

  // Every segment job holds one rescan-queue place from its dispatch to its
  // end report, and its first push takes that place. Each further push at the
  // same end report takes one of the spare places that the dispatcher counts.
  // Without one, a right neighbour's boundary waits for the in-order data, and
  // a boundary that the in-order data passes is reported. The spare count is
  // registered, and the places taken by one end report reach it two cycles
  // before the next end report can push a second job.
  wire        push_room = (op_queued <= spare_places);
  wire        advance_pass = (state == S_ADVANCE_CHECK) & (cur_start == frontier) & cur_scanned;
  wire        advance_block = advance_pass & cur_left_open & ~push_room & ~event_room;
  wire        advance_step = advance_pass & ~advance_block;

  // FEEDER STATE
  reg         feed_loaded;
  reg         feed_reading;
  reg [1:0]   feed_index;
  reg         feed_full_window;
  reg [7:0]   feed_ctx;
  reg [31:0]  feed_boundary;
  reg [8:0]   feed_state;
  reg [127:0] feed_beat [0:3];

  // The feeder reads the right node's word on the node port, so it starts in
  // a cycle in which the sequencer leaves that port alone.
  wire feed_start = ~feed_loaded & ~feed_reading & ~queue_empty & ~write_valid & (state == S_IDLE) & ~take_end;

  // A job that no slot can take while the input is closed is reported as not
  // inspected and dropped, which gives its place back. It waits for an idle
  // sequencer with no end report held, so that its event and its place return
  // meet no other. rescan_blocked is a cycle old, but no slot can free in that
  // cycle, since no beat is left to end a segment.
  wire feed_drop = feed_loaded & (feed_index == 2'd0) & rescan_blocked & (state == S_IDLE) & ~hold_valid & event_room;

  wire sweep_records = (state == S_SWEEP_DONE);
  wire release_marks_hold = (state == S_RELEASE_CHECK) & (~cur[ND_LEFT_OPEN] | ~event_full) & ~cur[ND_SCANNED];

  always @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      hold_naming <= 1'b0;
      hold_fresh <= 1'b0;
      for (i = 0; i < 16; i = i + 1) begin
        end_entry[i] <= 2'd0;
      end
    end else begin
      hold_naming <= hold_load;
      hold_fresh <= hold_naming;
      if (hold_naming) begin
        end_entry[hold_slot] <= next_entry(end_entry[hold_slot]);
      end
      if (hold_load) begin
        hold_valid <= 1'b1;
      end else if (take_end) begin
        hold_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (hold_load) begin
      hold_slot <= granted_slot;
      hold_ctx <= granted_ctx;
      hold_state <= granted_state;
      hold_seq <= granted_seq;
      hold_rescan <= granted_rescan;
    end
    if (hold_naming) begin
      hold_job <= job_number(hold_slot, end_entry[hold_slot]);
    end
    if (hold_fresh) begin
      hold_kind <= rec_kind[hold_job];
      hold_node <= rec_node[hold_job];
      hold_node_valid <= rec_node_valid[hold_job] & ~sweep_records;
      hold_tail <= rec_node[hold_job];
      hold_tail_valid <= rec_tail_valid[hold_job] & ~sweep_records;
      hold_long <= rec_long[hold_job];
      hold_stale <= rec_stale[hold_job] | sweep_records
                    | (release_marks_hold & rec_node_valid[hold_job] & (rec_node[hold_job] == cur_index));
    end else begin
      if (sweep_records) begin
        hold_stale <= 1'b1;
        hold_node_valid <= 1'b0;
        hold_tail_valid <= 1'b0;
      end
      if (release_marks_hold & hold_valid & hold_node_valid & (hold_node == cur_index)) begin
        hold_stale <= 1'b1;
      end
    end
  end

  // MAIN SEQUENCER
  always @(posedge clk) begin
    if (rst) begin
      state <= S_SWEEP;
      sweep_pending <= 1'b0;
      contents_lost <= 1'b1;
      sweep_index <= 8'd0;
      prefer_end <= 1'b0;
      release_pulse <= 1'b0;
      release_amount <= 3'd0;
    end else begin
      release_pulse <= 1'b0;

      if (bist_mode) begin
        contents_lost <= 1'b1;
      end

      case (state)
        S_IDLE: begin
          if (sweep_pending) begin
            state <= S_SWEEP;
            sweep_index <= 8'd0;
            sweep_pending <= 1'b0;
          end else if (take_end) begin
            prefer_end <= 1'b0;
            op_job <= hold_job;
            op_ctx <= hold_ctx;
            op_state <= hold_state;
            op_end <= hold_seq;
            op_kind <= hold_kind;
            op_node <= hold_node;
            op_need <= hold_rescan ? 2'd0 : 2'd1;
            op_tail <= hold_tail;
            op_tail_valid <= hold_tail_valid;
            op_tail_used <= 1'b0;
            op_long <= hold_long;
            op_queued <= 3'd0;
            producer <= hold_job;
            if (hold_rescan) begin
              state <= S_IDLE;
            end else if (hold_quick) begin
              release_pulse <= 1'b1;
              release_amount <= 3'd1;
              state <= S_IDLE;
            end else begin
              state <= S_END_WAIT;
            end
          end else if (take_announce) begin
            prefer_end <= 1'b1;
            op_job <= head_job;
            op_slot_previous <= (head_entry == 2'd0) ? head_job + 6'd2 : head_job - 6'd1;
            op_ctx <= head_ctx;
            op_kind <= head_kind;
            op_seq <= head_seq;
            op_len <= head_len;
            state <= S_ANN_WAIT;
          end
          if (feed_drop) begin
            release_pulse <= 1'b1;
            release_amount <= 3'd1;
          end
        end

        // ANNOUNCEMENTS
        S_ANN_WAIT: begin
          state <= S_ANN_DECIDE;
        end

        S_ANN_DECIDE: begin
          if (op_kind == KIND_OPEN) begin
            if (lh[LH_VALID] & lh[LH_FIRST_VALID]) begin
              after_release <= AFTER_OPEN;
              state <= S_RELEASE_READ;
            end else begin
              state <= S_RELEASE_DONE;
              after_release <= AFTER_OPEN;
            end
          end else if (~lh[LH_VALID]) begin
            state <= S_IDLE;
          end else if (op_kind != KIND_PIECE) begin
            state <= S_IDLE;
          end else if (~general_ok) begin
            state <= S_DEGRADE;
          end else begin
            new_node <= general_node;
            prev_valid <= 1'b0;
            cur_valid <= 1'b0;
            from_cache <= cache_hit;
            if (lh[LH_FIRST_VALID]) begin
              cur_index <= cache_hit ? cache_node : lh[LH_FIRST +: 8];
              state <= S_INSERT_WAIT;
            end else begin
              state <= S_INSERT_WRITE;
            end
          end
        end

        S_INSERT_WAIT: begin
          state <= S_INSERT_DECIDE;
        end

        S_INSERT_DECIDE: begin
          from_cache <= 1'b0;
          if (from_cache & ~cur_before) begin
            cur_index <= lh[LH_FIRST +: 8];
            state <= S_INSERT_RESTART;
          end else if (cur_before) begin
            prev_index <= cur_index;
            prev_valid <= 1'b1;
            if (cur_next_valid) begin
              cur_index <= cur_next;
              state <= S_INSERT_WAIT;
            end else begin
              cur_valid <= 1'b0;
              state <= S_INSERT_WRITE;
            end
          end else begin
            cur_valid <= 1'b1;
            state <= S_INSERT_WRITE;
          end
        end

        S_INSERT_RESTART: begin
          state <= S_INSERT_WAIT;
        end

        S_INSERT_WRITE: begin
          if (prev_valid) begin
            state <= S_INSERT_LINK;
          end else begin
            state <= S_IDLE;
          end
        end

        S_INSERT_LINK: begin
          state <= S_IDLE;
        end

        S_DEGRADE: begin
          if (event_room) begin
            after_release <= AFTER_DEGRADE;
            state <= S_RELEASE_READ;
          end
        end

        // END REPORTS
        S_END_WAIT: begin
          if (op_kind == KIND_PIECE) begin
            state <= S_PIECE_DECIDE;
          end else begin
            state <= S_ORDER_DECIDE;
          end
        end

        S_PIECE_DECIDE: begin
          prev_index <= op_node;
          frontier_here <= lh[LH_VALID] & cur[ND_FRONTIER];
          right_dirty <= 1'b0;
          if (cur_left_ready & cur_left_open) begin
            op_queued <= op_queued + 1'b1;
          end
          if (cur_next_valid) begin
            cur_index <= cur_next;
            state <= S_RIGHT_WAIT;
          end else begin
            cur_valid <= 1'b0;
            state <= S_PIECE_WRITE;
          end
        end

        S_RIGHT_WAIT: begin
          state <= S_RIGHT_DECIDE;
        end

        S_RIGHT_DECIDE: begin
          cur_valid <= 1'b1;
          if (cur_start == prev_end) begin
            if (cur_scanned & cur_left_open) begin
              if (push_room) begin
                op_queued <= op_queued + 1'b1;
              end
              right_dirty <= 1'b1;
            end else if (~cur_scanned & cur_left_open & ~cur_left_ready) begin
              right_dirty <= 1'b1;
            end
          end
          state <= S_RIGHT_WRITE;
        end

        S_RIGHT_WRITE: begin
          state <= S_PIECE_WRITE;
        end

        S_PIECE_WRITE: begin
          if (frontier_here) begin
            frontier <= prev_end;
            frontier_state <= op_state;
            first_step <= 1'b0;
            if (cur_valid & (cur_start == prev_end)) begin
              state <= S_ADVANCE_CHECK;
            end else begin
              state <= S_ADVANCE_DONE;
            end
          end else begin
            state <= S_FINISH;
          end
        end

        S_ORDER_DECIDE: begin
          if (lh[LH_VALID]) begin
            frontier <= op_end;
            frontier_state <= op_state;
            first_step <= 1'b1;
            state <= lh[LH_FIRST_VALID] ? S_ADVANCE_READ : S_ADVANCE_DONE;
          end else begin
            state <= S_FINISH;
          end
        end

        // GAP CLOSING
        S_ADVANCE_READ: begin
          if (lh[LH_FIRST_VALID]) begin
            cur_index <= lh[LH_FIRST +: 8];
            state <= S_ADVANCE_WAIT;
          end else begin
            state <= S_ADVANCE_DONE;
          end
        end

        S_ADVANCE_WAIT: begin
          state <= S_ADVANCE_CHECK;
        end

        S_ADVANCE_CHECK: begin
          if (cur_start != frontier) begin
            state <= S_ADVANCE_DONE;
          end else if (advance_block) begin
            state <= S_ADVANCE_CHECK;
          end else if (cur_scanned) begin
            if (cur_left_open & push_room) begin
              op_queued <= op_queued + 1'b1;
              if (first_step & op_tail_valid & op_long) begin
                op_tail_used <= 1'b1;
              end
            end
            frontier <= cur_end;
            frontier_state <= cur_end_state;
            first_step <= 1'b0;
            state <= S_ADVANCE_READ;
          end else begin
            state <= S_PENDING_WRITE;
          end
        end

        S_PENDING_WRITE: begin
          state <= S_FINISH;
        end

        S_ADVANCE_DONE: begin
          state <= S_FINISH;
        end

        S_FINISH: begin
          if (op_kind == KIND_CLOSE & lh[LH_VALID] & ~any_others) begin
            after_release <= AFTER_CLOSE;
            state <= S_RELEASE_READ;
          end else if (lh[LH_CLOSING] & lh[LH_VALID] & ~any_others) begin
            after_release <= AFTER_CLOSE;
            state <= S_RELEASE_READ;
          end else begin
            release_pulse <= 1'b1;
            release_amount <= {1'b0, op_need} - op_queued;
            state <= S_IDLE;
          end
        end

        // RELEASE WALK
        S_RELEASE_READ: begin
          if (lh[LH_FIRST_VALID]) begin
            cur_index <= lh[LH_FIRST +: 8];
            state <= S_RELEASE_WAIT;
          end else begin
            state <= S_RELEASE_DONE;
          end
        end

        S_RELEASE_WAIT: begin
          state <= S_RELEASE_CHECK;
        end

        S_RELEASE_CHECK: begin
          if (~cur_left_open | event_room) begin
            state <= S_RELEASE_READ;
          end
        end

        S_RELEASE_DONE: begin
          if (after_release == AFTER_CLOSE) begin
            release_pulse <= 1'b1;
            release_amount <= {1'b0, op_need} - op_queued;
          end
          state <= S_IDLE;
        end

        // LIST-HEAD SWEEP
        S_SWEEP: begin
          if (~contents_lost & probe_used & (sweep_index < 8'd242)) begin
            state <= S_SWEEP_WAIT;
          end else begin
            sweep_index <= sweep_index + 1'b1;
            if (sweep_index == 8'd255) begin
              state <= S_SWEEP_DONE;
            end
          end
        end

        S_SWEEP_WAIT: begin
          state <= S_SWEEP_CHECK;
        end

        S_SWEEP_CHECK: begin
          if (~cur_left_open | event_room) begin
            sweep_index <= sweep_index + 1'b1;
            if (sweep_index == 8'd255) begin
              state <= S_SWEEP_DONE;
            end else begin
              state <= S_SWEEP;
            end
          end
        end

        // A sweep asked for while one runs follows it at once.
        S_SWEEP_DONE: begin
          contents_lost <= 1'b0;
          if (sweep_pending) begin
            state <= S_SWEEP;
            sweep_index <= 8'd0;
            sweep_pending <= 1'b0;
          end else begin
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase

      if (sweep_request) begin
        sweep_pending <= 1'b1;
      end
    end
  end

  // WORKING REGISTERS FROM THE MEMORIES
  always @(posedge clk) begin
    if ((state == S_ANN_WAIT) | (state == S_END_WAIT)) begin
      lh <= head_rdata;
    end

    if ((state == S_INSERT_WAIT) | (state == S_END_WAIT) | (state == S_RIGHT_WAIT)
        | (state == S_ADVANCE_WAIT) | (state == S_RELEASE_WAIT) | (state == S_SWEEP_WAIT)) begin
      cur <= node_rdata;
    end

    if ((state == S_INSERT_DECIDE) & ~(from_cache & ~cur_before) & cur_before) begin
      prev <= cur;
    end

    // list-head updates
    case (state)
      S_ANN_DECIDE: begin
        if ((op_kind != KIND_OPEN) & (op_kind != KIND_PIECE) & lh[LH_VALID]) begin
          lh[LH_PENDING] <= 1'b1;
          lh[LH_LAST +: 6] <= op_job;
        end
      end

      S_INSERT_WRITE: begin
        if (~prev_valid) begin
          lh[LH_FIRST_VALID] <= 1'b1;
          lh[LH_FIRST +: 8] <= new_node;
        end
      end

      S_PIECE_DECIDE: begin
        cur[ND_SCANNED] <= 1'b1;
        cur[ND_END_STATE +: 9] <= op_state;
        if (cur_left_ready & cur_left_open) begin
          cur[ND_LEFT_OPEN] <= 1'b0;
        end
        prev <= cur;
        prev[ND_SCANNED] <= 1'b1;
        prev[ND_END_STATE +: 9] <= op_state;
        if (cur_left_ready & cur_left_open) begin
          prev[ND_LEFT_OPEN] <= 1'b0;
        end
      end

      S_RIGHT_DECIDE: begin
        if (cur_start == prev_end) begin
          if (cur_scanned & cur_left_open & push_room) begin
            cur[ND_LEFT_OPEN] <= 1'b0;
          end else if (cur_scanned & cur_left_open) begin
            cur[ND_LEFT_READY] <= 1'b1;
            cur[ND_LEFT_STATE +: 9] <= op_state;
          end else if (~cur_scanned & cur_left_open & ~cur_left_ready) begin
            cur[ND_LEFT_READY] <= 1'b1;
            cur[ND_LEFT_STATE +: 9] <= op_state;
          end
        end
      end

      S_PIECE_WRITE: begin
        if (frontier_here) begin
          lh[LH_FIRST_VALID] <= prev[ND_NEXT_VALID];
          lh[LH_FIRST +: 8] <= prev[ND_NEXT +: 8];
        end
      end

      S_ADVANCE_CHECK: begin
        if (advance_step) begin
          lh[LH_FIRST_VALID] <= cur_next_valid;
          lh[LH_FIRST +: 8] <= cur_next;
        end else if ((cur_start == frontier) & ~cur_scanned) begin
          if (cur_left_open & ~cur_left_ready) begin
            cur[ND_LEFT_READY] <= 1'b1;
            cur[ND_LEFT_STATE +: 9] <= frontier_state;
          end
          cur[ND_FRONTIER] <= 1'b1;
          lh[LH_PENDING] <= 1'b1;
          if (~any_waiter) begin
            lh[LH_LAST +: 6] <= cur_job;
          end
        end
      end

      // A later segment that continued in the producer's slot is now the
      // producer, and keeps the state pending.
      S_ADVANCE_DONE: begin
        if (~any_waiter & (lh[LH_LAST +: 6] == producer)) begin
          lh[LH_PENDING] <= 1'b0;
          lh[LH_STATE +: 9] <= frontier_state;
        end
      end

      S_FINISH: begin
        if ((op_kind == KIND_CLOSE) & lh[LH_VALID] & any_others) begin
          lh[LH_CLOSING] <= 1'b1;
        end
      end

      S_RELEASE_CHECK: begin
        if (~cur_left_open | event_room) begin
          lh[LH_FIRST_VALID] <= cur_next_valid;
          lh[LH_FIRST +: 8] <= cur_next;
        end
      end

      default: begin
      end
    endcase
  end

  // MEMORY PORTS
  wire [31:0] open_word = 32'd0 | (32'd1 << LH_VALID) | (32'd1 << LH_PENDING) | ({26'd0, op_job} << LH_LAST);

  always @(*) begin
    head_ce = 1'b0;
    head_we = 1'b0;
    head_addr = op_ctx;
    head_wdata = lh;
    node_ce = 1'b0;
    node_we = 1'b0;
    node_addr = cur_index;
    node_wdata = cur;

    case (state)
      S_IDLE: begin
        head_addr = take_end ? hold_ctx : head_ctx;
        head_ce = take_end | take_announce;
        node_addr = take_end ? hold_node : queue_right;
        node_ce = (take_end & (hold_kind == KIND_PIECE)) | feed_start;
      end

      S_ANN_DECIDE: begin
        if ((op_kind != KIND_OPEN) & (op_kind != KIND_PIECE) & lh[LH_VALID]) begin
          head_ce = 1'b1;
          head_we = 1'b1;
          head_wdata = lh;
          head_wdata[LH_PENDING] = 1'b1;
          head_wdata[LH_LAST +: 6] = op_job;
        end
        if ((op_kind == KIND_PIECE) & lh[LH_VALID] & general_ok & lh[LH_FIRST_VALID]) begin
          node_ce = 1'b1;
          node_addr = cache_hit ? cache_node : lh[LH_FIRST +: 8];
        end
      end

      // The next node is read whether or not the walk goes on, which keeps
      // the sequence compare off the address pins.
      S_INSERT_DECIDE: begin
        node_ce = cur_next_valid;
        node_addr = cur_next;
      end

      S_INSERT_RESTART: begin
        node_ce = 1'b1;
        node_addr = cur_index;
      end

      S_INSERT_WRITE: begin
        node_ce = 1'b1;
        node_we = 1'b1;
        node_addr = new_node;
        node_wdata = 128'd0;
        node_wdata[ND_START +: 32] = op_seq;
        node_wdata[ND_END +: 32] = piece_end;
        node_wdata[ND_NEXT +: 8] = cur_index;
        node_wdata[ND_NEXT_VALID] = cur_valid;
        node_wdata[ND_CTX +: 8] = op_ctx;
        node_wdata[ND_LEFT_OPEN] = 1'b1;
        node_wdata[ND_LEFT_READY] = prev_valid & prev[ND_SCANNED] & (prev_end == op_seq);
        node_wdata[ND_LEFT_STATE +: 9] = prev[ND_END_STATE +: 9];
        node_wdata[ND_JOB +: 6] = op_job;
        if (~prev_valid) begin
          head_ce = 1'b1;
          head_we = 1'b1;
          head_wdata = lh;
          head_wdata[LH_FIRST_VALID] = 1'b1;
          head_wdata[LH_FIRST +: 8] = new_node;
        end
      end

      S_INSERT_LINK: begin
        node_ce = 1'b1;
        node_we = 1'b1;
        node_addr = prev_index;
        node_wdata = prev;
        node_wdata[ND_NEXT +: 8] = new_node;
        node_wdata[ND_NEXT_VALID] = 1'b1;
      end

      S_PIECE_DECIDE: begin
        if (cur_next_valid) begin
          node_ce = 1'b1;
          node_addr = cur_next;
        end
      end

      S_RIGHT_WRITE: begin
        node_ce = right_dirty;
        node_we = right_dirty;
      end

      S_PIECE_WRITE: begin
        node_ce = 1'b1;
        node_we = 1'b1;
        node_addr = prev_index;
        node_wdata = prev;
      end

      S_ADVANCE_READ: begin
        node_ce = lh[LH_FIRST_VALID];
        node_addr = lh[LH_FIRST +: 8];
      end

      S_PENDING_WRITE: begin
        node_ce = 1'b1;
        node_we = 1'b1;
      end

      S_FINISH: begin
        if (~((op_kind == KIND_CLOSE) & lh[LH_VALID] & ~any_others) & ~(lh[LH_CLOSING] & lh[LH_VALID] & ~any_others)) begin
          head_ce = 1'b1;
          head_we = 1'b1;
          head_wdata = lh;
          if ((op_kind == KIND_CLOSE) & lh[LH_VALID] & any_others) begin
            head_wdata[LH_CLOSING] = 1'b1;
          end
        end
      end

      S_RELEASE_READ: begin
        node_ce = lh[LH_FIRST_VALID];
        node_addr = lh[LH_FIRST +: 8];
      end

      S_RELEASE_DONE: begin
        head_ce = 1'b1;
        head_we = 1'b1;
        head_wdata = (after_release == AFTER_OPEN) ? open_word : 32'd0;
      end

      S_SWEEP: begin
        head_ce = 1'b1;
        head_we = 1'b1;
        head_addr = sweep_index;
        head_wdata = 32'd0;
        node_ce = ~contents_lost & probe_used & (sweep_index < 8'd242);
        node_addr = sweep_index;
      end

      default: begin
      end
    endcase
  end

  always @(*) begin
    probe_node = sweep_index;
  end

  // ALLOCATION, FREEING AND EVENTS
  wire release_check_go = (state == S_RELEASE_CHECK) & (~cur_left_open | event_room);


  always @(*) begin
    alloc_general = (state == S_ANN_DECIDE) & (op_kind == KIND_PIECE) & lh[LH_VALID] & general_ok;
    sweep_clear = (state == S_SWEEP_DONE);

    // retiring a node out of its list
    retire_valid = 1'b0;
    retire_node = cur_index;
    if (advance_step) begin
      retire_valid = 1'b1;
    end
    if ((state == S_PIECE_WRITE) & frontier_here) begin
      retire_valid = 1'b1;
      retire_node = prev_index;
    end
    if (release_check_go & cur_scanned) begin
      retire_valid = 1'b1;
    end

    // nodes given back at once: a released piece's node at its end report,
    // and a tail node that no boundary job took
    fsm_free_valid = 1'b0;
    fsm_free_node = op_tail;
    if ((state == S_IDLE) & take_end & ~hold_rescan & hold_stale) begin
      fsm_free_valid = hold_node_valid | hold_tail_valid;
      fsm_free_node = hold_node_valid ? hold_node : hold_tail;
    end
    if ((state == S_FINISH) & op_tail_valid & ~op_tail_used) begin
      fsm_free_valid = 1'b1;
      fsm_free_node = op_tail;
    end

    // events
    fsm_event = 1'b0;
    fsm_event_type = EVENT_NOT_INSPECTED;
    fsm_event_rule = 6'd0;
    fsm_event_ctx = op_ctx;
    fsm_event_seq = cur_start;
    if ((state == S_DEGRADE) & event_room) begin
      fsm_event = 1'b1;
      fsm_event_type = EVENT_ERROR;
      fsm_event_rule = ERROR_NODE_POOL_EMPTY;
      fsm_event_seq = op_seq;
    end
    if (release_check_go & cur_left_open) begin
      fsm_event = 1'b1;
    end
    if (advance_step & cur_left_open & ~push_room) begin
      fsm_event = 1'b1;
    end
    if ((state == S_SWEEP_CHECK) & cur_left_open & event_room) begin
      fsm_event = 1'b1;
      fsm_event_ctx = cur[ND_CTX +: 8];
    end
    if (feed_drop) begin
      fsm_event = 1'b1;
      fsm_event_ctx = feed_ctx;
      fsm_event_seq = feed_boundary;
    end
  end


  // A job names only nodes that are still in a list when it is pushed, so
  // the jobs queued when a batch closes are the only ones that can name it.
  assign queue_pop = feed_start;
  assign drain = batch_waiting & (batch_ahead == 6'd0) & ~feed_reading;
  wire   tail_into_queue = advance_step & cur_left_open & push_room & first_step & op_tail_valid & op_long;
  reg    tails_retired;
  wire   batch_close = ~batch_waiting & ((retired_count != 9'd0) | tails_retired) & ~retire_valid & ~tail_into_queue;

  always @(posedge clk) begin
    if (rst | sweep_clear) begin
      retired <= 256'd0;
      retired_count <= 9'd0;
      tails_retired <= 1'b0;
      batch_waiting <= 1'b0;
      batch_ahead <= 6'd0;
    end else begin
      if (batch_close) begin
        retired <= 256'd0;
        retired_count <= 9'd0;
        tails_retired <= 1'b0;
        batch_waiting <= 1'b1;
        batch_ahead <= queue_count - {5'd0, queue_pop};
      end else begin
        if (retire_valid) begin
          retired[retire_node] <= 1'b1;
          retired_count <= retired_count + 1'b1;
        end
        if (tail_into_queue) begin
          retired[op_tail] <= 1'b1;
          tails_retired <= 1'b1;
        end
      end
      if (drain) begin
        batch_waiting <= 1'b0;
      end
      if (batch_waiting & queue_pop & (batch_ahead != 6'd0)) begin
        batch_ahead <= batch_ahead - 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (batch_close) begin
      batch <= retired;
      batch_count <= retired_count;
    end
  end

  // QUEUE PUSHES
  always @(*) begin
    queue_push = 1'b0;
    queue_word = {cur_left_state, 1'b0, 8'd0, cur_index};
    if ((state == S_PIECE_DECIDE) & cur_left_ready & cur_left_open) begin
      queue_push = 1'b1;
      queue_word = {cur_left_state, 1'b0, 8'd0, op_node};
    end
    if ((state == S_RIGHT_DECIDE) & (cur_start == prev_end) & cur_scanned & cur_left_open & push_room) begin
      queue_push = 1'b1;
      queue_word = {9'd0, 1'b1, prev_index, cur_index};
    end
    if (advance_step & cur_left_open & push_room) begin
      queue_push = 1'b1;
      if (first_step & op_tail_valid & op_long) begin
        queue_word = {9'd0, 1'b1, op_tail, cur_index};
      end else begin
        queue_word = {frontier_state, 1'b0, 8'd0, cur_index};
      end
    end
  end


  // WALK START CACHE
  // Pieces of one context mostly arrive in stream order, so the walk starts
  // at the piece stored last. Any removal of that node drops the cache.
  always @(posedge clk) begin
    if (rst) begin
      cache_valid <= 1'b0;
    end else if ((state == S_SWEEP) | (state == S_RELEASE_CHECK) | (retire_valid & (retire_node == cache_node))) begin
      cache_valid <= 1'b0;
    end else if (state == S_INSERT_WRITE) begin
      cache_valid <= 1'b1;
      cache_ctx <= op_ctx;
      cache_node <= new_node;
    end
  end

  // START MESSAGES
  // Each slot's starts go out in its job order. A slot is picked in one
  // cycle and its start sent in the next, so one start leaves every second
  // cycle at most.
  reg  [1:0]       start_entry [0:15];
  reg  [1:0]       sent_open [0:15];  // starts sent for jobs without an end report
  reg  [SLOTS-1:0] start_candidate;
  reg  [3:0]       start_choice;
  reg              start_any;
  reg              pick_valid;
  reg  [3:0]       start_pick;

  always @(*) begin
    start_choice = 4'd0;
    start_any = 1'b0;
    for (i = SLOTS - 1; i >= 0; i = i - 1) begin
      start_candidate[i] = rec_valid[job_number(i[3:0], start_entry[i])] & rec_ready[job_number(i[3:0], start_entry[i])]
                           & ~rec_sent[job_number(i[3:0], start_entry[i])] & ~sent_open[i][1];
      if (start_candidate[i]) begin
        start_choice = i[3:0];
        start_any = 1'b1;
      end
    end
  end

  // The picked job's fields are taken at the pick, since a ready record
  // does not change before its start is sent.
  wire [5:0] choice_job = job_number(start_choice, start_entry[start_choice]);
  reg        start_reports;
  reg        start_is_piece;
  reg        start_wants_tail;
  reg        start_keeps_state;
  reg [8:0]  start_pick_state;
  reg [7:0]  start_pick_node;
  reg [7:0]  start_pick_ctx;
  reg [31:0] start_pick_seq;
  wire       start_go = pick_valid & (~start_reports | ~start_queue_full);
  wire [5:0] start_job = job_number(start_pick, start_entry[start_pick]);

  always @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else if (~pick_valid) begin
      pick_valid <= start_any;
    end else if (start_go) begin
      pick_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (~pick_valid) begin
      start_pick <= start_choice;
      start_reports <= rec_report[choice_job];
      start_is_piece <= rec_node_valid[choice_job];
      start_keeps_state <= rec_continue[choice_job];
      start_wants_tail <= ~rec_rescan[choice_job] & ~rec_node_valid[choice_job] & rec_long[choice_job] & ~rec_report[choice_job];
      start_pick_state <= rec_state[choice_job];
      start_pick_node <= rec_node[choice_job];
      start_pick_ctx <= rec_ctx[choice_job];
      start_pick_seq <= rec_seq[choice_job];
    end
  end

  // A slot's engine holds two start messages of jobs not begun, and a slot
  // has up to three jobs. A start is sent only while at most one earlier
  // start of the slot has no end report, since the slot may not have begun
  // that job yet.
  always @(posedge clk) begin
    if (rst) begin
      for (i = 0; i < 16; i = i + 1) begin
        sent_open[i] <= 2'd0;
      end
    end else begin
      for (i = 0; i < 16; i = i + 1) begin
        sent_open[i] <= sent_open[i] + {1'b0, start_go & (start_pick == i[3:0])}
                        - {1'b0, hold_naming & (hold_slot == i[3:0])};
      end
    end
  end

  assign start_event = start_go & start_reports;
  assign alloc_reserved = start_go & start_wants_tail & reserved_ok;
  assign start_event_ctx = start_pick_ctx;
  assign start_event_seq = start_pick_seq;

  reg       out_start_valid;
  reg [3:0] out_start_slot;
  reg [8:0] out_start_state;
  reg       out_start_head;
  reg       out_start_tail;
  reg [7:0] out_start_node;
  reg       out_start_continue;

  always @(posedge clk) begin
    if (rst) begin
      out_start_valid <= 1'b0;
    end else begin
      out_start_valid <= start_go;
    end
  end

  always @(posedge clk) begin
    out_start_slot <= start_pick;
    out_start_state <= start_pick_state;
    out_start_head <= start_is_piece;
    out_start_tail <= start_is_piece | alloc_reserved;
    out_start_node <= start_is_piece ? start_pick_node : reserved_node;
    out_start_continue <= start_keeps_state;
  end

  assign start_valid = out_start_valid;
  assign start_slot = out_start_slot;
  assign start_state = out_start_state;
  assign start_head_write = out_start_head;
  assign start_tail_write = out_start_tail;
  assign start_node = out_start_node;
  assign start_continue = out_start_continue;

  // A rescan job's record is written in the cycle after the dispatcher names
  // its slot, which keeps the dispatcher's slot choice off the record inputs.
  wire [5:0] feed_job = job_number(feed_slot, feed_entry);

  always @(posedge clk) begin
    if (rst) begin
      feed_taken <= 1'b0;
    end else begin
      feed_taken <= rsc_valid & rsc_ready & rsc_first;
    end
  end

  always @(posedge clk) begin
    feed_slot <= rsc_slot;
  end
  wire       announce_record = (state == S_ANN_DECIDE);

  always @(posedge clk) begin
    if (rst) begin
      rec_valid <= {JOBS{1'b0}};
      rec_sent <= {JOBS{1'b0}};
      for (i = 0; i < 16; i = i + 1) begin
        start_entry[i] <= 2'd0;
      end
    end else begin
      // start sent
      if (start_go) begin
        rec_sent[start_job] <= 1'b1;
        if (alloc_reserved) begin
          rec_tail_valid[start_job] <= 1'b1;
          rec_node[start_job] <= reserved_node;
        end
        start_entry[start_pick] <= next_entry(start_entry[start_pick]);
      end

      // end report taken
      if (hold_fresh) begin
        rec_valid[hold_job] <= 1'b0;
      end

      // rescan job given a slot
      if (feed_taken) begin
        rec_valid[feed_job] <= 1'b1;
        rec_ready[feed_job] <= 1'b1;
        rec_sent[feed_job] <= 1'b0;
        rec_waiting[feed_job] <= 1'b0;
        rec_report[feed_job] <= 1'b0;
        rec_stale[feed_job] <= 1'b0;
        rec_rescan[feed_job] <= 1'b1;
        rec_node_valid[feed_job] <= 1'b0;
        rec_tail_valid[feed_job] <= 1'b0;
        rec_long[feed_job] <= 1'b0;
        rec_continue[feed_job] <= 1'b0;
        rec_ctx[feed_job] <= feed_ctx;
        rec_kind[feed_job] <= 2'd1;
        rec_state[feed_job] <= feed_full_window ? 9'd0 : feed_state;
      end

      // announced segment
      if (announce_record) begin
        rec_valid[op_job] <= 1'b1;
        rec_sent[op_job] <= 1'b0;
        rec_stale[op_job] <= 1'b0;
        rec_rescan[op_job] <= 1'b0;
        rec_tail_valid[op_job] <= 1'b0;
        rec_long[op_job] <= (op_len >= 16'd31) & lh[LH_FIRST_VALID];
        rec_continue[op_job] <= 1'b0;
        rec_ctx[op_job] <= op_ctx;
        rec_kind[op_job] <= op_kind;
        rec_seq[op_job] <= op_seq;
        rec_node[op_job] <= general_node;
        rec_prev[op_job] <= lh[LH_LAST +: 6];
        rec_state[op_job] <= lh[LH_STATE +: 9];
        rec_node_valid[op_job] <= 1'b0;
        rec_report[op_job] <= 1'b0;
        rec_waiting[op_job] <= 1'b0;
        rec_ready[op_job] <= 1'b1;
        if (op_kind == KIND_OPEN) begin
          rec_state[op_job] <= 9'd0;
        end else if (~lh[LH_VALID] | ((op_kind == KIND_PIECE) & ~general_ok)) begin
          rec_state[op_job] <= 9'd0;
          rec_report[op_job] <= 1'b1;
        end else if (op_kind == KIND_PIECE) begin
          rec_state[op_job] <= 9'd0;
          rec_node_valid[op_job] <= 1'b1;
        end else if (lh[LH_PENDING] & continues) begin
          rec_continue[op_job] <= 1'b1;
        end else if (lh[LH_PENDING]) begin
          rec_waiting[op_job] <= 1'b1;
          rec_ready[op_job] <= 1'b0;
        end
      end

      // a waiter takes the frontier state, or follows the piece it now waits for
      if ((state == S_ADVANCE_DONE) & any_waiter) begin
        rec_waiting[waiter_job_q] <= 1'b0;
        rec_ready[waiter_job_q] <= 1'b1;
        rec_state[waiter_job_q] <= frontier_state;
      end
      if ((state == S_ADVANCE_CHECK) & (cur_start == frontier) & ~cur_scanned & any_waiter) begin
        rec_prev[waiter_job_q] <= cur_job;
      end

      // released pieces still in a slot free their node at their end
      if (release_check_go & ~cur_scanned) begin
        for (i = 0; i < JOBS; i = i + 1) begin
          if (holder_q[i]) begin
            rec_stale[i] <= 1'b1;
          end
        end
      end

      // a degrading context restarts its waiting segments from state 0
      if ((state == S_DEGRADE) & event_room) begin
        for (i = 0; i < JOBS; i = i + 1) begin
          if (restart_q[i]) begin
            rec_waiting[i] <= 1'b0;
            rec_ready[i] <= 1'b1;
            rec_report[i] <= 1'b1;
            rec_state[i] <= 9'd0;
          end
        end
      end

      // a sweep leaves every job in flight without a list
      if (sweep_records) begin
        for (i = 0; i < JOBS; i = i + 1) begin
          rec_stale[i] <= 1'b1;
          rec_node_valid[i] <= 1'b0;
          rec_tail_valid[i] <= 1'b0;
          if (rec_waiting[i]) begin
            rec_waiting[i] <= 1'b0;
            rec_ready[i] <= 1'b1;
            rec_report[i] <= 1'b1;
            rec_state[i] <= 9'd0;
          end
        end
      end
    end
  end

  // RESCAN FEEDER
  // A job's windows are read in one cycle from all the macros it needs.
  assign window_wdata = write_data;

  generate
    for (e = 0; e < 4; e = e + 1) begin : window_port
      wire head_part = (e < 2);
      wire read_here = feed_start & (head_part | queue_full_window);
      assign window_ce[e] = (write_valid & (write_part == e)) | read_here;
      assign window_we[e] = write_valid & (write_part == e);
      assign window_addr[e] = write_valid ? write_node : (head_part ? queue_right : queue_left);
    end
  endgenerate

  wire [1:0] feed_last_index = feed_full_window ? 2'd3 : 2'd1;

  always @(posedge clk) begin
    if (rst) begin
      feed_loaded <= 1'b0;
      feed_reading <= 1'b0;
      feed_index <= 2'd0;
    end else begin
      feed_reading <= feed_start;
      if (feed_reading) begin
        feed_loaded <= 1'b1;
        feed_index <= 2'd0;
      end
      if (feed_loaded & rsc_ready) begin
        feed_index <= feed_index + 1'b1;
        if (feed_index == feed_last_index) begin
          feed_loaded <= 1'b0;
        end
      end
      if (feed_drop) begin
        feed_loaded <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (feed_start) begin
      feed_full_window <= queue_full_window;
      feed_state <= queue_state;
    end
    if (feed_reading) begin
      feed_ctx <= node_rdata[ND_CTX +: 8];
      feed_boundary <= node_rdata[ND_START +: 32];
      if (feed_full_window) begin
        feed_beat[0] <= window_rdata[2];
        feed_beat[1] <= window_rdata[3];
        feed_beat[2] <= window_rdata[0];
        feed_beat[3] <= window_rdata[1];
      end else begin
        feed_beat[0] <= window_rdata[0];
        feed_beat[1] <= window_rdata[1];
      end
    end
  end

  assign rsc_valid = feed_loaded;
  assign rsc_data = feed_beat[feed_index];
  assign rsc_first = (feed_index == 2'd0);
  assign rsc_last = (feed_index == feed_last_index);
  assign rsc_ctx = feed_ctx;
  assign rsc_seq = feed_full_window ? (feed_boundary - 32'd32) : feed_boundary;
  assign rsc_boundary = feed_boundary;

  // STATUS
  assign release_valid = release_pulse;
  assign release_count = release_amount;
  assign initializing = sweep_pending | (state == S_SWEEP) | (state == S_SWEEP_WAIT)
                        | (state == S_SWEEP_CHECK) | (state == S_SWEEP_DONE);
  assign rescan_entries = {2'd0, queue_count};
  // An end report counts from the edge that takes it, because the engine stops
  // counting its job there and the sequencer handles it a few cycles later.
  assign idle = announce_empty & (state == S_IDLE) & queue_empty & ~feed_loaded & ~feed_reading
                & ~(|(rec_valid & ~rec_sent)) & ~hold_valid;

endmodule
