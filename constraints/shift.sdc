set here [file dirname [info script]]

# MODE
set_case_analysis 1 [get_ports test_mode]    ;# reset synchronizers bypassed, ring domain on core_clk
set_case_analysis 1 [get_ports scan_en]      ;# every flop takes its scan input, clock gates held open
set_case_analysis 0 [get_ports mbist_mode]   ;# collars on the functional side, as the tester leaves them

# CLOCKS
# Shift runs every clock at 10 ns, and the ring domain takes core_clk through its clock mux.
set core_period 10000
set ring_period 10000
source $here/clocks.sdc

# PORTS
# The tester drives and samples every pin, resets included, against core_clk.
source $here/boundary.sdc
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set tester_inputs [all_inputs -no_clocks]
set tester_outputs [all_outputs]
set_input_delay {*}$core_edge -max 3000 $tester_inputs
set_input_delay {*}$core_edge -min 0 $tester_inputs
set_output_delay {*}$core_edge -max 3000 $tester_outputs
set_output_delay {*}$core_edge -min 0 $tester_outputs

# RESET SYNCHRONIZERS
# In test mode each domain reset is the OR of its pin and the last synchronizer
# stage. A low pin clears both stages at once, and while the pin is high the OR
# is high whatever the stages hold, so their release from the pin has no removal
# time to meet.
set_false_path -hold -to [get_pins {core_reset.*/RESETN seg_reset.*/RESETN evt_reset.*/RESETN ring_reset.*/RESETN}]

# DERATES
source $here/derates.sdc
