source [file join [file dirname [info script]] open.tcl]

# SLOW AND FAST CORNERS
define_corners slow fast
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
set_thread_count $thread_count
read_db $layout_dir/10_cts.odb
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_parasitics_model
set_wire_rc -clock -layer M5

# SHIFT CONSTRAINTS ALONE
# In shift the ring flops take core_clk through the clock mux, so the scan links
# between the two domains become paths of one clock with a hold check. The func
# constraints bound them as crossings without one, so shift hold is repaired
# here, in a session of its own.
read_sdc $::env(TEST_SDC)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(TEST_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min

# HOLD REPAIR
set hold_margin 10
set_dont_use $repair_dont_use
stage_hook test_hold
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $detail_max_displacement
check_placement
estimate_parasitics -placement

save_stage 10_test_hold

# REPORTS
report_worst_slack -min
report_checks -path_delay min -group_path_count 4 -format end
