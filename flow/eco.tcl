source [file join [file dirname [info script]] open.tcl]

# SLOW AND FAST CORNERS
define_corners slow fast
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
set_thread_count $thread_count
read_db $layout_dir/final.odb
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_parasitics_model
set_dont_use $repair_dont_use

# PARASITICS
# Sign-off's own extraction is used when its folder is given, so that the
# repair sees the slack that sign-off reported.
if {[info exists ::env(SIGNOFF_PARASITICS)]} {
  read_spef -corner slow $::env(SIGNOFF_PARASITICS)/SS.spef
  read_spef -corner fast $::env(SIGNOFF_PARASITICS)/FF.spef
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $layout_dir/eco_before.spef
  read_spef -corner slow $layout_dir/eco_before.spef
  read_spef -corner fast $layout_dir/eco_before.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR
# The fillers go first to give the new and resized cells room. The legalizer
# moves only cells that are not legal, so the routed neighbours stay. The earlier
# stages already repair hold with a 10 ps margin, so this round repairs only
# what misses on the extraction it reads. Padding every end back to 10 ps took
# about 6,000 buffers, and the route around them left opens at the corridor.
set hold_margin 0
remove_fillers
global_route -start_incremental
source [file join [file dirname [info script]] quiesce_change.tcl]

# SRAM CLOCK DELAY
# The window macros' chip enable comes from the gap tracker's choice of its next
# job, 22 gates deep, and their clock arrives about 120 ps before the launching
# register's at the slow corner (-26.3 ps on the grid's first routed layout).
# A macro whose input setup at the slow corner misses, or meets by less than
# the 3 ps that the sign-off's extraction read worse than the flow's at window
# macro 2 (+1.2 ps here, -0.8 ps there, on the layout of b3d2a70), gets one delay
# buffer in front of its clock driver, where its read paths at the slow corner
# have more room than the buffer takes (about 25 ps slow, 15 ps fast, with 5 ps
# kept in hand). Its input hold at the fast corner may lack up to 10 ps of that
# room, because the hold repair below pads the few short paths into the macro,
# while the setup repair cannot shorten a chip-enable path. The node memories
# need this since their hold check carries the 10% macro derate.
set sram_delay_buffer BUFx4_ASAP7_75t_L
set sram_delay_slow 25.0
set sram_delay_fast 15.0
set sram_delay_margin 5.0
set sram_setup_margin 3.0
set sram_hold_padding 10.0
proc worst_path_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}

set block [ord::get_db_block]
set delayed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  set name [$inst getName]
  set inputs [get_pins -quiet "$name/*_in*"]
  set setup [worst_path_slack -path_delay max -corner slow -to $inputs]
  if {$setup eq "" || $setup >= $sram_setup_margin} {
    continue
  }
  set hold [worst_path_slack -path_delay min -corner fast -to $inputs]
  set read [worst_path_slack -path_delay max -corner slow -from [get_pins "$name/clk"]]
  if {$hold eq "" || $read eq "" || $hold < $sram_delay_fast + $sram_delay_margin - $sram_hold_padding
      || $read < $sram_delay_slow + $sram_delay_margin} {
    puts [format "eco: %s has setup %.1f ps, but its hold (%s) or read paths (%s) leave no room" $name $setup $hold $read]
    continue
  }
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins "$name/clk"]] -filter "direction == output"]]
  set driver_input [get_pins -of_objects $driver -filter "direction == input"]
  set box [[$block findInst [get_full_name $driver]] getBBox]
  insert_buffer -buffer_cell $sram_delay_buffer -load_pins $driver_input \
    -location [list [microns [$box xMin]] [microns [$box yMin]]] -buffer_name sram_clk_delay -net_name sram_clk_delayed
  lappend delayed $name
  puts [format "eco: %s has setup %.1f ps, hold %.1f ps, read paths %.1f ps; clock delayed" $name $setup $hold $read]
}

# A macro whose clock leads the registers' mean arrival by more than the
# specification's window (about 50 ps, at most 70 ps at the slow corner, as the
# project's clock check judges it) gets the same buffer, where its input hold
# and read paths have the room. Macros at the east end of a row led by up to
# 72.9 ps on the layout of 43a9597, where the registers around them are clocked
# earlier than the die's mean.
set sram_lead_max 68.0
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}
set arrivals {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set master [get_property [$pin instance] ref_name]
  if {$master in $macro_masters || [string match ICG* $master]} {
    continue
  }
  set arrival [clock_arrival $pin slow]
  if {$arrival ne ""} {
    lappend arrivals $arrival
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "eco: registers' mean core_clk arrival %.1f ps at the slow corner (%d registers)" $register_mean [llength $arrivals]]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ni $macro_masters || $name in $delayed} {
    continue
  }
  set arrival [clock_arrival [get_pins "$name/clk"] slow]
  if {$arrival eq ""} {
    continue
  }
  set lead [expr {$register_mean - $arrival}]
  if {$lead <= $sram_lead_max} {
    continue
  }
  set inputs [get_pins -quiet "$name/*_in*"]
  set hold [worst_path_slack -path_delay min -corner fast -to $inputs]
  set read [worst_path_slack -path_delay max -corner slow -from [get_pins "$name/clk"]]
  if {$hold eq "" || $read eq "" || $hold < $sram_delay_fast + $sram_delay_margin || $read < $sram_delay_slow + $sram_delay_margin} {
    puts [format "eco: %s leads by %.1f ps, but its hold (%s) or read paths (%s) leave no room" $name $lead $hold $read]
    continue
  }
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins "$name/clk"]] -filter "direction == output"]]
  set driver_input [get_pins -of_objects $driver -filter "direction == input"]
  set box [[$block findInst [get_full_name $driver]] getBBox]
  insert_buffer -buffer_cell $sram_delay_buffer -load_pins $driver_input \
    -location [list [microns [$box xMin]] [microns [$box yMin]]] -buffer_name sram_clk_delay -net_name sram_clk_delayed
  lappend delayed $name
  puts [format "eco: %s leads by %.1f ps, hold %.1f ps, read paths %.1f ps; clock delayed" $name $lead $hold $read]
}
puts "eco: [llength $delayed] SRAM clocks delayed"


# PORT BUFFERS
# Setup repair in the earlier stages takes a port's buffer or inverter out where
# the port's own path is short, and leaves the port on a logic gate or a flop.
# Each such port but the clocks gets a buffer back beside its pin, kept from
# later repair.
set block [ord::get_db_block]
set port_buffer BUFx4_ASAP7_75t_R
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk ring_clk}} {
    continue
  }
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    } elseif {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set box [$bterm getBBox]
  set location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  if {[$bterm getIoType] eq "INPUT"} {
    set unbuffered 0
    foreach iterm $loads {
      if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        incr unbuffered
      }
    }
    if {$unbuffered == 0} {
      continue
    }
    set pins [lmap iterm $loads { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
    insert_buffer -buffer_cell $port_buffer -load_pins $pins -location $location -buffer_name port_buffer -net_name port_net
  } else {
    if {$driver eq "" || [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]] -location $location \
      -buffer_name port_buffer -net_name port_net
  }
  incr buffered
}
if {$buffered > 0} {
  set_dont_touch [get_cells port_buffer*]
}
puts "eco: $buffered ports buffered"

# SLEW ON THE TEST PINS
# The tester switches scan_en and test_mode, so their nets must meet the slew and
# load limits although every mode holds them constant. On the layout of 9bbe772,
# 22 pins of the scan_en tree behind small inverters had 345 ps against 320 ps at
# the slow corner. The constants are lifted for the design repair and set again.
stage_hook eco_repair
set test_pins [get_ports {scan_en test_mode}]
unset_case_analysis $test_pins
repair_design -case_ports -slew_margin 10
set_case_analysis 0 $test_pins
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $detail_max_displacement
global_route -end_incremental

# ROUTE AND FILL
# The incremental route can leave a few shorts between a rerouted net and its
# untouched neighbours (two in the first ECO on the corridor's south end), and
# the router can close a clock net's M1 wire into a loop that the wiring check
# counts. The wires of every net named in a violation or a wiring fault are then
# taken out and routed again along their guides, up to three times.
set eco_drc $layout_dir/eco_drc.rpt
detailed_route -output_drc $eco_drc -bottom_routing_layer M2 \
  -top_routing_layer [lindex $signal_layers 1] -verbose 1
stage_hook eco

proc violating_nets {report_file} {
  detailed_route -check_only -output_drc $report_file
  set report [open $report_file]
  set nets [lmap name [regexp -all -inline {net:[^ \n]+} [read $report]] { string range $name 4 end }]
  close $report
  with_output_to_variable wiring check_wiring
  foreach {line name} [regexp -all -inline -line {^[A-Z][a-z]+ (\S+) M[0-9]+ \(} $wiring] {
    lappend nets $name
  }
  return [lsort -unique $nets]
}

set block [ord::get_db_block]
for {set round 1} {$round <= 3} {incr round} {
  set nets [violating_nets $eco_drc]
  if {[llength $nets] == 0} {
    break
  }
  puts "eco: routing again [llength $nets] nets with violations, round $round: [join $nets { }]"
  foreach name $nets {
    set net [$block findNet $name]
    if {$net != "NULL" && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $eco_drc -bottom_routing_layer M2 \
    -top_routing_layer [lindex $signal_layers 1] -verbose 1
  stage_hook eco
}
source [file join [file dirname [info script]] fill.tcl]
global_connect
check_placement

save_stage final_eco

# CHECKS
set violations_report $layout_dir/final_eco_drc.rpt
detailed_route -check_only -output_drc $violations_report
set report [open $violations_report]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
set opens [check_wiring]
set antennas [check_antennas -report_file $layout_dir/final_eco_antennas.rpt]
puts "eco: $violations router violations, $opens wiring faults, $antennas antenna violations"

# TIMING AFTER THE ECO
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/final_eco.spef
read_spef -corner slow $layout_dir/final_eco.spef
read_spef -corner fast $layout_dir/final_eco.spef
report_worst_slack -max
report_worst_slack -min
report_tns
set summary [open $layout_dir/final_eco.txt w]
puts $summary "router_violations $violations"
puts $summary "wiring_faults $opens"
puts $summary "antenna_violations $antennas"
puts $summary [format "wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
close $summary
