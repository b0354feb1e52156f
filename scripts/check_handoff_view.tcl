set view $::env(VIEW)
set netlist $::env(NETLIST)
set faults {}

proc quietly {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  set lines [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
  if {$status} {
    lappend lines "Error: $message"
  }
  return $lines
}

# KIT AND NETLIST
foreach lib $::env(KIT_LIBS) {
  read_liberty $lib
}
read_verilog $netlist
link_design dpi_slice
set port_names [lsort [lmap port [get_ports *] { get_full_name $port }]]

# TIMING VIEW
# The slice's Liberty must read on top of the kit and give one pin for every port of the netlist.
if {[string match *.lib $view]} {
  foreach line [quietly [list read_liberty $view]] {
    lappend faults "$view: $line"
  }
  set cells [get_lib_cells -quiet */dpi_slice]
  if {[llength $cells] != 1} {
    lappend faults "$view: [llength $cells] cells named dpi_slice"
  } else {
    set library [lindex [split [get_full_name [lindex $cells 0]] /] 0]
    set pin_names [lsort [lmap pin [get_lib_pins $library/dpi_slice/*] { get_name $pin }]]
    set missing [lmap name $port_names { expr {$name in $pin_names ? [continue] : $name} }]
    set extra {}
    foreach name $pin_names {
      # Bus pins come with their bits, and only the bits are ports of the netlist.
      if {$name ni $port_names && [lsearch -glob $port_names "$name\\\[*"] < 0} {
        lappend extra $name
      }
    }
    if {[llength $missing] || [llength $extra]} {
      lappend faults "$view: [llength $missing] ports without a pin ([lrange $missing 0 2]), [llength $extra] pins without a port ([lrange $extra 0 2])"
    }
    puts "check_handoff_view: $view, library $library, [llength $pin_names] pins and buses for [llength $port_names] ports"
  }
}

# CONSTRAINTS
# The chip reads the SDC alone, so it may source nothing and name neither the constraints
# folder nor the sign-off procedures that placed the port budgets.
if {[string match *.sdc $view]} {
  set handle [open $view]
  set number 0
  set cases {}
  while {[gets $handle line] >= 0} {
    incr number
    if {[regexp {^\s*source\s|constraints/|/opt/signoff|mean_arrival} $line]} {
      lappend faults "$view line $number: [string range $line 0 80]"
    }
    if {[regexp {^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]} $line -> value port]} {
      lappend cases "$port=$value"
    }
  }
  close $handle
  foreach line [quietly [list read_sdc $view]] {
    lappend faults "$view: $line"
  }
  puts "check_handoff_view: $view, clocks [lmap clock [all_clocks] { get_name $clock }], case analysis [join $cases {, }]"

  # What the timer itself finds missing is shown, but judged by sign-off.
  foreach line [quietly {check_setup -verbose}] {
    puts "  check_setup: $line"
  }
}

if {![string match *.lib $view] && ![string match *.sdc $view]} {
  lappend faults "$view is neither a Liberty file nor an SDC"
}

foreach fault [lrange $faults 0 9] {
  puts "  $fault"
}
if {[llength $faults]} {
  puts "check_handoff_view: FAIL, [llength $faults] faults in $view"
  exit 1
}
puts "check_handoff_view: PASS, $view reads in a bare timer with the kit's Liberty and $netlist"
