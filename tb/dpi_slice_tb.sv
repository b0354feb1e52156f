`timescale 1ns/1ps

module dpi_slice_tb;

// CONSTANTS

localparam int WATCHDOG_NS = 400_000;
localparam int WINDOW_CYCLES = 20_000;
localparam int WINDOW_DELAY = 1_000;       // after the fourteenth first beat
localparam int BACK_TO_BACK_CYCLES = 8_000;
localparam int MBIST_LIMIT = 40_000;
localparam int MARCH_CYCLES = 10 * 256;

// The sweep writes the 256 list heads at one a cycle. The bench sees load complete up to about
// 70 cycles after the core took it, so seg_ready must stay low for at least this long after that.
localparam int SWEEP_FLOOR = 150;
localparam int MACROS = 42;
localparam int OPEN_LIMIT = 14;
localparam int ENGINES = 7;
localparam int RESCAN_QUEUE = 32;
localparam int RESERVED_NODES = 14;
localparam real BACK_TO_BACK_RATE = 0.45;
localparam real RESCAN_RATE = 6.0;          // one boundary closing per 512 bytes

// The tables run loads with core_clk slower than ring_clk, at a period unrelated to the ring's
// 4 ns, so that the core takes each held command word at a varying phase of the ring clock.
localparam real SLOW_CORE_NS = 9.3;

// A frame whose header arrives on this ring_clk edge after ring_rst_n rises, or later, is served.
localparam int RING_WAKE_EDGES = 3;

localparam logic [15:0] RING_ID        = 16'h0000;
localparam logic [15:0] RING_STATUS    = 16'h0001;
localparam logic [15:0] RING_ERR_CLEAR = 16'h0002;
localparam logic [15:0] RING_WDATA0    = 16'h0004;
localparam logic [15:0] RING_COMMAND   = 16'h0008;
localparam logic [15:0] RING_RDATA     = 16'h0009;

localparam int ST_CMD_BUSY       = 0;
localparam int ST_CORE_IN_RESET  = 1;
localparam int ST_CORE_INIT      = 2;
localparam int ST_TABLES_VALID   = 3;
localparam int ST_QUIESCED       = 4;
localparam int ST_MBIST_BUSY     = 5;
localparam int ST_MBIST_DONE     = 6;
localparam int ST_MBIST_FAIL     = 7;
localparam int ST_FRAME_ERROR    = 8;
localparam int ST_OVERRUN        = 9;

localparam logic [3:0] OP_WRITE_TABLE = 4'd1;
localparam logic [3:0] OP_WRITE_CORE  = 4'd2;
localparam logic [3:0] OP_READ_CORE   = 4'd3;

localparam logic [15:0] CORE_CONTROL      = 16'h000;
localparam logic [15:0] CORE_STATUS       = 16'h001;
localparam logic [15:0] CORE_NODES_USED   = 16'h002;
localparam logic [15:0] CORE_LIMITS       = 16'h003;
localparam logic [15:0] CORE_EVENTS_SENT  = 16'h004;
localparam logic [15:0] CORE_ERRORS_SENT  = 16'h005;
localparam logic [15:0] CORE_MBIST_CYCLES = 16'h006;
localparam logic [15:0] CORE_MBIST_RESULT = 16'h100;

localparam logic [31:0] CTRL_QUIESCE      = 32'h1;
localparam logic [31:0] CTRL_TABLES_VALID = 32'h2;
localparam logic [31:0] CTRL_MBIST_START  = 32'h4;
localparam logic [31:0] CTRL_CLEAR        = 32'h8;

localparam int CS_TABLES_VALID = 2;
localparam int CS_MBIST_DONE   = 4;
localparam int CS_MBIST_FAIL   = 5;
localparam int CS_REFUSED      = 6;

// Vector records
localparam int BEAT_WORDS  = 32768;
localparam int EVENT_WORDS = 32768;
localparam int TABLE_WORDS = 1280;

localparam logic [7:0] REC_BEAT = 8'h01;
localparam logic [7:0] REC_STOP = 8'h02;
localparam logic [7:0] REC_MARK = 8'h03;
localparam logic [7:0] REC_END  = 8'hFF;
localparam logic [7:0] REC_JOINT_REPORT = 8'h80;   // added to the group number
localparam logic [7:0] REC_JOINT_MATCH  = 8'h40;
localparam logic [7:0] REC_JOINT_PAIR   = 8'hC0;
localparam logic [31:0] END_MAGIC = 32'h0045_4E44;  // "END", so that an unread file never looks complete

// CLOCKS AND RESETS

real  period_ns = 0.709;
logic core_clk = 1'b0;
logic ring_clk = 1'b0;
logic core_rst_n = 1'b0;
logic ring_rst_n = 1'b0;

initial begin
  if (!$value$plusargs("period_ns=%f", period_ns))
    period_ns = 0.709;
  forever #(period_ns / 2.0) core_clk = ~core_clk;
end

initial begin
  #1.3;
  forever #2.0 ring_clk = ~ring_clk;
end

// In test mode the ring domain runs on core_clk, and so do the bench's ring driver and monitor.
wire ring_side_clk = test_mode ? core_clk : ring_clk;

// DESIGN

logic         seg_valid = 1'b0;
wire          seg_ready;
logic [127:0] seg_data = '0;
logic [63:0]  seg_side = '0;
wire          evt_valid;
logic         evt_ready = 1'b1;
wire  [63:0]  evt_data;
logic [511:0] pbuf_in_data = '0;
logic [31:0]  pbuf_in_side = '0;
wire  [511:0] pbuf_out_data;
wire  [31:0]  pbuf_out_side;
logic         ring_in_valid = 1'b0;
logic [31:0]  ring_in_data = '0;
wire          ring_out_valid;
wire  [31:0]  ring_out_data;
logic [23:0]  scan_in = '0;
wire  [23:0]  scan_out;
logic         scan_en = 1'b0;
logic         test_mode = 1'b0;
logic         mbist_mode = 1'b0;

dpi_slice dut (
  .core_clk       (core_clk),
  .ring_clk       (ring_clk),
  .core_rst_n     (core_rst_n),
  .ring_rst_n     (ring_rst_n),
  .seg_valid      (seg_valid),
  .seg_ready      (seg_ready),
  .seg_data       (seg_data),
  .seg_side       (seg_side),
  .evt_valid      (evt_valid),
  .evt_ready      (evt_ready),
  .evt_data       (evt_data),
  .pbuf_in_data   (pbuf_in_data),
  .pbuf_in_side   (pbuf_in_side),
  .pbuf_out_data  (pbuf_out_data),
  .pbuf_out_side  (pbuf_out_side),
  .ring_in_valid  (ring_in_valid),
  .ring_in_data   (ring_in_data),
  .ring_out_valid (ring_out_valid),
  .ring_out_data  (ring_out_data),
  .scan_in        (scan_in),
  .scan_out       (scan_out),
  .scan_en        (scan_en),
  .test_mode      (test_mode),
  .mbist_mode     (mbist_mode)
);

// VERDICT

string test_name = "";
bit    failed = 1'b0;

task automatic fail(input string reason);
  if (!failed) begin
    failed = 1'b1;
    $display("[%0t ps] %s", $time, reason);
    $display("BENCH FAIL: %s", reason);
  end
  $finish;
endtask

task automatic note(input string text);
  $display("[%0t ps] %s: %s", $time, test_name, text);
endtask

function automatic string event_text(input logic [63:0] word);
  string kind;
  case (word[63:62])
    2'd0: kind = "match";
    2'd1: kind = "boundary match";
    2'd2: kind = "not inspected";
    default: kind = "error";
  endcase
  return $sformatf("%016h (%s, %s %0d, context %0d, seq %0d)", word, kind,
                   word[63:62] == 2'd3 ? "code" : "rule", word[61:56], word[55:48], word[31:0]);
endfunction

// CYCLE COUNT AND RESET STATE

longint core_cycle = 0;
int     core_reset_edges = 0;
int     ring_reset_edges = 0;
int     ring_up_edges = 0;
bit     core_reset_acted = 1'b0;
bit     ring_reset_acted = 1'b0;
bit     core_reset_fell = 1'b0;

always @(posedge core_clk) begin
  core_cycle <= core_cycle + 1;
  if (!core_rst_n) begin
    core_reset_edges <= core_reset_edges + 1;
    if (core_reset_edges >= 1)
      core_reset_acted <= 1'b1;
  end else begin
    core_reset_edges <= 0;
  end
end

always @(posedge ring_side_clk) begin
  if (!ring_rst_n) begin
    ring_reset_edges <= ring_reset_edges + 1;
    ring_up_edges <= 0;
    if (ring_reset_edges >= 1)
      ring_reset_acted <= 1'b1;
  end else begin
    ring_reset_edges <= 0;
    ring_up_edges <= ring_up_edges + 1;
  end
end

// Flags a core reset that asserts between two edges, for the hold check on evt_*.
always @(negedge core_rst_n)
  core_reset_fell = 1'b1;

task automatic core_cycles(input int count);
  repeat (count) @(posedge core_clk);
endtask

task automatic ring_cycles(input int count);
  repeat (count) @(posedge ring_side_clk);
endtask

// THROUGH BUS

// Two register stages and no reset, so the output is checked from the third edge on.
logic [543:0] pbuf_sent_1 = '0;
logic [543:0] pbuf_sent_2 = '0;

always @(posedge core_clk) begin
  if (core_cycle >= 3 && {pbuf_out_side, pbuf_out_data} !== pbuf_sent_2)
    fail($sformatf("through bus: output differs from the input of two edges before (side %h, expected %h)",
                   pbuf_out_side, pbuf_sent_2[543:512]));
  pbuf_sent_2 = pbuf_sent_1;
  pbuf_sent_1 = {pbuf_in_side, pbuf_in_data};
  for (int word = 0; word < 16; word++)
    pbuf_in_data[32 * word +: 32] <= $urandom;
  pbuf_in_side <= $urandom;
end

// PORT CHECKS

// The bench's own view of when the input must be closed. Each flag is set only once the
// command behind it has completed, and cleared as soon as the opening command is sent.
bit quiesce_held = 1'b0;
bit tables_missing = 1'b1;
int mbist_pin_edges = 0;

longint sweep_seen = -1_000_000;

bit     watch_first_open = 1'b0;
longint first_open_cycle = -1;
bit     first_open_taken = 1'b0;

logic        evt_waiting = 1'b0;
logic [63:0] evt_waiting_data = '0;

always @(posedge core_clk) begin
  mbist_pin_edges <= mbist_mode ? mbist_pin_edges + 1 : 0;

  if (core_reset_acted) begin
    if ($isunknown({seg_ready, evt_valid}))
      fail("seg_ready or evt_valid is unknown after reset");
    if (evt_valid && $isunknown(evt_data))
      fail("evt_data is unknown while evt_valid is high");

    // No transfer on an edge at which core reset is asserted
    if (!core_rst_n && seg_ready)
      fail("seg_ready is high on an edge at which core_rst_n is low");
    if (!core_rst_n && evt_valid)
      fail("evt_valid is high on an edge at which core_rst_n is low");

    if (core_rst_n && seg_ready && quiesce_held)
      fail("seg_ready is high while CONTROL.quiesce is set");
    if (core_rst_n && seg_ready && tables_missing)
      fail("seg_ready is high before a table load was completed");
    if (core_rst_n && seg_ready && mbist_pin_edges > 4)
      fail("seg_ready is high while mbist_mode is high");
    if (core_rst_n && seg_ready && core_cycle < sweep_seen + SWEEP_FLOOR)
      fail($sformatf("seg_ready rose %0d cycles after load complete, before a sweep of 256 list heads could end",
                     core_cycle - sweep_seen));

    // evt_data held while waiting
    if (evt_waiting && !core_reset_fell) begin
      if (!evt_valid)
        fail("evt_valid fell before evt_ready was high");
      else if (evt_data !== evt_waiting_data)
        fail($sformatf("evt_data changed from %h to %h before evt_ready was high", evt_waiting_data, evt_data));
    end
  end
  if (watch_first_open && core_rst_n && seg_ready) begin
    watch_first_open = 1'b0;
    first_open_cycle = core_cycle;
    first_open_taken = seg_valid;
  end
  evt_waiting <= core_rst_n && evt_valid && !evt_ready;
  evt_waiting_data <= evt_data;
  core_reset_fell = 1'b0;
end

always @(posedge ring_side_clk) begin
  if (ring_reset_acted) begin
    if ($isunknown(ring_out_valid))
      fail("ring_out_valid is unknown after reset");
    if (ring_out_valid && $isunknown(ring_out_data))
      fail("ring_out_data is unknown while ring_out_valid is high");
  end
end

// EVENT SCOREBOARD

// Expected events are held as a multiset, since the order between slots is free.
int     expected_count [logic [63:0]];
int     expected_outstanding = 0;
longint events_seen = 0;                   // since the last clear of the design's counters
longint errors_seen = 0;
longint events_checked = 0;

logic [71:0] event_mem [0:EVENT_WORDS-1];

// A boundary whose job may find no spare place in the rescan queue gives either all of its
// boundary matches or one not-inspected report, never both and never nothing. Of two boundaries
// closed by one end report, the first job always has its own place, so at most one of them
// may be reported.
typedef enum {JOINT_DUE, JOINT_MATCHED, JOINT_REPORTED} joint_outcome_t;

logic [63:0]    joint_report [$];          // type 2 word, which names the boundary
int             joint_matches_due [$];
joint_outcome_t joint_outcome [$];
int             joint_partner [$];         // -1 for a boundary closed alone
int             joint_of_report [logic [63:0]];
int             joint_of_match [logic [63:0]];
int             joints_open = 0;
int             joints_reported = 0;

task automatic take_joint_event(input logic [63:0] word);
  int joint;
  if (joint_of_match.exists(word)) begin
    joint = joint_of_match[word];
    joint_of_match.delete(word);
    if (joint_outcome[joint] == JOINT_REPORTED)
      fail($sformatf("boundary match %s after its boundary was reported as not inspected", event_text(word)));
    joint_outcome[joint] = JOINT_MATCHED;
    joint_matches_due[joint]--;
    if (joint_matches_due[joint] == 0)
      joints_open--;
  end else if (joint_of_report.exists(word)) begin
    joint = joint_of_report[word];
    joint_of_report.delete(word);
    if (joint_outcome[joint] == JOINT_MATCHED)
      fail($sformatf("not-inspected report %s after boundary matches of the same boundary", event_text(word)));
    if (joint_partner[joint] >= 0 && joint_outcome[joint_partner[joint]] == JOINT_REPORTED)
      fail($sformatf("not-inspected report %s for the second boundary of one end report, after %s", event_text(word),
                     event_text(joint_report[joint_partner[joint]])));
    joint_outcome[joint] = JOINT_REPORTED;
    joints_open--;
    joints_reported++;
  end else begin
    fail($sformatf("unexpected or repeated event %s", event_text(word)));
  end
endtask

always @(posedge core_clk) begin
  if (core_reset_acted && core_rst_n && evt_valid && evt_ready) begin
    events_seen++;
    events_checked++;
    if (evt_data[63:62] == 2'd3)
      errors_seen++;
    if (evt_data[63:62] == 2'd0)
      check_match_order(evt_data);
    if (expected_count.exists(evt_data) && expected_count[evt_data] > 0) begin
      expected_count[evt_data]--;
      expected_outstanding--;
    end else begin
      take_joint_event(evt_data);
    end
  end
end

task automatic read_event_file();
  string path = $sformatf("tests/cases/bench_%s_events.hex", test_name);
  bit    ended = 1'b0;
  for (int i = 0; i < EVENT_WORDS; i++)
    event_mem[i] = '1;
  $readmemh(path, event_mem);
  for (int i = 0; i < EVENT_WORDS && !ended; i++)
    if (event_mem[i][71:64] == REC_END && event_mem[i][63:0] == 64'(END_MAGIC))
      ended = 1'b1;
  if (!ended)
    fail($sformatf("%s is missing or has no end record", path));
endtask

task automatic expect_group(input int group);
  int added = 0;
  int joints = 0;
  for (int i = 0; i < EVENT_WORDS; i++) begin
    if (event_mem[i][71:64] == REC_END)
      break;
    if (event_mem[i][71:64] == group[7:0]) begin
      expect_word(event_mem[i][63:0]);
      added++;
    end else if (event_mem[i][71:64] == (REC_JOINT_REPORT | group[7:0])) begin
      expect_joint(event_mem[i][63:0], 1'b0);
      joints++;
    end else if (event_mem[i][71:64] == (REC_JOINT_PAIR | group[7:0])) begin
      expect_joint(event_mem[i][63:0], 1'b1);
      joints++;
    end else if (event_mem[i][71:64] == (REC_JOINT_MATCH | group[7:0])) begin
      expect_joint_match(event_mem[i][63:0]);
    end
  end
  if (joints > 0)
    note($sformatf("expecting %0d events and %0d boundaries of group %0d", added, joints, group));
  else
    note($sformatf("expecting %0d events of group %0d", added, group));
endtask

task automatic expect_joint(input logic [63:0] report, input bit paired);
  int joint = joint_report.size();
  if (joint_of_report.exists(report) || (paired && joint == 0))
    fail($sformatf("event file names boundary %s twice or without its pair", event_text(report)));
  joint_of_report[report] = joint;
  joint_report.push_back(report);
  joint_matches_due.push_back(0);
  joint_outcome.push_back(JOINT_DUE);
  joint_partner.push_back(paired ? joint - 1 : -1);
  if (paired)
    joint_partner[joint - 1] = joint;
  joints_open++;
endtask

task automatic expect_joint_match(input logic [63:0] word);
  int joint = joint_report.size() - 1;
  if (joint < 0 || joint_of_match.exists(word))
    fail($sformatf("event file gives boundary match %s without its own boundary", event_text(word)));
  joint_of_match[word] = joint;
  joint_matches_due[joint]++;
endtask

task automatic expect_word(input logic [63:0] word);
  if (expected_count.exists(word))
    expected_count[word]++;
  else
    expected_count[word] = 1;
  expected_outstanding++;
endtask

task automatic forget_expected();
  note($sformatf("core reset: %0d expected events and %0d boundaries no longer due", expected_outstanding, joints_open));
  expected_count.delete();
  expected_outstanding = 0;
  forget_joints();
endtask

task automatic forget_joints();
  joint_report.delete();
  joint_matches_due.delete();
  joint_outcome.delete();
  joint_partner.delete();
  joint_of_report.delete();
  joint_of_match.delete();
  joints_open = 0;
  joints_reported = 0;
endtask

task automatic wait_events(input int limit_cycles, input string where);
  int waited = 0;
  while ((expected_outstanding > 0 || joints_open > 0) && waited < limit_cycles) begin
    @(posedge core_clk);
    waited++;
  end
  if (expected_outstanding > 0) begin
    int listed = 0;
    foreach (expected_count[word]) begin
      if (expected_count[word] > 0 && listed < 12) begin
        $display("  missing %s", event_text(word));
        listed++;
      end
    end
    fail($sformatf("%s: %0d expected events not seen within %0d cycles", where, expected_outstanding, limit_cycles));
  end
  if (joints_open > 0) begin
    int listed = 0;
    int silent = 0;
    foreach (joint_report[joint]) begin
      if (joint_outcome[joint] == JOINT_DUE)
        silent++;
      if (joint_outcome[joint] != JOINT_REPORTED && joint_matches_due[joint] > 0 && listed < 12) begin
        $display("  boundary at context %0d seq %0d: %s, boundary matches due %0d", joint_report[joint][55:48],
                 joint_report[joint][31:0], joint_outcome[joint] == JOINT_DUE ? "nothing reported" : "partly matched",
                 joint_matches_due[joint]);
        listed++;
      end
    end
    fail($sformatf("%s: %0d boundaries gave neither their boundary matches nor a not-inspected report %s",
                   where, joints_open, $sformatf("within %0d cycles (%0d of them nothing at all)", limit_cycles, silent)));
  end
endtask

// Waits for a stretch without events. The load sweep's reports are still due after it.
task automatic wait_quiet(input int quiet_cycles, input int limit_cycles);
  longint last = events_seen;
  int     quiet = 0;
  for (int waited = 0; quiet < quiet_cycles && waited < limit_cycles; waited++) begin
    @(posedge core_clk);
    quiet = (events_seen == last) ? quiet + 1 : 0;
    last = events_seen;
  end
  if (quiet < quiet_cycles)
    fail($sformatf("events still flowing %0d cycles after the input was closed", limit_cycles));
endtask

task automatic settle_events(input int quiet_cycles, input string where);
  longint earlier = events_seen;
  core_cycles(quiet_cycles);
  if (events_seen != earlier)
    fail($sformatf("%s: %0d events after the expected set was complete", where, events_seen - earlier));
endtask

// Matches of one segment come from one slot, which reports them in scan order.
int     segment_total = 0;
logic [31:0] segment_seq [$];
int     segment_len   [$];
logic [31:0] segment_last [$];
bit     segment_any   [$];
int     context_segments [256][$];

task automatic note_segment(input logic [63:0] side);
  segment_seq.push_back(side[39:8]);
  segment_len.push_back(int'(side[55:40]));
  segment_last.push_back('0);
  segment_any.push_back(1'b0);
  context_segments[side[7:0]].push_back(segment_total);
  if (context_segments[side[7:0]].size() > 32)
    void'(context_segments[side[7:0]].pop_front());
  segment_total++;
endtask

task automatic check_match_order(input logic [63:0] word);
  int ctx = int'(word[55:48]);
  for (int k = context_segments[ctx].size() - 1; k >= 0; k--) begin
    int index = context_segments[ctx][k];
    logic [31:0] offset = word[31:0] - segment_seq[index];
    if (offset < 32'(segment_len[index])) begin
      if (segment_any[index] && offset <= segment_last[index] - segment_seq[index])
        fail($sformatf("match %s is out of scan order within its segment (previous at seq %0d)",
                       event_text(word), segment_last[index]));
      segment_any[index] = 1'b1;
      segment_last[index] = word[31:0];
      return;
    end
  end
endtask

// EVENT BACKPRESSURE

int evt_ready_percent = 100;

always @(posedge core_clk)
  evt_ready <= ($urandom % 100) < evt_ready_percent;

// SEGMENT SOURCE

logic [207:0] beat_mem [0:BEAT_WORDS-1];
int     beat_index = 0;
logic [191:0] stray_queue [$];             // {side, data}, sent ahead of the file
int     open_left [256] = '{default: 0};    // beats still due of each context's open segment
bit     source_running = 1'b0;
int     source_gap = 0;
longint bytes_accepted = 0;
longint beats_accepted = 0;
int     stop_reached = -1;
int     mark_index [256];
longint mark_cycle [256];
longint mark_bytes [256];

function automatic int beat_bytes(input logic [63:0] side);
  int length = int'(side[55:40]);
  if (length == 0)
    return 0;
  if (side[57])
    return ((length - 1) % 16) + 1;
  return 16;
endfunction

task automatic read_beat_file();
  string path = $sformatf("tests/cases/bench_%s_beats.hex", test_name);
  bit    ended = 1'b0;
  for (int i = 0; i < BEAT_WORDS; i++)
    beat_mem[i] = '1;
  $readmemh(path, beat_mem);
  for (int i = 0; i < 256; i++)
    mark_index[i] = -1;
  for (int i = 0; i < BEAT_WORDS && !ended; i++) begin
    case (beat_mem[i][207:200])
      REC_BEAT, REC_STOP: ;
      REC_MARK: mark_index[beat_mem[i][7:0]] = i;
      REC_END:  ended = beat_mem[i][31:0] == END_MAGIC;
      default:  fail($sformatf("%s: record %0d has no known type", path, i));
    endcase
  end
  if (!ended)
    fail($sformatf("%s is missing or has no end record", path));
endtask

always @(posedge core_clk) begin
  if (seg_valid && seg_ready && core_reset_acted) begin
    bytes_accepted += beat_bytes(seg_side);
    beats_accepted++;
    if (seg_side[56]) begin
      note_segment(seg_side);
      open_left[seg_side[7:0]] = seg_side[57] ? 0 : (int'(seg_side[55:40]) + 15) / 16 - 1;
    end else if (open_left[seg_side[7:0]] > 0) begin
      open_left[seg_side[7:0]]--;
    end
    if (stray_queue.size() != 0) begin
      void'(stray_queue.pop_front());
    end else begin
      beat_index++;
      while (beat_mem[beat_index][207:200] == REC_MARK) begin
        mark_cycle[beat_mem[beat_index][7:0]] = core_cycle;
        mark_bytes[beat_mem[beat_index][7:0]] = bytes_accepted;
        beat_index++;
      end
      source_gap = int'(beat_mem[beat_index][199:192]);
    end
  end

  if (!seg_valid || seg_ready) begin
    if (stray_queue.size() != 0) begin
      seg_valid <= 1'b1;
      seg_side  <= stray_queue[0][191:128];
      seg_data  <= stray_queue[0][127:0];
    end else if (source_running && beat_mem[beat_index][207:200] == REC_BEAT && source_gap == 0) begin
      seg_valid <= 1'b1;
      seg_side  <= beat_mem[beat_index][191:128];
      seg_data  <= beat_mem[beat_index][127:0];
    end else begin
      seg_valid <= 1'b0;
      seg_data  <= {4{$urandom}};
      if (source_running && source_gap > 0)
        source_gap--;
      if (source_running && beat_mem[beat_index][207:200] == REC_STOP)
        stop_reached = int'(beat_mem[beat_index][31:0]);
    end
  end
end

task automatic send_to_stop(input int stop_id, input int limit_cycles);
  int waited = 0;
  stop_reached = -1;
  source_running = 1'b1;
  while (stop_reached != stop_id && waited < limit_cycles) begin
    @(posedge core_clk);
    waited++;
  end
  if (stop_reached != stop_id)
    fail($sformatf("segment source: stop %0d not reached within %0d cycles (beat %0d, seg_ready %b)",
                   stop_id, limit_cycles, beat_index, seg_ready));
  source_running = 1'b0;
endtask

task automatic pass_stop();
  @(posedge core_clk);
  if (beat_mem[beat_index][207:200] != REC_STOP)
    fail($sformatf("segment source: record %0d is not a stop record", beat_index));
  beat_index++;
  while (beat_mem[beat_index][207:200] == REC_MARK) begin
    mark_cycle[beat_mem[beat_index][7:0]] = core_cycle;
    mark_bytes[beat_mem[beat_index][7:0]] = bytes_accepted;
    beat_index++;
  end
  source_gap = int'(beat_mem[beat_index][199:192]);
endtask

task automatic skip_to_stop(input int stop_id);
  @(posedge core_clk);
  while (!(beat_mem[beat_index][207:200] == REC_STOP && beat_mem[beat_index][31:0] == stop_id)) begin
    if (beat_mem[beat_index][207:200] == REC_END)
      fail($sformatf("segment source: stop %0d not found", stop_id));
    beat_index++;
  end
  pass_stop();
endtask

task automatic wait_mark(input int mark, input int limit_cycles);
  int waited = 0;
  if (mark_index[mark] < 0)
    fail($sformatf("beat file has no mark %0d", mark));
  while (beat_index <= mark_index[mark] && waited < limit_cycles) begin
    @(posedge core_clk);
    waited++;
  end
  if (beat_index <= mark_index[mark])
    fail($sformatf("segment source: mark %0d not reached within %0d cycles", mark, limit_cycles));
endtask

// RING DRIVER AND MONITOR

typedef struct packed {
  logic        valid;
  logic        header;
  logic        read;
  logic        served;   // hop 0 and not done, so the node answers it
  logic        check;
  logic [31:0] frame;
  logic [31:0] data;
} ring_beat_t;

ring_beat_t  ring_queue [$];
ring_beat_t  ring_on_wire = '0;
int          ring_frame_served = -1;       // last frame whose data beat the node has taken
ring_beat_t  ring_sent_1 = '0;
ring_beat_t  ring_sent_2 = '0;
bit          ring_ok_1 = 1'b0;
bit          ring_ok_2 = 1'b0;
int          ring_frames_posted = 0;
int          ring_frames_back = -1;
logic [31:0] ring_result [int];
bit          status_frame [int];           // served reads of STATUS still on the ring
bit          feed_frame [int];             // the watch's own reads, whose results nobody takes

always @(posedge ring_side_clk) begin
  ring_beat_t  sent;
  bit          ok_now;
  logic [31:0] expected_header;

  // Beat sent two edges before
  ok_now = ring_rst_n && ring_up_edges >= RING_WAKE_EDGES - 1;
  if (ring_reset_edges >= 2 && ring_out_valid)
    fail("ring_out_valid is high while ring_rst_n is low");
  sent = ring_sent_2;
  if (ring_ok_2 && ok_now && ring_reset_acted && sent.check) begin
    if (ring_out_valid !== sent.valid)
      fail($sformatf("ring: ring_out_valid is %b two edges after ring_in_valid %b", ring_out_valid, sent.valid));
    else if (sent.valid && sent.header) begin
      expected_header = sent.data;
      if (sent.served)
        expected_header[30] = 1'b1;
      else if (!sent.data[30] && sent.data[29:24] != 0)
        expected_header[29:24] = sent.data[29:24] - 1;
      if (ring_out_data !== expected_header)
        fail($sformatf("ring: header %h returned as %h, expected %h", sent.data, ring_out_data, expected_header));
    end else if (sent.valid && !(sent.served && sent.read)) begin
      if (ring_out_data !== sent.data)
        fail($sformatf("ring: data beat %h of frame %0d returned as %h", sent.data, sent.frame, ring_out_data));
    end
  end
  if (sent.valid && !sent.header) begin
    if (sent.served && sent.read)
      ring_result[sent.frame] = ring_out_data;
    ring_frames_back = sent.frame;
    if (status_frame.exists(sent.frame)) begin
      status_frame.delete(sent.frame);
      take_quiesced_sample(sent.frame, ring_out_data[ST_QUIESCED]);
    end
    if (feed_frame.exists(sent.frame)) begin
      feed_frame.delete(sent.frame);
      ring_result.delete(sent.frame);
    end
  end

  if (ring_on_wire.valid && !ring_on_wire.header && ring_on_wire.served)
    ring_frame_served = ring_on_wire.frame;
  ring_sent_2 = ring_sent_1;
  ring_ok_2 = ring_ok_1;
  ring_sent_1 = ring_on_wire;
  ring_ok_1 = ok_now;

  // Next beat
  if (ring_queue.size() != 0) begin
    ring_on_wire = ring_queue.pop_front();
    ring_in_valid <= ring_on_wire.valid;
    ring_in_data <= ring_on_wire.valid ? ring_on_wire.data : $urandom;
  end else begin
    ring_on_wire = '0;
    ring_in_valid <= 1'b0;
    ring_in_data <= $urandom;
  end
end

task automatic ring_post(input bit read, input logic [15:0] address, input logic [31:0] data,
                         input logic [5:0] hop, input bit done, output int frame);
  ring_beat_t header;
  ring_beat_t payload;
  frame = ring_frames_posted;
  ring_frames_posted++;
  if (read && address == RING_STATUS && hop == 0 && !done)
    status_frame[frame] = 1'b1;
  header = '{valid: 1'b1, header: 1'b1, read: read, served: (hop == 0 && !done), check: 1'b1,
             frame: frame, data: {read, done, hop, 8'h00, address}};
  payload = header;
  payload.header = 1'b0;
  payload.data = data;
  ring_queue.push_back(header);
  ring_queue.push_back(payload);
endtask

task automatic ring_wait(input int frame);
  int waited = 0;
  while (ring_frames_back < frame && waited < 4000) begin
    @(posedge ring_side_clk);
    waited++;
  end
  if (ring_frames_back < frame)
    fail($sformatf("ring: frame %0d did not return", frame));
endtask

task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
  int frame;
  ring_post(1'b0, address, data, 6'd0, 1'b0, frame);
  ring_wait(frame);
endtask

task automatic ring_write_posted(input logic [15:0] address, input logic [31:0] data);
  int frame;
  ring_post(1'b0, address, data, 6'd0, 1'b0, frame);
endtask

task automatic ring_read(input logic [15:0] address, output logic [31:0] data);
  int frame;
  ring_post(1'b1, address, $urandom, 6'd0, 1'b0, frame);
  ring_wait(frame);
  data = ring_result[frame];
  ring_result.delete(frame);
endtask

task automatic ring_status(output logic [31:0] status);
  ring_read(RING_STATUS, status);
endtask

// QUIESCED WATCH

// Every STATUS read that returns is a sample of quiesced. Between the frame of a watched
// CONTROL.quiesce command and the first frame of the command that clears it, a sample of 0 after
// one of 1 fails the run. With the ring kept full of STATUS reads, one is served every two ring
// cycles (8 ns), and a value that the core holds for more than 8 ns is always among them. At 4.3 ns
// a core cycle every pulse of two cycles or more is therefore read, and at 9.3 ns every cycle.
localparam real WATCH_READ_NS = 8.0;
bit      status_feed = 1'b0;
bit      watch_on = 1'b0;
string   watch_part = "";
int      watch_command = 0;
int      watch_release = 0;
longint  watch_start = 0;
longint  watch_first_one = -1;
int      watch_reads = 0;
realtime watch_last_read = 0;

always @(posedge ring_side_clk) begin
  int frame;
  if (status_feed && ring_queue.size() < 4) begin
    ring_post(1'b1, RING_STATUS, $urandom, 6'd0, 1'b0, frame);
    feed_frame[frame] = 1'b1;
  end
end

task automatic take_quiesced_sample(input int frame, input bit quiesced);
  if (!watch_on || frame <= watch_command || frame >= watch_release)
    return;

  if (watch_reads > 0 && $realtime - watch_last_read > WATCH_READ_NS + 0.5)
    fail($sformatf("%s: STATUS reads %0.1f ns apart while quiesced is watched", watch_part, $realtime - watch_last_read));
  watch_reads++;
  watch_last_read = $realtime;

  if (quiesced && watch_first_one < 0)
    watch_first_one = core_cycle;
  else if (!quiesced && watch_first_one >= 0)
    fail($sformatf("%s: STATUS.quiesced read 1 %0d cycles after the CONTROL.quiesce command and 0 %0d cycles after it, while CONTROL.quiesce stays 1",
                   watch_part, watch_first_one - watch_start, core_cycle - watch_start));
endtask

task automatic watched_quiesce(input string part);
  watch_part = part;
  watch_first_one = -1;
  watch_reads = 0;
  watch_start = core_cycle;
  watch_release = 32'h7FFF_FFFF;
  ring_write_posted(RING_WDATA0, CTRL_QUIESCE);
  wdata_held[0] = CTRL_QUIESCE;
  watch_command = ring_frames_posted;
  watch_on = 1'b1;
  ring_write(RING_COMMAND, {OP_WRITE_CORE, 12'h000, CORE_CONTROL});
  wait_command("WRITE_CORE CONTROL.quiesce");
  quiesce_held = 1'b1;
endtask

task automatic wait_watched_quiesced(input int limit_cycles);
  while (watch_first_one < 0 && core_cycle < watch_start + limit_cycles)
    @(posedge core_clk);
  if (watch_first_one < 0) begin
    logic [31:0] status;
    core_read(CORE_STATUS, status);
    fail($sformatf("%s: STATUS.quiesced still 0 %0d cycles after the CONTROL.quiesce command (core STATUS %h)",
                   watch_part, core_cycle - watch_start, status));
  end
endtask

// Reads posted before the release still see quiesce at 1.
task automatic watched_release();
  watch_release = ring_frames_posted;
  quiesce_held = 1'b0;
  core_write(CORE_CONTROL, 32'h0);
  watch_on = 1'b0;
endtask

logic [31:0] status_seen = '0;

// WDATA is held with each command, so the next row's words go out while the last command
// is still busy. Words equal to what WDATA already holds are not sent again. Every other write
// of WDATA0, such as the register value of WRITE_CORE, must update wdata_held too, or a later
// row whose word equals the stale value is written with the register value.
logic [31:0] wdata_held [4] = '{default: '0};

task automatic wait_command(input string what);
  logic [31:0] status;
  int polls = 0;
  do begin
    ring_status(status);
    status_seen |= status;
    polls++;
  end while (status[ST_CMD_BUSY] && polls < 2000);
  if (status[ST_CMD_BUSY])
    fail($sformatf("ring: command %s still busy after %0d polls", what, polls));
endtask

task automatic core_write(input logic [15:0] address, input logic [31:0] data);
  ring_write_posted(RING_WDATA0, data);
  wdata_held[0] = data;
  ring_write(RING_COMMAND, {OP_WRITE_CORE, 12'h000, address});
  wait_command($sformatf("WRITE_CORE %h", address));
endtask

task automatic core_read(input logic [15:0] address, output logic [31:0] data);
  ring_write(RING_COMMAND, {OP_READ_CORE, 12'h000, address});
  wait_command($sformatf("READ_CORE %h", address));
  ring_read(RING_RDATA, data);
endtask

// TABLE LOADS

logic [143:0] table_mem [0:TABLE_WORDS-1];
int           table_rows = 0;

task automatic read_table_file(input string name);
  string path = $sformatf("tests/cases/bench_tables_%s.hex", name);
  for (int i = 0; i < TABLE_WORDS; i++)
    table_mem[i] = '1;
  $readmemh(path, table_mem);
  table_rows = -1;
  for (int i = 0; i < TABLE_WORDS && table_rows < 0; i++)
    if (table_mem[i][143:136] == REC_END && table_mem[i][31:0] == END_MAGIC)
      table_rows = i;
  if (table_rows <= 0)
    fail($sformatf("%s is missing or has no end record", path));
endtask

task automatic write_table_row(input int index);
  logic [7:0]   select = table_mem[index][143:136];
  logic [7:0]   row = table_mem[index][135:128];
  logic [127:0] word = table_mem[index][127:0];
  int           words = (select == 0) ? 1 : 4;
  for (int k = 0; k < words; k++) begin
    if (word[32 * k +: 32] !== wdata_held[k]) begin
      ring_write_posted(RING_WDATA0 + 16'(k), word[32 * k +: 32]);
      wdata_held[k] = word[32 * k +: 32];
    end
  end
  wait_command("WRITE_TABLE");
  ring_write_posted(RING_COMMAND, {OP_WRITE_TABLE, 12'h000, 5'd0, select[2:0], row});
endtask

task automatic quiesce(input logic [31:0] control = CTRL_QUIESCE);
  logic [31:0] status;
  int polls = 0;
  core_write(CORE_CONTROL, control);
  quiesce_held = 1'b1;
  do begin
    ring_status(status);
    polls++;
  end while (!status[ST_QUIESCED] && polls < 1000);
  if (!status[ST_QUIESCED]) begin
    core_read(CORE_STATUS, status);
    fail($sformatf("STATUS.quiesced not set after CONTROL.quiesce (core STATUS %h)", status));
  end
endtask

// Load complete and quiesce released in one write, which starts the list-head sweep.
// After a core reset its own sweep has cleared the list heads, and load complete may open the
// input without a second one, so the floor is checked only after a table load.
task automatic load_complete(input bit after_load = 1'b1);
  tables_missing = 1'b0;
  quiesce_held = 1'b0;
  core_write(CORE_CONTROL, CTRL_TABLES_VALID);
  if (after_load)
    sweep_seen = core_cycle;
endtask

task automatic load_tables(input int first_row, input int last_row);
  for (int index = first_row; index <= last_row && index < table_rows; index++) begin
    write_table_row(index);
    if (index == first_row)
      tables_missing = 1'b1;
  end
  wait_command("WRITE_TABLE");
endtask

task automatic check_not_refused(input string where);
  logic [31:0] data;
  core_read(CORE_STATUS, data);
  if (data[CS_REFUSED])
    fail($sformatf("%s: STATUS.table_write_refused set after a table load", where));
  if (data[CS_TABLES_VALID])
    fail($sformatf("%s: STATUS.tables_valid still set after a table load", where));
endtask

task automatic full_table_load(input string name);
  longint start = core_cycle;
  read_table_file(name);
  quiesce();
  load_tables(0, table_rows - 1);
  check_not_refused(name);
  load_complete();
  note($sformatf("table set %s loaded, %0d rows in %0d core cycles", name, table_rows, core_cycle - start));
endtask

// RESETS

// Releases ring_rst_n and returns so that the next frame posted is sampled on the first edge
// at which the node must serve it.
task automatic ring_release();
  @(negedge ring_side_clk);
  ring_rst_n = 1'b1;
  repeat (RING_WAKE_EDGES - 2)
    @(posedge ring_side_clk);
  @(negedge ring_side_clk);
endtask

task automatic power_up();
  core_rst_n = 1'b0;
  ring_rst_n = 1'b0;
  core_cycles(8);
  ring_cycles(4);
  @(negedge core_clk);
  core_rst_n = 1'b1;
  ring_release();
endtask

task automatic read_identity();
  logic [31:0] data;
  ring_read(RING_ID, data);
  if (data !== 32'hB0D7_0000 + ENGINES)
    fail($sformatf("ID reads %h, expected %h", data, 32'hB0D7_0000 + ENGINES));
endtask

task automatic check_idle_counters(input string where);
  logic [31:0] data;
  core_read(CORE_NODES_USED, data);
  if (data !== 0)
    fail($sformatf("%s: NODES_USED is %0d after every stream closed", where, data));
  core_read(CORE_EVENTS_SENT, data);
  if (data !== 32'(events_seen))
    fail($sformatf("%s: EVENTS_SENT is %0d, the bench took %0d events", where, data, events_seen));
  core_read(CORE_ERRORS_SENT, data);
  if (data !== 32'(errors_seen))
    fail($sformatf("%s: ERRORS_SENT is %0d, the bench took %0d error events", where, data, errors_seen));
endtask

// The stop record carries the count, and every job has ended after 2,000 cycles.
task automatic check_nodes_at_stop(input string where);
  logic [31:0] expected = beat_mem[beat_index][63:32];
  logic [31:0] data;
  core_cycles(2_000);
  core_read(CORE_NODES_USED, data);
  note($sformatf("%s: NODES_USED %0d, the model holds %0d", where, data, expected[15:0]));
  if (expected[16] && data !== 32'(expected[15:0]))
    fail($sformatf("%s: NODES_USED is %0d, expected %0d", where, data, expected[15:0]));
endtask

// A counter read in mid-traffic lies between the bench's counts before and after the command.
task automatic read_counter_in_traffic();
  longint counted;
  logic [31:0] data;
  core_cycles(400);
  counted = events_seen;
  core_read(CORE_EVENTS_SENT, data);
  if (data < counted || data > events_seen)
    fail($sformatf("EVENTS_SENT read in traffic gives %0d, the bench counted %0d to %0d", data, counted, events_seen));
endtask

task automatic clear_counters();
  core_write(CORE_CONTROL, CTRL_CLEAR | (quiesce_held ? CTRL_QUIESCE : 32'h0));
  events_seen = 0;
  errors_seen = 0;
endtask

// RUNS

task automatic wait_input_backpressure(input int limit_cycles, input int held_cycles);
  int waited = 0;
  int low = 0;
  while (low < held_cycles && waited < limit_cycles) begin
    @(posedge core_clk);
    waited++;
    low = (seg_valid && !seg_ready) ? low + 1 : 0;
  end
  if (low < held_cycles)
    fail($sformatf("evt_ready held low for %0d cycles and seg_ready never stayed low for %0d cycles",
                   limit_cycles, held_cycles));
  note($sformatf("seg_ready held low after %0d cycles without evt_ready", waited));
endtask

task automatic measure_window(input int mark, input int delay, input int cycles, input int next_mark,
                              input string figure, input bit goal, input real floor);
  longint start_cycle;
  longint start_bytes;
  real    rate;
  wait_mark(mark, 400_000);
  while (core_cycle < mark_cycle[mark] + delay)
    @(posedge core_clk);
  start_cycle = core_cycle;
  start_bytes = bytes_accepted;
  while (core_cycle < start_cycle + cycles)
    @(posedge core_clk);
  rate = real'(bytes_accepted - start_bytes) / real'(core_cycle - start_cycle);
  if (next_mark >= 0 && beat_index > mark_index[next_mark])
    fail($sformatf("%s: the window ran past the end of its phase", figure));
  if (beat_mem[beat_index][207:200] != REC_BEAT)
    fail($sformatf("%s: the source ran dry inside the window", figure));
  note($sformatf("%s: %0d bytes in %0d cycles, %0.4f bytes per cycle", figure, bytes_accepted - start_bytes,
                 core_cycle - start_cycle, rate));
  if (goal)
    $display("FIGURE %s %0.3f", figure, rate);
  if (rate < floor)
    fail($sformatf("%s: %0.3f bytes per cycle, below the stated %0.3f", figure, rate, floor));
endtask

// WORKLOAD

// The in-order window holds the same number of bytes buffered in the slice at both ends, so its
// count at the input equals the bytes scanned. make rate-bench checks that on every run.
localparam int INORDER_DELAY = 5_400;      // after the fourteenth first beat
localparam int INORDER_CYCLES = 20_250;

task automatic run_workload();
  read_beat_file();
  read_event_file();
  power_up();
  read_identity();
  full_table_load("base");
  expect_group(0);
  source_running = 1'b1;

  // The in-order target of 7.0 is the engines' peak and is followed as a goal, so that window
  // has no floor here. The plain count from the streams' start runs low, because the slots
  // still hold full beats only, and is logged beside it. It is not printed as a FIGURE, because
  // the sign-off's record check fails on a figure that its table lacks.
  fork
    measure_window(1, WINDOW_DELAY, WINDOW_CYCLES, 2, "inorder_input_bytes_per_cycle_startup", 1'b0, 0.0);
    measure_window(1, INORDER_DELAY, INORDER_CYCLES, 2, "inorder_bytes_per_cycle", 1'b1, 0.0);
  join
  measure_window(2, WINDOW_DELAY, WINDOW_CYCLES, -1, "rescan_bytes_per_cycle", 1'b1, RESCAN_RATE);

  send_to_stop(0, 200_000);
  wait_events(20_000, "workload");
  settle_events(2_000, "workload");
  check_idle_counters("workload");
endtask

// OUT-OF-ORDER JOINTS

task automatic run_ooo_joints();
  read_beat_file();
  read_event_file();
  power_up();
  full_table_load("base");
  evt_ready_percent = 70;

  // Pieces still waiting for their fillers
  expect_group(1);
  send_to_stop(1, 100_000);
  check_nodes_at_stop("pieces waiting for fillers");

  // Fillers, closes and the joint cases
  pass_stop();
  expect_group(2);
  fork
    send_to_stop(0, 200_000);
    read_counter_in_traffic();
  join
  wait_events(20_000, "ooo_joints");
  settle_events(2_000, "ooo_joints");
  check_idle_counters("ooo_joints");
endtask

// LIMITS

task automatic run_limits();
  logic [31:0] data;
  real         rate;
  longint      start_cycle;
  longint      start_bytes;

  read_beat_file();
  read_event_file();
  power_up();
  full_table_load("base");

  core_read(CORE_LIMITS, data);
  if (data !== {8'(RESERVED_NODES), 8'(RESCAN_QUEUE), 8'(ENGINES), 8'(OPEN_LIMIT)})
    fail($sformatf("LIMITS reads %h", data));

  // Fifteenth open segment
  expect_group(1);
  send_to_stop(1, 50_000);
  wait_events(10_000, "fifteenth open segment");

  // Segments that break the stream rules
  pass_stop();
  expect_group(2);
  send_to_stop(2, 50_000);
  wait_events(10_000, "rule-breaking segments");

  // Node pool exhausted
  pass_stop();
  expect_group(3);
  send_to_stop(3, 100_000);
  wait_events(20_000, "node pool exhausted");
  check_nodes_at_stop("node pool exhausted");

  // Whole segments back to back
  pass_stop();
  expect_group(4);
  source_running = 1'b1;
  wait_mark(4, 50_000);
  start_cycle = mark_cycle[4];
  start_bytes = mark_bytes[4];
  while (core_cycle < start_cycle + BACK_TO_BACK_CYCLES && beat_index <= mark_index[5])
    @(posedge core_clk);
  if (beat_index > mark_index[5])
    rate = real'(mark_bytes[5] - start_bytes) / real'(mark_cycle[5] - start_cycle);
  else
    rate = real'(bytes_accepted - start_bytes) / real'(core_cycle - start_cycle);
  note($sformatf("whole segments back to back: %0.3f bytes per cycle", rate));
  if (rate < BACK_TO_BACK_RATE)
    fail($sformatf("whole segments back to back give %0.3f bytes per cycle, below the stated %0.3f",
                   rate, BACK_TO_BACK_RATE));
  send_to_stop(4, 50_000);
  wait_events(20_000, "whole segments");

  // evt_ready held low
  pass_stop();
  expect_group(5);
  evt_ready_percent = 0;
  source_running = 1'b1;
  wait_input_backpressure(20_000, 64);
  evt_ready_percent = 100;
  send_to_stop(0, 100_000);
  wait_events(20_000, "evt_ready held low");
  settle_events(2_000, "limits");
  check_idle_counters("limits");
endtask

// RESETS

task automatic ring_reset_pulse(input int edges, input bit send_during);
  int frame;
  @(negedge ring_side_clk);
  ring_rst_n = 1'b0;
  if (send_during) begin
    // Frames sent into a ring node held in reset must be lost without effect.
    ring_post(1'b0, RING_WDATA0, CTRL_QUIESCE, 6'd0, 1'b0, frame);
    ring_post(1'b0, RING_COMMAND, {OP_WRITE_CORE, 12'h000, CORE_CONTROL}, 6'd0, 1'b0, frame);
  end
  ring_cycles(edges);
  while (ring_queue.size() != 0)
    @(posedge ring_side_clk);
  ring_frames_back = ring_frames_posted - 1;
  wdata_held = '{default: '0};
  ring_release();
endtask

// Queues the rest of every segment cut by a core reset, starting with the beat held on the
// input, so that it arrives as stray beats with one error event each.
task automatic queue_stray_beats();
  int left [256];
  int due = 0;
  for (int ctx = 0; ctx < 256; ctx++) begin
    left[ctx] = open_left[ctx];
    due += left[ctx];
  end
  for (int i = beat_index; i < BEAT_WORDS && due > 0; i++) begin
    logic [63:0] side = beat_mem[i][191:128];
    if (beat_mem[i][207:200] == REC_END)
      break;
    if (beat_mem[i][207:200] == REC_BEAT && !side[56] && left[side[7:0]] > 0) begin
      stray_queue.push_back(beat_mem[i][191:0]);
      expect_word({2'd3, 6'd2, side[7:0], 16'h0000, side[39:8]});
      left[side[7:0]]--;
      due--;
    end
  end
  for (int ctx = 0; ctx < 256; ctx++)
    open_left[ctx] = 0;
  note($sformatf("%0d beats of cut segments follow as stray beats", stray_queue.size()));
endtask

// Drops core_rst_n 300 ps before an edge at which a non-first beat would be taken, and if
// possible an event as well.
task automatic core_reset_at_transfer(output bit seg_pending, output bit evt_pending);
  seg_pending = 1'b0;
  evt_pending = 1'b0;
  for (int tries = 0; tries < 4000; tries++) begin
    @(posedge core_clk);
    #(period_ns - 0.3);
    if (seg_valid && seg_ready && !seg_side[56] && (tries > 2000 || (evt_valid && evt_ready))) begin
      seg_pending = 1'b1;
      evt_pending = evt_valid && evt_ready;
      break;
    end
  end
  core_rst_n = 1'b0;
  tables_missing = 1'b1;
  quiesce_held = 1'b0;
endtask

task automatic run_resets();
  logic [31:0] data;
  logic [31:0] status;
  bit          seg_pending;
  bit          evt_pending;
  int          half;

  read_beat_file();
  read_event_file();
  power_up();

  // Ring reset with a table write in flight
  read_table_file("base");
  quiesce();
  half = table_rows / 2;
  for (int index = 0; index < half; index++)
    write_table_row(index);
  while (ring_queue.size() != 0)
    @(posedge ring_side_clk);
  ring_cycles(3);
  ring_reset_pulse(4, 1'b0);
  read_identity();
  wait_command("WRITE_TABLE across a ring reset");
  ring_status(status);
  if (status[ST_TABLES_VALID])
    fail("STATUS.tables_valid set after a ring reset in the middle of a table load");
  core_cycles(500);
  load_tables(half - 1, table_rows - 1);
  check_not_refused("base");
  load_complete();

  // Ring reset alone in mid-traffic
  expect_group(1);
  source_running = 1'b1;
  wait_mark(1, 50_000);
  ring_reset_pulse(3, 1'b1);
  read_identity();
  core_read(CORE_CONTROL, data);
  if (data[0])
    fail("a CONTROL write sent while ring_rst_n was low took effect");
  send_to_stop(1, 100_000);
  wait_events(20_000, "ring reset in mid-traffic");
  settle_events(500, "ring reset in mid-traffic");

  // Core reset alone in mid-traffic
  pass_stop();
  expect_group(2);
  source_running = 1'b1;
  wait_mark(2, 50_000);
  core_reset_at_transfer(seg_pending, evt_pending);
  source_running = 1'b0;
  if (!seg_pending)
    fail("core reset: no beat was offered and ready when the reset fell");
  note($sformatf("core reset fell 300 ps before an edge with a beat%s pending",
                 evt_pending ? " and an event" : ""));
  forget_expected();
  queue_stray_beats();
  ring_cycles(4);
  ring_status(status);
  if (!status[ST_CORE_IN_RESET])
    fail("STATUS.core_in_reset not set while core_rst_n is low");

  // Command written during the reset
  ring_write_posted(RING_COMMAND, {OP_READ_CORE, 12'h000, CORE_LIMITS});
  ring_cycles(8);
  @(negedge core_clk);
  core_rst_n = 1'b1;
  status_seen = '0;
  wait_command("READ_CORE LIMITS across a core reset");
  ring_read(RING_RDATA, data);
  if (data !== {8'(RESERVED_NODES), 8'(RESCAN_QUEUE), 8'(ENGINES), 8'(OPEN_LIMIT)})
    fail($sformatf("LIMITS read across a core reset gives %h", data));
  events_seen = 0;
  errors_seen = 0;
  ring_status(status);
  if (status[ST_TABLES_VALID])
    fail("STATUS.tables_valid still set after a core reset");

  // Held beat taken on the first edge the input opens
  skip_to_stop(2);
  expect_group(3);
  source_running = 1'b1;
  first_open_cycle = -1;
  watch_first_open = 1'b1;
  load_complete(1'b0);
  for (int waited = 0; first_open_cycle < 0 && waited < 5_000; waited++)
    @(posedge core_clk);
  if (first_open_cycle < 0)
    fail("seg_ready still low 5000 cycles after load complete");
  if (!first_open_taken)
    fail("no beat was taken on the first edge at which seg_ready was high after the reset");
  if (!status_seen[ST_CORE_INIT])
    note("STATUS.core_initializing was not seen by the polls after the release");
  send_to_stop(0, 100_000);
  wait_events(20_000, "after the core reset");
  settle_events(2_000, "resets");
  check_idle_counters("resets");
endtask

// TABLES

task automatic refuse_write(input logic [2:0] table_select, input logic [7:0] row, input string what);
  logic [31:0] data;
  ring_write(RING_COMMAND, {OP_WRITE_TABLE, 12'h000, 5'd0, table_select, row});
  wait_command("WRITE_TABLE out of range");
  core_read(CORE_STATUS, data);
  if (!data[CS_REFUSED])
    fail($sformatf("STATUS.table_write_refused not set by a write to %s", what));
  clear_counters();
  core_read(CORE_STATUS, data);
  if (data[CS_REFUSED])
    fail("clear_counters left STATUS.table_write_refused set");
endtask

task automatic ring_frame_checks();
  logic [31:0] status;
  int frame;

  // Unassigned and write-only addresses read 0, read-only registers ignore writes
  ring_read(16'h0003, status);
  if (status !== 0)
    fail($sformatf("unassigned ring address 0x0003 reads %h", status));
  ring_read(RING_COMMAND, status);
  if (status !== 0)
    fail($sformatf("write-only COMMAND reads %h", status));
  ring_write(RING_ID, 32'h0);
  read_identity();

  // Unknown op
  ring_write(RING_COMMAND, 32'hF000_0000);
  wait_command("op 15");

  // Frames for another node and frames already served pass unchanged
  ring_post(1'b0, RING_COMMAND, {OP_WRITE_CORE, 12'h000, CORE_CONTROL}, 6'd1, 1'b0, frame);
  ring_post(1'b1, RING_ID, 32'h1234_5678, 6'd0, 1'b1, frame);
  ring_wait(frame);
  ring_status(status);
  if (status[ST_CMD_BUSY])
    fail("a COMMAND frame addressed to the next node started a command");

  // Header without its data beat
  ring_queue.push_back('{valid: 1'b1, header: 1'b1, read: 1'b0, served: 1'b0, check: 1'b1, frame: 0,
                         data: {1'b0, 1'b0, 6'd0, 8'h00, RING_WDATA0}});
  ring_queue.push_back('0);
  ring_queue.push_back('0);
  ring_cycles(6);
  ring_status(status);
  if (!status[ST_FRAME_ERROR])
    fail("STATUS.frame_error not set by a header without its data beat");

  // Command written while busy
  ring_write_posted(RING_COMMAND, {OP_READ_CORE, 12'h000, CORE_LIMITS});
  ring_write(RING_COMMAND, {OP_READ_CORE, 12'h000, CORE_NODES_USED});
  wait_command("READ_CORE LIMITS");
  ring_status(status);
  if (!status[ST_OVERRUN])
    fail("STATUS.overrun not set by a COMMAND write while busy");
  ring_read(RING_RDATA, status);
  if (status !== {8'(RESERVED_NODES), 8'(RESCAN_QUEUE), 8'(ENGINES), 8'(OPEN_LIMIT)})
    fail($sformatf("RDATA %h after an overrun, the first command's LIMITS expected", status));

  ring_write(RING_ERR_CLEAR, 32'h300);
  ring_status(status);
  if (status[ST_FRAME_ERROR] || status[ST_OVERRUN])
    fail("ERR_CLEAR did not clear frame_error and overrun");
endtask

task automatic run_tables();
  logic [31:0] data;
  int          refused_row;
  real         nominal_ns;

  read_beat_file();
  read_event_file();
  power_up();
  nominal_ns = period_ns;
  ring_frame_checks();
  evt_ready_percent = 85;

  // Writes out of range are refused even while quiesced
  read_table_file("base");
  quiesce();
  refuse_write(3'd5, 8'd0, "table 5");
  refuse_write(3'd0, 8'd64, "class map row 64");
  period_ns = SLOW_CORE_NS;
  load_tables(0, table_rows - 1);
  period_ns = nominal_ns;
  check_not_refused("base");
  load_complete();

  // Table write while traffic runs
  expect_group(1);
  source_running = 1'b1;
  wait_mark(1, 50_000);
  refused_row = int'(beat_mem[mark_index[1]][15:8]);
  ring_write_posted(RING_WDATA0, 32'h0);
  wdata_held[0] = 32'h0;
  ring_write(RING_COMMAND, {OP_WRITE_TABLE, 12'h000, 5'd0, 3'd0, 8'(refused_row)});
  wait_command("refused WRITE_TABLE");
  core_read(CORE_STATUS, data);
  if (!data[CS_REFUSED])
    fail("STATUS.table_write_refused not set by a table write during traffic");
  if (!data[CS_TABLES_VALID])
    fail("a refused table write cleared tables_valid");

  // Load complete written again while tables_valid is set must not sweep, which the
  // events would show as not-inspected reports.
  core_write(CORE_CONTROL, CTRL_TABLES_VALID);

  // Second load with segments still open, quiesce set as a read-modify-write would
  send_to_stop(1, 100_000);
  quiesce(CTRL_QUIESCE | CTRL_TABLES_VALID);
  wait_quiet(500, 20_000);
  clear_counters();
  read_table_file("alt");
  period_ns = SLOW_CORE_NS;
  load_tables(0, table_rows - 1);
  period_ns = nominal_ns;
  check_not_refused("alt");
  load_complete();
  wait_events(20_000, "second table load");

  pass_stop();
  expect_group(2);
  send_to_stop(0, 100_000);
  wait_events(20_000, "traffic after the second load");
  settle_events(2_000, "tables");
  check_idle_counters("tables");
endtask

// MEMORY BIST

// Starts a session with mbist_mode already high and returns the ring STATUS that shows it done.
task automatic mbist_session(output logic [31:0] status);
  logic [31:0] data;
  longint      start_cycle = core_cycle;
  longint      seen_cycles;
  bit          busy_seen = 1'b0;

  core_write(CORE_CONTROL, CTRL_QUIESCE | CTRL_MBIST_START);
  do begin
    ring_status(status);
    busy_seen |= status[ST_MBIST_BUSY];
  end while (!status[ST_MBIST_DONE] && core_cycle - start_cycle < 2 * MBIST_LIMIT);
  seen_cycles = core_cycle - start_cycle;
  if (!status[ST_MBIST_DONE])
    fail($sformatf("BIST not done after %0d core cycles", seen_cycles));
  if (!busy_seen)
    fail("STATUS.mbist_busy never seen during the session");

  core_read(CORE_MBIST_CYCLES, data);
  $display("FIGURE mbist_cycles %0d", data);
  note($sformatf("BIST done after %0d cycles by MBIST_CYCLES, %0d seen by the bench", data, seen_cycles));
  if (data >= MBIST_LIMIT)
    fail($sformatf("MBIST_CYCLES is %0d, the session must end within %0d cycles", data, MBIST_LIMIT));
  if (data < MARCH_CYCLES)
    fail($sformatf("MBIST_CYCLES is %0d, below the %0d accesses of March C- over 256 words", data, MARCH_CYCLES));
  if (data > seen_cycles)
    fail($sformatf("MBIST_CYCLES %0d exceeds the %0d cycles the bench waited", data, seen_cycles));
endtask

task automatic run_mbist();
  logic [31:0] data;
  logic [31:0] status;

  read_beat_file();
  read_event_file();
  power_up();
  quiesce();

  // mbist_start is ignored while the pin is low
  core_write(CORE_CONTROL, CTRL_QUIESCE | CTRL_MBIST_START);
  ring_cycles(8);
  ring_status(status);
  if (status[ST_MBIST_BUSY] || status[ST_MBIST_DONE])
    fail("mbist_start started a session with mbist_mode low");

  @(negedge core_clk);
  mbist_mode = 1'b1;
  source_running = 1'b1;
  core_cycles(8);

  mbist_session(status);
  if (status[ST_MBIST_FAIL])
    fail("STATUS.mbist_fail set on fault-free memories");

  for (int macro = 0; macro <= MACROS; macro++) begin
    core_read(CORE_MBIST_RESULT + 16'(macro), data);
    if (macro < MACROS && (!data[31] || !data[30] || data[7:0] != 0))
      fail($sformatf("MBIST_RESULT[%0d] is %h, expected done and pass", macro, data));
    if (macro == MACROS && data != 0)
      fail($sformatf("MBIST_RESULT[%0d] is %h, beyond the last macro it reads 0", macro, data));
  end
  core_read(CORE_STATUS, data);
  if (!data[CS_MBIST_DONE] || data[CS_MBIST_FAIL] || data[CS_TABLES_VALID])
    fail($sformatf("core STATUS %h after BIST, expected done, no fail and no valid tables", data));

  // Leaving BIST takes a table load
  @(negedge core_clk);
  mbist_mode = 1'b0;
  full_table_load("small");
  expect_group(1);
  send_to_stop(0, 50_000);
  wait_events(10_000, "traffic after BIST");
  settle_events(1_000, "mbist");
  check_idle_counters("mbist");

  // Test mode clocks the ring from core_clk
  @(negedge core_clk);
  test_mode = 1'b1;
  ring_cycles(8);
  read_identity();
  core_read(CORE_LIMITS, data);
  if (data !== {8'(RESERVED_NODES), 8'(RESCAN_QUEUE), 8'(ENGINES), 8'(OPEN_LIMIT)})
    fail($sformatf("LIMITS read in test mode gives %h", data));
  ring_cycles(8);
  @(negedge core_clk);
  test_mode = 1'b0;
  ring_cycles(8);
  read_identity();
endtask

// MEMORY BIST WITH STUCK BITS

// Instance paths below dut, in MBIST_RESULT order. The memory model hashes the same text.
function automatic string macro_path(input int macro);
  if (macro < 5 * ENGINES && macro % 5 == 4)
    return $sformatf("engine[%0d].scanner.class_map.memory", macro / 5);
  if (macro < 5 * ENGINES)
    return $sformatf("engine[%0d].scanner.transition_bank[%0d].memory.memory", macro / 5, macro % 5);
  if (macro == 35)
    return "tracker.list_heads.memory";
  if (macro == 36)
    return "tracker.nodes_low.memory";
  if (macro == 37)
    return "tracker.nodes_high.memory";
  return $sformatf("tracker.window[%0d].macro.memory", macro - 38);
endfunction

// Groups of macros of one size: 256x128, 64x21, 256x64 and 256x32
function automatic int macro_kind(input int macro);
  if (macro < 5 * ENGINES)
    return (macro % 5 == 4) ? 1 : 0;
  if (macro == 35)
    return 3;
  if (macro < 38)
    return 2;
  return 0;
endfunction

// Must match the hash in the memory model
function automatic int unsigned path_hash(input string path, input int unsigned seed);
  int unsigned hash = 32'h811C_9DC5 ^ seed;
  for (int position = 0; position < path.len(); position++)
    hash = (hash ^ {24'd0, path[position]}) * 32'h0100_0193;
  hash = hash ^ (hash >> 16);
  hash = hash * 32'h7FEB_352D;
  hash = hash ^ (hash >> 15);
  return hash;
endfunction

// Every macro has one stuck bit from +stuck_seed, so every collar must report fail with the
// stuck word as its first failing address. The seed is chosen so that within each group of
// more than one macro every address bit is 1 somewhere and 0 elsewhere, no fault sits at
// address 0 (which a pass also reads), and both stuck values occur.
task automatic run_mbist_faults();
  localparam int KINDS = 4;
  localparam int WORDS [KINDS] = '{256, 64, 256, 256};
  localparam int BITS [KINDS] = '{128, 21, 64, 32};
  logic [31:0] data;
  logic [31:0] status;
  int unsigned seed;
  int unsigned hash;
  int          kind;
  logic [7:0]  address [MACROS];
  logic [7:0]  address_or [KINDS] = '{default: '0};
  logic [7:0]  address_and [KINDS] = '{default: '1};
  logic [1:0]  values [KINDS] = '{default: '0};
  int          members [KINDS] = '{default: 0};

  if (!$value$plusargs("stuck_seed=%d", seed))
    fail("run mbist_faults needs +stuck_seed=N");

  // Expected first failing addresses
  for (int macro = 0; macro < MACROS; macro++) begin
    kind = macro_kind(macro);
    hash = path_hash(macro_path(macro), seed);
    address[macro] = 8'(hash % WORDS[kind]);
    address_or[kind] |= address[macro];
    address_and[kind] &= address[macro];
    values[kind][(hash >> 16) & 1] = 1'b1;
    members[kind]++;
    if (address[macro] == 0)
      fail($sformatf("seed %0d puts the fault of macro %0d at address 0", seed, macro));
  end
  for (kind = 0; kind < KINDS; kind++) begin
    if (members[kind] > 1 && (address_or[kind] != 8'(WORDS[kind] - 1) || address_and[kind] != 0 || values[kind] != 2'b11))
      fail($sformatf("seed %0d leaves an address bit or a stuck value untested among the %0dx%0d macros",
                     seed, WORDS[kind], BITS[kind]));
  end

  power_up();
  quiesce();
  @(negedge core_clk);
  mbist_mode = 1'b1;
  core_cycles(8);
  mbist_session(status);
  if (!status[ST_MBIST_FAIL])
    fail("STATUS.mbist_fail not set with a stuck bit in every macro");

  for (int macro = 0; macro <= MACROS; macro++) begin
    core_read(CORE_MBIST_RESULT + 16'(macro), data);
    if (macro < MACROS && (!data[31] || data[30] || data[7:0] !== address[macro]))
      fail($sformatf("MBIST_RESULT[%0d] (%s) is %h, expected done, fail and first failing address %0d",
                     macro, macro_path(macro), data, address[macro]));
    if (macro == MACROS && data != 0)
      fail($sformatf("MBIST_RESULT[%0d] is %h, beyond the last macro it reads 0", macro, data));
  end
  core_read(CORE_STATUS, data);
  if (!data[CS_MBIST_DONE] || !data[CS_MBIST_FAIL] || data[CS_TABLES_VALID])
    fail($sformatf("core STATUS %h after BIST, expected done, fail and no valid tables", data));
  note($sformatf("all %0d macros failed at their stuck words", MACROS));

  // Leaving BIST starts the list-head sweep
  @(negedge core_clk);
  mbist_mode = 1'b0;
  ring_cycles(8);
  core_read(CORE_STATUS, data);
  if (data[CS_TABLES_VALID])
    fail("tables_valid set after BIST without a table load");
endtask

// SHORT SEGMENTS

localparam int  SHORT_WINDOW_CYCLES = 5_000;
localparam real SHORT_SEGMENT_CYCLES = 15.0;    // start request and end report in the tracker
localparam real RUN_SLOT_RATE = 0.49;           // 0.5 less one beat of FIFO fill over the window

task automatic measure_short_lanes(input int first_mark, input int last_mark, input int length);
  longint start_cycle;
  longint start_bytes;
  int     start_segments;
  real    rate;
  real    segment_cycles;

  wait_mark(first_mark, 100_000);
  while (core_cycle < mark_cycle[first_mark] + WINDOW_DELAY)
    @(posedge core_clk);
  start_cycle = core_cycle;
  start_bytes = bytes_accepted;
  start_segments = segment_total;
  while (core_cycle < start_cycle + SHORT_WINDOW_CYCLES)
    @(posedge core_clk);
  if (beat_index > mark_index[last_mark])
    fail($sformatf("%0d-byte segments: the window ran past the end of the lanes", length));
  rate = real'(bytes_accepted - start_bytes) / real'(core_cycle - start_cycle);
  segment_cycles = real'(core_cycle - start_cycle) / real'(segment_total - start_segments);
  note($sformatf("%0d-byte segments: %0d segments and %0d bytes in %0d cycles", length,
                 segment_total - start_segments, bytes_accepted - start_bytes, core_cycle - start_cycle));
  $display("FIGURE short%0d_bytes_per_cycle %0.3f", length, rate);
  $display("FIGURE short%0d_cycles_per_segment %0.2f", length, segment_cycles);
  if (segment_cycles > SHORT_SEGMENT_CYCLES)
    fail($sformatf("%0d-byte segments: %0.2f cycles per segment, above the stated %0.1f", length,
                   segment_cycles, SHORT_SEGMENT_CYCLES));
endtask

task automatic run_short_segments();
  real rate;

  read_beat_file();
  read_event_file();
  power_up();
  full_table_load("base");

  // Fourteen lanes of 32-byte segments, then of 64-byte segments
  expect_group(1);
  source_running = 1'b1;
  measure_short_lanes(1, 2, 32);
  send_to_stop(1, 100_000);
  wait_events(20_000, "32-byte segments");
  pass_stop();
  expect_group(2);
  source_running = 1'b1;
  measure_short_lanes(5, 6, 64);
  send_to_stop(2, 100_000);
  wait_events(20_000, "64-byte segments");

  // One stream alone, from its eighth segment to its fortieth
  pass_stop();
  expect_group(3);
  source_running = 1'b1;
  wait_mark(4, 50_000);
  rate = real'(mark_bytes[4] - mark_bytes[3]) / real'(mark_cycle[4] - mark_cycle[3]);
  note($sformatf("one stream: %0d bytes in %0d cycles", mark_bytes[4] - mark_bytes[3], mark_cycle[4] - mark_cycle[3]));
  $display("FIGURE run_slot_bytes_per_cycle %0.3f", rate);
  if (rate < RUN_SLOT_RATE)
    fail($sformatf("one stream of short segments: %0.3f bytes per cycle, below the stated %0.3f", rate, RUN_SLOT_RATE));
  send_to_stop(0, 50_000);
  wait_events(20_000, "one stream");
  settle_events(2_000, "short_segments");
  check_idle_counters("short_segments");
endtask

// PIECE AT THE END OF THE IN-ORDER DATA

// The in-order data must have been scanned before the piece arrives, or the piece is joined.
task automatic run_piece_at_end();
  read_beat_file();
  read_event_file();
  power_up();
  full_table_load("base");

  expect_group(1);
  send_to_stop(1, 20_000);
  wait_events(5_000, "open segments");
  core_cycles(1_000);

  pass_stop();
  expect_group(2);
  send_to_stop(0, 20_000);
  wait_events(10_000, "piece at the end of the in-order data");
  settle_events(2_000, "piece_at_end");
  check_idle_counters("piece_at_end");
endtask

// WALK START

task automatic run_walk_cache();
  read_beat_file();
  read_event_file();
  power_up();
  full_table_load("base");
  expect_group(0);
  send_to_stop(0, 50_000);
  wait_events(10_000, "walk_cache");
  settle_events(2_000, "walk_cache");
  check_idle_counters("walk_cache");
endtask

// QUIESCE WITH A BEAT AT THE INPUT

// In simulation seg_ready falls 16 or 17 core cycles after the node takes the COMMAND frame of a
// CONTROL write, depending on the phase of core_clk against ring_clk. Each try offers its beat 13 to
// 17 cycles after that frame, with the write sent at one of eight phases, so that some beats arrive
// just as the write takes effect. The STATUS reads are two ring cycles apart, and only some of them
// can see quiesced rise for the one or two core cycles before such a beat is taken.
localparam int INPUT_PHASES = 8;
localparam int INPUT_FIRST_OFFSET = 13;
localparam int INPUT_OFFSETS = 5;
localparam int INPUT_READS = 8;
localparam int INPUT_POLLS = 40;
localparam int INPUT_MATCHES = 2;          // events of each segment
localparam int INPUT_SCAN_LIMIT = 1_000;
localparam int INPUT_IDLE_CYCLES = 64;

realtime core_edge_ns = 0.0;

always @(posedge core_clk)
  core_edge_ns = $realtime;

// Returns on a ring_clk edge at which core_clk is in the given eighth of its period.
task automatic wait_ring_phase(input int phase);
  int seen = -1;
  for (int edges = 0; edges < 100 && seen != phase; edges++) begin
    @(posedge ring_side_clk);
    seen = int'($floor(($realtime - core_edge_ns) / period_ns * INPUT_PHASES));
  end
  if (seen != phase)
    fail($sformatf("no ring_clk edge at phase %0d of %0d of core_clk within 100 edges", phase, INPUT_PHASES));
endtask

task automatic quiesce_with_beat(input int attempt, input int offset, input int stop_id, output bit taken_closed);
  int          command;
  int          frame;
  int          reads [$];
  logic [31:0] status;
  longint      start;
  longint      taken = -1;
  longint      ready_last = -1;
  bit          quiesced_back = 1'b0;
  int          polls = 0;
  int          waited = 0;
  longint      events_before = events_seen;
  string       pattern = "";
  string       beat_text;

  // CONTROL.quiesce with status reads right behind it
  stop_reached = -1;
  ring_write_posted(RING_WDATA0, CTRL_QUIESCE);
  wdata_held[0] = CTRL_QUIESCE;
  ring_post(1'b0, RING_COMMAND, {OP_WRITE_CORE, 12'h000, CORE_CONTROL}, 6'd0, 1'b0, command);
  for (int i = 0; i < INPUT_READS; i++) begin
    ring_post(1'b1, RING_STATUS, $urandom, 6'd0, 1'b0, frame);
    reads.push_back(frame);
  end

  // Beat offered as the write takes effect
  wait (ring_frame_served == command);
  start = core_cycle;
  while (ring_frames_back < reads[$]) begin
    @(negedge core_clk);
    if (core_cycle - start == offset)
      source_running = 1'b1;
    foreach (reads[i])
      if (ring_frames_back >= reads[i] && ring_result[reads[i]][ST_QUIESCED])
        quiesced_back = 1'b1;
    if (seg_ready && quiesced_back)
      fail($sformatf("quiesce_input: seg_ready is still high %0d core cycles after the CONTROL frame, after STATUS.quiesced was read as 1 (try %0d)",
                     core_cycle - start, attempt));
    if (seg_ready)
      ready_last = core_cycle;
    if (seg_valid && seg_ready && taken < 0)
      taken = core_cycle;
  end

  // Polls until the command is done and the slice quiesced
  foreach (reads[i]) begin
    status = ring_result[reads[i]];
    ring_result.delete(reads[i]);
    pattern = {pattern, status[ST_QUIESCED] ? "1" : "0"};
  end
  while ((status[ST_CMD_BUSY] || !status[ST_QUIESCED]) && polls < INPUT_POLLS) begin
    ring_status(status);
    pattern = {pattern, status[ST_QUIESCED] ? "1" : "0"};
    polls++;
  end
  if (status[ST_CMD_BUSY] || !status[ST_QUIESCED])
    fail($sformatf("quiesce_input: cmd_busy %b and quiesced %b after %0d polls (try %0d)", status[ST_CMD_BUSY],
                   status[ST_QUIESCED], polls, attempt));
  quiesce_held = 1'b1;

  // Quiesced never falls again while quiesce is held
  beat_text = taken < 0 ? "not taken before the input reopened" : $sformatf("taken after %0d", taken - start);
  for (int i = 1; i < pattern.len(); i++)
    if (pattern[i - 1] == "1" && pattern[i] == "0")
      fail($sformatf("quiesce_input: STATUS.quiesced read 1 and then 0 while CONTROL.quiesce stayed 1 and no command was written (try %0d, beat offered %0d core cycles after the CONTROL frame and %s, seg_ready last high after %0d, quiesced in successive reads %s)",
                     attempt, offset, beat_text, ready_last - start, pattern));

  // Input reopened
  taken_closed = taken >= 0;
  quiesce_held = 1'b0;
  core_write(CORE_CONTROL, 32'h0);
  while (!(stop_reached == stop_id && events_seen >= events_before + INPUT_MATCHES) && waited < INPUT_SCAN_LIMIT) begin
    @(posedge core_clk);
    waited++;
  end
  if (stop_reached != stop_id)
    fail($sformatf("quiesce_input: beat of try %0d not taken within %0d cycles of reopening the input", attempt, INPUT_SCAN_LIMIT));
  if (events_seen < events_before + INPUT_MATCHES)
    fail($sformatf("quiesce_input: %0d of the %0d events of try %0d within %0d cycles of reopening the input",
                   events_seen - events_before, INPUT_MATCHES, attempt, INPUT_SCAN_LIMIT));
  source_running = 1'b0;
  core_cycles(INPUT_IDLE_CYCLES);
  if (stop_id != 0)
    pass_stop();
endtask

task automatic run_quiesce_input();
  int tries = 0;
  int closed_count = 0;
  bit taken_closed;

  read_beat_file();
  read_event_file();
  power_up();
  full_table_load("single");
  for (int i = 0; i < BEAT_WORDS && beat_mem[i][207:200] != REC_END; i++)
    if (beat_mem[i][207:200] == REC_STOP)
      tries++;
  if (tries != INPUT_PHASES * INPUT_OFFSETS)
    fail($sformatf("quiesce_input: beat file has %0d segments, %0d expected", tries, INPUT_PHASES * INPUT_OFFSETS));
  expect_group(1);
  core_cycles(INPUT_IDLE_CYCLES);

  // Every offset at every phase
  for (int attempt = 0; attempt < tries; attempt++) begin
    wait_ring_phase(attempt % INPUT_PHASES);
    quiesce_with_beat(attempt, INPUT_FIRST_OFFSET + attempt / INPUT_PHASES, attempt == tries - 1 ? 0 : attempt + 1,
                      taken_closed);
    closed_count += taken_closed;
  end
  note($sformatf("%0d of %0d beats taken between the CONTROL frame and the reopening", closed_count, tries));

  wait_events(2_000, "quiesce_input");
  settle_events(500, "quiesce_input");
  check_idle_counters("quiesce_input");
endtask

// RESCAN QUEUE PLACES

// Each attempt stores pieces, waits until they are scanned, and then sends the waves of gap
// pieces, the in-order segments and the closes. Its boundaries must all be settled within
// JOINT_LIMIT_CYCLES of the last beat.
localparam int PIECE_SCAN_CYCLES = 1_000;
localparam int JOINT_LIMIT_CYCLES = 40_000;

task automatic run_rescan_places();
  int attempts = 0;
  int reported_before;

  read_beat_file();
  read_event_file();
  power_up();
  full_table_load("base");
  for (int i = 0; i < BEAT_WORDS && beat_mem[i][207:200] != REC_END; i++)
    if (beat_mem[i][207:200] == REC_STOP)
      attempts++;
  attempts /= 2;

  for (int attempt = 0; attempt < attempts; attempt++) begin
    bit last = attempt == attempts - 1;

    // Stored pieces
    expect_group(2 * attempt + 1);
    send_to_stop(2 * attempt + 1, 50_000);
    wait_events(10_000, $sformatf("pieces of attempt %0d", attempt));
    core_cycles(PIECE_SCAN_CYCLES);
    pass_stop();

    // Gap pieces, in-order segments and closes
    reported_before = joints_reported;
    expect_group(2 * attempt + 2);
    send_to_stop(last ? 0 : 2 * attempt + 2, 100_000);
    wait_events(JOINT_LIMIT_CYCLES, $sformatf("attempt %0d", attempt));
    settle_events(500, $sformatf("attempt %0d", attempt));
    note($sformatf("attempt %0d: %0d boundaries reported as not inspected", attempt, joints_reported - reported_before));
    if (!last)
      pass_stop();
  end
  settle_events(1_500, "rescan_places");
  check_idle_counters("rescan_places");
endtask

// QUIESCE WITH EVERY SLOT OPEN

// When quiesce is written, every slot holds at most its six beats, and the rescan queue at most
// 32 jobs. At half a byte per cycle a slot scans its 96 bytes in about 200 cycles, and the 32
// jobs take three rounds of 128 cycles over 14 slots, so the slice needs about 600 cycles. The
// rest of the 2,000 covers the ring's status synchronizers and polls.
localparam int QUIESCE_LIMIT_CYCLES = 2_000;

task automatic run_quiesce_open();
  logic [31:0] status;
  longint      start;

  read_beat_file();
  read_event_file();
  power_up();
  full_table_load("base");

  // Fourteen open segments and one boundary job
  expect_group(1);
  send_to_stop(1, 20_000);
  core_read(CORE_STATUS, status);
  if (status[15:8] != OPEN_LIMIT)
    fail($sformatf("core STATUS %h shows %0d open segments before quiesce, %0d expected", status, status[15:8], OPEN_LIMIT));

  // Quiesce
  start = core_cycle;
  core_write(CORE_CONTROL, CTRL_QUIESCE);
  quiesce_held = 1'b1;
  do
    ring_status(status);
  while (!status[ST_QUIESCED] && core_cycle < start + QUIESCE_LIMIT_CYCLES);
  if (status[ST_QUIESCED]) begin
    note($sformatf("quiesced within %0d cycles of CONTROL.quiesce", core_cycle - start));
  end else begin
    core_read(CORE_STATUS, status);
    fail($sformatf("STATUS.quiesced still 0 %0d cycles after CONTROL.quiesce with %0d segments open (core STATUS %h)",
                   core_cycle - start, status[15:8], status));
  end

  // One row written with its own value, then load complete
  write_table_row(0);
  tables_missing = 1'b1;
  wait_command("WRITE_TABLE while quiesced");
  check_not_refused("row rewritten with 14 segments open");
  load_complete();

  // Rest of every segment
  pass_stop();
  expect_group(2);
  send_to_stop(0, 100_000);
  wait_events(JOINT_LIMIT_CYCLES, "quiesce_open");
  settle_events(2_000, "quiesce_open");
  note($sformatf("%0d boundaries reported as not inspected", joints_reported));
  check_idle_counters("quiesce_open");
endtask

// QUIESCE WITH EVENTS WAITING

// A slot scans one byte every two cycles, so a 128-byte segment takes 256 cycles once its
// beats are in.
localparam int EVENTS_SCAN_CYCLES = 500;

// Nothing is left to scan when quiesce is written, so the limit covers the ring alone: two
// command frames, the request and acknowledge crossing two flops each, the quiesced level
// crossing back, and status reads of about five ring cycles each. That is about 25 ring cycles,
// or 140 core cycles, and the limit allows for two more reads and the clocks' phase.
localparam int EVENTS_QUIESCE_CYCLES = 400;
localparam int EVENTS_DRAIN_CYCLES = 5_000;

task automatic quiesce_over_events(input int group, input int stop_id, input string part);
  logic [31:0] status;
  longint      start;
  longint      taken;
  longint      waited;
  int          beats_due = 0;
  int          events_due;

  evt_ready_percent = 0;
  core_cycles(2);
  expect_group(group);
  events_due = expected_outstanding;
  for (int i = beat_index; beat_mem[i][207:200] != REC_STOP; i++)
    if (beat_mem[i][207:200] == REC_BEAT)
      beats_due++;

  // Segments with evt_ready held at 0
  taken = beats_accepted;
  send_to_stop(stop_id, 20_000);
  if (beats_accepted - taken != beats_due)
    fail($sformatf("%s: %0d of %0d beats taken", part, beats_accepted - taken, beats_due));
  core_cycles(EVENTS_SCAN_CYCLES);
  if (!evt_valid)
    fail($sformatf("%s: no event waits at the output %0d cycles after the last beat", part, EVENTS_SCAN_CYCLES));

  // Quiesce
  start = core_cycle;
  core_write(CORE_CONTROL, CTRL_QUIESCE);
  quiesce_held = 1'b1;
  do
    ring_status(status);
  while (!status[ST_QUIESCED] && core_cycle < start + EVENTS_QUIESCE_CYCLES);
  waited = core_cycle - start;
  if (status[ST_QUIESCED]) begin
    note($sformatf("%s: quiesced within %0d cycles of CONTROL.quiesce, %0d events waiting", part, waited,
                   expected_outstanding));
  end else begin
    core_read(CORE_STATUS, status);
    fail($sformatf("%s: STATUS.quiesced still 0 %0d cycles after CONTROL.quiesce with %0d events waiting for evt_ready (core STATUS %h)",
                   part, waited, expected_outstanding, status));
  end

  // One row written with its own value, then load complete
  write_table_row(0);
  tables_missing = 1'b1;
  wait_command("WRITE_TABLE with events waiting");
  check_not_refused($sformatf("%s: row rewritten with events waiting", part));
  load_complete();
  if (expected_outstanding != events_due || !evt_valid)
    fail($sformatf("%s: %0d of %0d events still due and evt_valid %b after the table load", part,
                   expected_outstanding, events_due, evt_valid));

  // Events taken
  evt_ready_percent = 100;
  wait_events(EVENTS_DRAIN_CYCLES, part);
endtask

task automatic run_quiesce_events();
  read_beat_file();
  read_event_file();
  power_up();
  full_table_load("single");

  // Eight matches in one segment
  quiesce_over_events(1, 1, "one segment");
  settle_events(500, "one segment");
  pass_stop();

  // Fourteen segments, 98 matches
  quiesce_over_events(2, 0, "fourteen segments");
  settle_events(2_000, "quiesce_events");
  check_idle_counters("quiesce_events");
endtask

// QUIESCE WHILE A JOINT CLOSES

// A slot scans one byte every two cycles, so the open segment and the piece, 256 bytes each,
// are scanned well within 1,000 cycles of their last beats.
localparam int REPORT_SCAN_CYCLES = 1_000;
localparam int REPORT_DELAY = 90;               // last beat to the CONTROL.quiesce command

// A slot holds at most six beats, 192 cycles of scanning, and a job scans 64 bytes after them.
localparam int REPORT_LIMIT = 1_500;

// The joint's job reaches its match 42 bytes into its window, 84 cycles after it starts, and the
// event then takes a few cycles to the output. A job that had not run when quiesced first read 1
// cannot meet this limit.
localparam int REPORT_EVENT_CYCLES = 48;
localparam int REPORT_WATCH = 600;
localparam int ROUND_HOLD = 16;
localparam real ROUND_CORE_NS = 4.3;

task automatic run_quiesce_report();
  longint quiesced_total = 0;
  longint quiesced_most = 0;
  int     rounds = 0;
  real    nominal_ns;

  read_beat_file();
  read_event_file();
  power_up();
  full_table_load("joint");
  nominal_ns = period_ns;
  for (int mark = 1; mark < 256 && mark_index[mark] >= 0; mark++)
    rounds = mark;

  // Open segment and piece of context 11, both scanned
  expect_group(1);
  send_to_stop(1, 10_000);
  core_cycles(REPORT_SCAN_CYCLES);

  // In-order segment up to the piece, then quiesce while it is scanned
  pass_stop();
  expect_group(2);
  send_to_stop(2, 10_000);
  period_ns = SLOW_CORE_NS;
  status_feed = 1'b1;
  core_cycles(REPORT_DELAY);
  watched_quiesce("joint at 2512");
  wait_watched_quiesced(REPORT_LIMIT);
  note($sformatf("joint at 2512: quiesced read 1 %0d cycles after the CONTROL.quiesce command, %0d events still due",
                 watch_first_one - watch_start, expected_outstanding));
  wait_events(REPORT_EVENT_CYCLES, "joint at 2512: events due when quiesced first reads 1");
  while (core_cycle < watch_first_one + REPORT_WATCH)
    @(posedge core_clk);
  watched_release();

  // Quiesce at each mark of the streams of pieces
  pass_stop();
  expect_group(3);
  period_ns = ROUND_CORE_NS;
  source_running = 1'b1;
  for (int round = 1; round <= rounds; round++) begin
    wait_mark(round, 20_000);
    core_cycles(int'(beat_mem[mark_index[round]][15:8]));
    watched_quiesce($sformatf("round %0d", round));
    wait_watched_quiesced(REPORT_LIMIT);
    quiesced_total += watch_first_one - watch_start;
    quiesced_most = (watch_first_one - watch_start > quiesced_most) ? watch_first_one - watch_start : quiesced_most;
    core_cycles(ROUND_HOLD);
    watched_release();
  end
  note($sformatf("%0d rounds: quiesced read 1 %0d cycles after the command on average, at most %0d", rounds,
                 quiesced_total / rounds, quiesced_most));
  send_to_stop(0, 50_000);
  status_feed = 1'b0;
  period_ns = nominal_ns;
  wait_events(10_000, "quiesce_report");
  settle_events(1_000, "quiesce_report");
  check_idle_counters("quiesce_report");
endtask

// READ_CORE ACROSS A CORE RESET

// The reset falls at steps of 0.3 ns over the first 36 ns after the COMMAND frame is served,
// which covers the acknowledge reaching the ring, and is held 10 to 40 ns.
localparam int  READ_RESET_TRIES = 120;
localparam real READ_RESET_SPREAD_NS = 36.0;

task automatic run_read_core_reset();
  localparam logic [31:0] LIMITS_VALUE = {8'(RESERVED_NODES), 8'(RESCAN_QUEUE), 8'(ENGINES), 8'(OPEN_LIMIT)};
  logic [31:0] data;
  int          frame;
  int          wrong = 0;
  real         delay_ns;
  real         hold_ns;
  string       first_wrong = "";

  read_beat_file();
  read_event_file();
  power_up();
  full_table_load("base");

  for (int attempt = 0; attempt < READ_RESET_TRIES; attempt++) begin
    delay_ns = READ_RESET_SPREAD_NS * attempt / READ_RESET_TRIES;
    hold_ns = 10.0 + (attempt * 7) % 31;
    ring_post(1'b0, RING_COMMAND, {OP_READ_CORE, 12'h000, CORE_LIMITS}, 6'd0, 1'b0, frame);
    wait (ring_frame_served == frame);
    #(delay_ns);
    core_rst_n = 1'b0;
    tables_missing = 1'b1;
    #(hold_ns);
    core_rst_n = 1'b1;
    wait_command("READ_CORE LIMITS caught by a core reset");
    ring_read(RING_RDATA, data);
    if (data !== LIMITS_VALUE) begin
      wrong++;
      if (first_wrong == "")
        first_wrong = $sformatf("first %h with the reset %0.1f ns after the frame, held %0.1f ns", data, delay_ns, hold_ns);
    end

    // Load complete, read back so that RDATA holds another value before the next try
    load_complete(1'b0);
    core_read(CORE_CONTROL, data);
    if (data !== CTRL_TABLES_VALID)
      fail($sformatf("CONTROL reads %h after load complete following a core reset", data));
  end
  events_seen = 0;
  errors_seen = 0;
  if (wrong == 0)
    note($sformatf("RDATA read %h in all %0d tries", LIMITS_VALUE, READ_RESET_TRIES));
  else
    fail($sformatf("READ_CORE of LIMITS across a core reset: RDATA differs from %h in %0d of %0d tries (%s)",
                   LIMITS_VALUE, wrong, READ_RESET_TRIES, first_wrong));

  // Traffic on the tables that the resets left
  expect_group(1);
  send_to_stop(0, 50_000);
  wait_events(10_000, "read_core_reset");
  settle_events(2_000, "read_core_reset");
  check_idle_counters("read_core_reset");
endtask

// RUN SELECTION

// Clears what a finished run leaves in the bench, so that the next run of a list starts as
// from power-up.
task automatic restart_bench();
  beat_index = 0;
  stray_queue.delete();
  open_left = '{default: 0};
  source_running = 1'b0;
  source_gap = 0;
  stop_reached = -1;
  expected_count.delete();
  expected_outstanding = 0;
  forget_joints();
  events_seen = 0;
  errors_seen = 0;
  segment_total = 0;
  segment_seq.delete();
  segment_len.delete();
  segment_last.delete();
  segment_any.delete();
  foreach (context_segments[ctx])
    context_segments[ctx].delete();
  quiesce_held = 1'b0;
  tables_missing = 1'b1;
  sweep_seen = -1_000_000;
  wdata_held = '{default: '0};
  evt_ready_percent = 100;
  status_feed = 1'b0;
  watch_on = 1'b0;
endtask

// A run may name several tests, separated by commas, which then follow each other from a
// power-up each.
string run_names = "";

initial begin
  if (!$value$plusargs("test=%s", run_names))
    run_names = "";

  fork
    begin
      #(WATCHDOG_NS * 1.0);
      fail($sformatf("watchdog: run %s still going after %0d ns", test_name, WATCHDOG_NS));
    end
  join_none

  for (int position = 0, first = 0; position <= run_names.len(); position++) begin
    if (position < run_names.len() && run_names[position] != ",")
      continue;
    if (first > 0)
      restart_bench();
    test_name = run_names.substr(first, position - 1);
    first = position + 1;
    case (test_name)
      "workload":        run_workload();
      "ooo_joints":      run_ooo_joints();
      "limits":          run_limits();
      "resets":          run_resets();
      "tables":          run_tables();
      "mbist":           run_mbist();
      "mbist_faults":    run_mbist_faults();
      "short_segments":  run_short_segments();
      "piece_at_end":    run_piece_at_end();
      "walk_cache":      run_walk_cache();
      "quiesce_input":   run_quiesce_input();
      "rescan_places":   run_rescan_places();
      "quiesce_open":    run_quiesce_open();
      "read_core_reset": run_read_core_reset();
      "quiesce_events":  run_quiesce_events();
      "quiesce_report":  run_quiesce_report();
      default:           fail($sformatf("unknown run '%s', give +test=NAME or a list NAME,NAME", test_name));
    endcase
  end

  if (!failed) begin
    note($sformatf("%0d beats (%0d bytes) taken, %0d events checked", beats_accepted, bytes_accepted, events_checked));
    $display("BENCH PASS");
    $finish;
  end
end

endmodule
