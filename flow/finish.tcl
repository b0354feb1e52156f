source [file join [file dirname [info script]] open.tcl]

# SLOW AND FAST CORNERS
define_corners slow fast
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
set_thread_count $thread_count
read_db $layout_dir/12_detail_route.odb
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

source [file join [file dirname [info script]] fill.tcl]
global_connect
check_placement

# FINAL DATABASE
# The database and DEF are written before extraction, which drops the router's
# patches.
save_stage final

# FINAL CHECKS
detailed_route -check_only -output_drc $layout_dir/final_drc.rpt
set report [open $layout_dir/final_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
set opens [check_wiring]
puts "final: $violations router violations, $opens wiring faults"

# THRESHOLD MIX
set flavour_count [dict create L 0 R 0 SL 0]
set cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getName] == $tap_master} {
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    dict incr flavour_count $flavour
    incr cell_count
  }
}
dict for {flavour count} $flavour_count {
  puts [format "final: %-2s %7d cells, %5.1f%%" $flavour $count [expr {100.0 * $count / $cell_count}]]
}

# TIMING ON EXTRACTED WIRES
# A short left by the router would stop the extraction, and this report is only
# the flow's own look at timing, so the extraction goes on past such faults.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $layout_dir/final.spef
read_spef -corner slow $layout_dir/final.spef
read_spef -corner fast $layout_dir/final.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_wire_length -summary -detailed_route
report_design_area
source [file join [file dirname [info script]] .. scripts clock_report.tcl]
