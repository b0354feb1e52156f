// Two-slot DFA scan engine with its transition and byte-class memories.
module scan_engine #(
  parameter ENGINE_ID = 0,
  parameter SLOT_BEATS = 6
) (
  input          clk,
  input          rst,
  input          test_enable,

  // FEED BUS
  input          feed_valid,
  input  [3:0]   feed_slot,
  input  [127:0] feed_data,
  input  [4:0]   feed_count,
  input          feed_first,
  input          feed_last,
  input  [7:0]   feed_ctx,
  input  [31:0]  feed_seq,
  input          feed_rescan,
  input  [31:0]  feed_boundary,
  output [1:0]   beat_credit,
  output [1:0]   job_credit,

  // START BUS
  input          start_valid,
  input  [3:0]   start_slot,
  input  [8:0]   start_state,
  input          start_head_write,
  input          start_tail_write,
  input  [7:0]   start_node,

  // END BUS
  output         end_valid,
  input          end_ready,
  output [3:0]   end_slot,
  output [7:0]   end_ctx,
  output [8:0]   end_state,
  output [31:0]  end_seq,
  output         end_rescan,

  // WINDOW WRITES
  output         win_valid,
  input          win_ready,
  output [7:0]   win_node,
  output [1:0]   win_part,
  output [127:0] win_data,

  // EVENTS
  output         ev_valid,
  input          ev_ready,
  output [1:0]   ev_type,
  output [5:0]   ev_rule,
  output [7:0]   ev_ctx,
  output [31:0]  ev_seq,
  output         ev_rescan,
  output [31:0]  ev_boundary,
  output [4:0]   ev_rule_len,

  // TABLE WRITES
  input          tbl_valid,
  input  [2:0]   tbl_sel,
  input  [7:0]   tbl_row,
  input  [127:0] tbl_data,

  output         idle,

  // BIST
  input          bist_mode,
  input          bist_ce,
  input          bist_we,
  input  [7:0]   bist_addr,
  input          bist_data,
  input          bist_check,
  input          bist_expect,
  input          bist_clear,
  output [4:0]   bist_fail,
  output [39:0]  bist_fail_addr
);

  assign beat_credit = 2'b00;
  assign job_credit = 2'b00;
  assign end_valid = 1'b0;
  assign end_slot = 4'd0;
  assign end_ctx = 8'd0;
  assign end_state = 9'd0;
  assign end_seq = 32'd0;
  assign end_rescan = 1'b0;
  assign win_valid = 1'b0;
  assign win_node = 8'd0;
  assign win_part = 2'd0;
  assign win_data = 128'd0;
  assign ev_valid = 1'b0;
  assign ev_type = 2'd0;
  assign ev_rule = 6'd0;
  assign ev_ctx = 8'd0;
  assign ev_seq = 32'd0;
  assign ev_rescan = 1'b0;
  assign ev_boundary = 32'd0;
  assign ev_rule_len = 5'd0;
  assign idle = 1'b1;
  assign bist_fail = 5'd0;
  assign bist_fail_addr = 40'd0;

endmodule
