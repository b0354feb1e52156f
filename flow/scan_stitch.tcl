source [file join [file dirname [info script]] open.tcl]

open_stage 7_global_place
set block [ord::get_db_block]

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chain_count} {
  error "scan stitch: $flop_count scan flops for $scan_chain_count chains"
}

# CHAINS BY LOCATION
# The die is cut into six columns of equal flop count and each column into four
# tiles, so every chain holds its share of flops to within one. Inside a tile
# the chain runs in a serpentine over bands of ten rows.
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

set columns 6
set tiles_per_column [expr {$scan_chain_count / $columns}]
set ::band_height 2.7
set chains {}
foreach column [split_even [lsort -real -index 1 $flops] $columns] {
  foreach tile [split_even [lsort -real -index 2 $column] $tiles_per_column] {
    set ordered [lsort -command {apply {{a b} {
      set band_a [expr {int([lindex $a 2] / $::band_height)}]
      set band_b [expr {int([lindex $b 2] / $::band_height)}]
      if {$band_a != $band_b} {
        return [expr {$band_a - $band_b}]
      }
      set sign [expr {$band_a % 2 ? -1 : 1}]
      return [expr {$sign * ([lindex $a 1] < [lindex $b 1] ? -1 : ([lindex $a 1] > [lindex $b 1] ? 1 : 0))}]
    }}} $tile]
    lappend chains [lmap entry $ordered { lindex $entry 0 }]
  }
}

# STITCHING
# SDFH has only QN, so each chain inverts at every stage. The scan outputs are
# tied low by synthesis; their tie drivers are removed.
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

# Removes the driver of a net that lost its last load, and so on back along
# single-output cells, so no tie cell or buffer is left driving nothing.
proc drop_unloaded {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] != "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    drop_unloaded $input
  }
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
  $out_port connect $previous
  lappend lengths [llength $chain]
  incr chain_index
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan stitch: $flop_count flops in [llength $chains] chains of $shortest to $longest"
if {$longest > $shortest * (1.0 + $scan_balance)} {
  error "scan stitch: chains differ by more than [expr {100 * $scan_balance}]%"
}

save_stage 8_scan_stitch
