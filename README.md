# Boxwood-DPI inspection slice

`dpi_slice` is the out-of-order boundary-rescan inspection slice of an intrusion-prevention chip: one flat ASAP7 block at 1.41 GHz with 42 SRAM macros, memory BIST and full scan. Seven scan engines run a 512-state, 16-class DFA over reassembled TCP payload at one byte per cycle each. Segments that arrive out of order are scanned on their own, and each boundary between them is scanned again from its edge windows once both sides have been seen, so that matches across the boundary are still reported. The block sits between the reassembly block (west) and the policy block (east), and the packet-buffer write bus crosses it from south to north in two register stages.

<img src="doc/layout.png" alt="Routed slice" width="480">

The picture is the routed block that `make route` builds from 15451cc on, with the SRAM-lead ECO (DEF SHA-256 7e9c545c..., `make layout-picture PICTURE_LAYOUT=routed` at b31ba67): the two macro rows of transition and edge-window memories, the middle band with the engines, dispatcher and gap tracker, the event output strip along the east edge, and the corridor at the centre that carries the through bus.

**The design is not signed off.** The RTL is frozen (RTL files of 0eae464, with two changes after freeze, each with its reason: 08d1323, from a timing report, and the event queues of 15 entries at 380650e, from the in-order rate goal, runs/rate.rst), and the outline is fixed at 397.602 x 274.050 um. The layout judged is that of the layout scripts at 43a9597 (`make route` at any commit from 03e4fbf to ecc8c75 builds it; a clean clone of 822b15d built the same DEF): its supply grid has no supply metal on M3 to M7 but via stacks and their pads, and no M8 metal but the straps (runs/grid.rst). The fourth whole sign-off run on it (runs/signoff-fourth.rst) passed all 21 groups that it judged, timing, IR, DRC, LVS and crossings among them, but had not finished its constraint audits (`bist`), `clocks`, `sdc`, `constrained`, `exceptions`, `routing`, `macros` and `goals` when the work had to be landed, so it gave no verdict. The project's clock check misses on that layout (SRAM lead up to 72.9 ps against 70 ps); the ECO of 15451cc delays eight more SRAM clocks and passes it, but changes the layout, and no whole run has judged that layout yet.

## Targets and measured results

Layout figures come from the routed layout of 43a9597 after the ECO (`make route` at 03e4fbf, rebuilt from an empty build folder), the flow's timing figures from `make mode-timing` on it, the own checks from `make own-checks CHECK_LAYOUT=routed` at 822b15d on it (runs/checks.rst), and the sign-off figures from the fourth whole run on the same layout (runs/signoff-fourth.rst). Rate figures come from `make bench` and `make rate-bench` at 961bbae, mutant figures from the fourth whole run.

| target | specification | measured | status |
|---|---|---|---|
| core clock, func | 709 ps at both corners | sign-off: setup +12.8 ps at window macro 1's chip enable, hold +19.7 ps (slow); setup +158.7 ps, hold +8.4 ps (fast); flow's extraction: setup +6.8 ps, hold +20.7 ps (slow); +162.6 ps, +9.0 ps (fast) | met |
| at-speed BIST | 709 ps at both corners | sign-off: setup +12.8 ps, hold +19.7 ps (slow); +158.7 ps, +8.4 ps (fast); flow's extraction: setup +8.7 ps (slow), +162.6 ps (fast) | met |
| scan shift | 10 ns | sign-off: setup +3,468 ps at `evt_valid`, hold +19.7 ps (slow); +3,691 ps, +8.4 ps (fast); flow's extraction: +3,375 ps, +20.7 ps (slow); +3,640 ps, +7.5 ps (fast) | met |
| static IR drop | within 2.5% per rail, SRAM power from Liberty (above the estimates) | sign-off: VDD 1.94% (13.6 mV), VSS 2.11% (14.8 mV), with 246.8 mW at the typical corner, 3.92 mW a macro from Liberty | met |
| power on M8 and M9 | supply metal above the rails on M8 and M9 only | M8 straps over the rails and 1.5 um M9 straps; M3 to M7 hold only via metal and 294,318 landing pads (`make own-power-layers`) | met |
| routing and DRC | signals on M1 to M7, no violation | signals on M2 to M7; 0 router violations, 0 wiring faults, no edge over capacity at global route; sign-off DRC 3 of 3 on 224 of the die's 1,120 windows (258,743 markers in 19 rules that stock blocks break too, not judged); LVS 7 of 7 | met in the sampled windows |
| in-order throughput | at least 7.0 bytes per cycle | 7.000 over a window whose ends hold the same buffered bytes (bound 0.0015 bytes per cycle), no turn lost (`make rate-bench` at f56b4a1); 6.9915 at the input over the start-up window | met |
| throughput with one boundary per 512 bytes | at least 6.0 bytes per cycle | 6.066 at the input (f56b4a1) | met |
| BIST session, all 42 macros | under 40,000 cycles | 2,567 cycles on the routed netlist, 42 of 42 pass; with stuck bits in four macros (one of each type) exactly those fail, at the injected words (runs/bist_record.rst, 822b15d) | met |
| outline | 1.45:1 at 63% starting utilization, fixed at RTL freeze | 397.602 x 274.050 um (108,963 um2), 1.451; 63.0% of the netlist at freeze, 64.1% of the netlist with the event queues of 15 entries | met, frozen |
| scan | 24 chains balanced within 5% | 24 chains of 1,958 to 1,959 flops, all shifting on the routed netlist, scan outputs low in func | met |
| clock tree | SRAM pins about 50 ps ahead (30 to 70 ps), port registers near the mean | SRAM lead 54.5 to 72.9 ps (slow), engine 6's transition banks 0, 1 and 3 above 70 ps; port-register skew 22.9 ps, register skew 49.4 ps (slow); with the ECO of 15451cc, on its own layout: lead 54.5 to 68.9 ps | missed on the judged layout, met by the project's check after 15451cc |
| SLVT share | at most 28% of cells | 15.26% of 155,781 routed cells | met |
| cells | 85,000 planned | 117,830 after synthesis (111,426 at freeze) | planned size corrected in the specification |
| mutants | 26 of 30 caught | 26 of 30 (one more equivalent), control set 19 of 20 (two more equivalent); every survivor answered (runs/mutants.rst) | met |
| coverage | 90% of lines and branches | 95.6% of lines (1,600 of 1,674), 94.8% of branches (758 of 800), `--only coverage` at 73d17a3 | met |
| sign-off in func, bist and shift, slow and fast | SIGNOFF PASS | fourth whole run on the layout of 43a9597: 21 groups judged, all pass; the constraint audits, clocks and goals were not reached before landing, so no verdict (runs/signoff-fourth.rst) | open |

## Building and testing

The test command, which CI runs on a clean checkout, is:

    make ci

It runs the bench, coverage, lock and design checks of the sign-off command, the mutant check, synthesis, equivalence of the synthesized, placed and routed netlists to the RTL, the layout through detailed routing and the ECO stage, the early sign-off run on the placed design, the macro and supply checks on the routed layout, the floorplan and scan check, and the gates on router violations, wiring faults and routed setup slack. A run of `.ci/run` with an empty HOME on a clean clone of 822b15d passed all 12 steps in 26 minutes on this machine (15 cores), beside the fourth whole sign-off run, and its routed layout is the same file (SHA-256) as the one that run judged. Other targets:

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
| `make signoff` | the build from a clean checkout to GDS, then the whole sign-off run with the own checks on the routed layout and the hand-off views beside it (`SIGNOFF_CORES` cores for the run, four more for the rest) |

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

- SIGNOFF PASS: the fourth whole run on the layout of 43a9597 passed every group it judged but was stopped unfinished, before `clocks`, `sdc`, `constrained`, `exceptions`, `routing`, `macros`, `goals` and `record` (runs/signoff-fourth.rst). The next whole run belongs on the layout that `make route` builds at the current commit (with the ECO of 15451cc).
- The project's clock check misses on the layout that the fourth run judged: engine 6's transition banks 0, 1 and 3 lead the registers' mean by 70.1 to 72.9 ps at the slow corner, against the window's 70 ps, since the registers at the east end are clocked 10 to 15 ps earlier than the die's mean. The ECO of 15451cc delays those and five more macro clocks and passes all eight own checks on its layout (runs/checks.rst), but that layout has had no whole sign-off run.
- The release run (`make signoff` from a clean clone as one command) has not been run; its parts were run on the same layout (the build from an empty folder and CI on a clean clone, the whole run, the own checks and the hand-off).
- DRC ran on 224 of the die's 1,120 windows; the others were not run.
- The synthesized netlist has 117,830 cells (111,426 at freeze) against 85,000 planned. The gap tracker's job records and the engines' beat buffers account for most of the difference.
- The SRAMs have typical timing views only, so the sign-off's slack on paths through them is an estimate, and their power is only what their Liberty views state.
- The hand-off timing views, which leave out the inputs' driving cell, show hold of -12.6 ps (slow) and -4.1 ps (fast) at the `seg_data` and `seg_side` inputs into the dispatcher's input registers. With the driver that the port budget assumes the flow's timing has no hold end under +20.7 and +9.0 ps; the chip must time these pins with its own driver (`doc/integration.rst`, Status).
- `signoff/pending` lists every sign-off item that is not met, with its figure and reason.

## Release 1.0

Not released: the block has no SIGNOFF PASS yet. The candidate is the layout of 43a9597 with the records of 822b15d and later. Its hand-off views are built by `make handoff HANDOFF_LAYOUT=routed` (GDS, LEF abstract, pin order, Liberty at the slow and fast corners, netlist, SPEF, the SDC of each mode as the timer applied it, and the BIST record), and `make handoff-commit HANDOFF_LAYOUT=routed` writes the committed abstract and pin order in `views/`; `doc/integration.rst` describes them. At 822b15d the hand-off of that layout wrote and read back every view, and its abstract and pin order are byte for byte the committed ones. `make signoff` runs the whole release flow from a clean checkout (build, whole sign-off run with `--record`, own checks and hand-off); it was not run as one command.
