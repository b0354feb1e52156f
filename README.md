# Boxwood-DPI inspection slice

`dpi_slice` is the out-of-order boundary-rescan inspection slice of an intrusion-prevention chip: one flat ASAP7 block at 1.41 GHz with 42 SRAM macros, memory BIST and full scan. Seven scan engines run a 512-state, 16-class DFA over reassembled TCP payload at one byte per cycle each. Segments that arrive out of order are scanned on their own, and each boundary between them is scanned again from its edge windows once both sides have been seen, so that matches across the boundary are still reported. The block sits between the reassembly block (west) and the policy block (east), and the packet-buffer write bus crosses it from south to north in two register stages.

<img src="doc/layout.png" alt="Placed slice" width="480">

The picture is the placed block of the layout scripts at 9bbe772, whose placement the layout of 97851b2 keeps (`make layout-picture`): the two macro rows of transition and edge-window memories, the middle band with the engines, dispatcher and gap tracker, the gap tracker memories east of the corridor, the event output strip along the east edge, and the corridor at the centre that carries the through bus.

**The design is not signed off.** The RTL is frozen (RTL files of 0eae464, with two changes after freeze: 08d1323, whose reason is a timing report, and the event queue depth at 380650e, whose reason is the in-order rate goal, runs/rate.rst) and the outline is fixed at 397.602 x 274.050 um. CI runs the flow at full size through detailed routing and the ECO, and proves the routed netlist equal to the RTL. The routed layout of the layout scripts at 97851b2 meets setup and hold in `func`, `bist` and `shift` at both corners, on the flow's own extraction and in the whole sign-off run. A whole sign-off run on that layout (runs/signoff-second.rst) passed 26 groups, timing, electrical, clocks, DRC on its sampled windows and LVS among them, and failed only the static IR drop (8.29% on VDD and 4.05% on VSS against 2.5%, at the two ends of the through-bus corridor); the in-order rate stays open. The open items are listed in `signoff/pending` and below.

## Targets and measured results

Layout figures come from the routed layout of the layout scripts at 97851b2 after the ECO (`make route`, runs/route-third.rst), the flow's timing figures from `make mode-timing` on it, the own checks from `make own-checks CHECK_LAYOUT=routed` on it (runs/checks.rst), and the sign-off figures from the whole run on the same layout (runs/signoff-second.rst). Bench, coverage and mutant figures come from `signoff run signoff/dpi_slice.toml --only design,bench` and `--only coverage,mutants` at 08d1323.

| target | specification | measured | status |
|---|---|---|---|
| core clock, func | 709 ps at both corners | sign-off: setup +10.3 ps, hold +25.6 ps (slow); setup +152.2 ps, hold +8.8 ps (fast); flow's extraction: setup +8.9 ps, hold +25.7 ps (slow); setup +151.7 ps, hold +9.4 ps (fast) | met |
| at-speed BIST | 709 ps at both corners | sign-off: setup +10.3 ps, hold +25.6 ps (slow); setup +152.2 ps, hold +8.8 ps (fast); flow's extraction: setup +9.1 ps (slow), +151.7 ps (fast) | met |
| scan shift | 10 ns | sign-off: setup +3,450 ps at the outputs and +5,920 ps between registers, hold +25.6 ps (slow); setup +3,675 ps and +6,371 ps, hold +8.8 ps (fast) | met |
| routing and DRC | signals on M1 to M7, no violation | signals on M2 to M7; 0 router violations, 0 wiring faults, no overflow at global route; sign-off DRC on 224 of the die's 1,120 windows: no marker in the rules it judges (198,428 in 14 rules that stock blocks break too, not judged), and the same on four more draws of 224 windows; LVS 7 of 7 | met on the sampled windows |
| in-order throughput | at least 7.0 bytes per cycle | 7.000 at the input over a window whose ends hold the same buffered bytes, equal to the bytes scanned, with no turn lost (`make rate-bench` at f56b4a1) | met on RTL |
| throughput with one boundary per 512 bytes | at least 6.0 bytes per cycle | 6.066 at the input, 6.076 scanned (380650e) | met on RTL |
| BIST session, all 42 macros | under 40,000 cycles | 2,567 cycles on the RTL and on the routed netlist, 42 of 42 pass | met |
| outline | 1.45:1 at 63% starting utilization, fixed at RTL freeze | 397.602 x 274.050 um (108,963 um2), 1.451, 63.0% of the netlist at freeze | met, frozen |
| scan | 24 chains balanced within 5% | 24 chains of 1,862 to 1,863 flops, all shifting on the routed netlist, scan outputs low in func | met |
| clock tree | SRAM pins about 50 ps ahead, port registers near the mean | SRAM lead 49.3 to 65.6 ps (mean 57.4), port-register skew 13.9 ps, register skew 35.6 ps (slow) | met by the project's check |
| SLVT share | at most 28% of cells | 12.0% of 145,688 routed cells | met |
| cells | 85,000 planned | 114,622 after synthesis (111,426 at freeze) | planned size corrected in the specification |
| static IR drop | within 2.5% per rail | sign-off, fed from the bump model: VDD 8.29% (58.1 mV), VSS 4.05% (28.4 mV), at the north and south ends of the corridor; average on VDD 0.86% | open |
| power on M8 and M9 | supply straps on M8 and M9 only | M8 and M9 mesh, with 104 vertical M7 straps (22,512 um) joining the rails to it, the only offenders of the supply layers check (runs/power-layers.rst) | open |
| mutants | 26 of 30 caught | 26 of 30, control set 17 of 20 | met |
| coverage | 90% of lines and branches | 95.6% of lines, 94.8% of branches | met |
| sign-off in func, bist and shift, slow and fast | SIGNOFF PASS | SIGNOFF FAIL: 26 groups pass; ir fails; goals open | open |

## Building and testing

The test command, which CI runs on a clean checkout, is:

    make ci

It runs the bench, coverage, lock and design checks of the sign-off command, the mutant check, synthesis, equivalence of the synthesized, placed and routed netlists to the RTL, the layout through detailed routing and the ECO stage, the early sign-off run on the placed design, the macro and supply checks on the routed layout, the floorplan and scan check, and the gates on router violations, wiring faults and routed setup slack. A run on a clean clone of 6b0ff82 (the layout scripts of 97851b2) passed all 12 steps in 17 minutes on this machine (15 cores), beside the whole sign-off run, and after another build of the same layout; a run on a clean clone of 9bbe772 took 31 minutes. The routed layout of such a run is the same file as the one that the whole sign-off run judged. Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesis of the RTL to `build/synth/dpi_slice.v` |
| `make place` | floorplan, power grid, pins, scan swap, placement and chain stitching into `build/layout/` |
| `make route` | clock tree, global and detailed routing, fill, the ECO stage and the GDS |
| `make eco` | the ECO stage alone, on the routed database (`SIGNOFF_PARASITICS` points it at a sign-off run's extraction) |
| `make mode-timing` | worst setup and hold of the routed layout in each mode at each corner, on the flow's extraction |
| `make bench` | the testbench runs through the sign-off command |
| `make rate-bench` | the workload run with a probe of engine turns and buffered bytes, which fails on a turn lost to a full event queue in the in-order window or on a change of buffered bytes across that window (`make rate-bench-bad` and `make rate-window-bad` show it failing with the old queue and the old window) |
| `make rate-model` | the cycle model of ideal engines on the workload's in-order phase |
| `make model` | the Murphi protocol models (outside CI, needs rumur) |
| `make own-checks` | the project's own checks: scan shift, four-state after reset, through bus, SLVT share, supply layers, clock figures, BIST on the netlist, BIST mux (`CHECK_LAYOUT=routed` for the routed layout) |
| `make handoff` | GDS, LEF abstract, pin order, timing views at both corners, netlist, SPEF, the SDC of each mode and the BIST record for chip integration, with the abstract and each SDC and Liberty view read back alone (`HANDOFF_LAYOUT=routed` for the routed layout, see `doc/integration.rst`) |
| `make signoff` | the build from a clean checkout to GDS, the whole sign-off run, the own checks on the routed layout and the hand-off views |

`build/` may be a link to a cache folder. Nothing under it is committed.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS signs the block off. Synthesis, place and route, simulation and equivalence tools are named only in `tools/`, whose README gives their versions and the step each one runs. Verilator runs the testbench, OpenROAD draws the pictures, KLayout merges the GDS and rumur runs the protocol models. The ASAP7 platform comes from `$FLOW_HOME`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/`, `tests/` | top-level testbench, own-check benches, unit benches, generated bench vectors and rule set |
| `model/` | rule compiler, reference scanner and the Murphi models |
| `constraints/` | SDC by mode (`func`, `bist`, `shift`), the merged view that synthesis and layout read, and the synthesis view |
| `flow/`, `scripts/` | layout stages in OpenROAD commands, and the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification (`plan.rst`), interface, design review, integration notes, pictures |
| `runs/` | the run table and a record of each run that decided something |
| `views/` | generated hand-off views (LEF abstract, pin order) |
| `tools/` | make includes and scripts of the tool-specific steps |

## Open items

- The power grid joins the M2 rails to the M8 and M9 mesh through vertical M7 straps, where the specification allows supply metal only on M8 and M9 above the rails. No check measures it.
- The synthesized netlist has 114,622 cells (111,426 at freeze) against 85,000 planned. The gap tracker's job records and the engines' beat buffers account for most of the difference.
- The static IR drop misses the 2.5% limit on both rails: 8.29% on VDD and 4.05% on VSS. The cells over the limit sit at the north and south ends of the through-bus corridor, where its two register stages are; the cause has not been traced beyond that place.
- The sign-off DRC ran the deck on 224 of the die's 1,120 windows, and does not judge the 198,428 markers that lie in 14 rules that stock blocks break too. The other windows were not run.
- The SRAMs have typical timing views only, so the sign-off's slack on paths through them is an estimate, and their power is only what their Liberty views and the sign-off configuration state.
- `signoff/pending` lists every sign-off item that is not met, with its figure and reason.
