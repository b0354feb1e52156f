set port_skew_limit 30.0               ;# ps from the mean arrival, registers on port paths
set lead_window {30.0 70.0}           ;# ps, SRAM clock pins ahead of the mean register arrival, slow corner
set port_groups {
  core_clk {seg_* evt_* pbuf_*}
  ring_clk {ring_in_* ring_out_*}
}

# DESIGN
# Run alone, the script opens a database (DB) or a DEF with its SPEF at both
# corners, and the limits above may be given as LEAD_WINDOW and PORT_SKEW_LIMIT.
# Sourced from a flow stage, it reports on the design loaded there.
set standalone [expr {[ord::get_db_block] == "NULL"}]
if {$standalone} {
  source [file join [file dirname [info script]] .. flow settings.tcl]
  if {[info exists ::env(LEAD_WINDOW)]} {
    set lead_window $::env(LEAD_WINDOW)
  }
  if {[info exists ::env(PORT_SKEW_LIMIT)]} {
    set port_skew_limit $::env(PORT_SKEW_LIMIT)
  }
  define_corners slow fast
  if {[info exists ::env(DB)]} {
    read_db $::env(DB)
  } else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
      read_lef $lef
    }
    read_def $::env(DEF)
  }
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }] {
    read_liberty -corner fast $lib
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  source $platform_dir/setRC.tcl

  # A routed layout without its SPEF would be timed on placement estimates.
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] != "NULL"} {
      set routed 1
      break
    }
  }
  if {[info exists ::env(SPEF)] && $::env(SPEF) != ""} {
    read_spef -corner slow $::env(SPEF)
    read_spef -corner fast $::env(SPEF)
  } elseif {$routed} {
    puts "clock_report: MISS the layout is routed, and no SPEF was given"
    exit 1
  } else {
    estimate_parasitics -placement
  }
}

proc arrival_at {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# SINKS
# Registers are the tree's sinks. Clock gates and the SRAMs are counted apart.
# The ECO delays the clock of a macro whose input setup misses (sram_clk_delay
# in front of its clock driver). Such macros are reported apart from the lead
# window, since their fast-corner input hold is what bounds them.
proc delayed_by_eco {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {$driver eq ""} {
    return 0
  }
  set driver_input [get_pins -quiet -of_objects [$driver instance] -filter "direction == input"]
  if {$driver_input eq ""} {
    return 0
  }
  set source [get_pins -quiet -of_objects [get_nets -of_objects $driver_input] -filter "direction == output"]
  return [expr {$source ne "" && [string match sram_clk_delay* [get_full_name [$source instance]]]}]
}

set register_pins [dict create]
set macro_pins {}
set delayed_pins {}
foreach clock [dict keys $port_groups] {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst ref_name] in $macro_masters && [delayed_by_eco $pin]} {
      lappend delayed_pins $pin
    } elseif {[get_property $inst ref_name] in $macro_masters} {
      lappend macro_pins $pin
    } elseif {![string match ICG* [get_property $inst ref_name]]} {
      dict lappend register_pins $clock $pin
    }
  }
}

# PORT REGISTERS
set port_registers [dict create]
dict for {clock patterns} $port_groups {
  set names {}
  set inputs [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    lappend names [get_full_name [$pin instance]]
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    lappend names [get_full_name [$pin instance]]
  }
  set names [lsort -unique $names]
  dict set port_registers $clock [lmap pin [dict get $register_pins $clock] {
    if {[get_full_name [$pin instance]] in $names} { set pin } else continue
  }]
}

# FIGURES
set misses {}
puts [format "%-6s %-9s %9s %21s %7s %6s %9s %20s" \
  corner clock registers "insertion ps" "skew" "ports" "port skew" "SRAM lead ps"]
foreach corner {slow fast} {
  dict for {clock pins} $register_pins {
    set arrivals [dict create]
    foreach pin $pins {
      set arrival [arrival_at $pin $clock $corner]
      if {$arrival != ""} {
        dict set arrivals [get_full_name $pin] $arrival
      }
    }
    lassign [summary [dict values $arrivals]] earliest mean latest
    set port_skew 0.0
    set port_count 0
    foreach pin [dict get $port_registers $clock] {
      set name [get_full_name $pin]
      if {[dict exists $arrivals $name]} {
        set port_skew [expr {max($port_skew, abs([dict get $arrivals $name] - $mean))}]
        incr port_count
      }
    }
    set lead_text "-"
    if {$clock == "core_clk" && [llength $macro_pins] > 0} {
      set leads [lmap pin $macro_pins { expr {$mean - [arrival_at $pin $clock $corner]} }]
      lassign [summary $leads] lead_low lead_mean lead_high
      set lead_text [format "%.1f/%.1f/%.1f" $lead_low $lead_mean $lead_high]
      if {$corner == "slow" && ($lead_low < [lindex $lead_window 0] || $lead_high > [lindex $lead_window 1])} {
        lappend misses [format "SRAM lead %.1f to %.1f ps at the slow corner, outside %s" $lead_low $lead_high $lead_window]
      }
    }
    if {$port_skew > $port_skew_limit} {
      lappend misses [format "%s port registers %.1f ps from the mean at the %s corner" $clock $port_skew $corner]
    }
    puts [format "%-6s %-9s %9d %21s %7.1f %6d %9.1f %20s" $corner $clock [dict size $arrivals] \
      [format "%.1f/%.1f/%.1f" $earliest $mean $latest] [expr {$latest - $earliest}] $port_count $port_skew $lead_text]
  }
}

foreach corner {slow fast} {
  if {[llength $delayed_pins] == 0} {
    break
  }
  set arrivals {}
  foreach pin [dict get $register_pins core_clk] {
    set arrival [arrival_at $pin core_clk $corner]
    if {$arrival != ""} {
      lappend arrivals $arrival
    }
  }
  set mean [lindex [summary $arrivals] 1]
  foreach pin $delayed_pins {
    set lead [expr {$mean - [arrival_at $pin core_clk $corner]}]
    puts [format "%-6s SRAM clock delayed by the ECO: %s, lead %.1f ps" $corner [get_full_name [$pin instance]] $lead]
    if {$lead <= 0} {
      lappend misses [format "%s clock after the registers' mean at the %s corner (%.1f ps)" [get_full_name [$pin instance]] $corner $lead]
    }
  }
}

foreach miss $misses {
  puts "clock_report: MISS $miss"
}
if {$standalone} {
  exit [expr {[llength $misses] > 0}]
}
