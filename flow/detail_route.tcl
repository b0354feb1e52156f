source [file join [file dirname [info script]] open.tcl]

# SLOW AND FAST CORNERS
define_corners slow fast
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
set_thread_count $thread_count
read_db $layout_dir/11_global_route.odb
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

# DETAILED ROUTE
# Wires start at M2, as in the global route. Routed from M1, the router left
# three V0 cuts narrower than their M1 wire (V0.M1.AUX.3 in the sign-off DRC of
# 6612893's layout), a rule that stock blocks do not break.
set violations_report $layout_dir/12_route_drc.rpt
detailed_route -output_drc $violations_report -bottom_routing_layer M2 \
  -top_routing_layer [lindex $signal_layers 1] -verbose 1
stage_hook detail_route

# CHECKS
detailed_route -check_only -output_drc $violations_report
set report [open $violations_report]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
set opens [check_wiring]
set antennas [check_antennas -report_file $layout_dir/12_antennas.rpt]
set summary [open $layout_dir/12_route.txt w]
puts $summary "router_violations $violations"
puts $summary "wiring_faults $opens"
puts $summary "antenna_violations $antennas"
close $summary
puts "detail route: $violations router violations, $opens wiring faults, $antennas antenna violations"

save_stage 12_detail_route
