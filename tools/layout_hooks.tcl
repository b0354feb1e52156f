# DETAILED PLACEMENT
# At normal effort setup repair stops early once the worst end looks out of
# reach (the core_rst_n to evt_valid bound does), and leaves hundreds of ends
# that it could close. High effort closes them for about three minutes more.
proc hook_detail_place {} {
  set_effort high
}
