# Worst setup and hold of one mode at one corner on the routed layout, with the
# flow's own extraction. One corner a session, so that no view mixes corners.
source [file join [file dirname [info script]] .. flow open.tcl]

set corner $::env(CORNER)
set corner_libs [lmap lib $slow_libs {
  expr {$corner eq "fast" ? [string map {_SS_ _FF_} $lib] : $lib}
}]
set_thread_count $thread_count
read_db $::env(DB)
foreach lib $corner_libs {
  read_liberty $lib
}
read_parasitics_model
read_spef $::env(SPEF)

# The port budgets follow the built tree, so the SDC is read once the clocks
# propagate.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set tns [sta::total_negative_slack -max]
proc worst_path {delay} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  return $worst
}
set worst_setup [worst_path max]
set worst_hold [worst_path min]
puts [format "mode_timing: %s %s setup %.1f ps (TNS %.1f ps) at %s, hold %.1f ps at %s" $::env(MODE) $corner \
  $setup $tns [get_full_name [$worst_setup pin]] $hold [get_full_name [$worst_hold pin]]]
