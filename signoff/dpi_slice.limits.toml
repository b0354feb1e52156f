# Boxwood-DPI inspection slice, flat in ASAP7: the specification's limits

kind = "block"
kit = "asap7"
cells = 170000                          # ceiling: twice the 85,000 planned cells

[limits]
ir_drop_pct = 2.5                       # static drop on each rail

[timing]
max_delay_ns = 0.709                    # crossings and asynchronous inputs: one core period

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 0.709                       # 1.41 GHz
uncertainty_ns = [0.008, 0.021]         # hold, setup

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "bist"]
period_ns = 4.0                         # 250 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                        # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.021]

# PORTS
[[timing.port]]
name = ["seg_*"]                        # segment input, west edge
modes = ["func", "bist"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]

[[timing.port]]
name = ["evt_*"]                        # match events, east edge
modes = ["func", "bist"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["pbuf_*"]                       # packet-buffer write bus, south in and north out
modes = ["func", "bist"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]      # register ring, west edge, on ring_clk
modes = ["func", "bist"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["*"]                            # every port in scan shift
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]                            # remaining ports in func and bist (test and scan pins)
modes = ["func", "bist"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["*"]                            # drivers and loads, every port in every mode
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# LAYERS AND POWER
[routing]
top_layer = "M7"                        # signals on M1 to M7
top_supply_layer = "M9"                 # power on M8 and M9

# No power.macro_mw: it adds to each macro's Liberty power, and the kit's SRAM views
# already give 3.92 mW per macro on the workload, above each of the estimates
# (3.0 mW per 256x128, 1.5 per 256x64, 1.0 per 256x32, 0.4 per 64x21).

# GOALS
[[goal]]
figure = "bench_inorder_bytes_per_cycle"    # in-order traffic, seven engines at one byte per cycle
min = 7.0

[[goal]]
figure = "bench_rescan_bytes_per_cycle"     # one boundary closing per 512 bytes
min = 6.0

[[goal]]
figure = "bench_mbist_cycles"               # one session over all 42 macros
max = 39999

[[goal]]
figure = "die_area_um2"                     # outline fixed at RTL freeze, 397.602 x 274.050 um
min = 108950
max = 108970
