source [file join [file dirname [info script]] open.tcl]

set step $::env(HANDOFF_STEP)
set handoff_dir $::env(HANDOFF_DIR)
set layout_def $::env(HANDOFF_DEF)
set spef [expr {[info exists ::env(HANDOFF_SPEF)] ? $::env(HANDOFF_SPEF) : ""}]
set_thread_count 4

# LAYOUT
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $layout_def
set block [ord::get_db_block]

# ABSTRACT AND NETLIST
# Every layer that the block uses, M1 to M9, is blocked over the whole die, so
# the chip reaches the block only at its edge pins and its M9 supply straps.
if {$step eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/dpi_slice.lef

  # Taps and fillers carry no logic and have no timing view, so they stay out of the netlist.
  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signal_count 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_count
        }
      }
      if {$signal_count == 0} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $handoff_dir/dpi_slice.v
  puts "handoff: abstract and netlist of [$block getName] from $layout_def"
  exit
}

# TIMING LIBRARIES
# One corner a session, because with both loaded the fast view takes the slow
# corner's clock-to-output and hides hold misses at the chip level.
set corner $::env(CORNER)
set corner_libs [lmap lib $slow_libs {
  expr {$corner eq "fast" ? [string map {_SS_ _FF_} $lib] : $lib}
}]
foreach lib $corner_libs {
  read_liberty $lib
}

# PARASITICS AND CONSTRAINTS
# A routed layout has its clock tree, so the port budgets follow the mean clock
# arrival, which is found from the extracted wires. A placed one is timed with
# ideal clocks and wires estimated from placement.
read_parasitics_model
if {$spef ne ""} {
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(SDC)
  estimate_parasitics -placement
}

if {$step eq "constraints"} {
  write_sdc -no_timestamp $handoff_dir/dpi_slice_$::env(MODE).sdc
  puts "handoff: constraints of mode $::env(MODE) from $::env(SDC)"
  exit
}

# The SDC given here has no set_driving_cell, which would add the driver's delay
# to every arc of the model and count it twice at the chip level.
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name dpi_slice_$corner $handoff_dir/dpi_slice_$corner.lib
puts "handoff: timing view at the $corner corner from $::env(SDC)"
