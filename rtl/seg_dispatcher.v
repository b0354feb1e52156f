// Segment dispatcher: checks the input stream and hands beats to engine slots.
module seg_dispatcher #(
  parameter ENGINES = 7,
  parameter SLOT_BEATS = 6,
  parameter QUEUE_DEPTH = 32,
  parameter QUEUE_SPARE = 4
) (
  input                      clk,
  input                      rst,

  // CORE CONTROL
  input                      accept,
  input                      sweep_request,
  input                      initializing,
  output                     idle,
  output     [7:0]           open_segments,

  // SEGMENT INPUT
  input                      seg_valid,
  output                     seg_ready,
  input      [127:0]         seg_data,
  input      [63:0]          seg_side,

  // FEED BUS
  output                     feed_valid,
  output     [3:0]           feed_slot,
  output     [127:0]         feed_data,
  output     [4:0]           feed_count,
  output                     feed_first,
  output                     feed_last,
  output     [7:0]           feed_ctx,
  output     [31:0]          feed_seq,
  output                     feed_rescan,
  output     [31:0]          feed_boundary,
  input      [2*ENGINES-1:0] beat_credit,
  input      [2*ENGINES-1:0] job_credit,

  // JOB ANNOUNCEMENTS
  output                     job_valid,
  input                      job_ready,
  output     [3:0]           job_slot,
  output     [7:0]           job_ctx,
  output     [1:0]           job_kind,
  output     [31:0]          job_seq,
  output     [15:0]          job_len,
  input                      release_valid,
  input      [2:0]           release_count,
  output     [2:0]           spare_places,

  // RESCAN JOBS
  input                      rsc_valid,
  output                     rsc_ready,
  input      [127:0]         rsc_data,
  input                      rsc_first,
  input                      rsc_last,
  input      [7:0]           rsc_ctx,
  input      [31:0]          rsc_seq,
  input      [31:0]          rsc_boundary,
  output     [3:0]           rsc_slot,
  output                     rescan_blocked,

  // ERROR EVENTS
  output                     ev_valid,
  input                      ev_ready,
  output     [1:0]           ev_type,
  output     [5:0]           ev_rule,
  output     [7:0]           ev_ctx,
  output     [31:0]          ev_seq
);

  localparam SLOTS = 2 * ENGINES;
  localparam INPUT_DEPTH = 4;
  localparam KIND_IN_ORDER = 2'd1;
  localparam KIND_PIECE = 2'd2;
  localparam KIND_CLOSE = 2'd3;
  localparam ERROR_TOO_MANY_OPEN = 6'd1;
  localparam ERROR_MALFORMED = 6'd2;
  localparam [6:0] PLACES = QUEUE_DEPTH;
  localparam [6:0] PLACE_LIMIT = QUEUE_DEPTH - QUEUE_SPARE;
  localparam [2:0] SPARES = QUEUE_SPARE;

  // INPUT REGISTER
  reg         input_valid;
  reg [127:0] input_data;
  reg [63:0]  input_side;
  reg         ready_q;
  wire [2:0]  input_count;

  always @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= seg_valid & ready_q;
    end
  end

  always @(posedge clk) begin
    input_data <= seg_data;
    input_side <= seg_side;
  end

  // The register in front of the queue always pushes, so ready leaves room
  // for the beat in the register and the one that may arrive now.
  always @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= accept & ~initializing & ~sweep_request
                 & ({1'b0, input_count} + {3'd0, input_valid} + {3'd0, ready_q} <= INPUT_DEPTH - 1);
    end
  end

  assign seg_ready = ready_q;

  // INPUT QUEUE
  wire [191:0] queue_word;
  wire         queue_empty;
  wire         queue_pop;
  wire         head_pop;
  wire         input_full;

  fifo_sync #(
    .WIDTH      (192),
    .DEPTH      (INPUT_DEPTH),
    .COUNT_BITS (3)
  ) input_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (input_valid),
    .push_data ({input_side, input_data}),
    .pop       (queue_pop),
    .head_data (queue_word),
    .empty     (queue_empty),
    .full      (input_full),
    .count     (input_count)
  );

  // HEAD REGISTER
  // The beat under decision sits in a register of its own, which keeps the
  // queue's read select out of the slot lookup.
  reg         head_loaded;
  reg [191:0] head_word;

  assign queue_pop = ~queue_empty & (~head_loaded | head_pop);

  always @(posedge clk) begin
    if (rst) begin
      head_loaded <= 1'b0;
    end else if (~head_loaded | head_pop) begin
      head_loaded <= ~queue_empty;
    end
  end

  always @(posedge clk) begin
    if (queue_pop) begin
      head_word <= queue_word;
    end
  end

  wire [127:0] head_data = head_word[127:0];
  wire [7:0]   head_ctx = head_word[135:128];
  wire [31:0]  head_seq = head_word[167:136];
  wire [15:0]  head_len = head_word[183:168];
  wire         head_first = head_word[184];
  wire         head_last = head_word[185];
  wire [1:0]   head_kind = head_word[187:186];
  wire [3:0]   head_reserved = head_word[191:188];
  wire         head_valid = head_loaded;

  // SLOT STATE
  reg [SLOTS-1:0] open;
  reg [SLOTS-1:0] cut;
  reg [SLOTS-1:0] rescan_busy;
  reg [SLOTS-1:0] run_valid;
  reg [7:0]       open_ctx [0:SLOTS-1];
  reg [1:0]       open_kind [0:SLOTS-1];
  reg [15:0]      remaining [0:SLOTS-1];
  reg [7:0]       run_ctx [0:SLOTS-1];
  reg [1:0]       jobs [0:SLOTS-1];
  reg [2:0]       credit [0:SLOTS-1];
  reg [255:0]     discard;
  reg [3:0]       open_count;
  reg [6:0]       reserved;
  reg             rescan_active;
  reg [3:0]       rescan_slot;
  reg [SLOTS-1:0] beat_return;
  reg [SLOTS-1:0] job_return;
  always @(posedge clk) begin
    if (rst) begin
      beat_return <= {SLOTS{1'b0}};
      job_return <= {SLOTS{1'b0}};
    end else begin
      beat_return <= beat_credit;
      job_return <= job_credit;
    end
  end

  // SLOT LOOKUP
  reg [SLOTS-1:0] match;
  reg [SLOTS-1:0] free;
  reg [SLOTS-1:0] empty;
  reg [SLOTS-1:0] run_hit;
  reg [SLOTS-1:0] run_room;
  integer s;

  always @(*) begin
    for (s = 0; s < SLOTS; s = s + 1) begin
      match[s] = open[s] & (open_ctx[s] == head_ctx);
      free[s] = ~open[s] & ~rescan_busy[s] & (jobs[s] != 2'd3) & (credit[s] != 3'd0);
      empty[s] = free[s] & (jobs[s] == 2'd0);
      run_hit[s] = run_valid[s] & (run_ctx[s] == head_ctx);
      run_room[s] = ~open[s] & ~rescan_busy[s] & (jobs[s] != 2'd3);
    end
  end

  // A segment takes the slot of its context's previous segment when that
  // slot has a job place, and waits there for credit like any other beat, so
  // that a stream keeps to one slot and an in-order segment finds its
  // predecessor ahead of it. Otherwise an empty slot comes first, where the
  // beats do not queue behind another job.
  wire [SLOTS-1:0] run_free = run_hit & run_room;
  wire [SLOTS-1:0] preferred = (|run_free) ? run_free : ((|empty) ? empty : free);
  wire [SLOTS-1:0] pick_onehot = preferred & (~preferred + 1'b1);
  // A rescan job takes a slot with room for all four of its beats, an empty
  // one first. In a busy slot it then sits between two segments of the slot's
  // stream, which the slot's third job place allows.
  reg [SLOTS-1:0] roomy;

  always @(*) begin
    for (s = 0; s < SLOTS; s = s + 1) begin
      roomy[s] = free[s] & (credit[s] >= 3'd4);
    end
  end

  wire [SLOTS-1:0] rescan_choice = (|(empty & roomy)) ? (empty & roomy) : roomy;
  wire [SLOTS-1:0] free_onehot = rescan_choice & (~rescan_choice + 1'b1);
  wire            any_open = |match;
  wire            any_free = |roomy;
  wire            pick_free = |(pick_onehot & free);

  reg [3:0]  match_slot;
  reg [3:0]  pick_slot;
  reg [3:0]  free_slot;
  reg [15:0] match_remaining;
  reg [1:0]  match_kind;
  reg        match_cut;
  reg        match_credit;
  reg        match_job_room;

  always @(*) begin
    match_slot = 4'd0;
    pick_slot = 4'd0;
    free_slot = 4'd0;
    match_remaining = 16'd0;
    match_kind = 2'd0;
    match_cut = 1'b0;
    match_credit = 1'b0;
    match_job_room = 1'b0;
    for (s = 0; s < SLOTS; s = s + 1) begin
      if (match[s]) begin
        match_slot = match_slot | s[3:0];
        match_remaining = match_remaining | remaining[s];
        match_kind = match_kind | open_kind[s];
        match_cut = match_cut | cut[s];
        match_credit = match_credit | (credit[s] != 3'd0);
        match_job_room = match_job_room | (jobs[s] != 2'd3);
      end
      if (pick_onehot[s]) begin
        pick_slot = pick_slot | s[3:0];
      end
      if (free_onehot[s]) begin
        free_slot = free_slot | s[3:0];
      end
    end
  end

  // RESCAN BEATS
  wire rescan_credit = (credit[rescan_slot] != 3'd0);
  wire rescan_go = rsc_valid & (rsc_first ? (~rescan_active & any_free) : (rescan_active & rescan_credit));
  wire [3:0] rescan_target = rsc_first ? free_slot : rescan_slot;

  assign rsc_ready = rescan_go;
  assign rsc_slot = free_slot;

  // FIRST-BEAT CHECKS
  wire        head_short = (head_len <= 16'd16);
  wire        head_malformed = (head_reserved != 4'd0) | (head_len == 16'd0)
                               | ((head_kind == KIND_PIECE) & (head_len < 16'd64)) | (head_last != head_short);
  // Every segment job holds one place in the tracker's rescan queue until its
  // end report. A few places stay spare for a second job pushed at one end.
  wire        head_room = (reserved < QUEUE_DEPTH - QUEUE_SPARE);
  wire [4:0]  head_first_count = head_short ? head_len[4:0] : 5'd16;

  // Every beat carries its segment's sideband, so the first byte of a beat
  // lies at the segment's seq plus the bytes already taken.
  wire [1:0]  restart_kind = (match_kind == KIND_CLOSE) ? KIND_CLOSE : KIND_IN_ORDER;
  wire [31:0] match_next_seq = head_seq + {16'd0, head_len} - {16'd0, match_remaining};

  // BEAT DECISION
  wire error_room;
  wire is_first = head_valid & head_first;
  wire is_next = head_valid & ~head_first;

  wire first_open_error = is_first & any_open;
  wire first_malformed = is_first & ~any_open & head_malformed;
  wire first_limit = is_first & ~any_open & ~head_malformed & (open_count == SLOTS);
  wire first_ok = is_first & ~any_open & ~head_malformed & (open_count != SLOTS);
  wire first_go = first_ok & pick_free & head_room & job_ready & ~rescan_go;

  wire next_restart = is_next & any_open & match_cut;
  wire next_plain = is_next & any_open & ~match_cut;
  wire next_discard = is_next & ~any_open & discard[head_ctx];
  wire next_stray = is_next & ~any_open & ~discard[head_ctx];
  wire next_ends = (match_remaining <= 16'd16);
  wire [4:0] next_count = next_ends ? match_remaining[4:0] : 5'd16;
  wire next_last = next_ends | head_last;
  wire next_flag_error = (head_last != next_ends);
  wire next_error_ok = ~next_flag_error | error_room;

  wire restart_go = next_restart & match_credit & match_job_room & head_room & job_ready & next_error_ok & ~rescan_go;
  wire plain_go = next_plain & match_credit & next_error_ok & ~rescan_go;

  wire refuse = first_open_error | first_malformed | first_limit | next_stray;
  wire error_now = (refuse | (next_flag_error & (restart_go | plain_go))) & error_room;
  wire [5:0] error_code = first_limit ? ERROR_TOO_MANY_OPEN : ERROR_MALFORMED;

  wire beat_go = first_go | restart_go | plain_go;
  assign head_pop = beat_go | next_discard | (refuse & error_room);

  // FEED BUS REGISTER
  reg         out_valid;
  reg [3:0]   out_slot;
  reg [127:0] out_data;
  reg [4:0]   out_count;
  reg         out_first;
  reg         out_last;
  reg [7:0]   out_ctx;
  reg [31:0]  out_seq;
  reg         out_rescan;
  reg [31:0]  out_boundary;

  wire [3:0] beat_slot = first_go ? pick_slot : match_slot;

  always @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= rescan_go | beat_go;
    end
  end

  always @(posedge clk) begin
    if (rescan_go) begin
      out_slot <= rescan_target;
      out_data <= rsc_data;
      out_count <= 5'd16;
      out_first <= rsc_first;
      out_last <= rsc_last;
      out_ctx <= rsc_ctx;
      out_seq <= rsc_seq;
      out_rescan <= 1'b1;
      out_boundary <= rsc_boundary;
    end else begin
      out_slot <= beat_slot;
      out_data <= head_data;
      out_count <= first_go ? head_first_count : next_count;
      out_first <= first_go | restart_go;
      out_last <= first_go ? head_last : next_last;
      out_ctx <= head_ctx;
      out_seq <= first_go ? head_seq : match_next_seq;
      out_rescan <= 1'b0;
      out_boundary <= 32'd0;
    end
  end

  assign feed_valid = out_valid;
  assign feed_slot = out_slot;
  assign feed_data = out_data;
  assign feed_count = out_count;
  assign feed_first = out_first;
  assign feed_last = out_last;
  assign feed_ctx = out_ctx;
  assign feed_seq = out_seq;
  assign feed_rescan = out_rescan;
  assign feed_boundary = out_boundary;

  // JOB ANNOUNCEMENT REGISTER
  reg        announce_valid;
  reg [3:0]  announce_slot;
  reg [7:0]  announce_ctx;
  reg [1:0]  announce_kind;
  reg [31:0] announce_seq;
  reg [15:0] announce_len;

  always @(posedge clk) begin
    if (rst) begin
      announce_valid <= 1'b0;
    end else begin
      announce_valid <= first_go | restart_go;
    end
  end

  always @(posedge clk) begin
    announce_slot <= beat_slot;
    announce_ctx <= head_ctx;
    announce_kind <= first_go ? head_kind : restart_kind;
    announce_seq <= first_go ? head_seq : match_next_seq;
    announce_len <= first_go ? head_len : match_remaining;
  end

  assign job_valid = announce_valid;
  assign job_slot = announce_slot;
  assign job_ctx = announce_ctx;
  assign job_kind = announce_kind;
  assign job_seq = announce_seq;
  assign job_len = announce_len;

  // SLOT UPDATE
  // The tracker gives back one place at an end report or a dropped rescan
  // job, none when an end report pushed one job, and takes a spare place for
  // every further job that it pushed (release_count down to -4).
  wire       dispatched = first_go | restart_go;
  wire [6:0] returned = release_valid ? {{4{release_count[2]}}, release_count} : 7'd0;
  wire       rescan_taken = rescan_go & rsc_first;

  always @(posedge clk) begin
    if (rst) begin
      open <= {SLOTS{1'b0}};
      cut <= {SLOTS{1'b0}};
      rescan_busy <= {SLOTS{1'b0}};
      run_valid <= {SLOTS{1'b0}};
      open_count <= 4'd0;
      reserved <= 7'd0;
      rescan_active <= 1'b0;
      rescan_slot <= 4'd0;
      for (s = 0; s < SLOTS; s = s + 1) begin
        jobs[s] <= 2'd0;
        credit[s] <= SLOT_BEATS;
      end
    end else begin
      reserved <= reserved + {6'd0, dispatched} - returned - {6'd0, rescan_taken};

      // credits and jobs
      for (s = 0; s < SLOTS; s = s + 1) begin
        credit[s] <= credit[s] + {2'd0, beat_return[s]}
                     - {2'd0, (rescan_go & (rescan_target == s[3:0])) | (beat_go & (beat_slot == s[3:0]))};
        jobs[s] <= jobs[s] - {1'b0, job_return[s]}
                   + {1'b0, (rescan_taken & (free_slot == s[3:0])) | ((first_go | restart_go) & (beat_slot == s[3:0]))};
      end

      // sweep cuts every open segment
      if (sweep_request) begin
        cut <= open;
      end

      // rescan job
      if (rescan_go) begin
        if (rsc_first) begin
          rescan_slot <= free_slot;
        end
        rescan_active <= ~rsc_last;
        rescan_busy[rescan_target] <= ~rsc_last;
      end

      // segment beats
      if (first_go) begin
        open[pick_slot] <= ~head_last;
        cut[pick_slot] <= 1'b0;
        open_ctx[pick_slot] <= head_ctx;
        open_kind[pick_slot] <= head_kind;
        remaining[pick_slot] <= head_len - 16'd16;
        run_valid <= run_valid & ~run_hit;
        run_valid[pick_slot] <= 1'b1;
        run_ctx[pick_slot] <= head_ctx;
        if (~head_last) begin
          open_count <= open_count + 1'b1;
        end
      end

      if (restart_go | plain_go) begin
        if (restart_go) begin
          cut[match_slot] <= 1'b0;
          open_kind[match_slot] <= restart_kind;
        end
        remaining[match_slot] <= match_remaining - 16'd16;
        if (next_last) begin
          open[match_slot] <= 1'b0;
          open_count <= open_count - 1'b1;
        end
      end
    end
  end

  // DISCARDING CONTEXTS
  always @(posedge clk) begin
    if (rst) begin
      discard <= 256'd0;
    end else if (head_pop & head_first) begin
      discard[head_ctx] <= (first_malformed | first_limit) & ~head_last;
    end else if (head_pop & next_discard & head_last) begin
      discard[head_ctx] <= 1'b0;
    end else if (head_pop & (restart_go | plain_go) & next_ends & ~head_last) begin
      discard[head_ctx] <= 1'b1;
    end
  end

  // ERROR EVENTS
  wire        error_empty;
  wire        error_full;
  wire [45:0] error_word;
  wire [1:0]  error_count;

  assign error_room = ~error_full;

  fifo_sync #(
    .WIDTH      (46),
    .DEPTH      (2),
    .COUNT_BITS (2)
  ) error_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (error_now),
    .push_data ({error_code, head_ctx, head_seq}),
    .pop       (ev_ready & ~error_empty),
    .head_data (error_word),
    .empty     (error_empty),
    .full      (error_full),
    .count     (error_count)
  );

  assign ev_valid = ~error_empty;
  assign ev_type = 2'd3;
  assign ev_rule = error_word[45:40];
  assign ev_ctx = error_word[39:32];
  assign ev_seq = error_word[31:0];

  // SPARE PLACES
  // Admission can raise the held places to its limit while the tracker walks,
  // so the further jobs of one end report may take only the places above both
  // the limit and the held count. The count is registered here, which leaves
  // a 3-bit compare in the tracker's push decision.
  wire [6:0] places_left = PLACES - reserved;
  reg  [2:0] spare;

  always @(posedge clk) begin
    if (reserved > PLACE_LIMIT) begin
      spare <= places_left[2:0];
    end else begin
      spare <= SPARES;
    end
  end

  // No slot can take a rescan job while every slot holds an open segment and
  // the closed input leaves no beat to end one.
  reg slots_held;

  always @(posedge clk) begin
    if (rst) begin
      slots_held <= 1'b0;
    end else begin
      slots_held <= ~accept & ~ready_q & ~input_valid & queue_empty & ~head_loaded & (&open);
    end
  end

  // STATUS
  // seg_ready falls two cycles after the input closes, and a beat taken in
  // those cycles is held by no register until the edge after, so the slice is
  // idle only once seg_ready is low.
  assign idle = ~ready_q & ~input_valid & queue_empty & ~head_loaded & ~rescan_active & ~announce_valid;
  assign open_segments = {4'd0, open_count};
  assign spare_places = spare;
  assign rescan_blocked = slots_held;

endmodule
