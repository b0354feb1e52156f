source [file join [file dirname [info script]] open.tcl]

open_stage 6_scan_swap
set block [ord::get_db_block]
set core [$block getCoreArea]
set_dont_use $repair_dont_use

# THROUGH-BUS STAGES
# Stage 1 is the flop set fed by pbuf_in and stage 2 the set that feeds pbuf_out,
# found through at most one buffer or inverter. Each set is held to its end of
# the corridor so that both port paths stay short and the full period is spent
# between the stages.
proc flops_beside {port_pattern direction} {
  set flops {}
  foreach bterm [$::block getBTerms] {
    if {![string match $port_pattern [$bterm getName]]} {
      continue
    }
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 2 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isSequential]} {
            if {($direction eq "load" && [$iterm isInputSignal]) || ($direction eq "driver" && [$iterm isOutputSignal])} {
              lappend flops $inst
            }
          } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
            foreach other [$inst getITerms] {
              if {[$other getSigType] != "SIGNAL" || $other eq $iterm} {
                continue
              }
              if {[$other getNet] != "NULL"} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return [lsort -unique $flops]
}

lassign [macro_row_edges] corridor_left corridor_right
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

foreach {name ports direction bottom top} [list \
    south_stage pbuf_in_* load $core_bottom [expr {$core_bottom + $corridor_stage_depth}] \
    north_stage pbuf_out_* driver [expr {$core_top - $corridor_stage_depth}] $core_top] {
  set flops [flops_beside $ports $direction]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [dbu $corridor_left] [dbu $bottom] [dbu $corridor_right] [dbu $top]
  foreach inst $flops {
    $region addInst $inst
  }
  puts [format "%s: %d flops held to x %.2f to %.2f, y %.2f to %.2f um" $name [llength $flops] \
    $corridor_left $corridor_right $bottom $top]
}

# EAST-EDGE SLICE
# The event output registers, their queue and the sent counters are held beside the east pins.
# Left to the placer they sit in the middle of the band with the engines' picks, and evt_ready
# then crosses half the die and back within its 354 ps to reach the registers it enables.
set east_slice_cells {merge.out_* merge.output_queue.* merge.sent_count* merge.error_count*}
lassign [macro_row_edges] - - band_bottom band_top
set core_right [microns [$core xMax]]
set region [odb::dbRegion_create $block east_slice]
odb::dbBox_create $region [dbu [expr {$core_right - $east_slice_depth}]] [dbu $band_bottom] [dbu $core_right] [dbu $band_top]
set held 0
foreach inst [$block getInsts] {
  foreach pattern $east_slice_cells {
    if {[string match $pattern [$inst getName]]} {
      $region addInst $inst
      incr held
      break
    }
  }
}
if {$held == 0} {
  error "east_slice: no cell matches $east_slice_cells"
}
puts [format "east_slice: %d cells held to x %.2f to %.2f, y %.2f to %.2f um" $held \
  [expr {$core_right - $east_slice_depth}] $core_right $band_bottom $band_top]

# PLACEMENT
global_placement -timing_driven -density $place_density

save_stage 7_global_place
