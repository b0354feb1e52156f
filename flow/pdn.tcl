source [file join [file dirname [info script]] open.tcl]

open_stage 4_taps
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SUPPLY NETS
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# RAILS, M9 MESH AND RAIL STACKS
# The M9 offset counts from the core edge, the bump grid from the die origin.
# The spacing is rounded down to the database grid, because the grid builder
# refuses a pitch that falls short of two widths and two spacings.
lassign $mesh_layers strap_layer_name mesh_layer_name
set core [$block getCoreArea]
set mesh_offset [expr {fmod($mesh_phase - [microns [$core xMin]] + $mesh_pitch, $mesh_pitch)}]
set mesh_spacing [expr {floor(($mesh_pitch / 2.0 - $mesh_width) * 1000.0) / 1000.0 - 0.002}]
define_pdn_grid -name core -voltage_domains CORE -pins $mesh_layer_name
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $mesh_layer_name -width $mesh_width -pitch $mesh_pitch \
  -offset $mesh_offset -spacing $mesh_spacing -starts_with GROUND -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $mesh_layer_name] -cut_pitch $stack_cut_pitch -max_columns $stack_columns
pdngen -failed_via_report $layout_dir/5_pdn_failed_vias.rpt

# M8 STRAPS, MACRO STACKS AND EXTRA RAIL STACKS
# The grid builder joins M2 only to layers that cross it, so the rest of the
# grid is drawn here from the rails, M9 straps and vias that it made. Each rail
# gets an M8 strap across the core over it. Stacks of the same vias join the
# macros' M4 supply bars to M9 and add rail stacks up to M8 near rail ends and
# at the corridor ends.
set m2 [$tech findLayer M2]
set m4 [$tech findLayer M4]
set strap_layer [$tech findLayer $strap_layer_name]
set mesh_layer [$tech findLayer $mesh_layer_name]
set dbu [$block getDbUnitsPerMicron]
set strap_half [expr {round($strap_width * $dbu) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_bottom [$core yMin]
set core_left [$core xMin]
set core_right [$core xMax]

# Rails, M9 straps and the vias of the grid builder's rail stacks, the one
# with the most cuts at each level
foreach net_name [list $power_net $ground_net] {
  set net [$block findNet $net_name]
  set rails($net_name) {}
  set straps($net_name) {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL"} {
          set bottom [[$via getBottomLayer] getName]
          set cuts 0
          foreach via_box [$via getBoxes] {
            if {[[$via_box getTechLayer] getType] eq "CUT"} {
              incr cuts
            }
          }
          if {![info exists stack_cuts($bottom)] || $cuts >= $stack_cuts($bottom)} {
            set stack_via($bottom) $via
            set stack_cuts($bottom) $cuts
          }
          if {$bottom eq $strap_layer_name} {
            set mesh_via([list $net_name [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]]) 1
          }
          if {$bottom eq "M2"} {
            lappend rail_stack_x([expr {([$box yMin] + [$box yMax]) / 2}]) [expr {([$box xMin] + [$box xMax]) / 2}]
          }
        }
      } elseif {[$box getTechLayer] eq $m2 && [$box getWireShapeType] eq "FOLLOWPIN"} {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend rails($net_name) [list [$box xMin] [$box xMax] $y]
        set row_net($y) $net_name
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $mesh_layer} {
          lappend straps($net_name) [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      }
    }
  }
}
foreach layer {M2 M3 M4 M5 M6 M7 M8} {
  if {![info exists stack_via($layer)]} {
    error "pdn: the rail stacks have no via from $layer"
  }
}
set mesh_via_box [$stack_via($strap_layer_name) getBBox]
set mesh_via_half [expr {([$mesh_via_box xMax] - [$mesh_via_box xMin]) / 2}]
set pad_half 0
foreach layer {M4 M5 M6 M7} {
  set box [$stack_via($layer) getBBox]
  set pad_half [expr {max($pad_half, ([$box xMax] - [$box xMin]) / 2, ([$box yMax] - [$box yMin]) / 2)}]
}

# M9 strap centres over a y, within x0 to x1
proc strap_centres {straps y x0 x1} {
  set centres {}
  foreach strap $straps {
    lassign $strap strap_x0 strap_x1 strap_y0 strap_y1
    set x [expr {($strap_x0 + $strap_x1) / 2}]
    if {$y >= $strap_y0 && $y <= $strap_y1 && $x >= $x0 && $x <= $x1} {
      lappend centres $x
    }
  }
  return [lsort -integer -unique $centres]
}

# Macro stacks
# The M8 straps run on across the macros at the rail pitch (0.27 um) and the
# macros' M4 supply bars lie at their own pitch (0.384 um), so a stack can only
# stand straight on a bar where an M8 strap of the bar's net lies over it, with
# the M8 metal of its top via inside the strap. Such a bar gets a stack every
# macro_foot_pitch along it, and the strap's V8 at each crossing of an M9 strap
# of the net joins it to the mesh. No M8 metal but the straps is drawn, so no
# strap is cut and no M8 edge lies closer to the other net than the straps' own
# gap. The macro's own bars join those that get no stack. Every macro must have
# bars of each net with stacks; the script stops otherwise.
set macro_stacks {}
set v7_half 0
foreach via_box [$stack_via(M7) getBoxes] {
  if {[$via_box getTechLayer] eq $strap_layer} {
    set v7_half [expr {max($v7_half, ([$via_box yMax] - [$via_box yMin]) / 2)}]
  }
}
set align_reach [expr {$strap_half - $v7_half}]
set foot_step [expr {round($macro_foot_pitch * $dbu)}]
set bars_total 0
set bars_stacked 0
foreach net_name [list $power_net $ground_net] {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $macro_masters} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set orient [$inst getOrient]
    set stacked_here 0
    foreach mpin [[$master findMTerm $net_name] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne $m4} {
          continue
        }
        set bar_x0 [$geometry xMin]
        set bar_x1 [$geometry xMax]
        set bar_y0 [$geometry yMin]
        set bar_y1 [$geometry yMax]
        if {$orient in {MY R180}} {
          lassign [list [expr {[$master getWidth] - $bar_x1}] [expr {[$master getWidth] - $bar_x0}]] bar_x0 bar_x1
        }
        if {$orient in {MX R180}} {
          lassign [list [expr {[$master getHeight] - $bar_y1}] [expr {[$master getHeight] - $bar_y0}]] bar_y0 bar_y1
        }
        set x0 [expr {$inst_x + $bar_x0 + $pad_half + 40}]
        set x1 [expr {$inst_x + $bar_x1 - $pad_half - 40}]
        set y [expr {$inst_y + ($bar_y0 + $bar_y1) / 2}]
        incr bars_total
        set row [expr {round(($y - $core_bottom) / double($row_height))}]
        set own ""
        foreach index [list [expr {$row - 1}] $row [expr {$row + 1}]] {
          set row_y [expr {$core_bottom + $index * $row_height}]
          if {[info exists row_net($row_y)] && $row_net($row_y) eq $net_name && abs($row_y - $y) <= $align_reach} {
            set own $row_y
          }
        }
        if {$own eq ""} {
          continue
        }
        set feet {}
        set count [expr {max(1, int(($x1 - $x0) / $foot_step))}]
        for {set i 0} {$i <= $count} {incr i} {
          lappend feet [expr {$x0 + round(($x1 - $x0) * $i / double($count))}]
        }
        lappend macro_stacks [list $net_name $feet $y]
        incr bars_stacked
        incr stacked_here
      }
    }
    if {$stacked_here == 0} {
      error "pdn: no $net_name supply bar of [$inst getName] lies under an M8 strap of its net"
    }
  }
}
puts "pdn: $bars_stacked of $bars_total macro supply bars lie under an M8 strap of their net and get stacks"

foreach net_name [list $power_net $ground_net] {
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]

  # M8 straps, with a V8 at each M9 crossing of the net that has none yet. A
  # strap that no M9 strap of its net crosses is left out.
  set strap_count 0
  set mesh_vias 0
  foreach row_y [lsort -integer [array names row_net]] {
    if {$row_net($row_y) ne $net_name} {
      continue
    }
    set centres [strap_centres $straps($net_name) $row_y [expr {$core_left + $mesh_via_half}] [expr {$core_right - $mesh_via_half}]]
    if {[llength $centres] == 0} {
      continue
    }
    odb::dbSBox_create $swire $strap_layer $core_left [expr {$row_y - $strap_half}] $core_right [expr {$row_y + $strap_half}] STRIPE
    incr strap_count
    foreach x $centres {
      if {![info exists mesh_via([list $net_name [expr {2 * $x}] [expr {2 * $row_y}]])]} {
        odb::dbSBox_create $swire $stack_via($strap_layer_name) $x $row_y STRIPE
        incr mesh_vias
      }
    }
  }

  set stacks 0
  foreach macro_stack $macro_stacks {
    lassign $macro_stack stack_net feet y
    if {$stack_net ne $net_name} {
      continue
    }
    foreach foot $feet {
      foreach layer {M4 M5 M6 M7} {
        odb::dbSBox_create $swire $stack_via($layer) $foot $y STRIPE
      }
    }
    incr stacks
  }

  # Rail stacks up to M8 within the reach of each rail end and, at the corridor
  # ends between the macro rows, halfway between M9 crossings. The through bus's
  # stages and port buffers there draw many times the average current per area.
  set rail_stacks 0
  set end_reach [expr {round($rail_end_stack * $dbu)}]
  lassign [macro_row_edges] corridor_left corridor_right band_bottom band_top
  set corridor_left [expr {round($corridor_left * $dbu)}]
  set corridor_right [expr {round($corridor_right * $dbu)}]
  set band_bottom [expr {round($band_bottom * $dbu)}]
  set band_top [expr {round($band_top * $dbu)}]
  foreach rail $rails($net_name) {
    lassign $rail x0 x1 y
    set crossings {}
    if {[info exists rail_stack_x($y)]} {
      foreach x [lsort -integer -unique $rail_stack_x($y)] {
        if {$x >= $x0 && $x <= $x1} {
          lappend crossings $x
        }
      }
    }
    set extra {}
    if {[llength $crossings] == 0} {
      for {set x [expr {$x0 + $end_reach / 2}]} {$x <= $x1 - $end_reach / 2} {incr x $end_reach} {
        lappend extra $x
      }
    } else {
      if {[lindex $crossings 0] - $x0 > $end_reach} {
        lappend extra [expr {$x0 + $end_reach / 2}]
      }
      if {$x1 - [lindex $crossings end] > $end_reach} {
        lappend extra [expr {$x1 - $end_reach / 2}]
      }
      foreach left [lrange $crossings 0 end-1] right [lrange $crossings 1 end] {
        set middle [expr {($left + $right) / 2}]
        if {$middle > $corridor_left && $middle < $corridor_right && ($y < $band_bottom || $y > $band_top)} {
          lappend extra $middle
        }
      }
    }
    foreach x $extra {
      foreach layer {M2 M3 M4 M5 M6 M7} {
        odb::dbSBox_create $swire $stack_via($layer) $x $y STRIPE
      }
      incr rail_stacks
    }
  }
  puts [format "pdn: %s has %d %s strap pieces, %d extra V8, %d macro stacks and %d rail stacks to %s" \
    $net_name $strap_count $strap_layer_name $mesh_vias $stacks $rail_stacks $strap_layer_name]
}

# LANDING PADS
# The vias of one stack have enclosures of different sizes on a layer, and
# M3 to M7 allow rectangles only, so each level of a stack gets a pad that
# covers all of its enclosures there.
foreach net_name [list $power_net $ground_net] {
  set net [$block findNet $net_name]
  array unset enclosure
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        continue
      }
      lassign [$box getViaXY] x y
      foreach via_box [$via getBoxes] {
        set layer [$via_box getTechLayer]
        if {[$layer getType] ne "ROUTING" || [$layer getName] ni {M3 M4 M5 M6 M7}} {
          continue
        }
        lappend enclosure([list [$layer getName] $x $y]) \
          [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set pads 0
  foreach key [array names enclosure] {
    set boxes [lsort -unique $enclosure($key)]
    if {[llength $boxes] < 2} {
      continue
    }
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    if {[list $x0 $y0 $x1 $y1] in $boxes} {
      continue
    }
    odb::dbSBox_create $swire [$tech findLayer [lindex $key 0]] $x0 $y0 $x1 $y1 STRIPE
    incr pads
  }
  puts "pdn: $net_name has $pads landing pads"
}

check_power_grid -net $power_net
check_power_grid -net $ground_net

save_stage 5_pdn
