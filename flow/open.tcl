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

# A tool's own settings for a stage, when LAYOUT_HOOKS names a file that
# defines hook_<stage>; the stages run without it on any OpenROAD-based tool.
proc stage_hook {stage} {
  if {![info exists ::env(LAYOUT_HOOKS)] || $::env(LAYOUT_HOOKS) eq ""} {
    return
  }
  source $::env(LAYOUT_HOOKS)
  if {[info procs hook_$stage] ne ""} {
    hook_$stage
  }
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

# Inner edges of the two macro rows: the corridor between the halves and the
# band between the rows, each inside the macros' keep-outs.
proc macro_row_edges {} {
  global transition_master macro_halo
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle_x [expr {([microns [$core xMin]] + [microns [$core xMax]]) / 2.0}]
  set middle_y [expr {([microns [$core yMin]] + [microns [$core yMax]]) / 2.0}]
  set left [microns [$core xMin]]
  set right [microns [$core xMax]]
  set bottom [microns [$core yMin]]
  set top [microns [$core yMax]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] != $transition_master} {
      continue
    }
    set box [$inst getBBox]
    if {[microns [$box xMax]] <= $middle_x} {
      set left [expr {max($left, [microns [$box xMax]])}]
    } else {
      set right [expr {min($right, [microns [$box xMin]])}]
    }
    if {[microns [$box yMax]] <= $middle_y} {
      set bottom [expr {max($bottom, [microns [$box yMax]])}]
    } else {
      set top [expr {min($top, [microns [$box yMin]])}]
    }
  }
  return [list [expr {$left + $macro_halo}] [expr {$right - $macro_halo}] \
    [expr {$bottom + $macro_halo}] [expr {$top - $macro_halo}]]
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
