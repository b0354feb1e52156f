# Boxwood-DPI inspection slice

`dpi_slice` is the out-of-order boundary-rescan inspection slice of an intrusion-prevention chip: one flat ASAP7 block at 1.41 GHz with 42 SRAM macros, memory BIST and full scan. Seven scan engines run a 512-state, 16-class DFA over reassembled TCP payload at one byte per cycle each. Segments that arrive out of order are scanned on their own, and each boundary between them is scanned again from its edge windows once both sides have been seen, so that matches across the boundary are still reported. The block sits between the reassembly block (west) and the policy block (east), and the packet-buffer write bus crosses it from south to north in two register stages.

<img src="doc/layout.png" alt="Routed slice" width="480">

The picture is the routed block that `make route` builds from fbad93c on, with decap cells in the fill (DEF SHA-256 2c5d2ab6..., `make layout-picture PICTURE_LAYOUT=routed` at fbad93c): the two macro rows of transition and edge-window memories, the middle band with the engines, dispatcher and gap tracker, the event output strip along the east edge, and the corridor at the centre that carries the through bus.

**The design is signed off.** The RTL is frozen (RTL files of 0eae464, with two changes after freeze, each with its reason: 08d1323, from a timing report, and the event queues of 15 entries at 380650e, from the in-order rate goal, runs/rate.rst), and the outline is fixed at 397.602 x 274.050 um. The layout judged is the one that `make route` builds from fbad93c on: the layout scripts of 43a9597 with the ECO stage that also delays the SRAM clocks leading the registers' mean by more than 68 ps (15451cc) and with decap cells in the fill (DEF SHA-256 2c5d2ab6...; `make signoff` built the same file from a clean clone of fbad93c). Its supply grid has no supply metal on M3 to M7 but via stacks and their pads, and no M8 metal but the straps (runs/grid.rst). The seventh whole sign-off run, the release run `make signoff` (runs/signoff-seventh.rst), ended with SIGNOFF PASS on it, and so did the run with the release bars, `signoff run signoff/dpi_slice.toml --release`, from a clean clone of 6c38343 that rebuilt the same layout (runs/signoff-release.rst). All eight of the project's own checks pass on the same layout, the clock figures among them. This is release 1.0.

## Targets and measured results

Layout figures come from the routed layout that `make route` builds from fbad93c on (DEF SHA-256 2c5d2ab6...), the flow's timing figures from `make mode-timing` on it at fbad93c, the own checks from `make own-checks CHECK_LAYOUT=routed` inside `make signoff` at fbad93c on it (runs/checks.rst), and the sign-off figures from the seventh whole run, the release run at adc913b, on the same layout (runs/signoff-seventh.rst); the run with the release bars at 6c38343 gave the same figures (runs/signoff-release.rst). Rate figures come from `make bench` and `make rate-bench` at 961bbae, mutant figures from the seventh whole run.

| target | specification | measured | status |
|---|---|---|---|
| core clock, func | 709 ps at both corners | sign-off: setup +10.8 ps at window macro 1's chip enable, hold +19.7 ps (slow); setup +158.7 ps, hold +8.2 ps (fast); flow's extraction: setup +6.5 ps, hold +20.6 ps (slow); +162.0 ps, +9.0 ps (fast) | met |
| at-speed BIST | 709 ps at both corners | sign-off: setup +10.8 ps, hold +19.7 ps (slow); +158.7 ps, +8.2 ps (fast); flow's extraction as in func | met |
| scan shift | 10 ns | sign-off: setup +3,468 ps at `evt_valid`, hold +19.7 ps (slow); +3,691 ps, +8.4 ps (fast); flow's extraction: +3,372 ps, +20.6 ps (slow); +3,640 ps, +7.5 ps (fast) | met |
| static IR drop | within 2.5% per rail, SRAM power from Liberty (above the estimates) | sign-off: VDD 1.94% (13.6 mV), VSS 2.11% (14.8 mV), with 246.8 mW at the typical corner, 3.92 mW a macro from Liberty | met |
| power on M8 and M9 | supply metal above the rails on M8 and M9 only | M8 straps over the rails and 1.5 um M9 straps; M3 to M7 hold only via metal and 294,318 landing pads (`make own-power-layers`) | met |
| routing and DRC | signals on M1 to M7, no violation | signals on M2 to M7; 0 router violations, 0 wiring faults, no edge over capacity at global route; sign-off routing 6 of 6; sign-off DRC 3 of 3 on 224 of the die's 1,120 windows (258,749 markers in 19 rules that stock blocks break too, not judged); LVS 7 of 7, macros 19 of 19 | met in the sampled windows |
| in-order throughput | at least 7.0 bytes per cycle when every segment length is a multiple of 16 bytes; random lengths run up to about 0.5% below it | 7.000 on the workload's random lengths of 600 to 1,460 bytes, over a window whose ends hold the same buffered bytes (bound 0.0015 bytes per cycle), no turn lost (`make rate-bench` at f56b4a1); 6.9915 at the input over the start-up window | met |
| throughput with one boundary per 512 bytes | at least 6.0 bytes per cycle | 6.066 at the input (f56b4a1) | met |
| BIST session, all 42 macros | under 40,000 cycles | 2,567 cycles on the routed netlist, 42 of 42 pass; with stuck bits in four macros (one of each type) exactly those fail, at the injected words (runs/bist_record.rst, at fbad93c and again at 6c38343, layout 2c5d2ab6...) | met |
| outline | 1.45:1 at 63% starting utilization, fixed at RTL freeze | 397.602 x 274.050 um (108,963 um2), 1.451; 63.0% of the netlist at freeze, 64.1% of the netlist with the event queues of 15 entries | met, frozen |
| scan | 24 chains balanced within 5% | 24 chains of 1,958 to 1,959 flops, all shifting on the routed netlist, scan outputs low in func | met |
| clock tree | SRAM pins about 50 ps ahead (30 to 70 ps), port registers near the mean | SRAM lead 54.5 to 68.9 ps for the 28 undelayed macros and 34.5 to 53.8 ps for the 14 that the ECO delays (slow); port-register skew 22.9 ps, register skew 49.5 ps (slow) | met |
| SLVT share | at most 28% of cells | 15.26% of 155,786 routed cells | met |
| cells | 85,000 planned | 117,830 after synthesis (111,426 at freeze) | planned size corrected in the specification |
| mutants | 26 of 30 caught | 26 of 30 (one more equivalent), control set 19 of 20 (two more equivalent), seventh whole run; every survivor answered (runs/mutants.rst) | met |
| coverage | 90% of lines and branches | 95.6% of lines (1,600 of 1,674), 94.8% of branches (758 of 800), `--only coverage` at 73d17a3 | met |
| sign-off in func, bist and shift, slow and fast | SIGNOFF PASS | SIGNOFF PASS, seventh whole run (the release run `make signoff` at adc913b) on the layout of fbad93c (runs/signoff-seventh.rst); SIGNOFF PASS with the release bars (`--release`, 29 groups, every recorded figure equal) at 6c38343 on the same layout rebuilt from a clean clone (runs/signoff-release.rst) | met |

## Building and testing

The test command, which CI runs on a clean checkout, is:

    make ci

It runs the bench, coverage, lock and design checks of the sign-off command, the mutant check, synthesis, equivalence of the synthesized, placed and routed netlists to the RTL, the layout through detailed routing and the ECO stage, the early sign-off run on the placed design, the macro and supply checks on the routed layout, the floorplan and scan check, and the gates on router violations, wiring faults and routed setup and hold slack (`make ci-slack-bad` shows the slack gate failing on a negative hold figure). The last run of `.ci/run` by hand, with an empty HOME on a clean clone of 2563665 (the release record, with the decap fill), passed all 12 steps in 18 minutes on this machine (15 cores), and CI's run on a clean checkout of 6c38343 passed in 17 minutes. Other targets:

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

- DRC ran on 224 of the die's 1,120 windows in each whole run; six more draws of 224 windows each (`--only drc --seed 2` to `7` at 6c38343, on the same layout) passed with 0 judged markers (runs/signoff-release.rst), but the draws may overlap and no run covered every window. Markers in the 18 to 19 rules that stock blocks break too (255,124 to 263,738 a draw) are not judged.
- The synthesized netlist has 117,830 cells (111,426 at freeze) against 85,000 planned. The gap tracker's job records and the engines' beat buffers account for most of the difference.
- The SRAMs have typical timing views only, so the sign-off's slack on paths through them is an estimate, and their power is only what their Liberty views state.
- The hand-off timing views, which leave out the inputs' driving cell, show hold of -11.6 ps (slow) and -4.2 ps (fast) at the `seg_data` and `seg_side` inputs into the dispatcher's input registers. With the driver that the port budget assumes, sign-off has no hold end under +19.7 and +8.2 ps and the flow's timing none under +20.6 and +9.0 ps; the chip must time these pins with its own driver (`doc/integration.rst`, Status).
- A whole sign-off run takes 2 h 18 min to 2 h 36 min here (2 h 25 min with the release bars) only since the fill uses decap cells: with the plain fillers of the layout of 15451cc its database was 432 MB and the run took its timer sessions one at a time for more than five hours (runs/signoff-sixth.rst, Run time).
- `signoff/pending` lists every sign-off item that is not met, with its figure and reason.

## Release 1.0

Release 1.0 is the layout that `make route` builds from fbad93c on (DEF SHA-256 2c5d2ab6...), signed off at 6c38343: `signoff run signoff/dpi_slice.toml -j 10 --release -D def=build/layout/final_eco.def`, from a clean clone of 6c38343 that rebuilt the layout from committed files in 9 minutes, printed `SIGNOFF PASS dpi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` after 2 h 25 min, with the lock compared and every figure of `runs/signoff.csv` found again (runs/signoff-release.rst). The commits after 6c38343 change records and documents only; the tag `release-1.0` marks the commit that records the release. Before it, the seventh whole run, the release run `make signoff` (runs/signoff-seventh.rst), gave SIGNOFF PASS on the same layout.

The hand-off views are built by `make handoff HANDOFF_LAYOUT=routed`: GDS, LEF abstract, pin order, Liberty at the slow and fast corners (each written in a session of its own, from constraints without driving cells), netlist, SPEF, the SDC of each mode as the timer applied it, and the BIST record. `make handoff-commit HANDOFF_LAYOUT=routed` writes the committed abstract and pin order in `views/`; `doc/integration.rst` describes every view. Beside the release run, the same clone built and read back every view, and its abstract and pin order are byte for byte the committed ones; the own checks and the BIST session on the routed netlist passed there too. `make signoff` runs the whole release flow from a clean checkout (build, then the whole sign-off run with `--record`, with the own checks and the hand-off beside it); the release bars are a second whole run, since `--release` compares the figures with the record that `--record` writes and the command takes only one of them in a run.
