# Boxwood-DPI inspection slice

`dpi_slice` is the out-of-order boundary-rescan inspection slice of an intrusion-prevention chip: one flat ASAP7 block at 1.41 GHz with 42 SRAM macros, memory BIST and full scan. Seven scan engines run a 512-state, 16-class DFA over reassembled TCP payload at one byte per cycle each. Segments that arrive out of order are scanned on their own, and each boundary between them is scanned again from its edge windows once both sides have been seen, so that matches across the boundary are still reported. The block sits between the reassembly block (west) and the policy block (east), and the packet-buffer write bus crosses it from south to north in two register stages.

<img src="doc/layout.png" alt="Placed slice" width="480">

The picture is the placed block at RTL freeze (`make layout-picture`): the two macro rows of transition and edge-window memories, the middle band with the engines, dispatcher and gap tracker, the gap tracker memories east of the corridor, the event output strip along the east edge, and the corridor at the centre that carries the through bus.

**The design is not signed off.** The RTL is frozen (RTL files of 0eae464) and the outline is fixed at 397.602 x 274.050 um. CI runs the flow at full size through detailed routing and the ECO, and proves the routed netlist equal to the RTL. A whole sign-off run on the routed layout passed the bench, coverage, mutant, equivalence, RTL, structure, crossing, placement, supply grid and LVS checks (placement failed only on a pending row that had gone stale), and its DRC found 3 markers of one rule beyond a stock block's, and its timing met setup and hold in `func` at both corners, but its other timing, power and IR drop results had not come when the session ended. The flow's own timing of the final routed layout, whose scan chain order changed after that run, misses setup by 19.9 ps in `func` and by 521 ps in `bist` at the slow corner, and hold by 66 ps in `shift` at the ring reset synchronizer. The open items are listed in `signoff/pending` and below.

## Targets and measured results

Layout figures come from the routed layout of the layout scripts at 5fde5ee after the ECO (`make route`, runs/route-second.rst), the timing rows from `make mode-timing` on it, the own checks from `make own-checks CHECK_LAYOUT=routed` (runs/checks.rst), and the sign-off rows from the whole run on the layout of 6612893, which differs only in the scan chain order (runs/signoff-first.rst). Bench figures come from `signoff run signoff/dpi_slice.toml --only design,bench` at 1e90fce.

| target | specification | measured | status |
|---|---|---|---|
| core clock, slow corner, func | 709 ps | sign-off on the layout of 6612893: setup +5.3 ps, hold +20.8 ps slow, +8.7 ps fast; final layout (5fde5ee), flow's extraction: setup -19.9 ps, TNS -0.51 ns | open |
| at-speed BIST, slow corner | 709 ps | routed: setup WNS -521 ps on the BIST write data into the transition banks | open |
| scan shift | 10 ns | setup met; hold -65.8 ps (slow) and -50.6 ps (fast) at the ring reset synchronizer's reset pin | open |
| routing and DRC | signals on M1 to M7, no violation | 0 router violations, 0 wiring faults, no overflow at global route; sign-off DRC on 224 sampled windows: 3 markers of V0.M1.AUX.3 beyond a stock block's rules; LVS 7 of 7 | open |
| in-order throughput | at least 7.0 bytes per cycle | 6.985 | open |
| throughput with one boundary per 512 bytes | at least 6.0 bytes per cycle | 6.090 | met on RTL |
| BIST session, all 42 macros | under 40,000 cycles | 2,567 cycles on the RTL and on the routed netlist, 42 of 42 pass | met |
| outline | 1.45:1 at 63% starting utilization, fixed at RTL freeze | 397.602 x 274.050 um (108,963 um2), 1.451, 63.0% of the frozen netlist | met, frozen |
| scan | 24 chains balanced within 5% | 24 chains of 1,860 to 1,861 flops, all shifting on the routed netlist | met |
| clock tree | SRAM pins about 50 ps ahead, port registers near the mean | SRAM lead 40.5 to 61.8 ps (mean 50.4), port-register skew 20.5 ps, register skew 44.4 ps (slow) | met by the project's check |
| SLVT share | at most 28% of cells | 9.4% of 142,983 routed cells | met |
| cells | 85,000 planned | 111,426 after synthesis | planned size corrected in the specification |
| static IR drop | within 2.5% per rail | not yet judged | open |
| power on M8 and M9 | supply straps on M8 and M9 only | M8 and M9 mesh, with vertical M7 straps joining the rails to it | open |
| mutants | 26 of 30 caught | 26 of 30, control set 17 of 20 | met |
| coverage | 90% of lines and branches | 95.6% of lines, 94.8% of branches | met |
| sign-off in func, bist and shift, slow and fast | SIGNOFF PASS | whole run not finished; of the checks it finished, only gatesim failed an item (the BIST run under injected faults, whose model is corrected since), and placement failed on a pending row that had gone stale | open |

## Building and testing

The test command, which CI runs on a clean checkout, is:

    make ci

It runs the bench, coverage, lock and design checks of the sign-off command, the mutant check, synthesis, equivalence of the synthesized, placed and routed netlists to the RTL, the layout through detailed routing and the ECO stage, the early sign-off run on the placed design, the macro and supply checks on the routed layout, the floorplan and scan check, and the gates on router violations, wiring faults and routed setup slack. A run on a clean clone took 34 to 44 minutes on this machine (15 cores). Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesis of the RTL to `build/synth/dpi_slice.v` |
| `make place` | floorplan, power grid, pins, scan swap, placement and chain stitching into `build/layout/` |
| `make route` | clock tree, global and detailed routing, fill, the ECO stage and the GDS |
| `make eco` | the ECO stage alone, on the routed database (`SIGNOFF_PARASITICS` points it at a sign-off run's extraction) |
| `make bench` | the testbench runs through the sign-off command |
| `make model` | the Murphi protocol models (outside CI, needs rumur) |
| `make own-checks` | the project's own checks: scan shift, four-state after reset, through bus, SLVT share, clock figures, BIST on the netlist, BIST mux (`CHECK_LAYOUT=routed` for the routed layout) |
| `make handoff` | LEF abstract, pin order, timing views, netlist and SDC for chip integration (see `doc/integration.rst`) |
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
| `constraints/` | SDC by mode (`func`, `bist`, `shift`) and the synthesis view |
| `flow/`, `scripts/` | layout stages in OpenROAD commands, and the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification (`plan.rst`), interface, design review, integration notes, pictures |
| `runs/` | the run table and a record of each run that decided something |
| `views/` | generated hand-off views (LEF abstract, pin order) |
| `tools/` | make includes and scripts of the tool-specific steps |

## Open items

- The in-order rate is 6.985 bytes per cycle against 7.0. The engines lose 35 of 140,000 turns, and the rest comes from the workload's source order, under which ideal engines also stay at 6.987 (specification, Throughput).
- The synthesized netlist has 111,426 cells against 85,000 planned. The gap tracker's job records and the engines' beat buffers account for most of the difference.
- Setup misses by 19.9 ps in `func` on the gap tracker's SRAM enables, and by 521 ps in `bist`, where each engine's BIST controller drives its write data from one flop to about 530 macro pins and the flow repairs only `func`. A repair pass under the `bist` constraints inside the `func` stages undid the `func` repair and was not kept. Hold misses by 66 ps in `shift` at the ring reset synchronizer.
- The sign-off DRC finds 3 markers of V0.M1.AUX.3, a rule that stock blocks do not break, likely where the router's M1 wires meet the cells' V0 cuts.
- No whole sign-off run has finished on the routed layout. Its timing runs one session after another on one thread, about 35 minutes for each mode and corner at this size.
- The power grid joins the M2 rails to the M8 and M9 mesh through vertical M7 straps, where the specification allows supply metal only on M8 and M9 above the rails.
- In `func`, 16 of the 24 `scan_out` bits of the routed netlist stay unknown after reset, because each chain ends on a data register without reset. Every control output is known.
- `signoff/pending` lists every sign-off item that is not met, with its figure and reason.
