# REPAIR AFTER THE CLOCK TREE AND ON GLOBAL ROUTES
# At normal effort setup repair stops once the worst end looks out of reach and
# leaves ends that it could close, as it did in detailed placement.
proc hook_cts {} {
  set_effort high
}

proc hook_global_route {} {
  set_effort high
}
