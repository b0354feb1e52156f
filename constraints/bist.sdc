set here [file dirname [info script]]

# MODE
set_case_analysis 0 [get_ports test_mode]    ;# reset synchronizers in use, ring domain on ring_clk
set_case_analysis 0 [get_ports scan_en]      ;# flops take functional data, clock gates follow their enables
set_case_analysis 1 [get_ports mbist_mode]   ;# every SRAM on the BIST side of its collar, seg_ready held low

# CLOCKS
set core_period 709
set ring_period 4000
source $here/clocks.sdc

# PORTS
source $here/boundary.sdc
source $here/budgets.sdc

# CROSSINGS AND RESETS
source $here/crossings.sdc

# DERATES
source $here/derates.sdc
