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
  input      [32*ENGINES-1:0] ev_boundary,
  input      [5*ENGINES-1:0]  ev_rule_len,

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

  assign ev_ready = 0;
  assign trk_ev_ready = 0;
  assign dsp_ev_ready = 0;
  assign evt_valid = 0;
  assign evt_data = 0;
  assign events_sent = 0;
  assign errors_sent = 0;

endmodule
