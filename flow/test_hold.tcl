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
# In shift the reset synchronizers are bypassed and the tester releases both
# resets against core_clk's mean arrival, while the ring side's synchronizer sits
# behind the clock mux, late on the tree. The func constraints bound the same
# paths as crossings without a hold check, so their removal checks are repaired
# here, in a session of their own.
read_sdc $::env(TEST_SDC)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(TEST_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min

# HOLD AND REMOVAL REPAIR
set hold_margin 10
set_dont_use $repair_dont_use
stage_hook test_hold
set block [ord::get_db_block]
set earlier [dict create]
foreach inst [$block getInsts] {
  dict set earlier [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin

# The func repair of later stages rebuffers core_rst_n for its setup paths, and
# without this took the delay back off the synchronizer pins. The new buffers and
# the nets they drive are kept as they are from here on.
set kept 0
foreach inst [$block getInsts] {
  if {[dict exists $earlier [$inst getName]]} {
    continue
  }
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  incr kept
}
puts "test hold: $kept buffers kept from later repair"
detailed_placement -max_displacement $detail_max_displacement
check_placement
estimate_parasitics -placement

save_stage 10_test_hold

# REPORTS
report_worst_slack -min
report_checks -path_delay min -group_path_count 4 -format end
