module engine_model #(
  parameter ENGINE_ID = 0,
  parameter SLOT_BEATS = 6
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         break_starts,

  // FEED BUS
  input  logic         feed_valid,
  input  logic [3:0]   feed_slot,
  input  logic [127:0] feed_data,
  input  logic [4:0]   feed_count,
  input  logic         feed_first,
  input  logic         feed_last,
  input  logic [7:0]   feed_ctx,
  input  logic [31:0]  feed_seq,
  input  logic         feed_rescan,
  input  logic [31:0]  feed_boundary,
  output logic [1:0]   beat_credit,
  output logic [1:0]   job_credit,

  // START BUS
  input  logic         start_valid,
  input  logic [3:0]   start_slot,
  input  logic [8:0]   start_state,
  input  logic         start_head_write,
  input  logic         start_tail_write,
  input  logic [7:0]   start_node,
  input  logic         start_continue,

  // END BUS
  output logic         end_valid,
  input  logic         end_ready,
  output logic [3:0]   end_slot,
  output logic [7:0]   end_ctx,
  output logic [8:0]   end_state,
  output logic [31:0]  end_seq,
  output logic         end_rescan,

  // WINDOW WRITES
  output logic         win_valid,
  input  logic         win_ready,
  output logic [7:0]   win_node,
  output logic [1:0]   win_part,
  output logic [127:0] win_data,

  // EVENTS
  output logic         ev_valid,
  input  logic         ev_ready,
  output logic [1:0]   ev_type,
  output logic [5:0]   ev_rule,
  output logic [7:0]   ev_ctx,
  output logic [31:0]  ev_seq,
  output logic         ev_rescan,
  output logic [31:0]  ev_boundary,
  output logic [4:0]   ev_rule_len
);

  typedef struct {
    logic [127:0] data;
    int           count;
    bit           first;
    bit           last;
    logic [7:0]   ctx;
    logic [31:0]  seq;
    bit           rescan;
    logic [31:0]  boundary;
  } beat_t;

  typedef struct {
    logic [8:0] state;
    bit         head;
    bit         tail;
    logic [7:0] node;
    bit         keep;
  } start_t;

  typedef struct {
    logic [7:0]   node;
    logic [1:0]   part;
    logic [127:0] data;
  } window_t;

  typedef struct {
    logic [3:0]  slot;
    logic [7:0]  ctx;
    logic [8:0]  state;
    logic [31:0] seq;
    bit          rescan;
  } report_t;

  typedef struct {
    logic [7:0]  ctx;
    logic [31:0] seq;
    bit          rescan;
    logic [31:0] boundary;
  } event_t;

  beat_t   beats [2][$];
  start_t  starts [2][$];
  window_t windows [$];
  report_t reports [$];
  event_t  events [$];

  // per-slot job
  bit          running [2];
  bit          waiting_end [2];
  logic [8:0]  state [2];
  logic [7:0]  job_ctx [2];
  logic [31:0] job_seq [2];
  bit          job_rescan [2];
  logic [31:0] job_boundary [2];
  int          job_bytes [2];
  int          beat_offset [2];
  logic [7:0]  head_bytes [2][32];
  logic [7:0]  tail_bytes [2][32];
  int          phase;
  int          jobs_held [2];
  start_t      job_start [2];

  // One pattern, ABCD, reported as rule 5
  function automatic logic [9:0] step(input logic [8:0] current, input logic [7:0] value);
    logic [8:0] next;
    logic       hit;
    hit = 1'b0;
    if (value == "A") next = 9'd1;
    else next = 9'd0;
    if (current == 9'd1 && value == "B") next = 9'd2;
    if (current == 9'd2 && value == "C") next = 9'd3;
    if (current == 9'd3 && value == "D") begin
      next = 9'd0;
      hit = 1'b1;
    end
    return {hit, next};
  endfunction

  // The end report leaves only after every queued window write.
  assign end_valid = (reports.size() != 0) && (windows.size() == 0);
  assign end_slot = reports.size() != 0 ? reports[0].slot : 4'd0;
  assign end_ctx = reports.size() != 0 ? reports[0].ctx : 8'd0;
  assign end_state = reports.size() != 0 ? reports[0].state : 9'd0;
  assign end_seq = reports.size() != 0 ? reports[0].seq : 32'd0;
  assign end_rescan = reports.size() != 0 ? reports[0].rescan : 1'b0;

  assign win_valid = windows.size() != 0;
  assign win_node = windows.size() != 0 ? windows[0].node : 8'd0;
  assign win_part = windows.size() != 0 ? windows[0].part : 2'd0;
  assign win_data = windows.size() != 0 ? windows[0].data : 128'd0;

  assign ev_valid = events.size() != 0;
  assign ev_type = 2'd0;
  assign ev_rule = 6'd5;
  assign ev_ctx = events.size() != 0 ? events[0].ctx : 8'd0;
  assign ev_seq = events.size() != 0 ? events[0].seq : 32'd0;
  assign ev_rescan = events.size() != 0 ? events[0].rescan : 1'b0;
  assign ev_boundary = events.size() != 0 ? events[0].boundary : 32'd0;
  assign ev_rule_len = 5'd3;

  always @(posedge clk) begin
    beat_t b;
    start_t m;
    window_t w;
    report_t r;
    event_t v;
    logic [9:0] result;
    logic [7:0] value;
    int slot;

    beat_credit <= 2'b00;
    job_credit <= 2'b00;

    if (rst) begin
      for (int k = 0; k < 2; k++) begin
        beats[k].delete();
        starts[k].delete();
        running[k] = 0;
        waiting_end[k] = 0;
      end
      windows.delete();
      reports.delete();
      events.delete();
      phase = 0;
      jobs_held[0] = 0;
      jobs_held[1] = 0;
    end else begin
      // outputs taken
      if (end_valid && end_ready) begin
        slot = reports[0].slot[0];
        reports.pop_front();
        waiting_end[slot] = 0;
        jobs_held[slot] = jobs_held[slot] - 1;
        job_credit[slot] <= 1'b1;
      end
      if (win_valid && win_ready) begin
        windows.pop_front();
      end
      if (ev_valid && ev_ready) begin
        events.pop_front();
      end

      // inputs
      if (feed_valid && feed_slot[3:1] == ENGINE_ID) begin
        b.data = feed_data;
        b.count = feed_count;
        b.first = feed_first;
        b.last = feed_last;
        b.ctx = feed_ctx;
        b.seq = feed_seq;
        b.rescan = feed_rescan;
        b.boundary = feed_boundary;
        beats[feed_slot[0]].push_back(b);
        if (feed_first) begin
          jobs_held[feed_slot[0]] = jobs_held[feed_slot[0]] + 1;
          if (jobs_held[feed_slot[0]] > 3) begin
            $display("ERROR engine %0d slot %0d holds more than three jobs", ENGINE_ID, feed_slot[0]);
          end
        end
        if (beats[feed_slot[0]].size() > SLOT_BEATS) begin
          $display("ERROR engine %0d slot %0d beat queue overflow", ENGINE_ID, feed_slot[0]);
        end
      end
      if (start_valid && start_slot[3:1] == ENGINE_ID) begin
        m.state = break_starts ? 9'd0 : start_state;
        m.head = start_head_write;
        m.tail = start_tail_write;
        m.node = start_node;
        m.keep = break_starts ? 1'b0 : start_continue;
        starts[start_slot[0]].push_back(m);
        if (starts[start_slot[0]].size() > 2) begin
          $display("ERROR engine %0d slot %0d start queue overflow", ENGINE_ID, start_slot[0]);
        end
      end

      // one byte for the slot whose turn it is
      slot = phase;
      phase = 1 - phase;
      if (!waiting_end[slot] && beats[slot].size() != 0 && events.size() < 8) begin
        b = beats[slot][0];
        if (!running[slot] && b.first && starts[slot].size() != 0) begin
          running[slot] = 1;
          job_start[slot] = starts[slot].pop_front();
          if (!job_start[slot].keep) state[slot] = job_start[slot].state;
          job_ctx[slot] = b.ctx;
          job_seq[slot] = b.seq;
          job_rescan[slot] = b.rescan;
          job_boundary[slot] = b.boundary;
          job_bytes[slot] = 0;
          beat_offset[slot] = 0;
          for (int k = 0; k < 32; k++) begin
            head_bytes[slot][k] = 8'h00;
            tail_bytes[slot][k] = 8'h00;
          end
        end
        if (running[slot]) begin
          value = b.data[8*beat_offset[slot] +: 8];
          result = step(state[slot], value);
          state[slot] = result[8:0];
          // A boundary job keeps only the matches that start left of its
          // boundary and end on or right of it (ABCD is 4 bytes long).
          if (result[9]) begin
            v.ctx = job_ctx[slot];
            v.seq = job_seq[slot] + job_bytes[slot];
            v.rescan = job_rescan[slot];
            v.boundary = job_boundary[slot];
            if (!v.rescan || (v.seq - v.boundary < 32'd3)) begin
              events.push_back(v);
            end
          end
          if (job_bytes[slot] < 32) begin
            head_bytes[slot][job_bytes[slot]] = value;
          end
          for (int k = 0; k < 31; k++) begin
            tail_bytes[slot][k] = tail_bytes[slot][k + 1];
          end
          tail_bytes[slot][31] = value;
          job_bytes[slot] = job_bytes[slot] + 1;
          beat_offset[slot] = beat_offset[slot] + 1;
          if (beat_offset[slot] == b.count) begin
            beats[slot].pop_front();
            beat_offset[slot] = 0;
            beat_credit[slot] <= 1'b1;
            if (b.last) begin
              m = job_start[slot];
              for (int part = 0; part < 4; part++) begin
                if ((part < 2 && m.head) || (part >= 2 && m.tail)) begin
                  w.node = m.node;
                  w.part = part[1:0];
                  for (int k = 0; k < 16; k++) begin
                    w.data[8*k +: 8] = (part < 2) ? head_bytes[slot][16*part + k] : tail_bytes[slot][16*(part-2) + k];
                  end
                  windows.push_back(w);
                end
              end
              r.slot = {ENGINE_ID[2:0], slot[0]};
              r.ctx = job_ctx[slot];
              r.state = state[slot];
              r.seq = job_seq[slot] + job_bytes[slot];
              r.rescan = job_rescan[slot];
              reports.push_back(r);
              running[slot] = 0;
              waiting_end[slot] = 1;
            end
          end
        end
      end
    end
  end

endmodule
