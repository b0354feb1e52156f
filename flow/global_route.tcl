source [file join [file dirname [info script]] open.tcl]

# SLOW AND FAST CORNERS
define_corners slow fast
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
set_thread_count $thread_count
read_db $layout_dir/10_test_hold.odb
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_parasitics_model
set_wire_rc -clock -layer M5

# LAYERS
# M1 holds only pins and rails and the mesh owns M8 and M9, so signal and clock
# wires stay on M2 to M7. Capacity is held back only on M2, for the pin access
# that the detailed router needs there. The layers above keep every track,
# because any cut on them left the lower edge of the stage 2 area or the wires
# over the node memories over capacity.
set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers 1]
set_global_routing_layer_adjustment M2 0.2
set_global_routing_layer_adjustment M3-M7 0.0

# GLOBAL ROUTE
set congestion_report $layout_dir/11_congestion.rpt
global_route -congestion_report_file $congestion_report -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR ON GLOBAL ROUTES
set hold_margin 10
set_dont_use $repair_dont_use
stage_hook global_route
global_route -start_incremental
repair_design -case_ports
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $detail_max_displacement
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report

# OVERFLOW
# Detailed routing starts only from a global route without overflow. Where the
# incremental route after repair leaves some, the whole design is routed again
# with more rounds. A route that still has overflow is kept under another name
# for the congestion map. The router writes its report only where some layer of
# a gcell edge is full, and an edge counts here when its usage passes its
# capacity.
proc overflow_edges {report_file} {
  if {![file exists $report_file]} {
    return 0
  }
  set report [open $report_file]
  set count 0
  foreach {match capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $report]] {
    if {$usage > $capacity} {
      incr count
    }
  }
  close $report
  return $count
}

set overflow [overflow_edges $congestion_report]
if {$overflow > 0} {
  puts "global route: $overflow gcell edges over capacity after repair, routing again"
  file delete $congestion_report
  global_route -congestion_iterations 100 -congestion_report_file $congestion_report -allow_congestion
  set overflow [overflow_edges $congestion_report]
}
write_guides $layout_dir/11_global_route.guide
check_placement
estimate_parasitics -global_routing

# REPORTS
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_wire_length -summary -global_route
set antenna_count [check_antennas -report_file $layout_dir/11_antennas.rpt]

set summary [open $layout_dir/11_route.txt w]
puts $summary "overflow_edges $overflow"
puts $summary "antenna_violations $antenna_count"
close $summary
puts "global route: $overflow gcell edges over capacity, $antenna_count antenna violations"
if {$overflow > 0} {
  save_stage 11_global_route_overflow
  error "global route: $overflow gcell edges over capacity, see $congestion_report"
}

save_stage 11_global_route
