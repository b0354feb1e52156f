`timescale 1ns/1ps

module tb_gap_tracker;

  localparam ENGINES = 7;
  localparam SLOTS = 2 * ENGINES;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic break_starts = 1'b0;

  always #0.3545 clk = ~clk;

  // DUT WIRING
  logic                     accept;
  logic                     sweep_request = 1'b0;
  logic                     initializing;
  logic                     dispatcher_idle;
  logic                     tracker_idle;
  logic [7:0]               open_segments;
  logic [7:0]               rescan_entries;
  logic [8:0]               nodes_used;

  logic                     seg_valid = 1'b0;
  logic                     seg_ready;
  logic [127:0]             seg_data = '0;
  logic [63:0]              seg_side = '0;

  logic                     feed_valid;
  logic [3:0]               feed_slot;
  logic [127:0]             feed_data;
  logic [4:0]               feed_count;
  logic                     feed_first;
  logic                     feed_last;
  logic [7:0]               feed_ctx;
  logic [31:0]              feed_seq;
  logic                     feed_rescan;
  logic [31:0]              feed_boundary;
  logic [2*ENGINES-1:0]     beat_credit;
  logic [2*ENGINES-1:0]     job_credit;

  logic                     job_valid;
  logic                     job_ready;
  logic [3:0]               job_slot;
  logic [7:0]               job_ctx;
  logic [1:0]               job_kind;
  logic [31:0]              job_seq;
  logic [15:0]              job_len;
  logic                     release_valid;
  logic [2:0]               release_count;
  logic [2:0]               spare_places;

  logic                     rsc_valid;
  logic                     rsc_ready;
  logic [127:0]             rsc_data;
  logic                     rsc_first;
  logic                     rsc_last;
  logic [7:0]               rsc_ctx;
  logic [31:0]              rsc_seq;
  logic [31:0]              rsc_boundary;
  logic [3:0]               rsc_slot;
  logic                     rescan_blocked;

  logic                     start_valid;
  logic [3:0]               start_slot;
  logic [8:0]               start_state;
  logic                     start_head_write;
  logic                     start_tail_write;
  logic [7:0]               start_node;
  logic                     start_continue;

  logic [ENGINES-1:0]       end_valid;
  logic [ENGINES-1:0]       end_ready;
  logic [4*ENGINES-1:0]     end_slot;
  logic [8*ENGINES-1:0]     end_ctx;
  logic [9*ENGINES-1:0]     end_state;
  logic [32*ENGINES-1:0]    end_seq;
  logic [ENGINES-1:0]       end_rescan;

  logic [ENGINES-1:0]       win_valid;
  logic [ENGINES-1:0]       win_ready;
  logic [8*ENGINES-1:0]     win_node;
  logic [2*ENGINES-1:0]     win_part;
  logic [128*ENGINES-1:0]   win_data;

  logic [ENGINES-1:0]       ev_valid;
  logic [ENGINES-1:0]       ev_ready;
  logic [2*ENGINES-1:0]     ev_type;
  logic [6*ENGINES-1:0]     ev_rule;
  logic [8*ENGINES-1:0]     ev_ctx;
  logic [32*ENGINES-1:0]    ev_seq;
  logic [ENGINES-1:0]       ev_rescan;
  logic [32*ENGINES-1:0]    ev_boundary;
  logic [5*ENGINES-1:0]     ev_rule_len;

  logic                     trk_ev_valid;
  logic                     trk_ev_ready;
  logic [1:0]               trk_ev_type;
  logic [5:0]               trk_ev_rule;
  logic [7:0]               trk_ev_ctx;
  logic [31:0]              trk_ev_seq;
  logic                     dsp_ev_valid;
  logic                     dsp_ev_ready;
  logic [1:0]               dsp_ev_type;
  logic [5:0]               dsp_ev_rule;
  logic [7:0]               dsp_ev_ctx;
  logic [31:0]              dsp_ev_seq;

  logic                     evt_valid;
  logic                     evt_ready = 1'b1;
  bit                       ready_gaps = 1'b0;
  logic [63:0]              evt_data;
  logic [31:0]              events_sent;
  logic [31:0]              errors_sent;
  logic [6:0]               bist_fail;
  logic [55:0]              bist_fail_addr;

  logic                     input_hold = 1'b0;

  assign accept = ~initializing & ~input_hold;

  seg_dispatcher #(
    .ENGINES (ENGINES)
  ) dispatcher (
    .clk            (clk),
    .rst            (rst),
    .accept         (accept),
    .sweep_request  (sweep_request),
    .initializing   (initializing),
    .idle           (dispatcher_idle),
    .open_segments  (open_segments),
    .seg_valid      (seg_valid),
    .seg_ready      (seg_ready),
    .seg_data       (seg_data),
    .seg_side       (seg_side),
    .feed_valid     (feed_valid),
    .feed_slot      (feed_slot),
    .feed_data      (feed_data),
    .feed_count     (feed_count),
    .feed_first     (feed_first),
    .feed_last      (feed_last),
    .feed_ctx       (feed_ctx),
    .feed_seq       (feed_seq),
    .feed_rescan    (feed_rescan),
    .feed_boundary  (feed_boundary),
    .beat_credit    (beat_credit),
    .job_credit     (job_credit),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job_slot       (job_slot),
    .job_ctx        (job_ctx),
    .job_kind       (job_kind),
    .job_seq        (job_seq),
    .job_len        (job_len),
    .release_valid  (release_valid),
    .release_count  (release_count),
    .spare_places   (spare_places),
    .rsc_valid      (rsc_valid),
    .rsc_ready      (rsc_ready),
    .rsc_data       (rsc_data),
    .rsc_first      (rsc_first),
    .rsc_last       (rsc_last),
    .rsc_ctx        (rsc_ctx),
    .rsc_seq        (rsc_seq),
    .rsc_boundary   (rsc_boundary),
    .rsc_slot       (rsc_slot),
    .rescan_blocked (rescan_blocked),
    .ev_valid       (dsp_ev_valid),
    .ev_ready       (dsp_ev_ready),
    .ev_type        (dsp_ev_type),
    .ev_rule        (dsp_ev_rule),
    .ev_ctx         (dsp_ev_ctx),
    .ev_seq         (dsp_ev_seq)
  );

  gap_tracker #(
    .ENGINES (ENGINES)
  ) tracker (
    .clk              (clk),
    .rst              (rst),
    .sweep_request    (sweep_request),
    .initializing     (initializing),
    .idle             (tracker_idle),
    .rescan_entries   (rescan_entries),
    .nodes_used       (nodes_used),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_slot         (job_slot),
    .job_ctx          (job_ctx),
    .job_kind         (job_kind),
    .job_seq          (job_seq),
    .job_len          (job_len),
    .release_valid    (release_valid),
    .release_count    (release_count),
    .spare_places     (spare_places),
    .rsc_valid        (rsc_valid),
    .rsc_ready        (rsc_ready),
    .rsc_data         (rsc_data),
    .rsc_first        (rsc_first),
    .rsc_last         (rsc_last),
    .rsc_ctx          (rsc_ctx),
    .rsc_seq          (rsc_seq),
    .rsc_boundary     (rsc_boundary),
    .rsc_slot         (rsc_slot),
    .rescan_blocked   (rescan_blocked),
    .start_valid      (start_valid),
    .start_slot       (start_slot),
    .start_state      (start_state),
    .start_head_write (start_head_write),
    .start_tail_write (start_tail_write),
    .start_node       (start_node),
    .start_continue   (start_continue),
    .end_valid        (end_valid),
    .end_ready        (end_ready),
    .end_slot         (end_slot),
    .end_ctx          (end_ctx),
    .end_state        (end_state),
    .end_seq          (end_seq),
    .end_rescan       (end_rescan),
    .win_valid        (win_valid),
    .win_ready        (win_ready),
    .win_node         (win_node),
    .win_part         (win_part),
    .win_data         (win_data),
    .ev_valid         (trk_ev_valid),
    .ev_ready         (trk_ev_ready),
    .ev_type          (trk_ev_type),
    .ev_rule          (trk_ev_rule),
    .ev_ctx           (trk_ev_ctx),
    .ev_seq           (trk_ev_seq),
    .bist_mode        (1'b0),
    .bist_ce          (1'b0),
    .bist_we          (1'b0),
    .bist_addr        (8'd0),
    .bist_data        (7'd0),
    .bist_check       (1'b0),
    .bist_expect      (1'b0),
    .bist_clear       (1'b0),
    .bist_fail        (bist_fail),
    .bist_fail_addr   (bist_fail_addr)
  );

  event_merge #(
    .ENGINES (ENGINES)
  ) merge (
    .clk            (clk),
    .rst            (rst),
    .ev_valid       (ev_valid),
    .ev_ready       (ev_ready),
    .ev_type        (ev_type),
    .ev_rule        (ev_rule),
    .ev_ctx         (ev_ctx),
    .ev_seq         (ev_seq),
    .ev_rescan      (ev_rescan),
    .trk_ev_valid   (trk_ev_valid),
    .trk_ev_ready   (trk_ev_ready),
    .trk_ev_type    (trk_ev_type),
    .trk_ev_rule    (trk_ev_rule),
    .trk_ev_ctx     (trk_ev_ctx),
    .trk_ev_seq     (trk_ev_seq),
    .dsp_ev_valid   (dsp_ev_valid),
    .dsp_ev_ready   (dsp_ev_ready),
    .dsp_ev_type    (dsp_ev_type),
    .dsp_ev_rule    (dsp_ev_rule),
    .dsp_ev_ctx     (dsp_ev_ctx),
    .dsp_ev_seq     (dsp_ev_seq),
    .evt_valid      (evt_valid),
    .evt_ready      (evt_ready),
    .evt_data       (evt_data),
    .clear_counters (1'b0),
    .events_sent    (events_sent),
    .errors_sent    (errors_sent)
  );

  genvar g;
  generate
    for (g = 0; g < ENGINES; g++) begin : engine
      engine_model #(
        .ENGINE_ID (g)
      ) model (
        .clk              (clk),
        .rst              (rst),
        .break_starts     (break_starts),
        .feed_valid       (feed_valid),
        .feed_slot        (feed_slot),
        .feed_data        (feed_data),
        .feed_count       (feed_count),
        .feed_first       (feed_first),
        .feed_last        (feed_last),
        .feed_ctx         (feed_ctx),
        .feed_seq         (feed_seq),
        .feed_rescan      (feed_rescan),
        .feed_boundary    (feed_boundary),
        .beat_credit      (beat_credit[2*g +: 2]),
        .job_credit       (job_credit[2*g +: 2]),
        .start_valid      (start_valid),
        .start_slot       (start_slot),
        .start_state      (start_state),
        .start_head_write (start_head_write),
        .start_tail_write (start_tail_write),
        .start_node       (start_node),
        .start_continue   (start_continue),
        .end_valid        (end_valid[g]),
        .end_ready        (end_ready[g]),
        .end_slot         (end_slot[4*g +: 4]),
        .end_ctx          (end_ctx[8*g +: 8]),
        .end_state        (end_state[9*g +: 9]),
        .end_seq          (end_seq[32*g +: 32]),
        .end_rescan       (end_rescan[g]),
        .win_valid        (win_valid[g]),
        .win_ready        (win_ready[g]),
        .win_node         (win_node[8*g +: 8]),
        .win_part         (win_part[2*g +: 2]),
        .win_data         (win_data[128*g +: 128]),
        .ev_valid         (ev_valid[g]),
        .ev_ready         (ev_ready[g]),
        .ev_type          (ev_type[2*g +: 2]),
        .ev_rule          (ev_rule[6*g +: 6]),
        .ev_ctx           (ev_ctx[8*g +: 8]),
        .ev_seq           (ev_seq[32*g +: 32]),
        .ev_rescan        (ev_rescan[g]),
        .ev_boundary      (ev_boundary[32*g +: 32]),
        .ev_rule_len      (ev_rule_len[5*g +: 5])
      );
    end
  endgenerate

  // STIMULUS
  typedef struct {
    logic [63:0]  side;
    logic [127:0] data;
  } beat_t;

  beat_t       source [$];
  logic [63:0] expected [$];
  logic [63:0] received [$];
  logic [31:0] expected_boundaries [$];
  logic [31:0] seen_boundaries [$];
  int          errors = 0;

  localparam OPEN = 0;
  localparam IN_ORDER = 1;
  localparam PIECE = 2;
  localparam CLOSE = 3;

  function automatic logic [63:0] side_word(int ctx, logic [31:0] seq, int length, int kind, bit first, bit last);
    return {4'd0, kind[1:0], last, first, length[15:0], seq, ctx[7:0]};
  endfunction

  function automatic logic [63:0] event_word(int kind, int rule, int ctx, logic [31:0] seq);
    return {kind[1:0], rule[5:0], ctx[7:0], 16'd0, seq};
  endfunction

  // A payload of dots with strings placed at offsets.
  typedef logic [7:0] bytes_t [$];

  function automatic bytes_t dots(int length);
    bytes_t result;
    for (int k = 0; k < length; k++) begin
      result.push_back(".");
    end
    return result;
  endfunction

  function automatic bytes_t place(bytes_t payload, int offset, string text);
    bytes_t result = payload;
    for (int k = 0; k < text.len(); k++) begin
      result[offset + k] = text[k];
    end
    return result;
  endfunction

  // Whole segment, beats in order
  task automatic segment(int ctx, logic [31:0] seq, int kind, bytes_t payload);
    int length = payload.size();
    int count = (length + 15) / 16;
    beat_t b;
    for (int n = 0; n < count; n++) begin
      b.data = '0;
      for (int k = 0; k < 16 && 16 * n + k < length; k++) begin
        b.data[8*k +: 8] = payload[16*n + k];
      end
      b.side = side_word(ctx, seq, length, kind, n == 0, n == count - 1);
      source.push_back(b);
    end
  endtask

  task automatic raw_beat(int ctx, logic [31:0] seq, int length, int kind, bit first, bit last);
    beat_t b;
    b.data = '0;
    b.side = side_word(ctx, seq, length, kind, first, last);
    source.push_back(b);
  endtask

  always @(posedge clk) begin
    if (seg_valid && seg_ready) begin
      source.pop_front();
    end
  end

  always @(negedge clk) begin
    seg_valid <= source.size() != 0;
    if (source.size() != 0) begin
      seg_side <= source[0].side;
      seg_data <= source[0].data;
    end
  end

  // Events are taken with gaps when asked for.
  always @(negedge clk) begin
    if (ready_gaps) evt_ready <= ($urandom % 3) != 0;
    else evt_ready <= 1'b1;
  end

  // MONITORS
  always @(posedge clk) begin
    if (!rst && evt_valid && evt_ready) begin
      received.push_back(evt_data);
    end
    if (!rst && feed_valid && feed_rescan && feed_first) begin
      seen_boundaries.push_back(feed_boundary);
    end
  end

  task automatic wait_quiet(int limit);
    int quiet = 0;
    int cycles = 0;
    while (quiet < 400 && cycles < limit) begin
      @(posedge clk);
      cycles++;
      if (source.size() == 0 && dispatcher_idle && tracker_idle && !evt_valid && rescan_entries == 0)
        quiet++;
      else
        quiet = 0;
    end
    if (cycles >= limit) begin
      $display("ERROR traffic did not settle within %0d cycles", limit);
      errors++;
    end
  endtask

  // Compare the received events with the expected multiset.
  task automatic check_events(string name);
    logic [63:0] want [$];
    logic [63:0] got [$];
    int found;
    want = expected;
    got = received;
    foreach (want[k]) begin
      found = -1;
      foreach (got[j]) begin
        if (found < 0 && got[j] == want[k]) found = j;
      end
      if (found < 0) begin
        $display("ERROR %s: missing event type %0d rule %0d ctx %0d seq %0d", name,
                 want[k][63:62], want[k][61:56], want[k][55:48], want[k][31:0]);
        errors++;
      end else begin
        got.delete(found);
      end
    end
    foreach (got[j]) begin
      $display("ERROR %s: unexpected event type %0d rule %0d ctx %0d seq %0d", name,
               got[j][63:62], got[j][61:56], got[j][55:48], got[j][31:0]);
      errors++;
    end
    foreach (expected_boundaries[k]) begin
      found = -1;
      foreach (seen_boundaries[j]) begin
        if (found < 0 && seen_boundaries[j] == expected_boundaries[k]) found = j;
      end
      if (found < 0) begin
        $display("ERROR %s: no rescan job at boundary %0d", name, expected_boundaries[k]);
        errors++;
      end else begin
        seen_boundaries.delete(found);
      end
    end
    foreach (seen_boundaries[j]) begin
      $display("ERROR %s: extra rescan job at boundary %0d", name, seen_boundaries[j]);
      errors++;
    end
    $display("CHECKED %s: %0d events expected, %0d received", name, expected.size(), received.size());
    expected.delete();
    received.delete();
    expected_boundaries.delete();
    seen_boundaries.delete();
  endtask

  // SCENARIOS
  task automatic in_order_stream();
    bytes_t p;
    p = dots(100);
    p = place(p, 10, "ABCD");
    p = place(p, 98, "AB");
    segment(1, 1000, OPEN, p);
    p = dots(100);
    p = place(p, 0, "CD");
    p = place(p, 97, "ABC");
    segment(1, 1100, IN_ORDER, p);
    p = dots(64);
    p = place(p, 0, "D");
    segment(1, 1200, CLOSE, p);
    expected.push_back(event_word(0, 5, 1, 1013));
    expected.push_back(event_word(0, 5, 1, 1101));
    expected.push_back(event_word(0, 5, 1, 1200));
  endtask

  task automatic piece_and_filler();
    bytes_t p;
    p = dots(100);
    p = place(p, 98, "AB");
    segment(2, 2000, OPEN, p);
    p = dots(136);
    p = place(p, 0, "CD");
    p = place(p, 50, "ABCD");
    p = place(p, 134, "AB");
    segment(2, 2164, PIECE, p);
    p = dots(64);
    p = place(p, 0, "CD");
    p = place(p, 62, "AB");
    segment(2, 2100, IN_ORDER, p);
    p = dots(64);
    p = place(p, 0, "CD");
    segment(2, 2300, IN_ORDER, p);
    p = dots(36);
    segment(2, 2364, CLOSE, p);
    expected.push_back(event_word(0, 5, 2, 2101));
    expected.push_back(event_word(1, 5, 2, 2165));
    expected.push_back(event_word(0, 5, 2, 2217));
    expected.push_back(event_word(0, 5, 2, 2301));
    expected_boundaries.push_back(2164);
  endtask

  task automatic adjacent_pieces();
    bytes_t p;
    p = dots(100);
    p = place(p, 99, "A");
    segment(3, 3000, OPEN, p);
    p = dots(100);
    p = place(p, 0, "D");
    p = place(p, 98, "AB");
    segment(3, 3200, PIECE, p);
    p = dots(90);
    p = place(p, 0, "CD");
    p = place(p, 87, "ABC");
    segment(3, 3110, PIECE, p);
    p = dots(10);
    p = place(p, 0, "BCD");
    p = place(p, 8, "AB");
    segment(3, 3100, IN_ORDER, p);
    p = dots(64);
    p = place(p, 0, "CD");
    segment(3, 3300, CLOSE, p);
    expected.push_back(event_word(0, 5, 3, 3102));
    expected.push_back(event_word(1, 5, 3, 3111));
    expected.push_back(event_word(1, 5, 3, 3200));
    expected.push_back(event_word(0, 5, 3, 3301));
    expected_boundaries.push_back(3110);
    expected_boundaries.push_back(3200);
  endtask

  task automatic close_with_open_pieces();
    bytes_t p;
    p = dots(64);
    segment(4, 4000, OPEN, p);
    p = dots(64);
    p = place(p, 5, "ABCD");
    segment(4, 4200, PIECE, p);
    p = dots(64);
    segment(4, 4064, CLOSE, p);
    expected.push_back(event_word(0, 5, 4, 4208));
    expected.push_back(event_word(2, 0, 4, 4200));
  endtask

  task automatic degraded_context();
    bytes_t p;
    p = dots(20);
    p = place(p, 0, "ABCD");
    segment(50, 5000, IN_ORDER, p);
    expected.push_back(event_word(2, 0, 50, 5000));
    expected.push_back(event_word(0, 5, 50, 5003));
  endtask

  task automatic rule_breaking();
    bytes_t p;
    raw_beat(9, 9000, 64, IN_ORDER, 0, 0);
    expected.push_back(event_word(3, 2, 9, 9000));
    raw_beat(10, 9100, 40, PIECE, 1, 0);
    raw_beat(10, 9100, 40, PIECE, 0, 0);
    raw_beat(10, 9100, 40, PIECE, 0, 1);
    expected.push_back(event_word(3, 2, 10, 9100));
    for (int c = 0; c < 14; c++) begin
      raw_beat(20 + c, 10000 + 100 * c, 32, OPEN, 1, 0);
    end
    raw_beat(40, 12000, 32, OPEN, 1, 0);
    expected.push_back(event_word(3, 1, 40, 12000));
    for (int c = 0; c < 14; c++) begin
      raw_beat(20 + c, 10000 + 100 * c, 32, OPEN, 0, 1);
    end
    raw_beat(40, 12000, 32, OPEN, 0, 1);
  endtask

  task automatic in_order_chain();
    bytes_t p;
    for (int n = 0; n < 5; n++) begin
      p = dots(20);
      if (n != 0) p = place(p, 0, "CD");
      if (n != 4) p = place(p, 18, "AB");
      segment(60, 6000 + 20 * n, n == 0 ? OPEN : (n == 4 ? CLOSE : IN_ORDER), p);
      if (n != 0) expected.push_back(event_word(0, 5, 60, 6001 + 20 * n));
    end
  endtask

  // The close fills the last gap while the piece right of it is still scanned.
  task automatic close_before_piece_end();
    bytes_t p;
    p = dots(100);
    segment(61, 7000, OPEN, p);
    p = dots(800);
    p = place(p, 0, "CD");
    segment(61, 7200, PIECE, p);
    p = dots(100);
    p = place(p, 98, "AB");
    segment(61, 7100, CLOSE, p);
    expected.push_back(event_word(1, 5, 61, 7201));
    expected_boundaries.push_back(7200);
  endtask

  // Every general node held by a pending piece, then one piece more.
  task automatic node_pool_exhausted();
    bytes_t p;
    p = dots(64);
    segment(70, 0, OPEN, p);
    for (int n = 0; n < 243; n++) begin
      p = dots(64);
      segment(70, 1000 + 100 * n, PIECE, p);
      expected.push_back(event_word(2, 0, 70, 1000 + 100 * n));
    end
    expected.push_back(event_word(3, 3, 70, 1000 + 100 * 242));
    p = dots(64);
    segment(70, 64, IN_ORDER, p);
    expected.push_back(event_word(2, 0, 70, 64));
  endtask

  // A sweep reports the open boundary of a stored piece and forgets the stream.
  task automatic sweep_with_stored_piece();
    bytes_t p;
    p = dots(64);
    segment(80, 8000, OPEN, p);
    p = dots(64);
    segment(80, 8100, PIECE, p);
    expected.push_back(event_word(2, 0, 80, 8100));
  endtask

  task automatic after_sweep();
    bytes_t p;
    p = dots(36);
    segment(80, 8064, IN_ORDER, p);
    expected.push_back(event_word(2, 0, 80, 8064));
  endtask

  // RANDOM STREAMS
  // Several contexts, each a stream of pieces and fillers cut at random, with
  // beats of up to 14 segments sent in turn. A match is expected as a boundary
  // match when it ends in a piece and starts left of it, else as a plain match.
  typedef struct {
    int       ctx;
    int       start;
    int       length;
    int       kind;
  } plan_t;

  task automatic random_streams(int contexts, int stream_bytes);
    plan_t  order [$];
    plan_t  cuts [$];
    plan_t  queues [int][$];
    bytes_t data;
    int     piece_of [int];
    int     sent [$];
    int     base;
    int     position;
    int     length;
    int     k;
    int     frontier;

    for (int c = 0; c < contexts; c++) begin
      base = 100000 * (c + 1);
      data = dots(stream_bytes);
      for (int p = 8 + $urandom % 20; p + 4 < stream_bytes; p += 20 + $urandom % 90) begin
        data = place(data, p, "ABCD");
      end

      // cut the stream into segments
      cuts.delete();
      position = 0;
      while (position < stream_bytes) begin
        length = ($urandom % 3 == 0) ? 1 + $urandom % 40 : 64 + $urandom % 200;
        if (position + length > stream_bytes) length = stream_bytes - position;
        cuts.push_back('{ctx: 200 + c, start: position, length: length, kind: IN_ORDER});
        position += length;
      end

      // matches across most joints
      foreach (cuts[n]) begin
        if (n != 0 && $urandom % 4 != 0 && cuts[n].start >= 3) begin
          data = place(data, cuts[n].start - 1 - $urandom % 3, "ABCD");
        end
      end

      // choose pieces: segments of 64 bytes or more, not the first, sent early
      sent.delete();
      foreach (cuts[n]) sent.push_back(0);
      order.delete();
      cuts[0].kind = OPEN;
      order.push_back(cuts[0]);
      sent[0] = 1;
      frontier = 1;
      while (frontier < cuts.size()) begin
        // maybe send a piece ahead of a gap
        k = frontier + 1 + $urandom % 4;
        if ($urandom % 2 == 0 && k < cuts.size() && !sent[k] && cuts[k].length >= 64) begin
          plan_t piece = cuts[k];
          piece.kind = PIECE;
          order.push_back(piece);
          sent[k] = 1;
        end else begin
          plan_t filler = cuts[frontier];
          filler.kind = IN_ORDER;
          order.push_back(filler);
          sent[frontier] = 1;
          frontier++;
          while (frontier < cuts.size() && sent[frontier]) frontier++;
        end
      end

      // the last in-order segment sent closes the stream
      for (int n = order.size() - 1; n >= 0; n--) begin
        if (order[n].kind == IN_ORDER) begin
          order[n].kind = CLOSE;
          break;
        end
      end

      // expected events
      for (int p = 0; p + 3 < stream_bytes; p++) begin
        if (data[p] == "A" && data[p+1] == "B" && data[p+2] == "C" && data[p+3] == "D") begin
          int kind = 0;
          foreach (order[n]) begin
            if (order[n].kind == PIECE && p + 3 >= order[n].start && p + 3 < order[n].start + order[n].length
                && p < order[n].start) kind = 1;
          end
          expected.push_back(event_word(kind, 5, 200 + c, base + p + 3));
        end
      end
      foreach (order[n]) begin
        if (order[n].kind == PIECE) expected_boundaries.push_back(base + order[n].start);
      end

      // segments with their payloads, kept per context
      foreach (order[n]) begin
        plan_t segment_plan = order[n];
        segment_plan.start = base + order[n].start;
        queues[c].push_back(segment_plan);
        for (int b = 0; b < order[n].length; b++) begin
          random_bytes[200 + c][base + order[n].start + b] = data[order[n].start + b];
        end
      end
    end

    begin
      int boundary_matches = 0;
      foreach (expected[n]) if (expected[n][63:62] == 2'd1) boundary_matches++;
      $display("RANDOM %0d contexts, %0d pieces, %0d matches of which %0d cross a piece's left end",
               contexts, expected_boundaries.size(), expected.size(), boundary_matches);
    end

    // beats of up to 14 segments in turn, one segment per context open at a time
    begin
      int active [$];
      int beat_index [int];
      int live;
      live = 0;
      foreach (queues[c]) if (queues[c].size() != 0) live++;
      while (live != 0) begin
        for (int c = 0; c < contexts; c++) begin
          if (queues[c].size() != 0) begin
            plan_t head = queues[c][0];
            int count = (head.length + 15) / 16;
            int n = beat_index.exists(c) ? beat_index[c] : 0;
            beat_t b;
            b.data = '0;
            for (int x = 0; x < 16 && 16 * n + x < head.length; x++) begin
              b.data[8*x +: 8] = random_bytes[head.ctx][head.start + 16 * n + x];
            end
            b.side = side_word(head.ctx, head.start, head.length, head.kind, n == 0, n == count - 1);
            source.push_back(b);
            if (n == count - 1) begin
              queues[c].pop_front();
              beat_index[c] = 0;
              if (queues[c].size() == 0) live--;
            end else begin
              beat_index[c] = n + 1;
            end
          end
        end
      end
    end
  endtask

  logic [7:0] random_bytes [int][int];

  // RESCAN QUEUE PLACES
  // A push into a full rescan queue is lost, and a place count above the
  // queue depth means that such a push can come.
  bit full_push_seen = 1'b0;
  bit place_count_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst && tracker.queue_push && tracker.queue_full && !full_push_seen) begin
      $display("ERROR a rescan job was pushed into a full queue");
      full_push_seen = 1'b1;
      errors++;
    end
    if (!rst && dispatcher.reserved > 7'd32 && !place_count_seen) begin
      $display("ERROR the dispatcher counts %0d rescan-queue places", dispatcher.reserved);
      place_count_seen = 1'b1;
      errors++;
    end
  end

  task automatic dotted(int ctx, int start, int length);
    for (int b = 0; b < length; b++) begin
      random_bytes[ctx][start + b] = ".";
    end
  endtask

  // ABCD across a joint, AB left of it and CD right of it
  task automatic crossing(int ctx, int joint);
    random_bytes[ctx][joint - 2] = "A";
    random_bytes[ctx][joint - 1] = "B";
    random_bytes[ctx][joint] = "C";
    random_bytes[ctx][joint + 1] = "D";
  endtask

  // Beats first to first + count - 1 of a segment
  task automatic segment_beats(int ctx, int start, int length, int kind, int first, int count);
    int total = (length + 15) / 16;
    beat_t b;
    for (int n = first; n < first + count && n < total; n++) begin
      b.data = '0;
      for (int x = 0; x < 16 && 16 * n + x < length; x++) begin
        b.data[8*x +: 8] = random_bytes[ctx][start + 16 * n + x];
      end
      b.side = side_word(ctx, start, length, kind, n == 0, n == total - 1);
      source.push_back(b);
    end
  endtask

  function automatic int count_events(logic [63:0] word);
    int found = 0;
    foreach (received[k]) if (received[k] == word) found++;
    return found;
  endfunction

  // DEFERRED JOINTS
  // Fourteen streams of an open segment and eight stored pieces with 64-byte
  // gaps between them. Seven waves of pieces then fill the gaps in a random
  // order, so that most of them close two joints at once, and the in-order
  // data passes the whole run. Every joint must give its boundary match or
  // one not-inspected event.
  task automatic deferred_joints(int first_ctx);
    int base = 3000000;
    int gaps [int][$];
    int swap;
    int matched = 0;
    int reported = 0;
    int counted = 0;

    for (int c = first_ctx; c < first_ctx + 14; c++) begin
      dotted(c, base, 1124);
      for (int joint = 100; joint <= 1060; joint += 64) begin
        crossing(c, base + joint);
      end
    end

    for (int n = 0; n < 4; n++) begin
      for (int c = first_ctx; c < first_ctx + 14; c++) segment_beats(c, base, 50, OPEN, n, 1);
    end
    for (int j = 0; j < 8; j++) begin
      for (int n = 0; n < 4; n++) begin
        for (int c = first_ctx; c < first_ctx + 14; c++) segment_beats(c, base + 100 + 128 * j, 64, PIECE, n, 1);
      end
    end
    wait_quiet(40000);

    for (int c = first_ctx; c < first_ctx + 14; c++) begin
      for (int w = 0; w < 7; w++) gaps[c].push_back(w);
      for (int w = 6; w > 0; w--) begin
        int k = $urandom % (w + 1);
        swap = gaps[c][w];
        gaps[c][w] = gaps[c][k];
        gaps[c][k] = swap;
      end
    end
    for (int w = 0; w < 7; w++) begin
      for (int n = 0; n < 4; n++) begin
        for (int c = first_ctx; c < first_ctx + 14; c++) segment_beats(c, base + 164 + 128 * gaps[c][w], 64, PIECE, n, 1);
      end
    end
    wait_quiet(100000);

    for (int n = 0; n < 4; n++) begin
      for (int c = first_ctx; c < first_ctx + 14; c++) segment_beats(c, base + 50, 50, IN_ORDER, n, 1);
    end
    for (int n = 0; n < 4; n++) begin
      for (int c = first_ctx; c < first_ctx + 14; c++) segment_beats(c, base + 1060, 64, CLOSE, n, 1);
    end
    wait_quiet(100000);

    for (int c = first_ctx; c < first_ctx + 14; c++) begin
      for (int joint = 100; joint < 1060; joint += 64) begin
        int late = count_events(event_word(1, 5, c, base + joint + 1));
        int lost = count_events(event_word(2, 0, c, base + joint));
        if (late + lost != 1) begin
          $display("ERROR deferred joints: joint %0d of context %0d gave %0d boundary matches and %0d not-inspected events",
                   joint, c, late, lost);
          errors++;
        end
        matched += late;
        reported += lost;
      end
      if (count_events(event_word(0, 5, c, base + 1061)) != 1) begin
        $display("ERROR deferred joints: context %0d lost its match at the close", c);
        errors++;
      end
      counted++;
    end
    if (received.size() != matched + reported + counted) begin
      $display("ERROR deferred joints: %0d events received, %0d expected", received.size(), matched + reported + counted);
      errors++;
    end
    $display("CHECKED deferred joints: %0d boundary matches, %0d not inspected", matched, reported);
    received.delete();
    seen_boundaries.delete();
  endtask

  // QUIESCE WITH EVERY SLOT OPEN
  // Open segments of other streams hold 13 or 12 slots, and a stream whose
  // in-order data has reached a piece leaves two beats of its next segment in
  // one more. The input is then closed. With every slot open the piece's
  // boundary job is reported as not inspected and dropped, and with one slot
  // free it runs.
  task automatic quiesce_slots_open(int first_ctx, int others);
    int  base = 5000000;
    int  ctx = first_ctx + others;
    bit  dropped = (others == 13);

    for (int c = first_ctx; c < ctx; c++) dotted(c, base, 2000);
    dotted(ctx, base, 1200);
    crossing(ctx, base + 100);
    crossing(ctx, base + 200);

    for (int n = 0; n < 3; n++) begin
      for (int c = first_ctx; c < ctx; c++) segment_beats(c, base, 2000, OPEN, n, 1);
    end
    segment_beats(ctx, base, 30, OPEN, 0, 2);
    segment_beats(ctx, base + 100, 100, PIECE, 0, 7);
    segment_beats(ctx, base + 30, 70, IN_ORDER, 0, 5);
    segment_beats(ctx, base + 200, 1000, IN_ORDER, 0, 2);
    while (source.size() != 0 || !dispatcher_idle) @(posedge clk);
    input_hold <= 1'b1;

    repeat (3000) @(posedge clk);
    if (!(tracker_idle && dispatcher_idle && rescan_entries == 0)) begin
      $display("ERROR %0d slots open: the tracker is not idle 3000 cycles after the input closed", others + 1);
      errors++;
    end
    if (dispatched_places() != others + 1) begin
      $display("ERROR %0d slots open: %0d rescan-queue places held", others + 1, dispatched_places());
      errors++;
    end
    if (nodes_used != 0) begin
      $display("ERROR %0d slots open: %0d nodes held while the input is closed", others + 1, nodes_used);
      errors++;
    end
    if (count_events(event_word(dropped ? 2 : 1, dropped ? 0 : 5, ctx, base + (dropped ? 100 : 101))) != 1) begin
      $display("ERROR %0d slots open: the piece's left end is not %s before the input opens", others + 1,
               dropped ? "reported" : "scanned");
      errors++;
    end

    input_hold <= 1'b0;
    for (int n = 3; n < 125; n++) begin
      for (int c = first_ctx; c < ctx; c++) segment_beats(c, base, 2000, OPEN, n, 1);
      segment_beats(ctx, base + 200, 1000, IN_ORDER, n - 1, 1);
    end
    wait_quiet(100000);

    if (dropped) begin
      expected.push_back(event_word(2, 0, ctx, base + 100));
    end else begin
      expected.push_back(event_word(1, 5, ctx, base + 101));
      expected_boundaries.push_back(base + 100);
    end
    expected.push_back(event_word(0, 5, ctx, base + 201));
    if (dispatched_places() != 0) begin
      $display("ERROR %0d slots open: %0d rescan-queue places held after every segment ended", others + 1, dispatched_places());
      errors++;
    end
  endtask

  function automatic int dispatched_places();
    return int'(dispatcher.reserved);
  endfunction

  // RESCAN RATE
  // Fourteen streams of an open segment and then pairs of a piece and the
  // filler on its left, one boundary closing per 512 bytes, beats in turn.
  task automatic rescan_rate(int pairs, int window);
    plan_t  lanes [int][$];
    int     beat_of [int];
    longint bytes = 0;
    int     cycles = 0;
    for (int c = 0; c < 14; c++) begin
      lanes[c].push_back('{ctx: 120 + c, start: 0, length: 256, kind: OPEN});
      for (int p = 0; p < pairs; p++) begin
        lanes[c].push_back('{ctx: 120 + c, start: 256 + 512 * p + 256, length: 256, kind: PIECE});
        lanes[c].push_back('{ctx: 120 + c, start: 256 + 512 * p, length: 256, kind: IN_ORDER});
      end
      lanes[c].push_back('{ctx: 120 + c, start: 256 + 512 * pairs, length: 256, kind: CLOSE});
    end
    fork
      begin
        int live = 14;
        while (live != 0) begin
          for (int c = 0; c < 14; c++) begin
            if (lanes[c].size() != 0) begin
              plan_t head = lanes[c][0];
              int n = beat_of.exists(c) ? beat_of[c] : 0;
              beat_t b;
              b.data = {16{8'h2e}};
              b.side = side_word(head.ctx, 70000 + head.start, head.length, head.kind, n == 0, n == 15);
              source.push_back(b);
              if (n == 15) begin
                lanes[c].pop_front();
                beat_of[c] = 0;
                if (lanes[c].size() == 0) live--;
              end else begin
                beat_of[c] = n + 1;
              end
            end
          end
        end
      end
      begin
        repeat (3000) @(posedge clk);
        while (cycles < window) begin
          @(posedge clk);
          cycles++;
          if (seg_valid && seg_ready) bytes += 16;
        end
        $display("RATE one boundary per 512 bytes %0.3f bytes per cycle over %0d cycles", real'(bytes) / cycles, cycles);
      end
    join
  endtask

  // IN-ORDER RATE
  // Fourteen streams of in-order segments, one beat of each open segment in
  // turn, the next segment of a stream in the turn after the last beat of the
  // one before. Bytes are counted at the input.
  task automatic in_order_rate(int segments, int segment_bytes, int window);
    int   beat_of [int];
    int   segment_of [int];
    longint bytes = 0;
    int   cycles = 0;
    int   sent_bytes;
    fork
      begin
        for (int turn = 0; turn < segments * ((segment_bytes + 15) / 16); turn++) begin
          for (int c = 0; c < 14; c++) begin
            int n = beat_of.exists(c) ? beat_of[c] : 0;
            int k = segment_of.exists(c) ? segment_of[c] : 0;
            int count = (segment_bytes + 15) / 16;
            beat_t b;
            b.data = {16{8'h2e}};
            b.side = side_word(100 + c, 50000 + k * segment_bytes, segment_bytes,
                               k == 0 ? OPEN : (k == segments - 1 ? CLOSE : IN_ORDER), n == 0, n == count - 1);
            source.push_back(b);
            if (n == count - 1) begin
              beat_of[c] = 0;
              segment_of[c] = k + 1;
            end else begin
              beat_of[c] = n + 1;
            end
          end
        end
      end
      begin
        repeat (3000) @(posedge clk);
        while (cycles < window) begin
          @(posedge clk);
          cycles++;
          if (seg_valid && seg_ready) bytes += 16;
        end
        $display("RATE in order %0.3f bytes per cycle over %0d cycles", real'(bytes) / cycles, cycles);
      end
    join
  endtask

  // MAIN
  initial begin
    if ($test$plusargs("gaps")) begin
      ready_gaps = 1'b1;
    end
    if ($test$plusargs("break")) begin
      break_starts = 1'b1;
    end
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    while (initializing) @(posedge clk);

    if ($test$plusargs("rate")) begin
      in_order_rate(12, 1024, 20000);
      $finish;
    end
    if ($test$plusargs("rescan_rate")) begin
      rescan_rate(40, 20000);
      $finish;
    end

    in_order_stream();
    wait_quiet(20000);
    check_events("in order");

    piece_and_filler();
    wait_quiet(20000);
    check_events("piece and filler");

    adjacent_pieces();
    wait_quiet(20000);
    check_events("adjacent pieces and short filler");

    close_with_open_pieces();
    wait_quiet(20000);
    check_events("close with an open boundary");

    degraded_context();
    wait_quiet(20000);
    check_events("context without a stream");

    rule_breaking();
    wait_quiet(20000);
    check_events("rule-breaking beats");

    in_order_chain();
    wait_quiet(20000);
    check_events("in-order chain");

    close_before_piece_end();
    wait_quiet(20000);
    check_events("close before the piece ends");

    node_pool_exhausted();
    wait_quiet(60000);
    check_events("node pool exhausted");

    sweep_with_stored_piece();
    wait_quiet(20000);
    @(posedge clk);
    sweep_request <= 1'b1;
    @(posedge clk);
    sweep_request <= 1'b0;
    @(posedge clk);
    while (initializing) @(posedge clk);
    after_sweep();
    wait_quiet(20000);
    check_events("sweep with a stored piece");

    deferred_joints(140);
    if (nodes_used != 0 || dispatched_places() != 0) begin
      $display("ERROR deferred joints: %0d nodes and %0d rescan-queue places still held", nodes_used, dispatched_places());
      errors++;
    end

    quiesce_slots_open(160, 13);
    check_events("quiesce with every slot open");

    quiesce_slots_open(180, 12);
    check_events("quiesce with one slot free");

    random_streams(12, 3000);
    wait_quiet(200000);
    check_events("random streams");

    if (nodes_used != 0) begin
      $display("ERROR %0d nodes still held after every stream closed", nodes_used);
      errors++;
    end
    if (open_segments != 0) begin
      $display("ERROR %0d segments still open", open_segments);
      errors++;
    end
    if (dispatched_places() != 0) begin
      $display("ERROR %0d rescan-queue places still held", dispatched_places());
      errors++;
    end

    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("ERROR watchdog");
    $display("UNIT FAIL (watchdog)");
    $finish;
  end

endmodule
