source [file join [file dirname [info script]] open.tcl]

open_stage 2_macros
set block [ord::get_db_block]
set tech [$block getTech]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

lassign [macro_row_edges] corridor_left corridor_right band_bottom band_top

# THROUGH BUS
# Bit i of pbuf_in and pbuf_out share one x and one layer, in ascending order from
# west to east. Slots are taken on M5 and M7 tracks, every second track first and
# every track on M7 if the corridor is too narrow, and the middle slots are used.
set bus_ports {}
foreach bus $south_bus {
  set width [llength [get_ports "$bus\[*\]"]]
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bus_ports "$bus\[$bit\]"
  }
}
set bus_count [llength $bus_ports]

proc track_slots {layer_name every left right} {
  global block tech
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  lassign [$grid getGridPatternX 0] origin count step
  set slots {}
  for {set index 0} {$index < $count} {incr index $every} {
    set x [microns [expr {$origin + $index * $step}]]
    if {$x >= $left && $x <= $right} {
      lappend slots [list $x $layer_name]
    }
  }
  return $slots
}

# The through bus keeps the slots handed off at RTL freeze.
proc frozen_slots {path edge} {
  set slots {}
  set pin_file [open $path]
  foreach line [split [read $pin_file] "\n"] {
    if {[llength $line] == 5 && [lindex $line 0] eq $edge} {
      lassign $line edge order name layer position
      lappend slots [list $position $layer]
    }
  }
  close $pin_file
  return [lsort -real -index 0 $slots]
}

set slots {}
set m5_every frozen
set m7_every frozen
if {$frozen_pins ne ""} {
  set slots [frozen_slots $frozen_pins south]
  if {$slots ne [frozen_slots $frozen_pins north]} {
    error "pins: $frozen_pins gives the through bus different slots on the north and south edges"
  }
}
foreach spacing [list [list $bus_tracks_apart $bus_tracks_apart] [list $bus_tracks_apart 1] {1 1}] {
  if {[llength $slots] == $bus_count} {
    break
  }
  lassign $spacing m5_every m7_every
  set slots [lsort -real -index 0 [concat \
    [track_slots [lindex $pin_layers_vertical 0] $m5_every $corridor_left $corridor_right] \
    [track_slots [lindex $pin_layers_vertical 1] $m7_every $corridor_left $corridor_right]]]
  if {[llength $slots] >= $bus_count} {
    break
  }
}
if {[llength $slots] < $bus_count} {
  error "pins: [llength $slots] track slots in the corridor for $bus_count through-bus bits"
}
set first [expr {([llength $slots] - $bus_count) / 2}]
set slots [lrange $slots $first [expr {$first + $bus_count - 1}]]
puts [format "through bus: %d bits from x %.3f to %.3f um, M5 every %s tracks, M7 every %s" \
  $bus_count [lindex $slots 0 0] [lindex $slots end 0] $m5_every $m7_every]

foreach in_port $bus_ports slot $slots {
  lassign $slot x layer
  set out_port [string map [list [lindex $south_bus 0] [lindex $north_bus 0] [lindex $south_bus 1] [lindex $north_bus 1]] $in_port]
  place_pin -pin_name $in_port -layer $layer -location [list $x 0] -force_to_die_boundary
  place_pin -pin_name $out_port -layer $layer -location [list $x $die_height] -force_to_die_boundary
}

# CORE CLOCK
# The clock enters at the middle of the west edge, where its trunk starts east
# along the band.
place_pin -pin_name core_clk -layer [lindex $pin_layers_horizontal 1] -location [list 0 [expr {$die_height / 2.0}]] -force_to_die_boundary

# WEST AND EAST EDGES
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    if {$name != "core_clk"} {
      lappend names $name
    }
  }
  return $names
}

# The pins of the west and east edges keep the places handed off at RTL freeze.
# Before the freeze the pin placer chose them within the band.
if {$frozen_pins ne ""} {
  set pin_file [open $frozen_pins]
  set placed 0
  foreach line [split [read $pin_file] "\n"] {
    if {[llength $line] != 5 || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line edge order name layer position
    if {$edge ni {west east} || $name eq "core_clk"} {
      continue
    }
    set x [expr {$edge eq "west" ? 0.0 : $die_width}]
    place_pin -pin_name $name -layer $layer -location [list $x $position] -force_to_die_boundary
    incr placed
  }
  close $pin_file
  set expected [llength [lsort -unique [concat [port_names $west_pins] [port_names $east_pins]]]]
  if {$placed != $expected} {
    error "pins: $frozen_pins places $placed west and east pins, the netlist has $expected"
  }
  puts "pins: $placed west and east pins from $frozen_pins"
} else {
  set band [format "%.3f-%.3f" $band_bottom $band_top]
  set_io_pin_constraint -pin_names [port_names $west_pins] -region left:$band
  set_io_pin_constraint -pin_names [port_names $east_pins] -region right:$band
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical
}

save_stage 3_pins
