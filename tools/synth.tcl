lassign $argv build out_dir sdc_file
set rtl_files [lrange $argv 3 end]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# LVT comes first, so its ps and fF units hold for the whole run.
foreach vt {LVT RVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x21} {
  read_liberty $lib_dir/$macro.lib
}

# CELLS LEFT TO THE LAYOUT
# The layout swaps every flop for its SDFH twin, so flops without one (DFFHQx4, the falling-edge flops)
# and latches stay out, and every flop is LVT. Scan flops come only from the layout. DFFASRHQNx1 stays
# allowed for the reset synchronizers, which are kept out of the chains.
set_dont_use {DFFHQx4_* DFFLQ* DFFLQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {*DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL}

# SETTINGS
set_thread_count 8
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Enables of four or more register bits become clock gates rather than hold multiplexers. The
# layout ties each inferred gate's SE pin to the test enable of the RTL's own gates.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4
set_reset_inputs {core_rst_n ring_rst_n}

# The netlist is built flat. The units build keeps every module, with logic still optimised across
# the borders, only to charge each cell to its unit.
if {$build eq "units"} {
  set_keep_hierarchy -all -across
}

# DESIGN
read_rtl -top dpi_slice {*}$rtl_files
link_design dpi_slice
read_sdc -read_dir /opt/signoff $sdc_file

if {$build eq "units"} {
  synthesize
} else {
  synthesize -stages $out_dir/stages
}

# REPORTS
report_results > $out_dir/results_$build.rpt
report_cell_usage -flat > $out_dir/cells_$build.rpt

if {$build eq "units"} {
  set unit_count [dict create]
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    set path [get_full_name $cell]
    if {![regexp {^([^/.]+)[/.]} $path -> unit]} { set unit "(top)" }
    dict incr unit_count $unit
  }
  set report [open $out_dir/units.rpt w]
  dict for {unit count} $unit_count {
    puts $report [format "%-28s %8d" $unit $count]
  }
  close $report
} else {
  report_checks -path_count 50 > $out_dir/paths.rpt
  write_netlist $out_dir/dpi_slice.v
}

# THRESHOLD MIX
# SLVT is held to 28% of the cells for the chip's leakage budget.
set vt_count [dict create LVT 0 RVT 0 SLVT 0]
foreach cell [get_cells *] {
  switch -glob [get_property $cell ref_name] {
    *_ASAP7_75t_SL { dict incr vt_count SLVT }
    *_ASAP7_75t_L { dict incr vt_count LVT }
    *_ASAP7_75t_R { dict incr vt_count RVT }
  }
}
set total [expr [join [dict values $vt_count] +]]
set report [open $out_dir/vt.rpt w]
dict for {vt count} $vt_count {
  puts $report [format "%-5s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $report
