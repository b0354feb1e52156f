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
# The tree builder would put the 42 macros on a tree of their own, far ahead of
# the registers. Their clock pins are taken off before the tree is built and hung
# on their own branch afterwards.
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
set lead_tolerance 6.0
set delay_buffer BUFx4_ASAP7_75t_L
set ::clock_tree_built 1

set root_iterm ""
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] getName] == $root_buffer} {
    set root_iterm [[$iterm getInst] findITerm Y]
  }
}
set root_net [$root_iterm getNet]
lassign [$root_iterm getAvgXY] found root_x root_y
set sram_pins {}
dict for {name net} $macro_pins {
  [[$block findInst $name] findITerm clk] connect $root_net
  lappend sram_pins [get_pins $name/clk]
}
insert_buffer -buffer_cell $delay_buffer -load_pins $sram_pins -location [list [microns $root_x] [microns $root_y]] \
  -buffer_name sram_clk_root -net_name sram_clk
set sram_net [get_full_name [get_nets -of_objects [lindex $sram_pins 0]]]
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

# The loads of the root net on one side of the split: the SRAM tree's root
# buffer, or everything else.
proc side_loads {side} {
  global root_net
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getIoType] != "INPUT"} {
      continue
    }
    set name [[$iterm getInst] getName]
    set sram_side [string match sram_clk_root* $name]
    if {($side eq "sram") == $sram_side} {
      lappend loads [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

set lead [sram_lead]
set delays 0
while {abs($lead - $macro_lead) > $lead_tolerance && $delays < 12} {
  set side [expr {$lead < $macro_lead ? "registers" : "sram"}]
  insert_buffer -buffer_cell $delay_buffer -load_pins [side_loads $side] -location [list [microns $root_x] [microns $root_y]] \
    -buffer_name clock_delay -net_name clock_delay
  estimate_parasitics -placement
  set lead [sram_lead]
  incr delays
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
# to about 15 ps against the macros' 50 ps hold.
set hold_margin 10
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
