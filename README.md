# Boxwood-DPI inspection slice

`dpi_slice` is the out-of-order boundary-rescan inspection slice of an intrusion-prevention chip: one flat ASAP7 block at 1.41 GHz with 42 SRAM macros, memory BIST and full scan. Seven scan engines run a 512-state, 16-class DFA over reassembled TCP payload at one byte per cycle each. Segments that arrive out of order are scanned on their own, and each boundary between them is scanned again from its edge windows once both sides have been seen, so that matches across the boundary are still reported. The block sits between the reassembly block (west) and the policy block (east), and the packet-buffer write bus crosses it from south to north in two register stages.

<img src="doc/layout.png" alt="Routed slice" width="480">

The picture is the routed block that `make route` builds from 15451cc on, with the SRAM-lead ECO (DEF SHA-256 7e9c545c..., `make layout-picture PICTURE_LAYOUT=routed` at b31ba67): the two macro rows of transition and edge-window memories, the middle band with the engines, dispatcher and gap tracker, the event output strip along the east edge, and the corridor at the centre that carries the through bus.

**The design is not signed off.** The RTL is frozen (RTL files of 0eae464, with two changes after freeze, each with its reason: 08d1323, from a timing report, and the event queues of 15 entries at 380650e, from the in-order rate goal, runs/rate.rst), and the outline is fixed at 397.602 x 274.050 um. The layout judged is the one that `make route` builds from 15451cc on: the layout scripts of 43a9597 with the ECO stage that also delays the SRAM clocks leading the registers' mean by more than 68 ps (DEF SHA-256 7e9c545c...; a clean clone of d9b05bd built the same file in CI). Its supply grid has no supply metal on M3 to M7 but via stacks and their pads, and no M8 metal but the straps (runs/grid.rst). The fifth whole sign-off run on it (runs/signoff-fifth.rst) passed all 22 groups that it judged (3 more had nothing to judge), timing, IR, DRC, LVS, crossings, macros and placement among them, but had not finished its constraint audit of `func`, and `clocks`, `sdc`, `constrained`, `exceptions`, `routing`, `levels`, `faults`, `goals` and `record` had not reported when the work had to be landed, six hours into the session, so it gave no verdict. All eight of the project's own checks pass on the same layout, the clock figures among them.

## Targets and measured results

Layout figures come from the routed layout that `make route` builds from 15451cc on (DEF SHA-256 7e9c545c...), the flow's timing figures from `make mode-timing` on it, the own checks from `make own-checks CHECK_LAYOUT=routed` at 19b4a59 on it (runs/checks.rst), and the sign-off figures from the fifth whole run on the same layout (runs/signoff-fifth.rst). Rate figures come from `make bench` and `make rate-bench` at 961bbae, mutant figures from the fifth whole run.

| target | specification | measured | status |
|---|---|---|---|
| core clock, func | 709 ps at both corners | sign-off: setup +10.8 ps at window macro 1's chip enable, hold +19.7 ps (slow); setup +158.7 ps, hold +8.5 ps (fast); flow's extraction: setup +6.6 ps, hold +20.7 ps (slow); +161.9 ps, +9.0 ps (fast) | met |
| at-speed BIST | 709 ps at both corners | sign-off: setup +10.8 ps, hold +19.7 ps (slow); +158.7 ps, +8.5 ps (fast); flow's extraction as in func | met |
| scan shift | 10 ns | sign-off: setup +3,468 ps at `evt_valid`, hold +19.7 ps (slow); +3,691 ps, +8.5 ps (fast); flow's extraction: +3,375 ps, +20.7 ps (slow); +3,640 ps, +7.5 ps (fast) | met |
| static IR drop | within 2.5% per rail, SRAM power from Liberty (above the estimates) | sign-off: VDD 1.94% (13.6 mV), VSS 2.11% (14.8 mV), with 246.8 mW at the typical corner, 3.92 mW a macro from Liberty | met |
| power on M8 and M9 | supply metal above the rails on M8 and M9 only | M8 straps over the rails and 1.5 um M9 straps; M3 to M7 hold only via metal and 294,318 landing pads (`make own-power-layers`) | met |
| routing and DRC | signals on M1 to M7, no violation | signals on M2 to M7; 0 router violations, 0 wiring faults, no edge over capacity at global route; sign-off DRC 3 of 3 on 224 of the die's 1,120 windows (258,743 markers in 19 rules that stock blocks break too, not judged); LVS 7 of 7, macros 19 of 19; the sign-off's `routing` group not reached | met in the sampled windows |
| in-order throughput | at least 7.0 bytes per cycle | 7.000 over a window whose ends hold the same buffered bytes (bound 0.0015 bytes per cycle), no turn lost (`make rate-bench` at f56b4a1); 6.9915 at the input over the start-up window | met |
| throughput with one boundary per 512 bytes | at least 6.0 bytes per cycle | 6.066 at the input (f56b4a1) | met |
| BIST session, all 42 macros | under 40,000 cycles | 2,567 cycles on the routed netlist, 42 of 42 pass; with stuck bits in four macros (one of each type) exactly those fail, at the injected words (runs/bist_record.rst, 5e5c221, layout 7e9c545c...) | met |
| outline | 1.45:1 at 63% starting utilization, fixed at RTL freeze | 397.602 x 274.050 um (108,963 um2), 1.451; 63.0% of the netlist at freeze, 64.1% of the netlist with the event queues of 15 entries | met, frozen |
| scan | 24 chains balanced within 5% | 24 chains of 1,958 to 1,959 flops, all shifting on the routed netlist, scan outputs low in func | met |
| clock tree | SRAM pins about 50 ps ahead (30 to 70 ps), port registers near the mean | SRAM lead 54.5 to 68.9 ps for the 28 undelayed macros and 34.5 to 53.7 ps for the 14 that the ECO delays (slow); port-register skew 22.9 ps, register skew 49.4 ps (slow) | met |
| SLVT share | at most 28% of cells | 15.26% of 155,781 routed cells | met |
| cells | 85,000 planned | 117,830 after synthesis (111,426 at freeze) | planned size corrected in the specification |
| mutants | 26 of 30 caught | 26 of 30 (one more equivalent), control set 19 of 20 (two more equivalent), fifth whole run; every survivor answered (runs/mutants.rst) | met |
| coverage | 90% of lines and branches | 95.6% of lines (1,600 of 1,674), 94.8% of branches (758 of 800), `--only coverage` at 73d17a3 | met |
| sign-off in func, bist and shift, slow and fast | SIGNOFF PASS | fifth whole run on the layout of 15451cc: 22 groups judged, all pass; the `func` constraint audit, `clocks`, `sdc`, `constrained`, `exceptions`, `routing` and `goals` were not reached before landing, so no verdict (runs/signoff-fifth.rst) | open |

## Building and testing

The test command, which CI runs on a clean checkout, is:

    make ci

It runs the bench, coverage, lock and design checks of the sign-off command, the mutant check, synthesis, equivalence of the synthesized, placed and routed netlists to the RTL, the layout through detailed routing and the ECO stage, the early sign-off run on the placed design, the macro and supply checks on the routed layout, the floorplan and scan check, and the gates on router violations, wiring faults and routed setup slack. A run of `.ci/run` with an empty HOME on a clean clone of d9b05bd passed all 12 steps in 25 minutes on this machine (15 cores), beside the fifth whole sign-off run, and its routed layout is the same file (SHA-256) as the one that run judged. Other targets:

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

- SIGNOFF PASS: the fifth whole run on the layout of 15451cc passed every group it judged but was stopped unfinished, before its `func` constraint audit had ended and before `clocks`, `sdc`, `constrained`, `exceptions`, `routing`, `levels`, `faults`, `goals` and `record` had reported (runs/signoff-fifth.rst). On this machine the run takes its timing sessions and constraint audits one at a time on one thread, about an hour for each mode's audit, and it had not ended 5 h 07 min after its start, with the `func` audit (the last of three, about an hour each) still running; a whole run therefore needs more than the six hours of a working session here.
- The release run (`make signoff` from a clean clone as one command) has not been run; its parts were run on the same layout (the build, CI on a clean clone, the whole run, the own checks and the hand-off).
- DRC ran on 224 of the die's 1,120 windows; the others were not run.
- The synthesized netlist has 117,830 cells (111,426 at freeze) against 85,000 planned. The gap tracker's job records and the engines' beat buffers account for most of the difference.
- The SRAMs have typical timing views only, so the sign-off's slack on paths through them is an estimate, and their power is only what their Liberty views state.
- The hand-off timing views, which leave out the inputs' driving cell, show hold of -11.1 ps (slow) and -4.1 ps (fast) at the `seg_data` and `seg_side` inputs into the dispatcher's input registers. With the driver that the port budget assumes the flow's timing has no hold end under +20.7 and +9.0 ps; the chip must time these pins with its own driver (`doc/integration.rst`, Status).
- `signoff/pending` lists every sign-off item that is not met, with its figure and reason.

## Release 1.0

Not released: the block has no SIGNOFF PASS yet. The candidate is the layout that `make route` builds from 15451cc on (DEF SHA-256 7e9c545c...), with the records of d9b05bd and later. Its hand-off views are built by `make handoff HANDOFF_LAYOUT=routed` (GDS, LEF abstract, pin order, Liberty at the slow and fast corners, each written in a session of its own, netlist, SPEF, the SDC of each mode as the timer applied it, and the BIST record), and `make handoff-commit HANDOFF_LAYOUT=routed` writes the committed abstract and pin order in `views/`; `doc/integration.rst` describes them. At b31ba67 the hand-off of that layout wrote and read back every view, and its abstract and pin order are byte for byte the committed ones. `make signoff` runs the whole release flow from a clean checkout (build, then the whole sign-off run with `--record`, with the own checks and the hand-off beside it); it was not run as one command.
