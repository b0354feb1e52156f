source [file join [file dirname [info script]] open.tcl]

set_thread_count $thread_count
read_sources
read_verilog $::env(NETLIST)
link_design $design_name
read_sdc $::env(SDC)
read_parasitics_model

# AREA OF THE NETLIST
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]

# OUTLINE
# The die is held to the aspect ratio and the core is the die less the inset, so
# the height solves (aspect * h - 2 * inset) * (h - 2 * inset) = core area.
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site_name]
  if {$found != "NULL"} {
    set site $found
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

set b [expr {-2.0 * $core_inset * ($die_aspect + 1.0)}]
set c [expr {4.0 * $core_inset * $core_inset - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $die_aspect * $c)) / (2.0 * $die_aspect)}]
set row_count [expr {round(($die_height - 2.0 * $core_inset) / $row_height)}]
set core_height [expr {$row_count * $row_height}]
set core_width_target [expr {$core_area / $core_height}]
set site_count [expr {round($core_width_target / $site_width)}]
set core_width [expr {$site_count * $site_width}]

puts [format "outline derived from this netlist: core %.3f x %.3f um" $core_width $core_height]

# FROZEN OUTLINE
# The outline was fixed at RTL freeze from the frozen netlist, as derived above,
# so that the slice row above the block can rely on it.
lassign $frozen_die die_width die_height
set row_count [expr {round(($die_height - 2.0 * $core_inset) / $row_height)}]
set site_count [expr {round(($die_width - 2.0 * $core_inset) / $site_width)}]
set core_height [expr {$row_count * $row_height}]
set core_width [expr {$site_count * $site_width}]
if {abs($core_width + 2.0 * $core_inset - $die_width) > 1e-3 || abs($core_height + 2.0 * $core_inset - $die_height) > 1e-3} {
  error "floorplan: the frozen die $frozen_die is not a whole number of rows and sites around the core"
}
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset $core_inset [expr {$core_inset + $core_width}] [expr {$core_inset + $core_height}]]

source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -]

puts [format "cells %.1f um2, macros %.1f um2, target utilization %.2f" $cell_area $macro_area $target_utilization]
puts [format "core %.3f x %.3f um (%d rows, %d sites), die %.3f x %.3f um, aspect %.3f" \
  $core_width $core_height $row_count $site_count $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "utilization of the core %.2f%%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

save_stage 1_floorplan
