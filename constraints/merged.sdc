set here [file dirname [info script]]

# MODE
# Synthesis and layout time func and bist as one mode, with mbist_mode left free,
# so that both sides of every collar mux and the BIST compare behind each SRAM
# are sized and placed for the period. Sign-off times the two modes apart.
set_case_analysis 0 [get_ports test_mode]    ;# reset synchronizers in use, ring domain on ring_clk
set_case_analysis 0 [get_ports scan_en]      ;# flops take functional data, clock gates follow their enables

# CLOCKS
set core_period 709
set ring_period 4000
source $here/clocks.sdc

# PORTS
source $here/boundary.sdc
source $here/budgets.sdc

# STATIC MODE PIN
# mbist_mode stays constant within func and within bist, and sign-off holds it by
# case analysis in both, so its own paths into the collar muxes are not timed here
# either. Timed, its fan-out to every collar mux would get a buffer tree built
# for its 355 ps input budget.
set_false_path -from [get_ports mbist_mode]

# CROSSINGS AND RESETS
source $here/crossings.sdc

# DERATES
source $here/derates.sdc
