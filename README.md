# Boxwood-DPI inspection slice

`dpi_slice` is the out-of-order boundary-rescan inspection slice of an intrusion-prevention chip: one flat ASAP7 block at 1.41 GHz with 42 SRAM macros, memory BIST and full scan. Seven scan engines run a 512-state, 16-class DFA over reassembled TCP payload at one byte per cycle each. Segments that arrive out of order are scanned on their own, and each boundary between them is scanned again from its edge windows once both sides have been seen, so that matches across the boundary are still reported. The block sits between the reassembly block (west) and the policy block (east), and the packet-buffer write bus crosses it from south to north in two register stages.

<img src="doc/layout.png" alt="Routed slice" width="480">

The picture is the routed block that `make route` builds from e198583 on (DEF SHA-256 688fff9a..., drawn from that DEF by flow/picture.tcl, the script of `make layout-picture PICTURE_LAYOUT=routed`): the two macro rows of transition and edge-window memories, the middle band with the engines, dispatcher and gap tracker, the event output strip along the east edge, and the corridor at the centre that carries the through bus.

**The layout that `make route` builds from e198583 on is signed off: SIGNOFF PASS in the eleventh whole sign-off run.** The RTL was frozen with the files of 0eae464 and has changed in six commits since, each with its reason: 08d1323, from a timing report; the event queues of 15 entries at 380650e, from the in-order rate goal (runs/rate.rst); the read data of `READ_CORE` held through a core reset at 1938f42; the rescan-queue place count and the report of rescan jobs that no slot can take while the input is closed at f186095; quiesce that no longer waits for events held in an engine's event queue at c9ce858; and the gap tracker's end-report register and the dispatcher's `seg_ready` register counted in the slice's idle at f80af8b; the last four each from testbench runs that fail without them (97d446f, 753ee98, 84ec022 and d2d8aee). The outline is fixed at 397.602 x 274.050 um. The layout (DEF SHA-256 688fff9a...) keeps the placement and routing of 28dd7d2: synthesis makes its netlist from the RTL with `flow/layout_base.patch` applied, which is the RTL of 28dd7d2, and the ECO stage makes the quiesce change of c9ce858 by copying 52 gates and the idle change of f80af8b by driving one input of those copies from an AND of the two registers (runs/quiesce-change.rst, runs/idle-change.rst). It carries the SRAM setup and hold checks derated by 10% (1a36aee) and an ECO that delays the clocks of the two node memories and the four window macros (28dd7d2). Its supply grid has no supply metal on M3 to M7 but via stacks and their pads, and no M8 metal but the straps (runs/grid.rst). The eleventh whole sign-off run, `make signoff` from a clean clone of e198583 (runs/signoff-eleventh.rst), printed `SIGNOFF PASS dpi_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record` after 3 h 18 min, with the timing of `func`, `bist` and `shift` at the slow and fast corners among the groups passed. All eight of the project's own checks pass on the same layout, and the hand-off views were built and read back beside the run. The testbench runs `quiesce_report` and `quiesce_input` were added after e198583 and were not in that run; they pass in the bench group at 25d6704 (see Building and testing). The run with the release bars (`--release`) has not been made on this layout. Release 1.0, the tag `release-1.0`, is the earlier layout of fbad93c (runs/signoff-release.rst), which lacks the RTL mends of 1938f42, f186095, c9ce858 and f80af8b.

## Targets and measured results

Layout figures come from the routed layout that `make route` builds from e198583 on (DEF SHA-256 688fff9a...), the flow's timing figures from the ECO stage's summary on it (all modes merged, both corners), and the own checks, the BIST record and the sign-off figures from the eleventh whole run, `make signoff` on a clean clone of e198583 (runs/signoff-eleventh.rst), which includes `make own-checks CHECK_LAYOUT=routed`. Rate, mutant and coverage figures come from that run too, except the rate windows of `make rate-bench` at f186095.

| target | specification | measured | status |
|---|---|---|---|
| core clock, func | 709 ps at both corners | sign-off: setup +0.8 ps at a through-bus register (`through_bus.south_stage[239]`), hold +23.7 ps (slow); setup +157.0 ps, hold +9.1 ps (fast); flow's extraction: setup +0.3 ps, hold +9.2 ps | met |
| at-speed BIST | 709 ps at both corners | sign-off: setup +0.8 ps, hold +23.7 ps (slow); +157.0 ps, +9.1 ps (fast); flow's extraction as in func | met |
| scan shift | 10 ns | sign-off: setup +3,404 ps at `evt_valid`, +5,917 ps at registers, hold +19.5 ps (slow); +3,654 ps, +6,371 ps, hold +4.2 ps (fast) | met |
| static IR drop | within 2.5% per rail, SRAM power from Liberty (above the estimates) | sign-off: VDD 1.93% (13.5 mV), VSS 2.12% (14.8 mV), with 245.3 mW at the typical corner, 164.6 mW of it in the 42 macros from Liberty | met |
| power on M8 and M9 | supply metal above the rails on M8 and M9 only | M8 straps over the rails and 1.5 um M9 straps; M3 to M7 hold only via metal and 294,318 landing pads (`make own-power-layers`) | met |
| routing and DRC | signals on M1 to M7, no violation | signals on M2 to M7; 0 router violations, 0 wiring faults; sign-off routing 6 of 6 (no open, short or rule violation); sign-off DRC 3 of 3 on 224 of the die's 1,120 windows (254,770 markers in 19 rules that stock blocks break too, not judged); LVS 7 of 7, macros 19 of 19 | met in the sampled windows |
| in-order throughput | at least 7.0 bytes per cycle when every segment length is a multiple of 16 bytes; random lengths run up to about 0.5% below it | 7.000 on the workload's random lengths of 600 to 1,460 bytes, over a window whose ends hold the same buffered bytes (bound 0.0015 bytes per cycle), no turn lost (`make rate-bench` at f186095); 6.9915 at the input over the start-up window | met |
| throughput with one boundary per 512 bytes | at least 6.0 bytes per cycle | 6.066 at the input (eleventh whole run; 6.0656 in `make rate-bench` at f186095) | met |
| BIST session, all 42 macros | under 40,000 cycles | 2,567 cycles on the routed netlist, 42 of 42 pass; with stuck bits in four macros (one of each type) exactly those fail, at the injected words (runs/bist_record.rst, at e198583, layout 688fff9a...) | met |
| outline | 1.45:1 at 63% starting utilization, fixed at RTL freeze | 397.602 x 274.050 um (108,963 um2), 1.451; 63.0% of the netlist at freeze | met, frozen |
| scan | 24 chains balanced within 5% | 24 chains of 1,959 to 1,960 flops, all shifting on the routed netlist, scan outputs low in func | met |
| clock tree | SRAM pins about 50 ps ahead (30 to 70 ps), port registers near the mean | SRAM lead 42.8 to 67.1 ps for the 36 undelayed macros (slow); the six that the ECO delays for setup lead by 29.5 to 35.7 ps (slow) and 7.5 to 13.1 ps (fast); port-register skew 20.6 ps, register skew 53.0 ps (slow) | met for the undelayed macros; the delayed ones lead less, as the specification's clocking section gives (node memory high 0.5 ps under 30 ps) |
| SLVT share | at most 28% of cells | 13.61% of 152,358 routed cells | met |
| cells | 85,000 planned | 118,169 after synthesis of the RTL, 118,925 for the layout base (111,426 at freeze) | planned size corrected in the specification |
| mutants | 26 of 30 caught | 26 of 30 (one more equivalent), control set 19 of 20 (one more equivalent), eleventh whole run; the five survivors are the mutations answered before (runs/mutants.rst) | met |
| coverage | 90% of lines and branches | 96.1% of lines (1,625 of 1,691), 95.3% of branches (771 of 809), eleventh whole run; the same at 25d6704 with the two runs added after it (CI's coverage step) | met |
| sign-off in func, bist and shift, slow and fast | SIGNOFF PASS | SIGNOFF PASS in the eleventh whole run on the layout that `make route` builds from e198583 on: 28 groups pass, none fails; not applicable: frozen, antenna, rebuilt, levels, faults, record (runs/signoff-eleventh.rst); the run with the release bars was not made on this layout | met |

## Building and testing

The test command, which CI runs on a clean checkout, is:

    make ci

It runs the bench, coverage, lock and design checks of the sign-off command, the mutant check, synthesis, equivalence of the synthesized netlist to the RTL, of the placed netlist to the RTL of the layout base and of the routed netlist, register by register, to the synthesized netlist, the layout through detailed routing and the ECO stage, the early sign-off run on the placed design, the macro and supply checks on the routed layout, the floorplan and scan check, and the gates on router violations, wiring faults and routed setup and hold slack (`make ci-slack-bad` shows the slack gate failing on a negative hold figure). The last run of `.ci/run` by hand, with an empty HOME on a clean clone of 25d6704, alone on this machine (15 cores), passed all 13 steps in 24 minutes, with the bench at 16 of 16 items, coverage 96.1% of lines and 95.3% of branches, mutants 26 of 30 and 19 of 20, and routed setup and hold WNS of +0.3 and +9.2 ps; the commits after it change records and documents only. Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesis of the RTL to `build/synth/dpi_slice.v`, and of the layout base (the RTL with `flow/layout_base.patch` applied) to `build/synth/base/dpi_slice.v` |
| `make place` | floorplan, power grid, pins, scan swap, placement and chain stitching into `build/layout/` |
| `make route` | clock tree, global and detailed routing, fill, the ECO stage with the quiesce and idle changes and the GDS |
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

- The setup margin is thin: +0.8 ps in sign-off (a through-bus register, slow corner) and +0.3 ps on the flow's extraction, since the SRAM checks now carry their 10% derate. Hold at the fast corner is +4.2 ps in `shift` and +9.1 ps in `func` and `bist`.
- DRC ran on 224 of the die's 1,120 windows in the eleventh whole run. The six further draws (`--only drc --seed 2` to `7`) were made on the earlier layout of fbad93c, and no run covered every window of any layout. Markers in the 19 rules that stock blocks break too (254,770 in the eleventh run) are not judged.
- The synthesized netlist of the RTL has 118,169 cells (118,925 for the layout base, 111,426 at freeze) against 85,000 planned. The gap tracker's job records and the engines' beat buffers account for most of the difference.
- The SRAMs have typical timing views only, so the sign-off's slack on paths through them is an estimate, although their delays and checks are derated by 10%, and their power is only what their Liberty views state.
- The hand-off timing views are written from constraints without driving cells, so the clock inputs switch ideally there. Their sessions in the eleventh run report setup +3.0 ps (slow) and hold -4.6 ps (fast) at the scan input of a beat FIFO register of engine 4, a path inside the block that the views do not model; sign-off, with the driver of the port budget, has no hold end under +9.1 ps. The chip must time the block with its own clock and input drivers (`doc/integration.rst`, Status).
- When the input is closed while all 14 slots hold an open segment, a waiting rescan job is reported as type 2 and its boundary is never scanned, even if the input reopens without a table load (interface, Core registers).
- The runs that catch the earlier RTL faults have limits. `rescan_places` lost a boundary in about half of its payloads on the faulty RTL, and it accepts a type 2 report for every boundary between two pieces, so it does not show that a deferred boundary is scanned rather than reported. `quiesce_open` writes one table row and runs no BIST session. `read_core_reset` steps the reset time through 0 to 36 ns rather than drawing it at random.
- The testbench runs took 49 s in all in the eleventh whole run (44 to 57 s in earlier runs), past the 40 s at which the sign-off notes that the netlist simulations and the mutant check slow down. The eleventh whole run took 3 h 18 min here, after about 11 minutes of build, and the tenth on the layout before the idle change 3 h 3 min, against 2 h 18 min to 2 h 36 min for the layout of fbad93c; the ninth, with CI beside its constraint audits, had not ended after 4 h 56 min when the machine was shut down (runs/signoff-ninth.rst).
- The layout is not built from the current RTL. Its netlist is synthesized from the RTL of 28dd7d2 (`flow/layout_base.patch`), and the ECO stage applies the quiesce change of c9ce858 by copying 52 gates and the idle change of f80af8b by driving one fill counter input of those copies from an AND of `tracker.hold_valid` and `dispatcher.ready_q` (`flow/quiesce_change.tcl`, runs/quiesce-change.rst, runs/idle-change.rst). A layout built from the netlist of the RTL of c9ce858 ended 155 ps short after its ECO, so a later RTL change needs another change of this kind or new timing closure. The change of f80af8b relies on the copies reaching the quiesce registers only through the AND of every queue's empty, so an RTL change of another kind needs an ECO of its own. The project's own equivalence check proves the routed netlist equal to the synthesized netlist of the RTL, register by register, and that netlist equal to the RTL. Against the RTL directly it found no relation between the registers within 30 minutes. The sign-off's `rtl` and `equiv` checks compare the final netlist with the RTL and the synthesized netlist themselves, and both passed in the eleventh whole run.
- `quiesce_events` never fills an engine's 15-entry event queue or the tracker's 4-entry queue, so it does not show that a full queue holds quiesced at 0. It quiesces with no stored piece and no segment open, after every byte is scanned, and follows with a table write rather than a BIST session. Its second part (14 segments, 98 events) was not seen to fail on the RTL before c9ce858, because the first part stops the run there.
- `quiesce_report` and `quiesce_input` see quiesced read 1 and then 0 over the ring only where their timing lets a ring read fall on the pulse. `quiesce_report` slows `core_clk` to 9.3 ns in its first part (every cycle read) and 4.3 ns in its 120 random rounds (every pulse of two cycles or more), and the rounds release quiesce 16 cycles after the first 1, so a wrong 1 that lasts longer is seen only in the first part, which covers one hand-off. Its 48-cycle bound on the joint's boundary match is the bench's own, since the interface gives no event latency. `quiesce_input` offers one one-beat segment 13 to 17 cycles after the command frame at eight clock phases, tuned to `seg_ready` falling 16 or 17 cycles after the frame, and does not see directly whether quiesced was 1 while `seg_ready` was still high. On the RTL before f80af8b the rounds of `quiesce_report` showed the pulse in 2 of 120 quiesces, and 10 of the 40 tries of `quiesce_input` saw it.
- `signoff/pending` lists every sign-off item that is not met or has no verdict, with its reason.

## Release 1.0

Release 1.0 is the earlier layout that `make route` builds from fbad93c (DEF SHA-256 2c5d2ab6...), signed off with the release bars at 6c38343 (`signoff run signoff/dpi_slice.toml --release`, 29 groups, every recorded figure found again, runs/signoff-release.rst); the tag `release-1.0` marks the commit that records it. The RTL mends of 1938f42, f186095, c9ce858 and f80af8b, the SRAM check derate and the ECO rule came after it.

The hand-off views are built by `make handoff HANDOFF_LAYOUT=routed`: GDS, LEF abstract, pin order, Liberty at the slow and fast corners (each written in a session of its own, from constraints without driving cells), netlist, SPEF, the SDC of each mode as the timer applied it, and the BIST record. `make handoff-commit HANDOFF_LAYOUT=routed` writes the committed abstract and pin order in `views/`; `doc/integration.rst` describes every view. Beside the eleventh whole run, the clean clone of e198583 built and read back every view, and its abstract and pin order are byte for byte the committed ones; the own checks and the BIST session on the routed netlist passed there too. `make signoff` runs this whole flow from a clean checkout (build, then the whole sign-off run with `--record`, with the own checks and the hand-off beside it).
