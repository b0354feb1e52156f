# RING TO CORE
# The command request enters the core through req_sync. Only the wire to its first stage needs a bound,
# and hold across two unrelated clocks means nothing.
set ring_to_core_sync [get_pins {control.req_sync.capture*/D}]
set_max_delay 709 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core_sync
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core_sync

# The ring holds the command word from request to acknowledge, and the core samples it only once the
# synchronized request is seen, so these paths have a full handshake to settle.
set ring_held_command [get_pins {ring.cmd_op*/CLK ring.cmd_data*/CLK}]
set_max_delay 709 -ignore_clock_latency -from $ring_held_command -to [get_clocks core_clk]
set_false_path -hold -from $ring_held_command -to [get_clocks core_clk]

# CORE TO RING
# The acknowledge and the status levels enter the ring domain through their own synchronizers.
set core_to_ring_sync [get_pins {ring.ack_sync.capture*/D ring.status_sync_*.capture*/D}]
set_max_delay 709 -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_ring_sync
set_false_path -hold -from [get_clocks core_clk] -to $core_to_ring_sync

# Read data is held in the core until the request falls, and the ring takes it on the synchronized
# acknowledge.
set core_held_read [get_pins {control.cmd_read_data*/CLK}]
set_max_delay 709 -ignore_clock_latency -from $core_held_read -to [get_clocks ring_clk]
set_false_path -hold -from $core_held_read -to [get_clocks ring_clk]

# SCAN LINKS BETWEEN THE DOMAINS
# The scan flops' SI checks hold whatever scan_en is, so every chain link is timed here although no
# SI pin captures in this mode. The netlist has scan flops only once the layout has swapped them in,
# so these bounds are set only where SI pins exist.
set ring_scan_inputs [get_pins -quiet {ring.*/SI}]
if {[llength $ring_scan_inputs]} {
  # Where a chain passes from a core flop into the ring flops, the link crosses between the clocks
  # and gets the same bound as a synchronizer input. No chain enters a ring flop from scan_in.
  set_max_delay 709 -ignore_clock_latency -from [get_clocks core_clk] -to $ring_scan_inputs
  set_false_path -hold -from [get_clocks core_clk] -to $ring_scan_inputs

  # The link from the last ring flop back into the core flops. The links among the ring flops stay
  # inside ring_clk and are timed as they are.
  set core_scan_inputs {}
  foreach pin [get_pins {*/SI}] {
    if {![string match {ring.*} [get_full_name $pin]]} {
      lappend core_scan_inputs $pin
    }
  }
  set_max_delay 709 -ignore_clock_latency -from [get_clocks ring_clk] -to $core_scan_inputs
  set_false_path -hold -from [get_clocks ring_clk] -to $core_scan_inputs
}

# RESETS
# Both resets assert asynchronously and release through their synchronizers, so every path from the
# pins gets one core period and no hold check.
set reset_inputs [get_ports {core_rst_n ring_rst_n}]
set_max_delay 709 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Clear arcs are timed so that the reset masking of seg_ready and evt_valid below is a real path.
set sta_preset_clear_arcs_enabled 1

# The domain resets are synchronous at every register, so their assertion is taken on a clock edge
# and needs no bound through the synchronizers' clear pins. Their release is timed from the clock.
set domain_reset_flops [get_cells -of_objects [get_pins {core_reset.second*/RESETN ring_reset.second*/RESETN}]]
set_disable_timing -from RESETN -to QN $domain_reset_flops

# seg_ready and evt_valid are masked by handshake_reset, whose output clears as soon as core_rst_n
# falls, so no transfer completes once the pin is low. Each port must fall within one core period.
set_max_delay 709 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_ports {seg_ready evt_valid}]
