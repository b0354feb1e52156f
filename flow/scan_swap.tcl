source [file join [file dirname [info script]] open.tcl]

open_stage 5_pdn without_sdc
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE NET
set enable_port [$block findBTerm $scan_enable_port]
set enable_net [$enable_port getNet]
if {$enable_net == "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_port connect $enable_net
}

# FLOP SWAP
# The mux-D twin has the same D, CLK and QN, plus SE and SI. The old cell is
# renamed, the twin takes its name and nets, and the old cell goes, so names
# stay those of synthesis. First stages of the synchronizers keep their plain
# flop, which keeps them out of every chain.
set swapped 0
set kept 0
set pairs [dict create {*}$scan_flop_pairs]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $pairs $master_name]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $sync_first_stage $name]} {
    incr kept
    continue
  }
  set twin [$db findMaster [dict get $pairs $master_name]]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_plain"
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net != "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  odb::dbInst_destroy $inst
  incr swapped
}

# CLOCK GATE TEST ENABLE
# Clock gates that synthesis inferred have their test enable tied low, so in
# shift their registers would get no clock. Each is joined to the net that
# drives the test enable of the RTL's own gates (test_mode or scan_en).
proc source_net {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return [list $net $driver]
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

set tied_gates {}
set enable_sources [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {$net == "NULL"} {
    lappend tied_gates $pin
    continue
  }
  lassign [source_net $net] root driver
  if {$driver eq "" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    lappend tied_gates $pin
  } else {
    dict incr enable_sources $root
  }
}
if {[llength $tied_gates] > 0} {
  if {[dict size $enable_sources] == 0} {
    error "scan swap: [llength $tied_gates] clock gates with a tied test enable and no gate that shows the test-enable net"
  }
  set test_enable [lindex [lsort -stride 2 -index 1 -integer -decreasing $enable_sources] 0]
  foreach pin $tied_gates {
    set old [$pin getNet]
    $pin disconnect
    $pin connect $test_enable
    if {$old != "NULL"} {
      drop_unloaded $old
    }
  }
}
puts "scan swap: [llength $tied_gates] inferred clock gates joined to [expr {[llength $tied_gates] ? [$test_enable getName] : {no net}}]"

global_connect

set plain_flops {}
set reset_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFASR|^ASYNC} $master_name]} {
    incr reset_flops
  } elseif {[regexp {^DFF} $master_name] && ![regexp $sync_first_stage [$inst getName]]} {
    lappend plain_flops "[$inst getName] ($master_name)"
  }
}
puts "scan swap: $swapped flops swapped, $kept synchronizer first stages and $reset_flops reset synchronizer flops kept, [llength $plain_flops] other flops without a twin"
foreach flop [lrange $plain_flops 0 19] {
  puts "  no scan twin: $flop"
}

save_stage 6_scan_swap
