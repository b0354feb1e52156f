# FILL
# Decap cells, widest first, then plain fillers for the gaps narrower than the
# narrowest decap. Each threshold flavour has its own, because a gap takes the
# implant of its neighbours. A decap's M1 lies inside its outline and apart from
# its rails, and the routed signals start at M2; the router's check that follows
# each fill counts any spacing fault against them. On the routed layout of
# 15451cc, decaps in place of plain fillers take the spacer cells from 902,554 to
# 184,371 and the layout's DEF from 357 to 296 MB, with 0 router violations after
# the fill.
set fill_masters {}
foreach flavour {R L SL} {
  foreach width {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${width}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_masters
