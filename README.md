# Boxwood-DPI inspection slice

`dpi_slice` is the out-of-order boundary-rescan inspection slice of an intrusion-prevention chip: one flat ASAP7 block at 1.41 GHz with 42 SRAM macros, memory BIST and full scan. Seven scan engines run a 512-state, 16-class DFA over reassembled TCP payload at one byte per cycle each. Segments that arrive out of order are scanned on their own, and each boundary between them is scanned again from its edge windows once both sides have been seen, so that matches across the boundary are still reported. The block sits between the reassembly block (west) and the policy block (east), and the packet-buffer write bus crosses it from south to north in two register stages.

<img src="doc/layout.png" alt="Routed slice" width="480">

The picture is the routed block of b3d2a70 after the ECO (`make layout-picture PICTURE_LAYOUT=routed`): the two macro rows of transition and edge-window memories, the middle band with the engines, dispatcher and gap tracker, the event output strip along the east edge, and the corridor at the centre that carries the through bus.

**The design is not signed off.** The RTL is frozen (RTL files of 0eae464, with two changes after freeze, each with its reason: 08d1323, from a timing report, and the event queues of 15 entries at 380650e, from the in-order rate goal, runs/rate.rst), and the outline is fixed at 397.602 x 274.050 um. The current layout is that of 43a9597: its supply grid has no supply metal on M3 to M7 but via stacks and their pads, and no M8 metal but the straps, the macro bars being stacked straight where a strap of their net lies over them (runs/grid.rst). It routes with no violation, meets setup and hold in every mode at both corners on the flow's extraction, and passes the sign-off's `ir` group (VDD 1.94%, VSS 2.11%) and `drc` group in runs of their own; no whole sign-off run has judged it, and the project's clock check misses on it (SRAM lead up to 72.9 ps against 70 ps). The figures in the table below still come from the layout of b3d2a70 and its unfinished third whole run (runs/signoff-third.rst), where IR (3.57%/3.59%), two M8 spacing markers and 0.8 ps of setup failed.

## Targets and measured results

Layout figures come from the routed layout of b3d2a70 after the ECO (`make route`; a clean clone builds the same DEF, runs/grid.rst), the flow's timing figures from `make mode-timing` on it, the own checks from `make own-checks CHECK_LAYOUT=routed` on it (runs/checks.rst), and the sign-off figures from the whole run on the same layout (runs/signoff-third.rst). Rate figures come from `make bench` and `make rate-bench` at 961bbae, mutant figures from `--only mutants` at 4351c0b (runs/mutants.rst).

| target | specification | measured | status |
|---|---|---|---|
| core clock, func | 709 ps at both corners | sign-off: setup -0.8 ps at window macro 2's chip enable (1 of 102,943 ends), hold +21.6 ps (slow); hold +8.8 ps (fast); flow's extraction: setup +1.2 ps, hold +21.6 ps (slow); setup +156.0 ps, hold +9.1 ps (fast) | open by 0.8 ps |
| at-speed BIST | 709 ps at both corners | sign-off: setup and hold met at both corners (hold +21.6 ps slow, +8.8 ps fast); flow's extraction: setup +4.8 ps (slow), +156.0 ps (fast) | met |
| scan shift | 10 ns | sign-off: setup and hold met at both corners; flow's extraction: setup +3,360 ps, hold +21.6 ps (slow); setup +3,635 ps, hold +9.1 ps (fast) | met |
| static IR drop | within 2.5% per rail, SRAM power from Liberty (above the estimates) | sign-off: VDD 3.57% (25.0 mV), VSS 3.59% (25.1 mV), at SRAM clock drivers in the pin channels at the die edges; 10 to 25 mV over the macro rows | open |
| power on M8 and M9 | supply metal above the rails on M8 and M9 only | M8 strap over every rail and 1.5 um M9 straps; M3 to M7 hold only via metal and 147,730 landing pads (`make own-power-layers`) | met |
| routing and DRC | signals on M1 to M7, no violation | signals on M2 to M7; 0 router violations, 0 wiring faults, no overflow at global route; sign-off DRC on 224 of the die's 1,120 windows: 2 markers of M8.S.5 at a 64x21 macro's pads (233,628 in 20 rules that stock blocks break too, not judged); LVS 7 of 7 | open |
| in-order throughput | at least 7.0 bytes per cycle | 7.000 over a window whose ends hold the same buffered bytes (bound 0.0015 bytes per cycle), no turn lost (`make rate-bench` at f56b4a1); 6.9915 at the input over the start-up window | met |
| throughput with one boundary per 512 bytes | at least 6.0 bytes per cycle | 6.066 at the input (f56b4a1) | met |
| BIST session, all 42 macros | under 40,000 cycles | 2,567 cycles on the routed netlist, 42 of 42 pass; with stuck bits in four macros (one of each type) exactly those fail, at the injected words (runs/bist_record.rst) | met |
| outline | 1.45:1 at 63% starting utilization, fixed at RTL freeze | 397.602 x 274.050 um (108,963 um2), 1.451; 63.0% of the netlist at freeze, 64.1% of the netlist with the event queues of 15 entries | met, frozen |
| scan | 24 chains balanced within 5% | 24 chains of 1,958 to 1,959 flops, all shifting on the routed netlist, scan outputs low in func | met |
| clock tree | SRAM pins about 50 ps ahead, port registers near the mean | SRAM lead 35.8 to 59.6 ps (slow); the three window macros that the ECO delays 16.8 to 20.5 ps (slow) and 2.2 to 6.0 ps (fast); port-register skew 16.9 ps, register skew 36.9 ps (slow) | met by the project's check |
| SLVT share | at most 28% of cells | 12.9% of 146,360 routed cells | met |
| cells | 85,000 planned | 117,830 after synthesis (111,426 at freeze) | planned size corrected in the specification |
| mutants | 26 of 30 caught | 26 of 30, control set 19 of 20; every survivor answered (runs/mutants.rst) | met |
| coverage | 90% of lines and branches | 95.6% of lines (1,600 of 1,674), 94.8% of branches (758 of 800), `--only coverage` at 73d17a3 | met |
| sign-off in func, bist and shift, slow and fast | SIGNOFF PASS | third whole run unfinished: 18 groups pass, ir, drc and slack fail, the constraint audits, clocks and goals not yet judged | open |

## Building and testing

The test command, which CI runs on a clean checkout, is:

    make ci

It runs the bench, coverage, lock and design checks of the sign-off command, the mutant check, synthesis, equivalence of the synthesized, placed and routed netlists to the RTL, the layout through detailed routing and the ECO stage, the early sign-off run on the placed design, the macro and supply checks on the routed layout, the floorplan and scan check, and the gates on router violations, wiring faults and routed setup slack. A run on a clean clone of cc1a4c2 passed all 12 steps in 17 minutes on this machine (15 cores), beside the whole sign-off run, and so did a clean clone of 1ee4cbe in 14 minutes; the routed layout of each is the same file (SHA-256) as the one that run judged. Other targets:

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

- Static IR drop: 3.57% on VDD and 3.59% on VSS against 2.5% on the layout of b3d2a70. The grid as first chosen gave 16.1 and 14.5 mV (2.3% and 2.1%) on the placement of 97851b2, but the clearances and cut pitch that the DRC deck asks for cut the M8 straps over the macro rows into short pieces (runs/grid.rst, runs/signoff-third.rst). The macro rows need another way from the M9 mesh to the SRAM supply bars.
- DRC: two markers of M8.S.5 at the pads of engine 4's class map macro, in the 224 sampled windows. The other windows were not run.
- Setup in `func` at the slow corner misses by 0.8 ps on the sign-off's extraction at window macro 2's chip enable, which met by 1.2 ps on the flow's extraction, so the ECO delayed only the clocks of windows 0, 1 and 3.
- The third whole sign-off run had not judged the constraint audits, clocks and goals when this revision was made.
- The synthesized netlist has 117,830 cells (111,426 at freeze) against 85,000 planned. The gap tracker's job records and the engines' beat buffers account for most of the difference.
- The SRAMs have typical timing views only, so the sign-off's slack on paths through them is an estimate, and their power is only what their Liberty views state.
- The hand-off timing views report hold of -3.3 ps (slow) and -2.7 ps (fast) in their own sessions, which give the inputs no driving cell; which ends these are was not looked at.
- `signoff/pending` lists every sign-off item that is not met, with its figure and reason.

## Release 1.0

Not released: the block has no SIGNOFF PASS. The candidate is the layout of b3d2a70 with the records of cc1a4c2 and later. Its hand-off views are built by `make handoff HANDOFF_LAYOUT=routed` (GDS, LEF abstract, pin order, Liberty at the slow and fast corners, netlist, SPEF, the SDC of each mode as the timer applied it, and the BIST record), and `make handoff-commit HANDOFF_LAYOUT=routed` writes the committed abstract and pin order in `views/`; `doc/integration.rst` describes them. `make signoff` runs the whole release flow from a clean checkout (build, whole sign-off run with `--record`, own checks and hand-off). It was not run as one command: its parts were run on the same layout (CI on a clean clone for the build, the third whole run, the own checks and the hand-off).
