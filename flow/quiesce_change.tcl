# QUIESCE CHANGE
# The layout's netlist is synthesized from the RTL of 28dd7d2 (flow/layout_base.patch), in
# which an engine is idle only while its event queue is empty. The RTL now leaves the queue
# out of quiesce. The gates that lie between the queues' fill counters and the core
# controller's registers are copied, the copies see the counters held at empty by tie
# cells, and they drive those registers. The original gates keep driving the engines, the
# merge and the clock gates. The counters' flops hold the count itself, which their reset
# clears, so empty is every QN at 1. The equivalence of the routed netlist with the RTL
# proves the copy.
#
# The RTL also keeps the slice busy while the tracker holds an end report (hold_valid) and
# while the dispatcher's seg_ready register is high (ready_q). The copies reach quiesce
# only through the AND of every queue's empty, so one counter bit that the copies read is
# given the AND of the two registers' QN in place of its tie, and reads empty only while
# both are low.
set block [ord::get_db_block]
set tie_master [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R]

proc sequential_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[$inst isBlock] || [regexp {^(DFF|SDF|ICG|DLL|DHL|fakeram)} $master]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Fill counter outputs
set fill_nets {}
foreach inst [$block getInsts] {
  if {![regexp {^engine\\\[\d\\\]\.scanner\.event_fifo\.fill\\\[\d\\\]} [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend fill_nets [$iterm getNet]
    }
  }
}
if {[llength $fill_nets] != 28} {
  error "quiesce change: [llength $fill_nets] fill counter outputs found, 28 expected"
}

# Gates after the counters
array set after_fill {}
array set fill_net {}
set consumer_pins {}
set frontier $fill_nets
foreach net $fill_nets {
  set fill_net([$net getName]) 1
}
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[sequential_cell $inst]} {
        if {[string match "control.*" $name] && [[$iterm getMTerm] getName] eq "D"} {
          lappend consumer_pins $iterm
        }
        continue
      }
      if {[info exists after_fill($name)]} {
        continue
      }
      set after_fill($name) $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set frontier $next
}
set consumer_pins [lsort -unique $consumer_pins]
if {[llength $consumer_pins] == 0} {
  error "quiesce change: no core controller register depends on the fill counters"
}

# Gates between the counters and the controller
array set copied {}
set frontier $consumer_pins
while {[llength $frontier] > 0} {
  set next {}
  foreach iterm $frontier {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "NULL"} {
      continue
    }
    set name [$driver getName]
    if {![info exists after_fill($name)] || [info exists copied($name)]} {
      continue
    }
    set copied($name) $driver
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        lappend next $input
      }
    }
  }
  set frontier $next
}

# Copies and their output nets
set count 0
array set copy_net {}
array set copy_of {}
foreach name [lsort [array names copied]] {
  set inst $copied($name)
  set copy [odb::dbInst_create $block [$inst getMaster] quiesce_gate_$count]
  set location [$inst getLocation]
  $copy setLocation [lindex $location 0] [lindex $location 1]
  $copy setPlacementStatus PLACED
  set copy_of($name) $copy
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      set net [odb::dbNet_create $block quiesce_net_$count]
      set copy_net([[$output getNet] getName]) $net
      [$copy findITerm [[$output getMTerm] getName]] connect $net
    }
  }
  incr count
}

# Hand-off terms
proc find_register {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "quiesce change: [llength $found] registers match $pattern, 1 expected"
  }
  set inst [lindex $found 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [list $inst [$iterm getNet]]
    }
  }
  error "quiesce change: [$inst getName] drives no net"
}
lassign [find_register {^tracker\.hold_valid\$}] hold_inst hold_net
lassign [find_register {^dispatcher\.ready_q\$}] ready_inst ready_net

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
lassign [centre $hold_inst] hold_x hold_y
lassign [centre $ready_inst] ready_x ready_y
set source_x [expr {($hold_x + $ready_x) / 2}]
set source_y [expr {($hold_y + $ready_y) / 2}]

# The counter bit whose copied readers lie nearest the two registers
set handoff_fill ""
set handoff_distance 0
foreach net $fill_nets {
  set readers {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && [info exists copied($name)]} {
      lappend readers $copy_of($name)
    }
  }
  if {[llength $readers] == 0} {
    continue
  }
  set distance 0
  set sum_x 0
  set sum_y 0
  foreach reader $readers {
    lassign [centre $reader] x y
    set distance [expr {max($distance, abs($x - $source_x) + abs($y - $source_y))}]
    incr sum_x $x
    incr sum_y $y
  }
  if {$handoff_fill eq "" || $distance < $handoff_distance} {
    set handoff_fill [$net getName]
    set handoff_distance $distance
    set handoff_x [expr {$sum_x / [llength $readers]}]
    set handoff_y [expr {$sum_y / [llength $readers]}]
  }
}
if {$handoff_fill eq ""} {
  error "quiesce change: no copied gate reads a fill counter"
}
set handoff_gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] quiesce_handoff_gate]
$handoff_gate setLocation [expr {($source_x + $handoff_x) / 2}] [expr {($source_y + $handoff_y) / 2}]
$handoff_gate setPlacementStatus PLACED
set handoff_net [odb::dbNet_create $block quiesce_handoff_net]
[$handoff_gate findITerm A] connect $hold_net
[$handoff_gate findITerm B] connect $ready_net
[$handoff_gate findITerm Y] connect $handoff_net
set handoff_inputs 0

# Copy inputs
set ties 0
proc tie_net {inst} {
  global block tie_master ties
  set tie [odb::dbInst_create $block $tie_master quiesce_tie_$ties]
  set location [$inst getLocation]
  $tie setLocation [lindex $location 0] [lindex $location 1]
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $block quiesce_tie_net_$ties]
  [$tie findITerm H] connect $net
  incr ties
  return $net
}
foreach name [array names copied] {
  set copy $copy_of($name)
  set tie ""
  foreach input [$copied($name) getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
      continue
    }
    set net [$input getNet]
    set net_name [$net getName]
    if {$net_name eq $handoff_fill} {
      set net $handoff_net
      incr handoff_inputs
    } elseif {[info exists fill_net($net_name)]} {
      if {$tie eq ""} {
        set tie [tie_net $copy]
      }
      set net $tie
    } elseif {[info exists copy_net($net_name)]} {
      set net $copy_net($net_name)
    }
    [$copy findITerm [[$input getMTerm] getName]] connect $net
  }
}

# Controller registers onto the copies
foreach iterm $consumer_pins {
  set net_name [[$iterm getNet] getName]
  if {$net_name eq $handoff_fill} {
    set net $handoff_net
    incr handoff_inputs
  } elseif {[info exists fill_net($net_name)]} {
    set net [tie_net [$iterm getInst]]
  } elseif {[info exists copy_net($net_name)]} {
    set net $copy_net($net_name)
  } else {
    continue
  }
  $iterm disconnect
  $iterm connect $net
}
puts "quiesce change: $count gates copied with $ties tie cells, [llength $consumer_pins] controller register inputs moved"
puts [format "quiesce change: %s and %s enter at %s, %d copied inputs, %.1f um from the registers" \
  [$hold_inst getName] [$ready_inst getName] $handoff_fill $handoff_inputs \
  [expr {$handoff_distance / double([$block getDbUnitsPerMicron])}]]
