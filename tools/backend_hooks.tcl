# SETUP REPAIR IN THE ECO
# With the supply grid on M8 and M9 and the deeper event queues, the ECO's setup
# repair on the grid's first routed layout stopped at -26.8 ps with 26,445 um2
# free, because at its default price a step of period was not worth its area
# (RSZ-9933). The ECO's repair pays ten times more area for period. The same
# price in the repairs before routing left a global-route overflow.
proc hook_eco_repair {} {
  set_opt_config -area_per_period 12
}

# SETUP REPAIR AFTER THE CLOCK TREE AND ON GLOBAL ROUTES
# One path into the window macros' chip enable misses by more than 4% of the
# period after the clock tree (-59 ps on the grid's first layout), and the repair,
# which goes by the worst end, then left 217 other ends open that were within
# reach (RSZ-9945). It now closes those as well.
proc hook_cts {} {
  set_opt_config -close_reachable 1
}

proc hook_global_route {} {
  set_opt_config -close_reachable 1
}

# AFTER DETAILED ROUTE
# The router leaves a few wires closed in rings on M1 (five in the first routed
# trial), which the wiring check counts. finish_route opens them.
proc hook_detail_route {} {
  finish_route
}

proc hook_eco {} {
  finish_route
}
