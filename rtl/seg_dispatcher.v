// Segment dispatcher: checks the input stream and hands beats to engine slots.
module seg_dispatcher #(
  parameter ENGINES = 7,
  parameter SLOT_BEATS = 6,
  parameter QUEUE_DEPTH = 32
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
  output                     job_entry,
  output     [7:0]           job_ctx,
  output     [1:0]           job_kind,
  output     [31:0]          job_seq,
  output     [15:0]          job_len,
  input                      release_valid,
  input      [1:0]           release_count,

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
  output                     rsc_entry,

  // ERROR EVENTS
  output                     ev_valid,
  input                      ev_ready,
  output     [1:0]           ev_type,
  output     [5:0]           ev_rule,
  output     [7:0]           ev_ctx,
  output     [31:0]          ev_seq
);

  assign idle = 0;
  assign open_segments = 0;
  assign seg_ready = 0;
  assign feed_valid = 0;
  assign feed_slot = 0;
  assign feed_data = 0;
  assign feed_count = 0;
  assign feed_first = 0;
  assign feed_last = 0;
  assign feed_ctx = 0;
  assign feed_seq = 0;
  assign feed_rescan = 0;
  assign feed_boundary = 0;
  assign job_valid = 0;
  assign job_slot = 0;
  assign job_entry = 0;
  assign job_ctx = 0;
  assign job_kind = 0;
  assign job_seq = 0;
  assign job_len = 0;
  assign rsc_ready = 0;
  assign rsc_slot = 0;
  assign rsc_entry = 0;
  assign ev_valid = 0;
  assign ev_type = 0;
  assign ev_rule = 0;
  assign ev_ctx = 0;
  assign ev_seq = 0;

endmodule
