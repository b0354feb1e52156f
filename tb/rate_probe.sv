module rate_probe;

localparam int ENGINES = 7;
localparam int DEPTH_BINS = 33;
localparam int WINDOWS = 3;
localparam real BUFFERED_LIMIT = 0.0015;   // change in buffered bytes per window cycle

// TURN CAUSES
typedef enum int {USED, RESCAN, STARVED, JOB_CHANGE, EVENT_QUEUE, RULE_LENGTH, CAUSES} cause_t;

longint turns [ENGINES][CAUSES];
longint scanned = 0;                       // segment bytes, all engines
longint reserved_cycles [DEPTH_BINS];      // engine cycles at each event reservation
int     reserved_peak [ENGINES];
bit     window_open [WINDOWS] = '{0, 0, 0};
int     window_peak [WINDOWS][ENGINES];   // event reservation inside each window
int     queue_peak [ENGINES];
longint events_pushed [ENGINES];

function automatic longint cause_total(input int cause);
  longint total = 0;
  for (int k = 0; k < ENGINES; k++)
    total += turns[k][cause];
  return total;
endfunction

// ENGINE TAPS
// These read engine internals, which the sign-off bench must not do because it also runs on
// netlists, so only the rate harness binds the probe in.
// A slot's readiness is registered during the other slot's turn, so a turn counts as starved
// when the slot's beat queue was empty one cycle before it.
genvar e;
generate
  for (e = 0; e < ENGINES; e = e + 1) begin : tap
    wire       phase = dpi_slice_tb.dut.engine[e].scanner.phase;
    wire [1:0] slot_ready = dpi_slice_tb.dut.engine[e].scanner.slot_ready;
    wire [1:0] slot_rescan = dpi_slice_tb.dut.engine[e].scanner.slot_rescan;
    wire [1:0] beat_empty = dpi_slice_tb.dut.engine[e].scanner.beat_empty;
    wire       rule_request = dpi_slice_tb.dut.engine[e].scanner.rule_request;
    wire       event_room = dpi_slice_tb.dut.engine[e].scanner.event_room;
    wire       issue_byte = dpi_slice_tb.dut.engine[e].scanner.issue_byte;
    wire       event_push = dpi_slice_tb.dut.engine[e].scanner.event_push;
    wire [7:0] event_reserved = 8'(dpi_slice_tb.dut.engine[e].scanner.event_reserved);
    wire [7:0] event_fill = 8'(dpi_slice_tb.dut.engine[e].scanner.event_fifo.fill);
    reg  [1:0] empty_before = 2'b11;

    always @(posedge dpi_slice_tb.core_clk) begin
      empty_before <= beat_empty;
      if (dpi_slice_tb.core_reset_acted && dpi_slice_tb.core_rst_n) begin
        if (issue_byte && slot_rescan[phase])
          turns[e][RESCAN]++;
        else if (issue_byte) begin
          turns[e][USED]++;
          scanned++;
        end else if (slot_ready[phase] && rule_request)
          turns[e][RULE_LENGTH]++;
        else if (slot_ready[phase])
          turns[e][EVENT_QUEUE]++;
        else if (empty_before[phase])
          turns[e][STARVED]++;
        else
          turns[e][JOB_CHANGE]++;
        if (event_push)
          events_pushed[e]++;
        reserved_cycles[(event_reserved < DEPTH_BINS) ? event_reserved : DEPTH_BINS - 1]++;
        if (event_reserved > reserved_peak[e])
          reserved_peak[e] = event_reserved;
        for (int w = 0; w < WINDOWS; w++)
          if (window_open[w] && event_reserved > window_peak[w][e])
            window_peak[w][e] = event_reserved;
        if (event_fill > queue_peak[e])
          queue_peak[e] = event_fill;
      end
    end
  end
endgenerate

// WINDOWS
// The same windows as the testbench's figures. Buffered bytes are those accepted at the segment
// input and not yet scanned.
string  window_name [WINDOWS] = '{"inorder startup", "inorder", "rescan"};
int     window_mark [WINDOWS] = '{1, 1, 2};
int     window_delay [WINDOWS] = '{dpi_slice_tb.WINDOW_DELAY, dpi_slice_tb.INORDER_DELAY, dpi_slice_tb.WINDOW_DELAY};
int     window_cycles [WINDOWS] = '{dpi_slice_tb.WINDOW_CYCLES, dpi_slice_tb.INORDER_CYCLES, dpi_slice_tb.WINDOW_CYCLES};
bit     window_done [WINDOWS] = '{0, 0, 0};
longint start_cycle [WINDOWS];
longint start_input [WINDOWS];
longint start_scanned [WINDOWS];
longint start_turns [WINDOWS][ENGINES][CAUSES];
longint start_events [WINDOWS][ENGINES];
longint buffered_low [WINDOWS];
longint buffered_high [WINDOWS];

function automatic longint buffered_now();
  return dpi_slice_tb.bytes_accepted - scanned;
endfunction

task automatic report_window(input int w);
  longint cycles = dpi_slice_tb.core_cycle - start_cycle[w];
  longint input_bytes = dpi_slice_tb.bytes_accepted - start_input[w];
  longint scanned_bytes = scanned - start_scanned[w];
  longint buffered_change = input_bytes - scanned_bytes;
  longint lost [CAUSES];
  longint window_events = 0;
  string  line;
  for (int cause = 0; cause < CAUSES; cause++) begin
    lost[cause] = 0;
    for (int k = 0; k < ENGINES; k++)
      lost[cause] += turns[k][cause] - start_turns[w][k][cause];
  end
  for (int k = 0; k < ENGINES; k++)
    window_events += events_pushed[k] - start_events[w][k];
  $display("RATE %s window: cycles %0d to %0d (%0d)", window_name[w], start_cycle[w], dpi_slice_tb.core_cycle, cycles);
  $display("RATE %s bytes: input %0d, scanned %0d, buffered %0d to %0d (change %0d, range %0d to %0d)",
           window_name[w], input_bytes, scanned_bytes, start_input[w] - start_scanned[w], buffered_now(),
           buffered_change, buffered_low[w], buffered_high[w]);
  $display("RATE %s turns: %0d, used %0d, rescan %0d, starved %0d, job change %0d, event queue %0d, rule length %0d",
           window_name[w], cycles * ENGINES, lost[USED], lost[RESCAN], lost[STARVED], lost[JOB_CHANGE],
           lost[EVENT_QUEUE], lost[RULE_LENGTH]);
  $display("RATE %s events: %0d (one per %0.1f scanned bytes)", window_name[w], window_events,
           real'(scanned_bytes + lost[RESCAN]) / real'(window_events > 0 ? window_events : 1));
  line = "";
  for (int k = 0; k < ENGINES; k++)
    line = {line, $sformatf(" %0d", window_peak[w][k])};
  $display("RATE %s event reservation peaks by engine:%s", window_name[w], line);
  $display("RATE %s bytes per cycle: input %0.4f, corrected %0.4f", window_name[w],
           real'(input_bytes) / real'(cycles), real'(input_bytes - buffered_change) / real'(cycles));

  // In-order traffic with evt_ready at 1 must not lose a single turn to a full event queue.
  if (window_mark[w] == 1 && lost[EVENT_QUEUE] != 0)
    dpi_slice_tb.fail($sformatf("%0d turns lost to a full event queue in the %s window", lost[EVENT_QUEUE],
                                window_name[w]));

  // The goal's window must start and end with nearly the same bytes buffered, or its count at
  // the input is not the scanned rate to within 0.002 after rounding to three decimals.
  if (window_name[w] == "inorder" && real'(buffered_change < 0 ? -buffered_change : buffered_change)
                                     >= BUFFERED_LIMIT * real'(cycles))
    dpi_slice_tb.fail($sformatf("the %s window's buffered bytes change by %0d, the limit is under %0.1f",
                                window_name[w], buffered_change, BUFFERED_LIMIT * real'(cycles)));
endtask

always @(negedge dpi_slice_tb.core_clk) begin
  for (int w = 0; w < WINDOWS; w++) begin
    int mark;
    mark = window_mark[w];
    if (window_open[w]) begin
      if (buffered_now() < buffered_low[w])
        buffered_low[w] = buffered_now();
      if (buffered_now() > buffered_high[w])
        buffered_high[w] = buffered_now();
      if (dpi_slice_tb.core_cycle >= start_cycle[w] + window_cycles[w]) begin
        window_open[w] = 1'b0;
        window_done[w] = 1'b1;
        report_window(w);
      end
    end else if (!window_done[w] && dpi_slice_tb.mark_index[mark] >= 0
                 && dpi_slice_tb.beat_index > dpi_slice_tb.mark_index[mark]
                 && dpi_slice_tb.core_cycle >= dpi_slice_tb.mark_cycle[mark] + window_delay[w]) begin
      window_open[w] = 1'b1;
      start_cycle[w] = dpi_slice_tb.core_cycle;
      start_input[w] = dpi_slice_tb.bytes_accepted;
      start_scanned[w] = scanned;
      buffered_low[w] = buffered_now();
      buffered_high[w] = buffered_now();
      for (int k = 0; k < ENGINES; k++) begin
        start_events[w][k] = events_pushed[k];
        for (int cause = 0; cause < CAUSES; cause++)
          start_turns[w][k][cause] = turns[k][cause];
      end
    end
  end
end

// EVENT QUEUE SUMMARY
final begin
  longint engine_cycles = 0;
  longint at_least = 0;
  string  line = "";
  for (int k = 0; k < DEPTH_BINS; k++)
    engine_cycles += reserved_cycles[k];
  for (int k = 0; k < ENGINES; k++)
    line = {line, $sformatf(" %0d/%0d", reserved_peak[k], queue_peak[k])};
  $display("RATE event queue peaks (reserved/queued) by engine:%s", line);
  line = "";
  for (int k = DEPTH_BINS - 1; k >= 1; k--) begin
    at_least += reserved_cycles[k];
    if (reserved_cycles[k] != 0 || at_least != 0)
      line = {$sformatf(" %0d:%0d", k, at_least), line};
  end
  $display("RATE event reservation, engine cycles at or above each count (of %0d):%s", engine_cycles, line);
  $display("RATE turns lost to a full event queue in the run: %0d", cause_total(EVENT_QUEUE));
end

endmodule

bind dpi_slice_tb rate_probe rate_probe ();
