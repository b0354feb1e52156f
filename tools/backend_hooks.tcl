# REPAIR AFTER THE CLOCK TREE AND ON GLOBAL ROUTES
# At normal effort setup repair stops once the worst end looks out of reach and
# leaves ends that it could close, as it did in detailed placement.
proc hook_cts {} {
  set_effort high
}

proc hook_global_route {} {
  set_effort high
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
