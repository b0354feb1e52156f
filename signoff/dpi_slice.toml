include = "signoff/dpi_slice.limits.toml"
design = "design.json"

# Each timer session has three times the default time-out. At 117,830 cells the constraint audit
# of one mode, alone on one thread, took 63 to 70 minutes (fifth whole run), past the default of 60.
patience = 3

# The routed layout after the ECO. A run on another layout gives -D def=...
[vars]
def = "build/layout/final_eco.def"

[files]
synth = "build/synth/dpi_slice.v"
def = "$def"
gds = "build/layout/final.gds"

# MACROS
# The project's own models, which the netlist checks also use, take a stuck bit from
# plusargs for the BIST run with faults. The kit's models have no fault to inject.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v", "tb/models/memory_model.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v", "tb/models/memory_model.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v", "tb/models/memory_model.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/models/fakeram7_64x21.v", "tb/models/memory_model.v"]

# MODES
# func is timed at the slow, fast and typical corners (typical for clock slew and power);
# bist and shift at the slow and fast corners, which the specification's sign-off names
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]
corners = ["SS", "FF"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
corners = ["SS", "FF"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into 24 chains after placement, so the RTL leaves scan_in unread and scan_out tied low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["ring.cmd_req"]
modes = ["func", "bist"]
reason = "the ring's command request, a level held until acknowledged, enters the core through req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["control.cmd_ack", "control.status_*"]
modes = ["func", "bist"]
reason = "the acknowledge and the core status levels enter the ring domain through their own sync_2ff, and the core reset reaches the ring only as one of them, the core_clk register control.status_in_reset"

[[crossing]]
scheme = "qualified"
from = ["ring.cmd_op", "ring.cmd_operand", "ring.cmd_data"]
modes = ["func", "bist"]
reason = "the command word is held in the ring from request to acknowledge and taken by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["control.cmd_read_data"]
modes = ["func", "bist"]
reason = "read data is held in the core until the request falls and taken by the ring on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "both resets assert asynchronously and release through their own reset_sync"

# POWER
[power]
mode = "func"
workload = "test=workload"

# Bumps of each rail on a 50 um grid, the two grids offset by 25 um, each taken at one point of the
# M9 strap of its net that runs under it. The points cover the 397.6 x 274.1 um die that the netlist
# of eac69e6 gives, and must follow the die until the outline is frozen.
[power.sources]
VDD = [
  ["M9", 25.0, 25.0], ["M9", 75.0, 25.0], ["M9", 125.0, 25.0], ["M9", 175.0, 25.0],
  ["M9", 225.0, 25.0], ["M9", 275.0, 25.0], ["M9", 325.0, 25.0], ["M9", 375.0, 25.0],
  ["M9", 25.0, 75.0], ["M9", 75.0, 75.0], ["M9", 125.0, 75.0], ["M9", 175.0, 75.0],
  ["M9", 225.0, 75.0], ["M9", 275.0, 75.0], ["M9", 325.0, 75.0], ["M9", 375.0, 75.0],
  ["M9", 25.0, 125.0], ["M9", 75.0, 125.0], ["M9", 125.0, 125.0], ["M9", 175.0, 125.0],
  ["M9", 225.0, 125.0], ["M9", 275.0, 125.0], ["M9", 325.0, 125.0], ["M9", 375.0, 125.0],
  ["M9", 25.0, 175.0], ["M9", 75.0, 175.0], ["M9", 125.0, 175.0], ["M9", 175.0, 175.0],
  ["M9", 225.0, 175.0], ["M9", 275.0, 175.0], ["M9", 325.0, 175.0], ["M9", 375.0, 175.0],
  ["M9", 25.0, 225.0], ["M9", 75.0, 225.0], ["M9", 125.0, 225.0], ["M9", 175.0, 225.0],
  ["M9", 225.0, 225.0], ["M9", 275.0, 225.0], ["M9", 325.0, 225.0], ["M9", 375.0, 225.0],
]
VSS = [
  ["M9", 50.0, 50.0], ["M9", 100.0, 50.0], ["M9", 150.0, 50.0], ["M9", 200.0, 50.0],
  ["M9", 250.0, 50.0], ["M9", 300.0, 50.0], ["M9", 350.0, 50.0], ["M9", 50.0, 100.0],
  ["M9", 100.0, 100.0], ["M9", 150.0, 100.0], ["M9", 200.0, 100.0], ["M9", 250.0, 100.0],
  ["M9", 300.0, 100.0], ["M9", 350.0, 100.0], ["M9", 50.0, 150.0], ["M9", 100.0, 150.0],
  ["M9", 150.0, 150.0], ["M9", 200.0, 150.0], ["M9", 250.0, 150.0], ["M9", 300.0, 150.0],
  ["M9", 350.0, 150.0], ["M9", 50.0, 200.0], ["M9", 100.0, 200.0], ["M9", 150.0, 200.0],
  ["M9", 200.0, 200.0], ["M9", 250.0, 200.0], ["M9", 300.0, 200.0], ["M9", 350.0, 200.0],
  ["M9", 50.0, 250.0], ["M9", 100.0, 250.0], ["M9", 150.0, 250.0], ["M9", 200.0, 250.0],
  ["M9", 250.0, 250.0], ["M9", 300.0, 250.0], ["M9", 350.0, 250.0],
]
