source [file join [file dirname [info script]] open.tcl]

open_stage 8_scan_stitch
set_dont_use $repair_dont_use
stage_hook detail_place

# REPAIR AND LEGALIZATION
# The scan enable and the stitched chains arrive as unbuffered nets, so the
# design is repaired for slew, capacitance and fanout before the cells are
# legalized, and then for setup with ideal clocks.
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $detail_max_displacement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement -max_displacement $detail_max_displacement
optimize_mirroring
check_placement -verbose

save_stage 9_detail_place

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
set report $layout_dir/9_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_design_area

set summary [open $layout_dir/9_timing.txt w]
puts $summary [format "wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "tns_ps %.1f" [sta::total_negative_slack -max]]
close $summary
puts [format "placed timing at the slow corner: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
