source [file join [file dirname [info script]] open.tcl]

open_stage 1_floorplan
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

# MACROS BY MASTER AND NAME
set transition_banks [dict create]
set windows {}
set class_maps [dict create]
set list_heads {}
set nodes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set engine ""
  if {[regexp $engine_pattern $name -> index]} {
    set engine $index
  }
  if {$master == $transition_master && $engine != ""} {
    dict lappend transition_banks $engine $inst
  } elseif {$master == $transition_master} {
    lappend windows $inst
  } elseif {$master == $class_map_master} {
    dict set class_maps $engine $inst
  } elseif {$master == $list_head_master} {
    lappend list_heads $inst
  } elseif {$master == $node_master} {
    lappend nodes $inst
  }
}

proc by_name {insts} {
  return [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $insts]
}

foreach engine [dict keys $transition_banks] {
  dict set transition_banks $engine [by_name [dict get $transition_banks $engine]]
}
set windows [by_name $windows]
set nodes [by_name $nodes]
if {[dict size $transition_banks] != $engine_count || [llength $windows] != 4 || [dict size $class_maps] != $engine_count
    || [llength $list_heads] != 1 || [llength $nodes] != 2} {
  error "macros: found [dict size $transition_banks] engines of banks, [llength $windows] windows, [dict size $class_maps] class maps, [llength $list_heads] list heads, [llength $nodes] nodes"
}
dict for {engine banks} $transition_banks {
  if {[llength $banks] != 4} {
    error "macros: engine $engine has [llength $banks] transition banks"
  }
}

# GRID SNAPPING
# Macro pins sit on M4 at a multiple of its pitch from the macro edge, so a macro
# is placed where its pins fall on the M4 tracks and the router reaches them
# without jogs.
set m4_grid [$block findTrackGrid [[$block getTech] findLayer M4]]
set m4_origin [microns [lindex [$m4_grid getGridPatternY 0] 0]]
set m4_step [microns [lindex [$m4_grid getGridPatternY 0] 2]]
set first_pin [[lindex [dict get $transition_banks 0] 0] getMaster]
set pin_offset 0.0
foreach mterm [$first_pin getMTerms] {
  if {[$mterm getSigType] == "SIGNAL"} {
    set pin_offset [microns [[[lindex [$mterm getMPins] 0] getBBox] yCenter]]
    break
  }
}

proc track_y {y height orient direction} {
  global m4_origin m4_step pin_offset
  set offset [expr {$orient in {MX R180} ? $height - $pin_offset : $pin_offset}]
  set steps [expr {($y + $offset - $m4_origin) / $m4_step}]
  set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
  return [expr {round(($m4_origin + $steps * $m4_step - $offset) * 1000.0) / 1000.0}]
}

set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]

proc site_x {x direction} {
  global core_left site_width
  set step $site_width
  set steps [expr {($x - $core_left) / $step}]
  set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
  return [expr {round(($core_left + $steps * $step) * 1000.0) / 1000.0}]
}

proc place_at {inst x y orient} {
  global macro_halo
  set x [expr {round($x * 1000.0) / 1000.0}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  set halo [dbu $macro_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# ROWS AND CORRIDOR
set bank_width [microns [[[lindex [dict get $transition_banks 0] 0] getMaster] getWidth]]
set bank_height [microns [[[lindex [dict get $transition_banks 0] 0] getMaster] getHeight]]
set pair_width [expr {2.0 * $bank_width + $pin_channel}]
set spare [expr {$core_right - $core_left - 8.0 * $pair_width - $corridor_width}]
# Spare width goes to the outer ends of the rows when each end gets at least
# 14 um, where cells can stand; a narrower leftover widens the corridor instead.
set end_margin [expr {$spare >= 2.0 * 14.0 ? $spare / 2.0 : 0.0}]
set west_start [expr {$core_left + $end_margin}]
set east_end [expr {$core_right - $end_margin}]
set corridor_left [expr {$west_start + 4.0 * $pair_width}]
set corridor_right [expr {$east_end - 4.0 * $pair_width}]
if {$corridor_right - $corridor_left < $corridor_width - 1.0} {
  error "macros: the core is too narrow for two rows of eight pairs and the corridor"
}

proc row_y {bottom orient} {
  global bank_height
  return [track_y $bottom $bank_height $orient [expr {$orient in {MX R180} ? "up" : "down"}]]
}

# The west half is laid from the west end and the east half from the east end.
# Pairs abut back to back, since a sliver between two macros' obstructions
# would break the M4 spacing rule.
proc place_row {groups bottom orients} {
  global west_start east_end bank_width pin_channel
  set pairs {}
  foreach banks $groups {
    lappend pairs [lrange $banks 0 1] [lrange $banks 2 3]
  }
  lassign $orients west_orient east_orient
  set x [site_x $west_start up]
  foreach pair [lrange $pairs 0 3] {
    lassign $pair first second
    place_at $first $x [row_y $bottom $west_orient] $west_orient
    set x [expr {$x + $bank_width + $pin_channel}]
    place_at $second $x [row_y $bottom $east_orient] $east_orient
    set x [expr {$x + $bank_width}]
  }
  set x [site_x $east_end down]
  foreach pair [lreverse [lrange $pairs 4 7]] {
    lassign $pair first second
    set x [expr {$x - $bank_width}]
    place_at $second $x [row_y $bottom $east_orient] $east_orient
    set x [expr {$x - $pin_channel - $bank_width}]
    place_at $first $x [row_y $bottom $west_orient] $west_orient
  }
}

set north_groups [lmap engine $north_engines { dict get $transition_banks $engine }]
set south_groups [concat [lmap engine $south_engines { dict get $transition_banks $engine }] \
  [list $windows] [lmap engine $south_engines_east { dict get $transition_banks $engine }]]
place_row $north_groups [expr {$core_top - $bank_height}] $north_orients
place_row $south_groups $core_bottom $south_orients

set band_bottom [expr {$core_bottom + $bank_height + 2.0 * $macro_halo}]
set band_top [expr {$core_top - $bank_height - 2.0 * $macro_halo}]

# CLASS MAPS
# Each sits in the band at the middle of its engine's two pairs, next to the
# bank select and state registers.
set engine_column [dict create]
foreach engine $north_engines index {0 1 2 3} {
  set left [expr {$index < 2 ? $west_start + 2 * $index * $pair_width : $corridor_right + 2 * ($index - 2) * $pair_width}]
  dict set engine_column $engine [list [expr {$left + $pair_width}] north]
}
foreach engine [concat $south_engines $south_engines_east] index {0 1 3} {
  set left [expr {$index < 2 ? $west_start + 2 * $index * $pair_width : $corridor_right + 2 * ($index - 2) * $pair_width}]
  dict set engine_column $engine [list [expr {$left + $pair_width}] south]
}
dict for {engine inst} $class_maps {
  lassign [dict get $engine_column $engine] middle side
  set master [$inst getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  set x [site_x [expr {$middle - $width / 2.0}] down]
  if {$side eq "north"} {
    set y [track_y [expr {$band_top - $height}] $height R0 down]
  } else {
    set y [track_y $band_bottom $height R0 up]
  }
  place_at $inst $x $y R0
}

# GAP TRACKER MEMORIES
# Nodes and list heads stand on the south side of the band east of the corridor,
# above the edge windows, each with a pin channel on its west side. A gap above
# the windows leaves room for the wires from the corridor to their pins. None of
# them may stand over a pin channel of the south row, whose wires would otherwise
# have to turn into that gap to get round it.
set row_channels {}
set row_edges {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [microns [$box yMax]] < $band_bottom} {
    lappend row_edges [list [microns [$box xMin]] [microns [$box xMax]]]
  }
}
set row_edges [lsort -real -index 0 $row_edges]
foreach left [lrange $row_edges 0 end-1] right [lrange $row_edges 1 end] {
  if {[lindex $right 0] - [lindex $left 1] > 1.0} {
    lappend row_channels [list [lindex $left 1] [lindex $right 0]]
  }
}

proc over_channel {left right} {
  global row_channels
  foreach channel $row_channels {
    if {$left < [lindex $channel 1] && $right > [lindex $channel 0]} {
      return [lindex $channel 1]
    }
  }
  return ""
}

set x [expr {$corridor_right + $pin_channel}]
foreach inst [concat $nodes $list_heads] {
  set master [$inst getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  set x [site_x $x up]
  while {[set channel_end [over_channel $x [expr {$x + $width}]]] ne ""} {
    set x [site_x $channel_end up]
  }
  place_at $inst $x [track_y [expr {$band_bottom + $band_macro_gap}] $height R0 up] R0
  set x [expr {$x + $width + $pin_channel}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}

puts [format "corridor %.3f to %.3f um (%.3f um), band %.3f to %.3f um, end margin %.3f um" \
  $corridor_left $corridor_right [expr {$corridor_right - $corridor_left}] $band_bottom $band_top $end_margin]
save_stage 2_macros
