source [file join [file dirname [info script]] open.tcl]

open_stage 7_global_place
set block [ord::get_db_block]

# SCAN FLOPS
# Ring-domain flops are given the centre of their group as their place, so that
# they stay together near the start of one chain and the chains cross between the
# two clocks as seldom as possible.
set ring_flops [dict create]
foreach register [all_registers -clock $ring_clock] {
  dict set ring_flops [[sta::sta_to_db_inst $register] getName] 1
}
set flops {}
set ring_sum_y 0.0
set ring_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set ring [dict exists $ring_flops [$inst getName]]
  if {$ring} {
    set ring_sum_y [expr {$ring_sum_y + $y}]
    incr ring_count
  }
  lappend flops [list $inst $x $y $ring]
}
set flop_count [llength $flops]
if {$flop_count < $scan_chain_count} {
  error "scan stitch: $flop_count scan flops for $scan_chain_count chains"
}
if {$ring_count > 0} {
  set ring_y [expr {$ring_sum_y / $ring_count}]
  set flops [lmap flop $flops { if {[lindex $flop 3]} { lset flop 2 $ring_y }; set flop }]
}

# CHAINS BY LOCATION
# The flops are cut into one horizontal strip a chain, of equal flop count. A
# chain runs east through the lower half of its strip and back west through the
# upper half, so both of its ends lie near the scan ports on the west edge.
proc split_even {items parts} {
  set groups {}
  set count [llength $items]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    lappend groups [lrange $items $first $last]
  }
  return $groups
}

set chains {}
foreach strip [split_even [lsort -real -index 2 $flops] $scan_chain_count] {
  set ring {}
  set core {}
  foreach flop $strip {
    if {[lindex $flop 3]} {
      lappend ring $flop
    } else {
      lappend core $flop
    }
  }
  lassign [split_even [lsort -real -index 2 $core] 2] lower upper
  set lower [lsort -real -index 1 $lower]
  set upper [lsort -real -decreasing -index 1 $upper]

  # The ring flops follow the first core flop of their chain instead of the scan_in
  # pin. In func and bist that pin's budget counts from core_clk's mean arrival, so
  # a link from it into a ring flop could never meet the one-period crossing bound,
  # while a link from a core flop meets it easily.
  set ordered [concat [lrange $lower 0 0] [lsort -real -index 1 $ring] [lrange $lower 1 end] $upper]
  lappend chains [lmap flop $ordered { lindex $flop 0 }]
}

# STITCHING
# SDFH has only QN, so each chain inverts at every stage. The scan outputs are
# tied low by synthesis, and their tie drivers are removed. Each chain leaves
# through an AND2 with scan_en, so scan_out stays low in func and bist as in
# the RTL, instead of showing a data register that has no reset.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm == "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

set enable_net [port_net $scan_enable_port]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
if {$gate_master == "NULL"} {
  error "scan stitch: no AND2x2_ASAP7_75t_R in the libraries"
}

set lengths {}
set chain_index 0
foreach chain $chains {
  set previous [port_net "$scan_in_port\[$chain_index\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous == "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain_index}_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
  }
  set out_port [$block findBTerm "$scan_out_port\[$chain_index\]"]
  set tied [$out_port getNet]
  $out_port disconnect
  if {$tied != "NULL"} {
    drop_unloaded $tied
  }

  set last [lindex $chain end]
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain_index"]
  set gated [odb::dbNet_create $block "scan_out_gated_$chain_index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $enable_net
  [$gate findITerm Y] connect $gated
  $out_port connect $gated
  $gate setOrient [$last getOrient]
  $gate setLocation {*}[$last getLocation]
  $gate setPlacementStatus PLACED
  lappend lengths [llength $chain]
  incr chain_index
}

global_connect

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan stitch: $flop_count flops ($ring_count on $ring_clock) in [llength $chains] chains of $shortest to $longest"
if {$longest > $shortest * (1.0 + $scan_balance)} {
  error "scan stitch: chains differ by more than [expr {100 * $scan_balance}]%"
}

save_stage 8_scan_stitch
