source [file join [file dirname [info script]] open.tcl]

# SLOW AND FAST CORNERS
# The SRAM views are typical only, so the macros take the same file at both corners.
define_corners slow fast
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
set_thread_count $thread_count
read_db $layout_dir/$::env(PLACED_STAGE).odb
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_sdc $::env(SDC)
read_parasitics_model
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# SRAM CLOCK PINS OFF THE TREE
# Left on the clock net, the 42 macros would get a tree of the builder's own
# choosing, far ahead of the registers. Their clock pins are taken off before the
# register tree is built and get a tree of their own afterwards.
set macro_pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  dict set macro_pins [$inst getName] [$pin getNet]
  $pin disconnect
}
puts "cts: [dict size $macro_pins] SRAM clock pins taken off the tree"

# REGISTER TREE
# Branches behind the clock gates are balanced against the free ones by the tree
# builder itself.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set root_buffer BUFx16f_ASAP7_75t_L
set register_skew 25                    ;# ps, below the 30 ps that port registers may stray from the mean
clock_tree_synthesis -buf_list $clock_buffers -root_buf $root_buffer -max_skew $register_skew \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM BRANCH
# The macros get a tree of their own, fed beside the register tree from the
# output of its root buffer and balanced among themselves. Its arrival is then
# set about 50 ps ahead of the mean register arrival at the slow corner, by delay
# right behind the split on whichever side is early, so that every sink of that
# side shares it. The lead pays the macros' 50 ps input hold and gives the read
# paths the same margin.
set macro_skew 10
set macro_lead 50.0
set lead_tolerance 12.0                 ;# half the delay of one delay buffer
set delay_buffer BUFx4_ASAP7_75t_L
set clock_pin_driver BUFx16f_ASAP7_75t_L
set ::clock_tree_built 1

# The register tree's root is found by walking back from a flop's clock pin,
# through buffers and clock gates, to the cell on the core_clk port net. Flops of
# the ring domain lead to the clock mux instead and are passed over.
proc root_behind {flop port_net} {
  set net [[$flop findITerm CLK] getNet]
  for {set step 0} {$step < 40 && $net != "NULL"} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == ""} {
      return ""
    }
    set cell [$driver getInst]
    set input [$cell findITerm A]
    if {$input == "NULL"} {
      set input [$cell findITerm CLK]
    }
    if {$input == "NULL"} {
      return ""
    }
    set net [$input getNet]
    if {$net == $port_net} {
      return $driver
    }
  }
  return ""
}

set port_net [[$block findBTerm core_clk] getNet]
set root_iterm ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && [$inst findITerm CLK] != "NULL"} {
    set root_iterm [root_behind $inst $port_net]
    if {$root_iterm != ""} {
      break
    }
  }
}
set root_net [$root_iterm getNet]
lassign [$root_iterm getAvgXY] found root_x root_y
puts "cts: register tree root [[$root_iterm getInst] getName]"

# Each macro gets a driver of its own beside its clock pin, in the pin channel,
# so that the tree ends on cells and no tree net carries the 25 fF pin.
set driver_inputs {}
dict for {name net} $macro_pins {
  set pin [[$block findInst $name] findITerm clk]
  $pin connect $root_net
  lassign [$pin getAvgXY] found x y
  insert_buffer -buffer_cell $clock_pin_driver -load_pins [get_pins $name/clk] -location [list [microns $x] [microns $y]] \
    -buffer_name sram_clk_driver -net_name sram_clk_pin
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend driver_inputs [get_pins [[$iterm getInst] getName]/A]
    }
  }
}
insert_buffer -buffer_cell $delay_buffer -load_pins $driver_inputs -location [list [microns $root_x] [microns $root_y]] \
  -buffer_name sram_clk_root -net_name sram_clk
detailed_placement -max_displacement $detail_max_displacement
set sram_pins [lmap name [dict keys $macro_pins] { get_pins $name/clk }]
set sram_net [get_full_name [get_nets -of_objects [lindex $driver_inputs 0]]]
clock_tree_synthesis -clk_nets $sram_net -buf_list $clock_buffers -max_skew $macro_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no core_clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc sram_lead {} {
  global sram_pins
  set arrivals [lmap pin $sram_pins { clock_arrival $pin slow }]
  set sram_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [expr {[mean_clock_arrival core_clk slow] - $sram_mean}]
}

# The root net feeds two sides, the SRAM tree's root buffer and everything else.
# A delay cell for one side takes that side's loads, and its own input becomes
# the side's only load.
proc root_loads {} {
  global root_net
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $loads
}

set side_loads [dict create sram {} registers {}]
foreach load [root_loads] {
  dict lappend side_loads [expr {[string match sram_clk_root* $load] ? "sram" : "registers"}] $load
}

proc delay_side {side cell} {
  global side_loads root_x root_y
  set other [expr {$side eq "sram" ? "registers" : "sram"}]
  insert_buffer -buffer_cell $cell -load_pins [lmap load [dict get $side_loads $side] { get_pins $load }] \
    -location [list [microns $root_x] [microns $root_y]] -buffer_name clock_delay -net_name clock_delay
  set loads {}
  foreach load [root_loads] {
    if {$load ni [dict get $side_loads $other]} {
      lappend loads $load
    }
  }
  dict set side_loads $side $loads
  estimate_parasitics -placement
}

set lead [sram_lead]
set delays 0
while {abs($lead - $macro_lead) > $lead_tolerance && $delays < 12} {
  delay_side [expr {$lead < $macro_lead ? "registers" : "sram"}] $delay_buffer
  set lead [sram_lead]
  incr delays
  puts [format "cts: SRAM lead %.1f ps after %d delay buffers" $lead $delays]
}
puts [format "cts: SRAM tree %.1f ps ahead of the mean register arrival at the slow corner, %d delay buffers" $lead $delays]
if {abs($lead - $macro_lead) > $lead_tolerance} {
  error "cts: the SRAM lead stays at [format %.1f $lead] ps"
}
detailed_placement -max_displacement $detail_max_displacement
estimate_parasitics -placement

# PORT BUDGETS ON THE BUILT TREE
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
# Hold is repaired with a margin at the fast corner, where the macro lead shrinks
# to about 25 ps against the macros' 50 ps hold.
set hold_margin 10
set_dont_use $repair_dont_use
stage_hook cts
repair_design -case_ports
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $detail_max_displacement
check_placement
estimate_parasitics -placement

save_stage 10_cts

# REPORTS
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
source [file join [file dirname [info script]] .. scripts clock_report.tcl]
