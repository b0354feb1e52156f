# AFTER DETAILED ROUTE
# The router leaves a few wires closed in rings on M1 (five in the first routed
# trial), which the wiring check counts. finish_route opens them.
proc hook_detail_route {} {
  finish_route
}

proc hook_eco {} {
  finish_route
}
