// Gap tracker: list heads, nodes, edge windows, rescan queue and start messages.
module gap_tracker #(
  parameter ENGINES = 7
) (
  input                        clk,
  input                        rst,

  // CORE CONTROL
  input                        sweep_request,
  output                       initializing,
  output                       idle,
  output     [7:0]             rescan_entries,
  output     [8:0]             nodes_used,

  // JOB ANNOUNCEMENTS
  input                        job_valid,
  output                       job_ready,
  input      [3:0]             job_slot,
  input                        job_entry,
  input      [7:0]             job_ctx,
  input      [1:0]             job_kind,
  input      [31:0]            job_seq,
  input      [15:0]            job_len,
  output                       release_valid,
  output     [1:0]             release_count,

  // RESCAN JOBS
  output                       rsc_valid,
  input                        rsc_ready,
  output     [127:0]           rsc_data,
  output                       rsc_first,
  output                       rsc_last,
  output     [7:0]             rsc_ctx,
  output     [31:0]            rsc_seq,
  output     [31:0]            rsc_boundary,
  input      [3:0]             rsc_slot,
  input                        rsc_entry,

  // START BUS
  output                       start_valid,
  output     [3:0]             start_slot,
  output     [8:0]             start_state,
  output                       start_head_write,
  output                       start_tail_write,
  output     [7:0]             start_node,

  // END BUS
  input      [ENGINES-1:0]     end_valid,
  output     [ENGINES-1:0]     end_ready,
  input      [4*ENGINES-1:0]   end_slot,
  input      [8*ENGINES-1:0]   end_ctx,
  input      [9*ENGINES-1:0]   end_state,
  input      [32*ENGINES-1:0]  end_seq,
  input      [ENGINES-1:0]     end_rescan,

  // WINDOW WRITES
  input      [ENGINES-1:0]     win_valid,
  output     [ENGINES-1:0]     win_ready,
  input      [8*ENGINES-1:0]   win_node,
  input      [2*ENGINES-1:0]   win_part,
  input      [128*ENGINES-1:0] win_data,

  // EVENTS
  output                       ev_valid,
  input                        ev_ready,
  output     [1:0]             ev_type,
  output     [5:0]             ev_rule,
  output     [7:0]             ev_ctx,
  output     [31:0]            ev_seq,

  // BIST
  input                        bist_mode,
  input                        bist_ce,
  input                        bist_we,
  input      [7:0]             bist_addr,
  input                        bist_data,
  input                        bist_check,
  input                        bist_expect,
  input                        bist_clear,
  output     [6:0]             bist_fail,
  output     [55:0]            bist_fail_addr
);

  assign initializing = 0;
  assign idle = 0;
  assign rescan_entries = 0;
  assign nodes_used = 0;
  assign job_ready = 0;
  assign release_valid = 0;
  assign release_count = 0;
  assign rsc_valid = 0;
  assign rsc_data = 0;
  assign rsc_first = 0;
  assign rsc_last = 0;
  assign rsc_ctx = 0;
  assign rsc_seq = 0;
  assign rsc_boundary = 0;
  assign start_valid = 0;
  assign start_slot = 0;
  assign start_state = 0;
  assign start_head_write = 0;
  assign start_tail_write = 0;
  assign start_node = 0;
  assign end_ready = 0;
  assign win_ready = 0;
  assign ev_valid = 0;
  assign ev_type = 0;
  assign ev_rule = 0;
  assign ev_ctx = 0;
  assign ev_seq = 0;
  assign bist_fail = 0;
  assign bist_fail_addr = 0;

endmodule
