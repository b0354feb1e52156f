source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]

# SEGMENT INPUT, WEST
set segment_inputs [get_ports {seg_valid seg_data[*] seg_side[*]}]
set_input_delay {*}$core_edge -max 280 $segment_inputs
set_input_delay {*}$core_edge -min 0 $segment_inputs
set_output_delay {*}$core_edge -max 280 [get_ports seg_ready]
set_output_delay {*}$core_edge -min 0 [get_ports seg_ready]

# MATCH EVENTS, EAST
set event_outputs [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$core_edge -max 355 $event_outputs
set_output_delay {*}$core_edge -min 0 $event_outputs
set_input_delay {*}$core_edge -max 355 [get_ports evt_ready]
set_input_delay {*}$core_edge -min 0 [get_ports evt_ready]

# THROUGH BUS, SOUTH TO NORTH
set through_inputs [get_ports {pbuf_in_data[*] pbuf_in_side[*]}]
set through_outputs [get_ports {pbuf_out_data[*] pbuf_out_side[*]}]
set_input_delay {*}$core_edge -max 320 $through_inputs
set_input_delay {*}$core_edge -min 0 $through_inputs
set_output_delay {*}$core_edge -max 320 $through_outputs
set_output_delay {*}$core_edge -min 0 $through_outputs

# REGISTER RING, WEST
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_edge -max 1600 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 1600 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# TEST PINS
set test_inputs [get_ports {scan_in[*] scan_en test_mode mbist_mode}]
set_input_delay {*}$core_edge -max 355 $test_inputs
set_input_delay {*}$core_edge -min 0 $test_inputs
set_output_delay {*}$core_edge -max 355 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]
