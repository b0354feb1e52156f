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
set strap_space [expr {round($strap_spacing * $dbu)}]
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
        set notches($y) {}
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
set min_step [expr {round(0.04 * $dbu)}]
set foot_pitch [expr {round(0.8 * $dbu)}]
set foot_reach [expr {round(1.2 * $dbu)}]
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
# A stack stands on a supply bar under each M9 strap of its net, and an M8 pad
# carries it to the M8 strap of its net nearest the bar, whose V8 at that M9
# strap joins it to the mesh. M8 straps of the other net that the pad would come
# too close to are cut there. A bar under one M9 strap only (the 64x21 macros)
# gets a stack every 0.8 um along it within 1.2 um of that strap, all on one M8
# pad, because a single stack drops too much of its current. The pads of the two
# nets then stay apart, as their M9 straps are half a pitch apart.
set macro_stacks {}
foreach net_name [list $power_net $ground_net] {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $macro_masters} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set orient [$inst getOrient]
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

        set row [expr {round(($y - $core_bottom) / double($row_height))}]
        set own ""
        foreach index [list [expr {$row - 1}] $row [expr {$row + 1}]] {
          set row_y [expr {$core_bottom + $index * $row_height}]
          if {[info exists row_net($row_y)] && $row_net($row_y) eq $net_name
              && ($own eq "" || abs($row_y - $y) < abs($own - $y))} {
            set own $row_y
          }
        }
        if {$own eq ""} {
          continue
        }
        # DEF writes special wires by centre line, so pad edges go to even units
        # The pad reaches from the bar to the strap, and where it sticks out of
        # the strap it does so by at least the minimum step.
        set pad_y0 [expr {min($y - $pad_half, $own - $strap_half)}]
        set pad_y1 [expr {max($y + $pad_half, $own + $strap_half)}]
        if {$pad_y0 < $own - $strap_half} {
          set pad_y0 [expr {min($pad_y0, $own - $strap_half - $min_step)}]
        }
        if {$pad_y1 > $own + $strap_half} {
          set pad_y1 [expr {max($pad_y1, $own + $strap_half + $min_step)}]
        }
        set pad_y0 [expr {$pad_y0 - $pad_y0 % 2}]
        set pad_y1 [expr {$pad_y1 + $pad_y1 % 2}]

        set crossings {}
        foreach x [strap_centres $straps($net_name) $y [expr {$x0 - $mesh_via_half}] [expr {$x1 + $mesh_via_half}]] {
          lappend crossings [list [expr {min(max($x, $x0), $x1)}]]
        }
        if {[llength $crossings] == 1} {
          set centre [lindex $crossings 0 0]
          set feet {}
          for {set x [expr {max($x0, $centre - $foot_reach)}]} {$x <= min($x1, $centre + $foot_reach)} {incr x $foot_pitch} {
            lappend feet $x
          }
          set crossings [list $feet]
        }
        foreach feet $crossings {
          set pad_x0 [expr {[tcl::mathfunc::min {*}$feet] - $pad_half}]
          set pad_x1 [expr {[tcl::mathfunc::max {*}$feet] + $pad_half}]
          set pad_x0 [expr {$pad_x0 - $pad_x0 % 2}]
          set pad_x1 [expr {$pad_x1 + $pad_x1 % 2}]
          lappend macro_stacks [list $net_name $feet $y $pad_x0 $pad_y0 $pad_x1 $pad_y1]
          foreach index [list [expr {$row - 2}] [expr {$row - 1}] $row [expr {$row + 1}] [expr {$row + 2}]] {
            set row_y [expr {$core_bottom + $index * $row_height}]
            if {[info exists row_net($row_y)] && $row_net($row_y) ne $net_name
                && $row_y - $strap_half - $strap_space < $pad_y1 && $row_y + $strap_half + $strap_space > $pad_y0} {
              lappend notches($row_y) [list [expr {$pad_x0 - $strap_space}] [expr {$pad_x1 + $strap_space}]]
            }
          }
        }
      }
    }
  }
}

# x0 to x1 less the notches
proc cut_notches {x0 x1 notches} {
  set pieces [list [list $x0 $x1]]
  foreach notch $notches {
    lassign $notch notch_x0 notch_x1
    set kept {}
    foreach piece $pieces {
      lassign $piece piece_x0 piece_x1
      if {$notch_x1 <= $piece_x0 || $notch_x0 >= $piece_x1} {
        lappend kept $piece
        continue
      }
      if {$notch_x0 > $piece_x0} {
        lappend kept [list $piece_x0 $notch_x0]
      }
      if {$notch_x1 < $piece_x1} {
        lappend kept [list $notch_x1 $piece_x1]
      }
    }
    set pieces $kept
  }
  return $pieces
}

foreach net_name [list $power_net $ground_net] {
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]

  # M8 straps, with a V8 at each M9 crossing of the net that has none yet. A
  # piece between two cuts that no M9 strap crosses is left out.
  set strap_count 0
  set mesh_vias 0
  foreach row_y [lsort -integer [array names row_net]] {
    if {$row_net($row_y) ne $net_name} {
      continue
    }
    foreach piece [cut_notches $core_left $core_right $notches($row_y)] {
      lassign $piece x0 x1
      set centres [strap_centres $straps($net_name) $row_y [expr {$x0 + $mesh_via_half}] [expr {$x1 - $mesh_via_half}]]
      if {[llength $centres] == 0} {
        continue
      }
      odb::dbSBox_create $swire $strap_layer $x0 [expr {$row_y - $strap_half}] $x1 [expr {$row_y + $strap_half}] STRIPE
      incr strap_count
      foreach x $centres {
        if {![info exists mesh_via([list $net_name [expr {2 * $x}] [expr {2 * $row_y}]])]} {
          odb::dbSBox_create $swire $stack_via($strap_layer_name) $x $row_y STRIPE
          incr mesh_vias
        }
      }
    }
  }

  set stacks 0
  foreach macro_stack $macro_stacks {
    lassign $macro_stack stack_net feet y pad_x0 pad_y0 pad_x1 pad_y1
    if {$stack_net ne $net_name} {
      continue
    }
    foreach foot $feet {
      foreach layer {M4 M5 M6 M7} {
        odb::dbSBox_create $swire $stack_via($layer) $foot $y STRIPE
      }
    }
    odb::dbSBox_create $swire $strap_layer $pad_x0 $pad_y0 $pad_x1 $pad_y1 STRIPE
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
