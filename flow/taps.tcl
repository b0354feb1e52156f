source [file join [file dirname [info script]] open.tcl]

open_stage 3_pins
set block [ord::get_db_block]

# ROWS AND TAPS
# The tap master also serves as end cap, so every row piece beside a macro starts
# and ends on a tap however short it is, the pin channels' rows included.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# TAP REACH
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y [microns $x]
  }
}
set rows 0
set bare_rows 0
foreach row [$block getRows] {
  incr rows
  set box [$row getBBox]
  set y [$box yMin]
  set positions [expr {[dict exists $taps_by_row $y] ? [lsort -real [dict get $taps_by_row $y]] : {}}]
  set positions [lmap x $positions { if {$x >= [microns [$box xMin]] - 0.01 && $x <= [microns [$box xMax]]} { set x } else continue }]
  set ends [concat [microns [$box xMin]] $positions [microns [$box xMax]]]
  set widest 0.0
  for {set index 1} {$index < [llength $ends]} {incr index} {
    set gap [expr {[lindex $ends $index] - [lindex $ends [expr {$index - 1}]]}]
    set widest [expr {max($widest, $gap)}]
  }
  if {[llength $positions] == 0 || $widest > 2.0 * $tap_reach} {
    incr bare_rows
  }
}
puts "taps: $rows rows, $bare_rows with a stretch beyond $tap_reach um of a tap"
if {$bare_rows > 0} {
  error "taps: $bare_rows rows have cells beyond tap reach"
}

save_stage 4_taps
