// Boundary-rescan DFA inspection slice.
module dpi_slice #(
  parameter ENGINES = 7
) (
  input          core_clk,
  input          ring_clk,
  input          core_rst_n,
  input          ring_rst_n,

  // SEGMENT INPUT
  input          seg_valid,
  output         seg_ready,
  input  [127:0] seg_data,
  input  [63:0]  seg_side,

  // MATCH EVENTS
  output         evt_valid,
  input          evt_ready,
  output [63:0]  evt_data,

  // THROUGH BUS
  input  [511:0] pbuf_in_data,
  input  [31:0]  pbuf_in_side,
  output [511:0] pbuf_out_data,
  output [31:0]  pbuf_out_side,

  // REGISTER RING
  input          ring_in_valid,
  input  [31:0]  ring_in_data,
  output         ring_out_valid,
  output [31:0]  ring_out_data,

  // TEST
  input  [23:0]  scan_in,
  output [23:0]  scan_out,
  input          scan_en,
  input          test_mode,
  input          mbist_mode
);

  localparam MACROS = 5 * ENGINES + 7;
  localparam FEED_BITS = 212;
  localparam START_BITS = 24;
  localparam TABLE_BITS = 139;
  localparam FEED_DEPTH = 4;
  localparam START_DEPTH = 2;

  // Engines sit in four columns from west to east, two per column, with
  // the gap tracker at the west end of column 2. The broadcast buses are
  // registered once per column on their way out.
  function integer engine_column;
    input integer engine;
    begin
      if (engine < 4) begin
        engine_column = engine;
      end else if (engine == 4) begin
        engine_column = 0;
      end else if (engine == 5) begin
        engine_column = 1;
      end else if (engine == 6) begin
        engine_column = 3;
      end else begin
        engine_column = 2;
      end
    end
  endfunction

  // Scan chains are stitched in the layout.
  assign scan_out = 24'd0;

  // CLOCKS AND RESETS
  wire ring_domain_clk;
  wire core_rst_n_sync;
  wire ring_rst_n_sync;
  wire core_rst = ~core_rst_n_sync;
  wire ring_rst = ~ring_rst_n_sync;
  wire test_enable = test_mode | scan_en;

  clock_mux ring_clock (
    .ring_clk(ring_clk),
    .core_clk(core_clk),
    .test_mode(test_mode),
    .clk_out(ring_domain_clk)
  );

  reset_sync core_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n_sync)
  );

  // Each handshake output has a synchronizer of its own on the core reset,
  // placed at its port, so that the asynchronous assertion reaches seg_ready
  // on the west edge and evt_valid on the east edge without crossing the
  // block or carrying the reset tree. A metastable release can skew them by
  // one cycle against the core reset, which is harmless because both outputs
  // leave reset low and stay low for the list-head sweep.
  wire seg_enable;
  wire evt_enable;

  reset_sync seg_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(seg_enable)
  );

  reset_sync evt_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(evt_enable)
  );

  reset_sync ring_reset (
    .clk(ring_domain_clk),
    .rst_n_in(ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_rst_n_sync)
  );

  // THROUGH BUS
  pbuf_pipe through_bus (
    .clk(core_clk),
    .in_data(pbuf_in_data),
    .in_side(pbuf_in_side),
    .out_data(pbuf_out_data),
    .out_side(pbuf_out_side)
  );

  // REGISTER RING
  wire         cmd_req;
  wire [3:0]   cmd_op;
  wire [15:0]  cmd_operand;
  wire [127:0] cmd_data;
  wire         cmd_ack;
  wire [31:0]  cmd_read_data;
  wire         status_in_reset;
  wire         status_initializing;
  wire         status_tables_valid;
  wire         status_quiesced;
  wire         status_mbist_busy;
  wire         status_mbist_done;
  wire         status_mbist_fail;

  reg_ring #(
    .ENGINES(ENGINES)
  ) ring (
    .clk(ring_domain_clk),
    .rst(ring_rst),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .cmd_req(cmd_req),
    .cmd_op(cmd_op),
    .cmd_operand(cmd_operand),
    .cmd_data(cmd_data),
    .cmd_ack(cmd_ack),
    .cmd_read_data(cmd_read_data),
    .core_in_reset(status_in_reset),
    .core_initializing(status_initializing),
    .core_tables_valid(status_tables_valid),
    .core_quiesced(status_quiesced),
    .core_mbist_busy(status_mbist_busy),
    .core_mbist_done(status_mbist_done),
    .core_mbist_fail(status_mbist_fail)
  );

  // CORE CONTROL
  wire                  accept;
  wire                  sweep_request;
  wire                  clear_counters;
  wire                  slice_idle;
  wire                  initializing;
  wire [7:0]            open_segments;
  wire [7:0]            rescan_entries;
  wire [8:0]            nodes_used;
  wire [31:0]           events_sent;
  wire [31:0]           errors_sent;
  wire                  tbl_valid;
  wire [2:0]            tbl_sel;
  wire [7:0]            tbl_row;
  wire [127:0]          tbl_data;
  wire                  mbist_start;
  wire [ENGINES:0]      mbist_busy;
  wire [ENGINES:0]      mbist_done;
  wire [MACROS-1:0]     mbist_pass;
  wire [8*MACROS-1:0]   mbist_fail_addr;

  core_ctrl #(
    .ENGINES(ENGINES),
    .MACROS(MACROS)
  ) control (
    .clk(core_clk),
    .rst(core_rst),
    .mbist_mode(mbist_mode),
    .cmd_req(cmd_req),
    .cmd_op(cmd_op),
    .cmd_operand(cmd_operand),
    .cmd_data(cmd_data),
    .cmd_ack(cmd_ack),
    .cmd_read_data(cmd_read_data),
    .status_in_reset(status_in_reset),
    .status_initializing(status_initializing),
    .status_tables_valid(status_tables_valid),
    .status_quiesced(status_quiesced),
    .status_mbist_busy(status_mbist_busy),
    .status_mbist_done(status_mbist_done),
    .status_mbist_fail(status_mbist_fail),
    .accept(accept),
    .sweep_request(sweep_request),
    .clear_counters(clear_counters),
    .slice_idle(slice_idle),
    .initializing(initializing),
    .open_segments(open_segments),
    .rescan_entries(rescan_entries),
    .nodes_used(nodes_used),
    .events_sent(events_sent),
    .errors_sent(errors_sent),
    .tbl_valid(tbl_valid),
    .tbl_sel(tbl_sel),
    .tbl_row(tbl_row),
    .tbl_data(tbl_data),
    .mbist_start(mbist_start),
    .mbist_busy(mbist_busy),
    .mbist_done(mbist_done),
    .mbist_pass(mbist_pass),
    .mbist_fail_addr(mbist_fail_addr)
  );

  // DISPATCHER
  wire                   dispatcher_seg_ready;
  wire                   dispatcher_idle;
  wire                   feed_valid;
  wire [3:0]             feed_slot;
  wire [127:0]           feed_data;
  wire [4:0]             feed_count;
  wire                   feed_first;
  wire                   feed_last;
  wire [7:0]             feed_ctx;
  wire [31:0]            feed_seq;
  wire                   feed_rescan;
  wire [31:0]            feed_boundary;
  wire [2*ENGINES-1:0]   beat_credit;
  wire [2*ENGINES-1:0]   job_credit;
  wire                   job_valid;
  wire                   job_ready;
  wire [3:0]             job_slot;
  wire [7:0]             job_ctx;
  wire [1:0]             job_kind;
  wire [31:0]            job_seq;
  wire [15:0]            job_len;
  wire                   release_valid;
  wire [2:0]             release_count;
  wire [2:0]             spare_places;
  wire                   rsc_valid;
  wire                   rsc_ready;
  wire [127:0]           rsc_data;
  wire                   rsc_first;
  wire                   rsc_last;
  wire [7:0]             rsc_ctx;
  wire [31:0]            rsc_seq;
  wire [31:0]            rsc_boundary;
  wire [3:0]             rsc_slot;
  wire                   rescan_blocked;
  wire                   dsp_ev_valid;
  wire                   dsp_ev_ready;
  wire [1:0]             dsp_ev_type;
  wire [5:0]             dsp_ev_rule;
  wire [7:0]             dsp_ev_ctx;
  wire [31:0]            dsp_ev_seq;

  seg_dispatcher #(
    .ENGINES(ENGINES)
  ) dispatcher (
    .clk(core_clk),
    .rst(core_rst),
    .accept(accept),
    .sweep_request(sweep_request),
    .initializing(initializing),
    .idle(dispatcher_idle),
    .open_segments(open_segments),
    .seg_valid(seg_valid),
    .seg_ready(dispatcher_seg_ready),
    .seg_data(seg_data),
    .seg_side(seg_side),
    .feed_valid(feed_valid),
    .feed_slot(feed_slot),
    .feed_data(feed_data),
    .feed_count(feed_count),
    .feed_first(feed_first),
    .feed_last(feed_last),
    .feed_ctx(feed_ctx),
    .feed_seq(feed_seq),
    .feed_rescan(feed_rescan),
    .feed_boundary(feed_boundary),
    .beat_credit(beat_credit),
    .job_credit(job_credit),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_slot(job_slot),
    .job_ctx(job_ctx),
    .job_kind(job_kind),
    .job_seq(job_seq),
    .job_len(job_len),
    .release_valid(release_valid),
    .release_count(release_count),
    .spare_places(spare_places),
    .rsc_valid(rsc_valid),
    .rsc_ready(rsc_ready),
    .rsc_data(rsc_data),
    .rsc_first(rsc_first),
    .rsc_last(rsc_last),
    .rsc_ctx(rsc_ctx),
    .rsc_seq(rsc_seq),
    .rsc_boundary(rsc_boundary),
    .rsc_slot(rsc_slot),
    .rescan_blocked(rescan_blocked),
    .ev_valid(dsp_ev_valid),
    .ev_ready(dsp_ev_ready),
    .ev_type(dsp_ev_type),
    .ev_rule(dsp_ev_rule),
    .ev_ctx(dsp_ev_ctx),
    .ev_seq(dsp_ev_seq)
  );

  // The reset gates the handshake outputs after their registers, so that
  // no transfer completes on the edge at which a core reset is asserted.
  assign seg_ready = dispatcher_seg_ready & seg_enable;

  // GAP TRACKER
  wire                   tracker_idle;
  wire                   start_valid;
  wire                   start_continue;
  wire [3:0]             start_slot;
  wire [8:0]             start_state;
  wire                   start_head_write;
  wire                   start_tail_write;
  wire [7:0]             start_node;
  wire [ENGINES-1:0]     end_valid;
  wire [ENGINES-1:0]     end_ready;
  wire [4*ENGINES-1:0]   end_slot;
  wire [8*ENGINES-1:0]   end_ctx;
  wire [9*ENGINES-1:0]   end_state;
  wire [32*ENGINES-1:0]  end_seq;
  wire [ENGINES-1:0]     end_rescan;
  wire [ENGINES-1:0]     win_valid;
  wire [ENGINES-1:0]     win_ready;
  wire [8*ENGINES-1:0]   win_node;
  wire [2*ENGINES-1:0]   win_part;
  wire [128*ENGINES-1:0] win_data;
  wire                   trk_ev_valid;
  wire                   trk_ev_ready;
  wire [1:0]             trk_ev_type;
  wire [5:0]             trk_ev_rule;
  wire [7:0]             trk_ev_ctx;
  wire [31:0]            trk_ev_seq;
  wire                   tracker_bist_ce;
  wire                   tracker_bist_we;
  wire [7:0]             tracker_bist_addr;
  wire [6:0]             tracker_bist_data;
  wire                   tracker_bist_check;
  wire                   tracker_bist_expect;
  wire                   tracker_bist_clear;
  wire [6:0]             tracker_bist_fail;
  wire [55:0]            tracker_bist_fail_addr;

  gap_tracker #(
    .ENGINES(ENGINES)
  ) tracker (
    .clk(core_clk),
    .rst(core_rst),
    .sweep_request(sweep_request),
    .initializing(initializing),
    .idle(tracker_idle),
    .rescan_entries(rescan_entries),
    .nodes_used(nodes_used),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_slot(job_slot),
    .job_ctx(job_ctx),
    .job_kind(job_kind),
    .job_seq(job_seq),
    .job_len(job_len),
    .release_valid(release_valid),
    .release_count(release_count),
    .spare_places(spare_places),
    .rsc_valid(rsc_valid),
    .rsc_ready(rsc_ready),
    .rsc_data(rsc_data),
    .rsc_first(rsc_first),
    .rsc_last(rsc_last),
    .rsc_ctx(rsc_ctx),
    .rsc_seq(rsc_seq),
    .rsc_boundary(rsc_boundary),
    .rsc_slot(rsc_slot),
    .rescan_blocked(rescan_blocked),
    .start_valid(start_valid),
    .start_slot(start_slot),
    .start_state(start_state),
    .start_head_write(start_head_write),
    .start_tail_write(start_tail_write),
    .start_node(start_node),
    .start_continue(start_continue),
    .end_valid(end_valid),
    .end_ready(end_ready),
    .end_slot(end_slot),
    .end_ctx(end_ctx),
    .end_state(end_state),
    .end_seq(end_seq),
    .end_rescan(end_rescan),
    .win_valid(win_valid),
    .win_ready(win_ready),
    .win_node(win_node),
    .win_part(win_part),
    .win_data(win_data),
    .ev_valid(trk_ev_valid),
    .ev_ready(trk_ev_ready),
    .ev_type(trk_ev_type),
    .ev_rule(trk_ev_rule),
    .ev_ctx(trk_ev_ctx),
    .ev_seq(trk_ev_seq),
    .bist_mode(mbist_mode),
    .bist_ce(tracker_bist_ce),
    .bist_we(tracker_bist_we),
    .bist_addr(tracker_bist_addr),
    .bist_data(tracker_bist_data),
    .bist_check(tracker_bist_check),
    .bist_expect(tracker_bist_expect),
    .bist_clear(tracker_bist_clear),
    .bist_fail(tracker_bist_fail),
    .bist_fail_addr(tracker_bist_fail_addr)
  );

  mbist_ctrl #(
    .MACROS(7)
  ) tracker_bist (
    .clk(core_clk),
    .rst(core_rst),
    .enable(mbist_mode),
    .start(mbist_start),
    .bist_ce(tracker_bist_ce),
    .bist_we(tracker_bist_we),
    .bist_addr(tracker_bist_addr),
    .bist_data(tracker_bist_data),
    .bist_check(tracker_bist_check),
    .bist_expect(tracker_bist_expect),
    .bist_clear(tracker_bist_clear),
    .bist_fail(tracker_bist_fail),
    .bist_fail_addr(tracker_bist_fail_addr),
    .busy(mbist_busy[ENGINES]),
    .done(mbist_done[ENGINES]),
    .result_pass(mbist_pass[MACROS-1:5*ENGINES]),
    .result_fail_addr(mbist_fail_addr[8*MACROS-1:40*ENGINES])
  );

  // EVENT MERGE
  wire                  merge_evt_valid;
  wire [ENGINES-1:0]    ev_valid;
  wire [ENGINES-1:0]    ev_ready;
  wire [2*ENGINES-1:0]  ev_type;
  wire [6*ENGINES-1:0]  ev_rule;
  wire [8*ENGINES-1:0]  ev_ctx;
  wire [32*ENGINES-1:0] ev_seq;
  wire [ENGINES-1:0]    ev_rescan;

  event_merge #(
    .ENGINES(ENGINES)
  ) merge (
    .clk(core_clk),
    .rst(core_rst),
    .ev_valid(ev_valid),
    .ev_ready(ev_ready),
    .ev_type(ev_type),
    .ev_rule(ev_rule),
    .ev_ctx(ev_ctx),
    .ev_seq(ev_seq),
    .ev_rescan(ev_rescan),
    .trk_ev_valid(trk_ev_valid),
    .trk_ev_ready(trk_ev_ready),
    .trk_ev_type(trk_ev_type),
    .trk_ev_rule(trk_ev_rule),
    .trk_ev_ctx(trk_ev_ctx),
    .trk_ev_seq(trk_ev_seq),
    .dsp_ev_valid(dsp_ev_valid),
    .dsp_ev_ready(dsp_ev_ready),
    .dsp_ev_type(dsp_ev_type),
    .dsp_ev_rule(dsp_ev_rule),
    .dsp_ev_ctx(dsp_ev_ctx),
    .dsp_ev_seq(dsp_ev_seq),
    .evt_valid(merge_evt_valid),
    .evt_ready(evt_ready),
    .evt_data(evt_data),
    .clear_counters(clear_counters),
    .events_sent(events_sent),
    .errors_sent(errors_sent)
  );

  assign evt_valid = merge_evt_valid & evt_enable;

  // FEED AND TABLE BUSES
  // Stage k of each chain serves the engines of column k - 1.
  wire                  feed_chain_valid [0:FEED_DEPTH];
  wire [FEED_BITS-1:0]  feed_chain_data [0:FEED_DEPTH];
  wire                  table_chain_valid [0:FEED_DEPTH];
  wire [TABLE_BITS-1:0] table_chain_data [0:FEED_DEPTH];

  assign feed_chain_valid[0] = feed_valid;
  assign feed_chain_data[0] = {feed_slot, feed_data, feed_count, feed_first, feed_last,
                               feed_ctx, feed_seq, feed_rescan, feed_boundary};
  assign table_chain_valid[0] = tbl_valid;
  assign table_chain_data[0] = {tbl_sel, tbl_row, tbl_data};

  genvar k;
  generate
    for (k = 0; k < FEED_DEPTH; k = k + 1) begin : feed_column
      feed_stage #(
        .WIDTH(FEED_BITS)
      ) feed_slice (
        .clk(core_clk),
        .rst(core_rst),
        .valid_in(feed_chain_valid[k]),
        .data_in(feed_chain_data[k]),
        .valid_out(feed_chain_valid[k+1]),
        .data_out(feed_chain_data[k+1])
      );

      feed_stage #(
        .WIDTH(TABLE_BITS)
      ) table_slice (
        .clk(core_clk),
        .rst(core_rst),
        .valid_in(table_chain_valid[k]),
        .data_in(table_chain_data[k]),
        .valid_out(table_chain_valid[k+1]),
        .data_out(table_chain_data[k+1])
      );
    end
  endgenerate

  // START BUS
  // The tracker sits between columns 1 and 2, so the start bus runs in a
  // west chain for columns 1 and 0 and an east chain for columns 2 and 3.
  wire                  west_chain_valid [0:START_DEPTH];
  wire [START_BITS-1:0] west_chain_data [0:START_DEPTH];
  wire                  east_chain_valid [0:START_DEPTH];
  wire [START_BITS-1:0] east_chain_data [0:START_DEPTH];

  assign west_chain_valid[0] = start_valid;
  assign west_chain_data[0] = {start_continue, start_slot, start_state, start_head_write, start_tail_write, start_node};
  assign east_chain_valid[0] = start_valid;
  assign east_chain_data[0] = west_chain_data[0];

  generate
    for (k = 0; k < START_DEPTH; k = k + 1) begin : start_column
      feed_stage #(
        .WIDTH(START_BITS)
      ) west_slice (
        .clk(core_clk),
        .rst(core_rst),
        .valid_in(west_chain_valid[k]),
        .data_in(west_chain_data[k]),
        .valid_out(west_chain_valid[k+1]),
        .data_out(west_chain_data[k+1])
      );

      feed_stage #(
        .WIDTH(START_BITS)
      ) east_slice (
        .clk(core_clk),
        .rst(core_rst),
        .valid_in(east_chain_valid[k]),
        .data_in(east_chain_data[k]),
        .valid_out(east_chain_valid[k+1]),
        .data_out(east_chain_data[k+1])
      );
    end
  endgenerate

  // ENGINES
  wire [ENGINES-1:0] engine_idle;

  genvar e;
  generate
    for (e = 0; e < ENGINES; e = e + 1) begin : engine
      localparam COLUMN = engine_column(e);
      localparam FEED_TAP = COLUMN + 1;
      localparam START_TAP = (COLUMN < 2) ? 2 - COLUMN : COLUMN - 1;

      wire                  feed_tap_valid = feed_chain_valid[FEED_TAP];
      wire [FEED_BITS-1:0]  feed_tap = feed_chain_data[FEED_TAP];
      wire                  table_tap_valid = table_chain_valid[FEED_TAP];
      wire [TABLE_BITS-1:0] table_tap = table_chain_data[FEED_TAP];
      wire                  start_tap_valid = (COLUMN < 2) ? west_chain_valid[START_TAP] : east_chain_valid[START_TAP];
      wire [START_BITS-1:0] start_tap = (COLUMN < 2) ? west_chain_data[START_TAP] : east_chain_data[START_TAP];

      wire       bist_ce;
      wire       bist_we;
      wire [7:0] bist_addr;
      wire [4:0] bist_data;
      wire       bist_check;
      wire       bist_expect;
      wire       bist_clear;
      wire [4:0]  bist_fail;
      wire [39:0] bist_fail_addr;

      scan_engine #(
        .ENGINE_ID(e)
      ) scanner (
        .clk(core_clk),
        .rst(core_rst),
        .test_enable(test_enable),
        .feed_valid(feed_tap_valid),
        .feed_slot(feed_tap[211:208]),
        .feed_data(feed_tap[207:80]),
        .feed_count(feed_tap[79:75]),
        .feed_first(feed_tap[74]),
        .feed_last(feed_tap[73]),
        .feed_ctx(feed_tap[72:65]),
        .feed_seq(feed_tap[64:33]),
        .feed_rescan(feed_tap[32]),
        .feed_boundary(feed_tap[31:0]),
        .beat_credit(beat_credit[2*e+1:2*e]),
        .job_credit(job_credit[2*e+1:2*e]),
        .start_valid(start_tap_valid),
        .start_slot(start_tap[22:19]),
        .start_state(start_tap[18:10]),
        .start_head_write(start_tap[9]),
        .start_tail_write(start_tap[8]),
        .start_node(start_tap[7:0]),
        .start_continue(start_tap[23]),
        .end_valid(end_valid[e]),
        .end_ready(end_ready[e]),
        .end_slot(end_slot[4*e+3:4*e]),
        .end_ctx(end_ctx[8*e+7:8*e]),
        .end_state(end_state[9*e+8:9*e]),
        .end_seq(end_seq[32*e+31:32*e]),
        .end_rescan(end_rescan[e]),
        .win_valid(win_valid[e]),
        .win_ready(win_ready[e]),
        .win_node(win_node[8*e+7:8*e]),
        .win_part(win_part[2*e+1:2*e]),
        .win_data(win_data[128*e+127:128*e]),
        .ev_valid(ev_valid[e]),
        .ev_ready(ev_ready[e]),
        .ev_type(ev_type[2*e+1:2*e]),
        .ev_rule(ev_rule[6*e+5:6*e]),
        .ev_ctx(ev_ctx[8*e+7:8*e]),
        .ev_seq(ev_seq[32*e+31:32*e]),
        .ev_rescan(ev_rescan[e]),
        .ev_boundary(),
        .ev_rule_len(),
        .tbl_valid(table_tap_valid),
        .tbl_sel(table_tap[138:136]),
        .tbl_row(table_tap[135:128]),
        .tbl_data(table_tap[127:0]),
        .idle(engine_idle[e]),
        .bist_mode(mbist_mode),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_check(bist_check),
        .bist_expect(bist_expect),
        .bist_clear(bist_clear),
        .bist_fail(bist_fail),
        .bist_fail_addr(bist_fail_addr)
      );

      mbist_ctrl #(
        .MACROS(5)
      ) bist (
        .clk(core_clk),
        .rst(core_rst),
        .enable(mbist_mode),
        .start(mbist_start),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_check(bist_check),
        .bist_expect(bist_expect),
        .bist_clear(bist_clear),
        .bist_fail(bist_fail),
        .bist_fail_addr(bist_fail_addr),
        .busy(mbist_busy[e]),
        .done(mbist_done[e]),
        .result_pass(mbist_pass[5*e+4:5*e]),
        .result_fail_addr(mbist_fail_addr[40*e+39:40*e])
      );
    end
  endgenerate

  // Beats and start messages still in the bus slices keep the slice busy.
  reg bus_busy;
  integer stage;

  always @(*) begin
    bus_busy = 1'b0;
    for (stage = 0; stage <= FEED_DEPTH; stage = stage + 1) begin
      bus_busy = bus_busy | feed_chain_valid[stage];
    end
    for (stage = 0; stage <= START_DEPTH; stage = stage + 1) begin
      bus_busy = bus_busy | west_chain_valid[stage] | east_chain_valid[stage];
    end
  end

  assign slice_idle = dispatcher_idle & tracker_idle & (&engine_idle) & ~bus_busy;

endmodule
