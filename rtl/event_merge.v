// Event merge: boundary filter, round-robin merge and the east-edge register slice.
module event_merge #(
  parameter ENGINES = 7
) (
  input                       clk,
  input                       rst,

  // ENGINE EVENTS
  input      [ENGINES-1:0]    ev_valid,
  output     [ENGINES-1:0]    ev_ready,
  input      [2*ENGINES-1:0]  ev_type,
  input      [6*ENGINES-1:0]  ev_rule,
  input      [8*ENGINES-1:0]  ev_ctx,
  input      [32*ENGINES-1:0] ev_seq,
  input      [ENGINES-1:0]    ev_rescan,

  // TRACKER EVENTS
  input                       trk_ev_valid,
  output                      trk_ev_ready,
  input      [1:0]            trk_ev_type,
  input      [5:0]            trk_ev_rule,
  input      [7:0]            trk_ev_ctx,
  input      [31:0]           trk_ev_seq,

  // DISPATCHER EVENTS
  input                       dsp_ev_valid,
  output                      dsp_ev_ready,
  input      [1:0]            dsp_ev_type,
  input      [5:0]            dsp_ev_rule,
  input      [7:0]            dsp_ev_ctx,
  input      [31:0]           dsp_ev_seq,

  // EAST EDGE
  output                      evt_valid,
  input                       evt_ready,
  output     [63:0]           evt_data,

  // COUNTERS
  input                       clear_counters,
  output     [31:0]           events_sent,
  output     [31:0]           errors_sent
);

  localparam SOURCES = ENGINES + 2;
  localparam FIELDS = 2 + 6 + 8 + 32 + 1;

  // SOURCE PACKING
  wire [SOURCES-1:0]        source_valid = {dsp_ev_valid, trk_ev_valid, ev_valid};
  wire [FIELDS*SOURCES-1:0] source_fields;

  genvar e;
  generate
    for (e = 0; e < ENGINES; e = e + 1) begin : engine_fields
      assign source_fields[FIELDS*e +: FIELDS] = {ev_type[2*e +: 2], ev_rule[6*e +: 6], ev_ctx[8*e +: 8],
                                                  ev_seq[32*e +: 32], ev_rescan[e]};
    end
  endgenerate

  assign source_fields[FIELDS*ENGINES +: FIELDS] = {trk_ev_type, trk_ev_rule, trk_ev_ctx, trk_ev_seq, 1'b0};
  assign source_fields[FIELDS*(ENGINES+1) +: FIELDS] = {dsp_ev_type, dsp_ev_rule, dsp_ev_ctx, dsp_ev_seq, 1'b0};

  // ARBITRATION
  // The sources' ready comes from registers, since the engines' events come
  // from across the die. The turn moves after a transfer, or when its holder
  // did not ask in the cycle before, to the next source that asked then.
  reg  [SOURCES-1:0] grant;
  reg                pick_valid;
  reg  [FIELDS-1:0]  pick_fields;
  wire               queue_full;
  wire               pick_take = ~pick_valid | ~queue_full;
  wire [SOURCES-1:0] source_ready = grant & {SOURCES{pick_take}};

  reg  [SOURCES-1:0] source_arbiter_seen;
  wire [SOURCES-1:0] source_arbiter_next;
  wire source_arbiter_move = (|(source_valid & source_ready)) | ~(|(source_arbiter_seen & grant));

  round_robin_arbiter #(
    .WIDTH (SOURCES)
  ) source_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (source_arbiter_seen & ~grant),
    .advance (source_arbiter_move),
    .grant   (source_arbiter_next)
  );

  always @(posedge clk) begin
    if (rst) begin
      source_arbiter_seen <= {SOURCES{1'b0}};
      grant <= {{(SOURCES-1){1'b0}}, 1'b1};
    end else begin
      source_arbiter_seen <= source_valid & ~(source_valid & source_ready);
      if (source_arbiter_move & (|source_arbiter_next)) begin
        grant <= source_arbiter_next;
      end
    end
  end

  assign ev_ready = source_ready[ENGINES-1:0];
  assign trk_ev_ready = source_ready[ENGINES];
  assign dsp_ev_ready = source_ready[ENGINES+1];

  reg [FIELDS-1:0] granted_fields;
  integer s;

  always @(*) begin
    granted_fields = {FIELDS{1'b0}};
    for (s = 0; s < SOURCES; s = s + 1) begin
      granted_fields = granted_fields | (source_fields[FIELDS*s +: FIELDS] & {FIELDS{grant[s]}});
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else if (pick_take) begin
      pick_valid <= |(source_valid & grant);
    end
  end

  always @(posedge clk) begin
    if (pick_take) begin
      pick_fields <= granted_fields;
    end
  end

  // EVENT TYPE
  // The engines send only the boundary-job matches that cross their
  // boundary, and they leave as boundary matches.
  wire [1:0]  pick_type = pick_fields[FIELDS-1 -: 2];
  wire [5:0]  pick_rule = pick_fields[FIELDS-3 -: 6];
  wire [7:0]  pick_ctx = pick_fields[FIELDS-9 -: 8];
  wire [31:0] pick_seq = pick_fields[1 +: 32];
  wire        pick_rescan = pick_fields[0];
  wire [1:0]  out_type = (pick_rescan & (pick_type == 2'd0)) ? 2'd1 : pick_type;

  // OUTPUT QUEUE
  wire        queue_empty;
  wire [2:0]  queue_count;
  wire [63:0] queue_head;
  reg         out_valid;
  reg  [63:0] out_data;
  wire        out_load = ~queue_empty & (~out_valid | evt_ready);

  fifo_sync #(
    .WIDTH      (64),
    .DEPTH      (4),
    .COUNT_BITS (3)
  ) output_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (pick_valid & ~queue_full),
    .push_data ({out_type, pick_rule, pick_ctx, 16'd0, pick_seq}),
    .pop       (out_load),
    .head_data (queue_head),
    .empty     (queue_empty),
    .full      (queue_full),
    .count     (queue_count)
  );

  // EAST-EDGE SLICE
  always @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= 1'b1;
    end else if (evt_ready) begin
      out_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (out_load) begin
      out_data <= queue_head;
    end
  end

  assign evt_valid = out_valid;
  assign evt_data = out_data;

  // COUNTERS
  reg [31:0] sent_count;
  reg [31:0] error_count;
  wire       sent = out_valid & evt_ready;

  always @(posedge clk) begin
    if (rst | clear_counters) begin
      sent_count <= 32'd0;
      error_count <= 32'd0;
    end else if (sent) begin
      sent_count <= sent_count + 1'b1;
      if (out_data[63:62] == 2'd3) begin
        error_count <= error_count + 1'b1;
      end
    end
  end

  assign events_sent = sent_count;
  assign errors_sent = error_count;

endmodule
