# QUIESCE CHANGE
# The layout's netlist is synthesized from the RTL of 28dd7d2 (flow/layout_base.patch), in
# which an engine is idle only while its event queue is empty. The RTL now leaves the queue
# out of quiesce. The gates that lie between the queues' fill counters and the core
# controller's registers are copied, the copies see the counters held at empty by tie
# cells, and they drive those registers. The original gates keep driving the engines, the
# merge and the clock gates. The counters' flops hold the count itself, which their reset
# clears, so empty is every QN at 1. The equivalence of the routed netlist with the RTL
# proves the copy.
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
    if {[info exists fill_net($net_name)]} {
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
  if {[info exists fill_net($net_name)]} {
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
