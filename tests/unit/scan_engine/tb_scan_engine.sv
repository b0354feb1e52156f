// Unit testbench of the scan engine against a software scan of the same tables.
`timescale 1ns / 1ps

module tb_scan_engine;

  localparam int ENGINE_ID = 5;
  localparam int SLOT_BEATS = 6;
  localparam int STATE_COUNT = 512;

  // CLOCK AND DUT
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic         feed_valid = 0;
  logic [3:0]   feed_slot = 0;
  logic [127:0] feed_data = 0;
  logic [4:0]   feed_count = 0;
  logic         feed_first = 0;
  logic         feed_last = 0;
  logic [7:0]   feed_ctx = 0;
  logic [31:0]  feed_seq = 0;
  logic         feed_rescan = 0;
  logic [31:0]  feed_boundary = 0;
  logic [1:0]   beat_credit;
  logic [1:0]   job_credit;
  logic         start_valid = 0;
  logic [3:0]   start_slot = 0;
  logic [8:0]   start_state = 0;
  logic         start_head_write = 0;
  logic         start_tail_write = 0;
  logic [7:0]   start_node = 0;
  logic         start_continue = 0;
  logic         end_valid;
  logic         end_ready = 0;
  logic [3:0]   end_slot;
  logic [7:0]   end_ctx;
  logic [8:0]   end_state;
  logic [31:0]  end_seq;
  logic         end_rescan;
  logic         win_valid;
  logic         win_ready = 0;
  logic [7:0]   win_node;
  logic [1:0]   win_part;
  logic [127:0] win_data;
  logic         ev_valid;
  logic         ev_ready = 0;
  logic [1:0]   ev_type;
  logic [5:0]   ev_rule;
  logic [7:0]   ev_ctx;
  logic [31:0]  ev_seq;
  logic         ev_rescan;
  logic [31:0]  ev_boundary;
  logic [4:0]   ev_rule_len;
  logic         tbl_valid = 0;
  logic [2:0]   tbl_sel = 0;
  logic [7:0]   tbl_row = 0;
  logic [127:0] tbl_data = 0;
  logic         idle;
  logic [4:0]   bist_fail;
  logic [39:0]  bist_fail_addr;
  logic         bist_mode = 0;
  logic         bist_ce = 0;
  logic         bist_we = 0;
  logic [7:0]   bist_addr = 0;
  logic [4:0]   bist_data = 0;
  logic         bist_check = 0;
  logic         bist_expect = 0;
  logic         bist_clear = 1;

  scan_engine #(
    .ENGINE_ID  (ENGINE_ID),
    .SLOT_BEATS (SLOT_BEATS)
  ) dut (
    .clk (clk), .rst (rst), .test_enable (1'b0),
    .feed_valid (feed_valid), .feed_slot (feed_slot), .feed_data (feed_data), .feed_count (feed_count),
    .feed_first (feed_first), .feed_last (feed_last), .feed_ctx (feed_ctx), .feed_seq (feed_seq),
    .feed_rescan (feed_rescan), .feed_boundary (feed_boundary),
    .beat_credit (beat_credit), .job_credit (job_credit),
    .start_valid (start_valid), .start_slot (start_slot), .start_state (start_state),
    .start_head_write (start_head_write), .start_tail_write (start_tail_write), .start_node (start_node),
    .start_continue (start_continue),
    .end_valid (end_valid), .end_ready (end_ready), .end_slot (end_slot), .end_ctx (end_ctx),
    .end_state (end_state), .end_seq (end_seq), .end_rescan (end_rescan),
    .win_valid (win_valid), .win_ready (win_ready), .win_node (win_node), .win_part (win_part), .win_data (win_data),
    .ev_valid (ev_valid), .ev_ready (ev_ready), .ev_type (ev_type), .ev_rule (ev_rule), .ev_ctx (ev_ctx),
    .ev_seq (ev_seq), .ev_rescan (ev_rescan), .ev_boundary (ev_boundary), .ev_rule_len (ev_rule_len),
    .tbl_valid (tbl_valid), .tbl_sel (tbl_sel), .tbl_row (tbl_row), .tbl_data (tbl_data),
    .idle (idle),
    .bist_mode (bist_mode), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr), .bist_data (bist_data),
    .bist_check (bist_check), .bist_expect (bist_expect), .bist_clear (bist_clear),
    .bist_fail (bist_fail), .bist_fail_addr (bist_fail_addr)
  );

  // CHECK COUNTS
  int errors = 0;
  int checked_events = 0;
  int checked_boundary_events = 0;
  int report_waits = 0;
  int most_jobs_queued = 0;
  int checked_ends = 0;
  int checked_windows = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR at %0t: %s", $time, message);
  endfunction

  // DFA TABLES
  // Patterns over the letters a to o, one class per letter, class 0 for every other byte.
  string patterns [5] = '{"abc", "bcd", "hijklmno", "aa", "oh"};
  int    pattern_rule [5] = '{3, 17, 40, 5, 63};
  string prefixes [$];
  int    prefix_id [$];
  int    next_state [STATE_COUNT][16];
  bit    entry_match [STATE_COUNT][16];
  int    entry_rule [STATE_COUNT][16];
  int    rule_length_minus_one [64];

  function automatic int byte_class(byte unsigned value);
    if (value >= "a" && value <= "o") return value - "a" + 1;
    return 0;
  endfunction

  function automatic int find_prefix(string text);
    foreach (prefixes[i]) if (prefixes[i] == text) return i;
    return -1;
  endfunction

  function automatic bit ends_with(string text, string tail);
    if (tail.len() > text.len()) return 0;
    return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  function automatic void build_dfa();
    prefixes.push_back("");
    foreach (patterns[p]) begin
      for (int n = 1; n <= patterns[p].len(); n++) begin
        string head = patterns[p].substr(0, n - 1);
        if (find_prefix(head) < 0) prefixes.push_back(head);
      end
    end

    // Spread the state numbers over rows and banks.
    foreach (prefixes[i]) prefix_id.push_back(i == 0 ? 0 : (i * 37 + 100) % STATE_COUNT);

    for (int s = 0; s < STATE_COUNT; s++) begin
      for (int c = 0; c < 16; c++) begin
        next_state[s][c] = 0;
        entry_match[s][c] = 0;
        entry_rule[s][c] = 0;
      end
    end

    foreach (prefixes[i]) begin
      for (int c = 0; c < 16; c++) begin
        string text = $sformatf("%s%c", prefixes[i], (c == 0) ? 8'h23 : 8'("a" + c - 1));
        int best_rule = 64;
        int target = 0;
        for (int cut = 0; cut < text.len(); cut++) begin
          int found = find_prefix(text.substr(cut, text.len() - 1));
          if (found >= 0) begin
            target = found;
            break;
          end
        end
        foreach (patterns[p]) begin
          if (ends_with(text, patterns[p]) && pattern_rule[p] < best_rule) best_rule = pattern_rule[p];
        end
        next_state[prefix_id[i]][c] = prefix_id[target];
        entry_match[prefix_id[i]][c] = (best_rule < 64);
        entry_rule[prefix_id[i]][c] = (best_rule < 64) ? best_rule : (c * 3 + i) % 64;
      end
    end

    for (int r = 0; r < 64; r++) rule_length_minus_one[r] = (r * 7) % 32;
    foreach (patterns[p]) rule_length_minus_one[pattern_rule[p]] = patterns[p].len() - 1;
  endfunction

  function automatic logic [15:0] entry_word(int state, int class_index);
    return {9'(next_state[state][class_index]), entry_match[state][class_index], 6'(entry_rule[state][class_index])};
  endfunction

  task automatic write_table(int select, int row, logic [127:0] data);
    @(negedge clk);
    tbl_valid = 1;
    tbl_sel = 3'(select);
    tbl_row = 8'(row);
    tbl_data = data;
    @(negedge clk);
    tbl_valid = 0;
  endtask

  task automatic load_tables(bit corrupt);
    for (int r = 0; r < 64; r++) begin
      logic [127:0] word = 0;
      for (int i = 0; i < 4; i++) word[4*i +: 4] = 4'(byte_class(byte'(4 * r + i)));
      word[20:16] = 5'(rule_length_minus_one[r]);
      write_table(0, r, word);
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int row = 0; row < 256; row++) begin
        logic [127:0] word = 0;
        int state = row * 2 + bank / 2;
        for (int k = 0; k < 8; k++) word[16*k +: 16] = entry_word(state, (bank % 2) * 8 + k);
        // The bad-input run flips the match bit of one live entry in the hardware copy only.
        if (corrupt && state == prefix_id[1] && bank % 2 == 0) word[16*2 + 6] = ~word[16*2 + 6];
        write_table(bank + 1, row, word);
      end
    end
  endtask

  // JOBS
  class Job;
    int            slot;
    byte unsigned  bytes [$];
    int unsigned   seq;
    int            ctx;
    bit            rescan;
    int unsigned   boundary;
    int            start;
    bit            head_write;
    bit            tail_write;
    int            node;
    int            index;
    bit            open_ended;  // last beat sent without its last flag
    bit            resume;      // continue start: go on from the slot's previous job
  endclass

  class Event;
    int          rule;
    int          ctx;
    int unsigned seq;
    bit          rescan;
    int unsigned boundary;
    int          length;
  endclass

  class Beat;
    logic [127:0] data;
    int           count;
    bit           first;
    bit           last;
    int           ctx;
    int unsigned  seq;
    bit           rescan;
    int unsigned  boundary;
    int           job_index;
  endclass

  Beat  beat_queue [2][$];
  Job   start_queue [2][$];
  Job   report_queue [2][$];
  Event event_queue [2][$];
  int   beat_credits [2];
  int   job_credits [2];
  int   job_credit_limit = 3;
  int   starts_open [2];     // start messages sent whose job has not reported its end
  int   dispatched [2];
  int   submitted [2];
  int   slot_state_after [2];  // state the slot's last submitted job ends in
  int   job_number = 0;
  int   pending_windows [$];
  int   report_owner = -1;
  Job   report_job;

  function automatic int random_state();
    return prefix_id[$urandom_range(prefix_id.size() - 1)];
  endfunction

  function automatic Job make_job(int slot, int length, bit rescan);
    Job job = new();
    string alphabet = "abcdhijklmnoaabcoh";
    job.slot = slot;
    for (int i = 0; i < length; i++) begin
      if ($urandom_range(9) == 0) job.bytes.push_back(byte'($urandom_range(255)));
      else job.bytes.push_back(alphabet[$urandom_range(alphabet.len() - 1)]);
    end
    // Some jobs wrap the sequence number; boundaries sit at byte 32 or byte 0 of a job.
    job.seq = ($urandom_range(7) == 0) ? 32'hffff_ffe0 + $urandom_range(63) : $urandom();
    job.ctx = ($urandom_range(127) << 1) | slot;
    job.rescan = rescan;
    job.boundary = job.seq + ($urandom_range(1) ? 32 : 0);
    job.start = random_state();
    job.head_write = $urandom_range(1);
    job.tail_write = $urandom_range(1);
    job.node = job_number % 256;
    job_number++;
    return job;
  endfunction

  function automatic void expect_job(Job job);
    int state = job.start;
    foreach (job.bytes[i]) begin
      int c = byte_class(job.bytes[i]);
      // A boundary job keeps a match only if it ends at or right of the boundary and starts
      // left of it.
      int distance = int'(job.seq + i - job.boundary);
      bit crosses = (distance >= 0) && (distance < rule_length_minus_one[entry_rule[state][c]]);
      if (entry_match[state][c] && (!job.rescan || crosses)) begin
        Event e = new();
        e.rule = entry_rule[state][c];
        e.ctx = job.ctx;
        e.seq = job.seq + i;
        e.rescan = job.rescan;
        e.boundary = job.boundary;
        e.length = job.rescan ? rule_length_minus_one[e.rule] : 0;
        event_queue[job.slot].push_back(e);
      end
      state = next_state[state][c];
    end
  endfunction

  function automatic int final_state(Job job);
    int state = job.start;
    foreach (job.bytes[i]) state = next_state[state][byte_class(job.bytes[i])];
    return state;
  endfunction

  function automatic logic [255:0] head_window(Job job);
    logic [255:0] window = 0;
    for (int i = 0; i < 32 && i < job.bytes.size(); i++) window[8*i +: 8] = job.bytes[i];
    return window;
  endfunction

  function automatic logic [255:0] tail_window(Job job);
    logic [255:0] window = 0;
    int length = job.bytes.size();
    for (int i = 0; i < 32 && i < length; i++) window[8*(31 - i) +: 8] = job.bytes[length - 1 - i];
    return window;
  endfunction

  // Bytes outside a job shorter than 32 are not checked.
  function automatic logic [255:0] head_mask(Job job);
    logic [255:0] mask = 0;
    for (int i = 0; i < 32 && i < job.bytes.size(); i++) mask[8*i +: 8] = 8'hff;
    return mask;
  endfunction

  function automatic logic [255:0] tail_mask(Job job);
    logic [255:0] mask = 0;
    for (int i = 0; i < 32 && i < job.bytes.size(); i++) mask[8*(31 - i) +: 8] = 8'hff;
    return mask;
  endfunction

  // Beats of a job after the first carry unrelated job fields, which the engine must ignore.
  function automatic void submit(Job job);
    int length = job.bytes.size();
    job.index = submitted[job.slot]++;
    if (job.resume) job.start = slot_state_after[job.slot];
    slot_state_after[job.slot] = final_state(job);
    for (int offset = 0; offset < length; offset += 16) begin
      Beat beat = new();
      beat.data = 0;
      beat.count = (length - offset > 16) ? 16 : length - offset;
      for (int i = 0; i < beat.count; i++) beat.data[8*i +: 8] = job.bytes[offset + i];
      beat.first = (offset == 0);
      beat.last = (offset + 16 >= length) && !job.open_ended;
      beat.ctx = beat.first ? job.ctx : $urandom_range(255);
      beat.seq = beat.first ? job.seq : $urandom();
      beat.rescan = beat.first ? job.rescan : $urandom_range(1);
      beat.boundary = beat.first ? job.boundary : $urandom();
      beat.job_index = job.index;
      beat_queue[job.slot].push_back(beat);
    end
    start_queue[job.slot].push_back(job);
    report_queue[job.slot].push_back(job);
    expect_job(job);
  endfunction

  // DRIVERS AND MONITORS
  int  ready_percent = 100;
  int  event_ready_percent = 100;
  int  start_delay_percent = 0;
  bit  foreign_traffic = 1;
  int  cycle = 0;
  int  issue_count [2];
  int  last_issue [2];
  int  first_issue [2];
  int  issue_cycles [$];

  function automatic void reset_bench();
    for (int s = 0; s < 2; s++) begin
      beat_queue[s].delete();
      start_queue[s].delete();
      report_queue[s].delete();
      event_queue[s].delete();
      beat_credits[s] = SLOT_BEATS;
      job_credits[s] = job_credit_limit;
      starts_open[s] = 0;
      dispatched[s] = 0;
      submitted[s] = 0;
      slot_state_after[s] = 0;
    end
    pending_windows.delete();
    report_owner = -1;
  endfunction

  always @(negedge clk) begin
    cycle++;

    // credits come back one cycle after a pop
    for (int s = 0; s < 2; s++) begin
      if (!rst && beat_credit[s]) beat_credits[s]++;
      if (!rst && job_credit[s]) job_credits[s]++;
      if (job_credits[s] > job_credit_limit) fail($sformatf("slot %0d returned more job credits than it holds", s));
      // A job is dispatched when it takes a job credit; its beats and its start message then
      // go out in either order.
      if (!rst && job_credits[s] > 0 && dispatched[s] < submitted[s]) begin
        job_credits[s]--;
        dispatched[s]++;
      end
      if (beat_credits[s] > SLOT_BEATS) fail($sformatf("slot %0d returned more beat credits than it holds", s));
    end

    // throughput probes
    if (!rst && dut.issue_byte) begin
      int s;
      s = dut.phase;
      if (issue_count[s] == 0) first_issue[s] = cycle;
      issue_count[s]++;
      last_issue[s] = cycle;
      issue_cycles.push_back(cycle);
    end
    if (!rst && dut.event_push && dut.event_fifo.full) fail("event pushed into a full queue");
    // a slot holds its last byte because the other slot's job holds the window registers
    if (!rst && dut.window_reserved && dut.window_slot == 0 && dut.slot_storage[1].at_job_end && dut.slot_storage[1].job_windows && !dut.beat_empty[1]) report_waits++;
    if (!rst && dut.window_reserved && dut.window_slot == 1 && dut.slot_storage[0].at_job_end && dut.slot_storage[0].job_windows && !dut.beat_empty[0]) report_waits++;
    if (dut.slot_storage[0].job_fifo.fill > most_jobs_queued) most_jobs_queued = dut.slot_storage[0].job_fifo.fill;
    if (dut.slot_storage[1].job_fifo.fill > most_jobs_queued) most_jobs_queued = dut.slot_storage[1].job_fifo.fill;

    // four-state runs only: no control output is unknown once reset has been applied
    if (!rst && $isunknown({ev_valid, win_valid, end_valid, idle, beat_credit, job_credit}))
      fail("unknown control output");
    if (!rst && ev_valid && $isunknown({ev_type, ev_rule, ev_ctx, ev_seq, ev_rescan}))
      fail("unknown event field");
    if (!rst && end_valid && $isunknown({end_slot, end_ctx, end_state, end_seq, end_rescan}))
      fail("unknown end report field");
    if (!rst && win_valid && $isunknown({win_node, win_part}))
      fail("unknown window write field");

    // output readies
    win_ready = ($urandom_range(99) < ready_percent);
    end_ready = ($urandom_range(99) < ready_percent);
    ev_ready = ($urandom_range(99) < event_ready_percent);

    if (!rst && ev_valid && ev_ready) check_event();
    if (!rst && win_valid && win_ready) check_window();
    if (!rst && end_valid && end_ready) check_end();

    // feed bus
    feed_valid = 0;
    begin
      int first_choice;
      first_choice = $urandom_range(1);
      for (int k = 0; k < 2; k++) begin
        int s;
        bit can_send;
        s = first_choice ^ k;
        can_send = 0;
        if (!rst && !feed_valid && beat_queue[s].size() > 0 && beat_credits[s] > 0) begin
          Beat waiting;
          waiting = beat_queue[s][0];
          can_send = waiting.job_index < dispatched[s];
        end
        if (can_send) begin
          Beat beat;
          beat = beat_queue[s].pop_front();
          feed_valid = 1;
          feed_slot = 4'(ENGINE_ID * 2 + s);
          feed_data = beat.data;
          feed_count = 5'(beat.count);
          feed_first = beat.first;
          feed_last = beat.last;
          feed_ctx = 8'(beat.ctx);
          feed_seq = beat.seq;
          feed_rescan = beat.rescan;
          feed_boundary = beat.boundary;
          beat_credits[s]--;
        end
      end
      // Beats for the neighbouring engine share the bus and must be ignored.
      if (!feed_valid && foreign_traffic && $urandom_range(3) == 0) begin
        feed_valid = 1;
        feed_slot = 4'((ENGINE_ID ^ 1) * 2 + $urandom_range(1));
        feed_data = {4{$urandom()}};
        feed_count = 5'($urandom_range(1, 16));
        feed_first = 1;
        feed_last = 1;
      end
    end

    // start bus
    start_valid = 0;
    begin
      int first_choice;
      first_choice = $urandom_range(1);
      for (int k = 0; k < 2; k++) begin
        int s;
        bit can_send;
        s = first_choice ^ k;
        can_send = 0;
        // As the gap tracker does, a slot gets a start message only while at most one of its
        // earlier ones has no end report.
        if (!rst && !start_valid && start_queue[s].size() > 0 && starts_open[s] < 2 &&
            $urandom_range(99) >= start_delay_percent) begin
          Job waiting;
          waiting = start_queue[s][0];
          can_send = waiting.index < dispatched[s];
        end
        if (can_send) begin
          Job job;
          job = start_queue[s].pop_front();
          starts_open[s]++;
          start_valid = 1;
          start_slot = 4'(ENGINE_ID * 2 + s);
          start_state = job.resume ? 9'($urandom_range(511)) : 9'(job.start);
          start_continue = job.resume;
          start_head_write = job.head_write;
          start_tail_write = job.tail_write;
          start_node = 8'(job.node);
        end
      end
      if (!start_valid && foreign_traffic && $urandom_range(3) == 0) begin
        start_valid = 1;
        start_slot = 4'((ENGINE_ID ^ 1) * 2 + $urandom_range(1));
        start_state = 9'($urandom_range(511));
        start_continue = $urandom_range(1);
      end
    end
  end

  function automatic void check_event();
    int s = ev_ctx[0];
    Event e;
    if (event_queue[s].size() == 0) begin
      fail($sformatf("unexpected event rule %0d ctx %0d seq %0h", ev_rule, ev_ctx, ev_seq));
      return;
    end
    e = event_queue[s].pop_front();
    // The engine filters boundary matches itself and passes values that keep them downstream.
    if (ev_type !== 2'd0 || ev_rule !== 6'(e.rule) || ev_ctx !== 8'(e.ctx) || ev_seq !== e.seq ||
        ev_rescan !== e.rescan || ev_boundary !== ev_seq || ev_rule_len !== 5'(e.rescan))
      fail($sformatf("event rule %0d ctx %0d seq %0h rescan %0d boundary %0h len %0d, expected %0d %0d %0h %0d %0h %0d",
                     ev_rule, ev_ctx, ev_seq, ev_rescan, ev_boundary, ev_rule_len,
                     e.rule, e.ctx, e.seq, e.rescan, e.boundary, e.length));
    checked_events++;
    if (e.rescan) checked_boundary_events++;
  endfunction

  function automatic void open_report(int s);
    report_owner = s;
    report_job = report_queue[s][0];
    pending_windows.delete();
    if (report_job.head_write) begin
      pending_windows.push_back(0);
      pending_windows.push_back(1);
    end
    if (report_job.tail_write) begin
      pending_windows.push_back(2);
      pending_windows.push_back(3);
    end
  endfunction

  function automatic void check_window();
    logic [511:0] expected;
    logic [511:0] mask;
    int part;
    if (report_owner < 0) begin
      for (int s = 0; s < 2; s++) begin
        if (report_owner < 0 && report_queue[s].size() > 0 && report_queue[s][0].node == win_node &&
            (report_queue[s][0].head_write || report_queue[s][0].tail_write))
          open_report(s);
      end
      if (report_owner < 0) begin
        fail($sformatf("window write for node %0d that no finished job names", win_node));
        return;
      end
    end
    if (pending_windows.size() == 0) begin
      fail("window write beyond the job's parts");
      return;
    end
    part = pending_windows.pop_front();
    expected = {tail_window(report_job), head_window(report_job)};
    mask = {tail_mask(report_job), head_mask(report_job)};
    if (win_part !== 2'(part) || win_node !== 8'(report_job.node) ||
        (win_data & mask[128*part +: 128]) !== expected[128*part +: 128])
      fail($sformatf("window node %0d part %0d, expected node %0d part %0d (data %s)",
                     win_node, win_part, report_job.node, part, ((win_data & mask[128*part +: 128]) === expected[128*part +: 128]) ? "same" : "differs"));
    checked_windows++;
  endfunction

  function automatic void check_end();
    int s = end_slot[0];
    Job job;
    if (end_slot[3:1] !== 3'(ENGINE_ID)) fail($sformatf("end report names engine %0d", end_slot[3:1]));
    if (report_owner >= 0 && report_owner != s) fail("end report from a slot other than the one writing windows");
    if (report_owner >= 0 && pending_windows.size() != 0) fail("end report before every window part");
    if (report_queue[s].size() == 0) begin
      fail($sformatf("end report from slot %0d with no job", s));
      return;
    end
    job = report_queue[s].pop_front();
    starts_open[s]--;
    if (report_owner < 0 && (job.head_write || job.tail_write))
      fail($sformatf("end report of slot %0d without its window writes (node %0d, head %0d, tail %0d, %0d bytes)",
                     s, job.node, job.head_write, job.tail_write, job.bytes.size()));
    if (end_ctx !== 8'(job.ctx) || end_state !== 9'(final_state(job)) || end_seq !== job.seq + job.bytes.size() ||
        end_rescan !== job.rescan)
      fail($sformatf("end slot %0d ctx %0d state %0d seq %0h, expected ctx %0d state %0d seq %0h",
                     s, end_ctx, end_state, end_seq, job.ctx, final_state(job), job.seq + job.bytes.size()));
    report_owner = -1;
    checked_ends++;
  endfunction

  // BIST COLLARS
  // Solid zeros and ones through the BIST side of every mux, with stuck bits put into the
  // models between the writes and the reads.
  task automatic bist_pass(bit value, bit inject);
    @(negedge clk);
    bist_clear = 0;
    for (int a = 0; a < 256; a++) begin
      bist_ce = 1;
      bist_we = 1;
      bist_addr = 8'(a);
      bist_data = {5{value}};
      bist_check = 0;
      @(negedge clk);
    end
    if (inject && value) begin
      dut.transition_bank[2].memory.memory.words[77][93] = 1'b0;
      dut.transition_bank[2].memory.memory.words[200][5] = 1'b0;
      dut.class_map.memory.words[63][20] = 1'b0;
    end
    if (inject && !value) begin
      dut.transition_bank[0].memory.memory.words[5][17] = 1'b1;
      dut.class_map.memory.words[10][3] = 1'b1;
    end
    for (int a = 0; a <= 256; a++) begin
      bist_ce = (a < 256);
      bist_we = 0;
      bist_addr = 8'(a);
      bist_check = (a > 0);
      bist_expect = value;
      @(negedge clk);
    end
    bist_ce = 0;
    bist_check = 0;
    repeat (2) @(negedge clk);
  endtask

  task automatic run_bist();
    bist_mode = 1;
    @(negedge clk);
    bist_clear = 1;
    @(negedge clk);
    bist_pass(0, 0);
    bist_pass(1, 0);
    if (bist_fail !== 5'b00000) fail($sformatf("BIST failed on good memories: %b", bist_fail));
    bist_pass(1, 1);
    if (bist_fail !== 5'b10100 || bist_fail_addr[23:16] !== 8'd77 || bist_fail_addr[39:32] !== 8'd63)
      fail($sformatf("BIST flags %b, addresses %h, expected 10100 with bank 2 at 77 and the class map at 63",
                     bist_fail, bist_fail_addr));
    @(negedge clk);
    bist_clear = 1;
    @(negedge clk);
    if (bist_fail !== 5'b00000) fail("BIST clear left a flag set");
    bist_pass(0, 1);
    if (bist_fail !== 5'b10001 || bist_fail_addr[7:0] !== 8'd5 || bist_fail_addr[39:32] !== 8'd10)
      fail($sformatf("BIST flags %b, addresses %h, expected 10001 with bank 0 at 5 and the class map at 10",
                     bist_fail, bist_fail_addr));
    @(negedge clk);
    bist_clear = 1;
    @(negedge clk);
    bist_mode = 0;
    $display("CHECKED BIST collars of five macros");
  endtask

  // TEST SEQUENCES
  function automatic bit bench_empty();
    for (int s = 0; s < 2; s++) begin
      if (beat_queue[s].size() || start_queue[s].size() || report_queue[s].size() || event_queue[s].size()) return 0;
    end
    return 1;
  endfunction

  task automatic wait_drained(int limit);
    int waited = 0;
    while (!(bench_empty() && idle) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("engine not drained after %0d cycles", limit));
    repeat (4) @(negedge clk);
  endtask

  task automatic clear_probes();
    for (int s = 0; s < 2; s++) begin
      issue_count[s] = 0;
      first_issue[s] = 0;
      last_issue[s] = 0;
    end
    issue_cycles.delete();
  endtask

  // The caller submits right after this returns, so the first beat and start message
  // are on the buses at the first edge that sees the reset released.
  task automatic apply_reset(int cycles);
    rst = 1;
    reset_bench();
    repeat (cycles) @(posedge clk);
    #1 rst = 0;
  endtask

  initial begin
    bit corrupt;
    int seed;
    corrupt = $test$plusargs("corrupt_table");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("job_credits=%d", job_credit_limit));
    void'($urandom(seed));

    build_dfa();
    reset_bench();
    repeat (4) @(negedge clk);
    rst = 0;
    load_tables(corrupt);
    repeat (4) @(negedge clk);

    // One slot alone scans a byte every two cycles.
    begin
      Job job;
      job = make_job(0, 200, 0);
      clear_probes();
      submit(job);
      wait_drained(2000);
      if (last_issue[0] - first_issue[0] != 2 * (issue_count[0] - 1) || issue_count[0] != 200)
        fail($sformatf("single slot issued %0d bytes over %0d cycles", issue_count[0], last_issue[0] - first_issue[0] + 1));
      $display("RATE single_slot_bytes_per_cycle %0.3f", real'(issue_count[0]) / real'(last_issue[0] - first_issue[0] + 2));
    end

    // Two slots together scan a byte every cycle.
    begin
      Job job_a;
      Job job_b;
      int overlap_first;
      int overlap_last;
      int overlap_issues;
      job_a = make_job(0, 240, 0);
      job_b = make_job(1, 240, 0);
      clear_probes();
      submit(job_a);
      submit(job_b);
      wait_drained(2000);
      overlap_first = (first_issue[0] > first_issue[1]) ? first_issue[0] : first_issue[1];
      overlap_last = (last_issue[0] < last_issue[1]) ? last_issue[0] : last_issue[1];
      overlap_issues = 0;
      foreach (issue_cycles[i]) if (issue_cycles[i] >= overlap_first && issue_cycles[i] <= overlap_last) overlap_issues++;
      if (overlap_last - overlap_first < 400 || overlap_issues != overlap_last - overlap_first + 1)
        fail($sformatf("two slots issued %0d bytes over %0d cycles", overlap_issues, overlap_last - overlap_first + 1));
      $display("RATE two_slot_bytes_per_cycle %0.3f over %0d cycles", real'(overlap_issues) / real'(overlap_last - overlap_first + 1),
               overlap_last - overlap_first + 1);
    end

    // Jobs without window writes follow each other in one slot without a lost turn.
    begin
      clear_probes();
      for (int n = 0; n < 3; n++) begin
        Job job;
        job = make_job(1, 40 + n, 0);
        job.head_write = 0;
        job.tail_write = 0;
        submit(job);
      end
      wait_drained(2000);
      if (issue_count[1] != 123 || last_issue[1] - first_issue[1] != 2 * 122)
        fail($sformatf("back-to-back jobs issued %0d bytes over %0d cycles", issue_count[1], last_issue[1] - first_issue[1] + 1));
      $display("RATE back_to_back_bytes_per_cycle %0.3f", real'(issue_count[1]) / real'(last_issue[1] - first_issue[1] + 2));
    end

    // A job whose last beat never comes is ended by the next first beat of its slot, and
    // counts as idle until then.
    begin
      Job open_job;
      int waited;
      open_job = make_job(0, 40, 0);
      open_job.open_ended = 1;
      submit(open_job);
      waited = 0;
      while (!(idle && beat_queue[0].size() == 0) && waited < 1000) begin
        @(negedge clk);
        waited++;
      end
      repeat (20) @(negedge clk);
      if (!idle || report_queue[0].size() != 1) fail("open job not idle, or reported before its slot's next job");
      submit(make_job(0, 20, 0));
      wait_drained(2000);
    end

    // Jobs that write only their tail, as in-order segments do, also follow without a lost
    // turn, because the tail waits in the shared copy.
    begin
      clear_probes();
      for (int n = 0; n < 3; n++) begin
        Job job;
        job = make_job(0, 50 + n, 0);
        job.head_write = 0;
        job.tail_write = 1;
        submit(job);
      end
      wait_drained(2000);
      if (issue_count[0] != 153 || last_issue[0] - first_issue[0] != 2 * 152)
        fail($sformatf("tail-writing jobs issued %0d bytes over %0d cycles", issue_count[0], last_issue[0] - first_issue[0] + 1));
      $display("RATE tail_jobs_bytes_per_cycle %0.3f", real'(issue_count[0]) / real'(last_issue[0] - first_issue[0] + 2));
    end

    // In-order jobs that continue their predecessor's state, back to back in one slot, and
    // a continue right after an open job was closed.
    begin
      clear_probes();
      for (int n = 0; n < 4; n++) begin
        Job job;
        string joint;
        job = make_job(1, 30 + n, 0);
        job.head_write = 0;
        job.tail_write = 1;
        job.resume = (n > 0);
        // A pattern runs across every joint, so only a kept state finds it.
        job.bytes[0] = "n";
        job.bytes[1] = "o";
        joint = "hijklm";
        for (int i = 0; i < 6; i++) job.bytes[job.bytes.size() - 6 + i] = joint[i];
        job.open_ended = (n == 1);
        submit(job);
      end
      wait_drained(2000);
      // The close of the open job takes one turn of its own.
      if (issue_count[1] != 126 || last_issue[1] - first_issue[1] != 2 * 126)
        fail($sformatf("continuing jobs issued %0d bytes over %0d cycles", issue_count[1], last_issue[1] - first_issue[1] + 1));
    end

    // Two slots of in-order jobs that continue and write their tails keep one byte a cycle.
    begin
      int overlap_first;
      int overlap_last;
      int overlap_issues;
      clear_probes();
      for (int n = 0; n < 12; n++) begin
        Job job;
        job = make_job(n % 2, 150 + 7 * n, 0);
        job.head_write = 0;
        job.tail_write = 1;
        job.resume = (n >= 2);
        submit(job);
      end
      wait_drained(5000);
      overlap_first = (first_issue[0] > first_issue[1]) ? first_issue[0] : first_issue[1];
      overlap_last = (last_issue[0] < last_issue[1]) ? last_issue[0] : last_issue[1];
      overlap_issues = 0;
      foreach (issue_cycles[i]) if (issue_cycles[i] >= overlap_first && issue_cycles[i] <= overlap_last) overlap_issues++;
      $display("RATE in_order_two_slot_bytes_per_cycle %0.4f over %0d cycles", real'(overlap_issues) / real'(overlap_last - overlap_first + 1),
               overlap_last - overlap_first + 1);
      if (overlap_issues < overlap_last - overlap_first + 1 - 8)
        fail($sformatf("in-order jobs in two slots issued %0d bytes over %0d cycles", overlap_issues, overlap_last - overlap_first + 1));
    end

    // Short jobs, late start messages and every window choice.
    start_delay_percent = 60;
    for (int n = 0; n < 40; n++) submit(make_job(n % 2, 1 + (n * 7) % 45, 0));
    wait_drained(20000);
    start_delay_percent = 0;

    // Boundary jobs with matches that end just left of, at and right of the boundary, and
    // that start left of it or at it.
    for (int n = 0; n < 8; n++) begin
      Job job;
      string text;
      job = make_job(n % 2, 64, 1);
      text = (n % 4 == 0) ? "zzzzzzzzzzzzzzzzzzzzzzzzzzhijklmnoabczzzzzzzzzzzzzzzzzzzzzzzzzzz" :
             (n % 4 == 1) ? "zzzzzzzzzzzzzzzzzzzzzzzzzzzzzzaabcdzzzzzzzzzzzzzzzzzzzzzzzzzzzzz" :
             (n % 4 == 2) ? "zzzzzzzzzzzzzzzzzzzzzzzzzzzzzabcbcdaazzzzzzzzzzzzzzzzzzzzzzzzzzz" :
                            "nozzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzz";
      foreach (job.bytes[i]) job.bytes[i] = text[i];
      job.boundary = job.seq + ((n % 4 == 3) ? 0 : 32);
      job.start = (n % 4 == 3) ? prefix_id[find_prefix("hijklm")] : 0;
      submit(job);
    end
    wait_drained(20000);

    // Rescan jobs, one skipped turn per match for the rule-length read.
    for (int n = 0; n < 12; n++) submit(make_job(n % 2, (n % 3 == 0) ? 32 : 64, 1));
    wait_drained(20000);

    // Event queue held full, so the engine must stop fetching bytes.
    event_ready_percent = 0;
    for (int n = 0; n < 4; n++) begin
      Job job;
      job = make_job(n % 2, (n >= 2) ? 64 : 96, n >= 2);
      foreach (job.bytes[i]) if (i % 5 != 4) job.bytes[i] = "a";
      submit(job);
    end
    repeat (600) @(negedge clk);
    if (dut.event_reserved != dut.EVENT_DEPTH)
      fail($sformatf("event queue did not fill while held (%0d reserved, %0d events expected)",
                     dut.event_reserved, event_queue[0].size() + event_queue[1].size()));
    event_ready_percent = 100;
    wait_drained(20000);

    // Random mix with back-pressure on every output.
    ready_percent = 60;
    event_ready_percent = 50;
    start_delay_percent = 30;
    begin
      Job mix [120];
      bit later [2];
      later = '{0, 0};
      // Boundary jobs are at most 64 bytes, as the rescan feeder sends them.
      for (int n = 0; n < 120; n++) begin
        bit rescan;
        rescan = ($urandom_range(3) == 0);
        mix[n] = make_job($urandom_range(1), rescan ? $urandom_range(1, 64) : $urandom_range(1, 150), rescan);
        mix[n].resume = !rescan && ($urandom_range(3) == 0);
      end
      for (int n = 119; n >= 0; n--) begin
        if (later[mix[n].slot] && $urandom_range(4) == 0) mix[n].open_ended = 1;
        later[mix[n].slot] = 1;
      end
      for (int n = 0; n < 120; n++) submit(mix[n]);
    end
    wait_drained(200000);

    // Reset in mid-traffic, then a job whose beat and start message arrive in the first cycle after it.
    for (int n = 0; n < 6; n++) submit(make_job(n % 2, (n % 3 == 0) ? 64 : 80, n % 3 == 0));
    repeat (150) @(negedge clk);
    apply_reset(3);
    submit(make_job(1, 50, 0));
    submit(make_job(0, 20, 1));
    wait_drained(20000);

    run_bist();

    $display("CHECKED events %0d (%0d of boundary jobs), end reports %0d, window parts %0d, cycles a slot waited for the other's window writes %0d, jobs queued in a slot up to %0d",
             checked_events, checked_boundary_events, checked_ends, checked_windows, report_waits, most_jobs_queued);
    if (errors == 0 && checked_boundary_events > 0 && report_waits > 0) $display("UNIT PASS");
    else $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #20ms;
    $display("UNIT FAIL (watchdog)");
    $finish;
  end

endmodule
