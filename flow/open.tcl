source [file join [file dirname [info script]] settings.tcl]

proc read_sources {} {
  global tech_lef cell_lefs macro_lefs slow_libs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib $slow_libs {
    read_liberty $lib
  }
}

proc read_parasitics_model {} {
  global platform_dir mesh_layer_resistance
  source $platform_dir/setRC.tcl
  foreach {layer resistance} $mesh_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
  }
}

# A stage that renames or replaces cells opens without constraints, since
# exceptions that name a replaced cell would be dropped in that session.
proc open_stage {stage {constraints with_sdc}} {
  global layout_dir slow_libs thread_count
  set_thread_count $thread_count
  read_db $layout_dir/$stage.odb
  foreach lib $slow_libs {
    read_liberty $lib
  }
  if {$constraints eq "with_sdc"} {
    read_sdc $::env(SDC)
  }
  read_parasitics_model
}

proc save_stage {stage} {
  global layout_dir
  write_db $layout_dir/$stage.odb
  write_def $layout_dir/$stage.def
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
