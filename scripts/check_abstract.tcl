source [file join [file dirname [info script]] .. flow settings.tcl]

set abstract_lef $::env(ABSTRACT_LEF)
set layout_def $::env(ABSTRACT_DEF)
set tolerance 0.001                    ;# um, below one database unit of the DEF

# ABSTRACT
read_lef $tech_lef
read_lef -library $abstract_lef
set master [[ord::get_db] findMaster $design_name]
if {$master eq "NULL"} {
  puts "check_abstract: FAIL, $abstract_lef has no macro $design_name"
  exit 1
}
set lef_units [[ord::get_db_tech] getLefUnits]
set lef_pins [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$mterm getBBox]
  dict set lef_pins [$mterm getName] [list [$mterm getIoType] \
    [expr {double([$box xMin] + [$box xMax]) / 2 / $lef_units}] \
    [expr {double([$box yMin] + [$box yMax]) / 2 / $lef_units}]]
}

# LAYOUT
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $layout_def
set block [ord::get_db_block]
set def_units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set def_pins [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  dict set def_pins [$bterm getName] [list [$bterm getIoType] \
    [expr {double([$box xMin] + [$box xMax]) / 2 / $def_units}] \
    [expr {double([$box yMin] + [$box yMax]) / 2 / $def_units}]]
}

# COMPARISON
set faults {}
set lef_width [expr {double([$master getWidth]) / $lef_units}]
set lef_height [expr {double([$master getHeight]) / $lef_units}]
set def_width [expr {double([$die dx]) / $def_units}]
set def_height [expr {double([$die dy]) / $def_units}]
if {abs($lef_width - $def_width) > $tolerance || abs($lef_height - $def_height) > $tolerance} {
  lappend faults [format "size %.3f by %.3f um in the LEF, %.3f by %.3f um in the DEF" \
    $lef_width $lef_height $def_width $def_height]
}
if {[dict size $lef_pins] != [dict size $def_pins]} {
  lappend faults "[dict size $lef_pins] signal pins in the LEF, [dict size $def_pins] in the DEF"
}
dict for {name def_pin} $def_pins {
  if {![dict exists $lef_pins $name]} {
    lappend faults "pin $name missing from the LEF"
    continue
  }
  lassign $def_pin def_direction def_x def_y
  lassign [dict get $lef_pins $name] lef_direction lef_x lef_y
  if {$lef_direction ne $def_direction} {
    lappend faults "pin $name is $lef_direction in the LEF, $def_direction in the DEF"
  }
  if {abs($lef_x - $def_x) > $tolerance || abs($lef_y - $def_y) > $tolerance} {
    lappend faults [format "pin %s at (%.3f, %.3f) in the LEF, (%.3f, %.3f) in the DEF" \
      $name $lef_x $lef_y $def_x $def_y]
  }
}
foreach supply [list $power_net $ground_net] {
  if {[$master findMTerm $supply] eq "NULL"} {
    lappend faults "supply pin $supply missing from the LEF"
  }
}

puts [format "check_abstract: LEF %.3f by %.3f um, %d signal pins; DEF %.3f by %.3f um, %d signal pins" \
  $lef_width $lef_height [dict size $lef_pins] $def_width $def_height [dict size $def_pins]]
if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 19] {
    puts "check_abstract: $fault"
  }
  puts "check_abstract: FAIL"
  exit 1
}
puts "check_abstract: pass"
