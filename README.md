# Boxwood-DPI inspection slice

`dpi_slice` is the out-of-order boundary-rescan inspection slice of an intrusion-prevention chip: one flat ASAP7 block at 1.41 GHz with 42 SRAM macros, memory BIST and full scan. Seven scan engines run a 512-state, 16-class DFA over reassembled TCP payload at one byte per cycle each. Segments that arrive out of order are scanned on their own, and each boundary between them is scanned again from its edge windows once both sides have been seen, so that matches across the boundary are still reported. The block sits between the reassembly block (west) and the policy block (east), and the packet-buffer write bus crosses it from south to north in two register stages.

<img src="doc/layout.png" alt="Placed slice" width="480">

The picture is the placed block (`make layout-picture`): the two macro rows of transition and edge-window memories, the middle band with the engines, dispatcher and gap tracker, and the corridor at the centre that carries the through bus.

**The design is not signed off.** CI runs the flow through detailed placement. `make route` builds the clock tree, routes the block with no router violation and merges the GDS, but the routed design still misses setup and no whole sign-off run has finished on it. The open items are listed in `signoff/pending` and below.

## Targets and measured results

Figures come from commit f03a707 unless a row says otherwise: synthesis and placement by `make synth place`, routing by `make route` followed by `make eco` (runs/ has the record of each run), bench figures by `signoff run signoff/dpi_slice.toml --only design,bench`.

| target | specification | measured | status |
|---|---|---|---|
| core clock, slow corner | 709 ps | placed: setup WNS -24.8 ps, TNS -0.07 ns (ideal clocks, func); routed (first routed run, one ECO round): setup WNS -211 ps, TNS -1.55 ns, hold +4.8 ps | open |
| routing | signals on M1 to M7, no violation | router's own check on the first routed run: 0 violations, 0 antenna violations, no overflow at global route | not yet judged by sign-off |
| in-order throughput | at least 7.0 bytes per cycle | 6.986 | open |
| throughput with one boundary per 512 bytes | at least 6.0 bytes per cycle | 6.182 | met on RTL |
| BIST session, all 42 macros | under 40,000 cycles | 2,567 cycles (RTL), 2,566 (synthesized netlist), 42 of 42 pass | met |
| outline | 1.45:1 at 63% starting utilization | 397.6 x 274.1 um, 1.451, 63.0% | met at placement |
| scan | 24 chains balanced within 5% | 24 chains of 1,860 to 1,861 flops | met at placement |
| SLVT share | at most 28% of cells | 6.6% after synthesis, 10.9% on the placed first netlist | met |
| cells | 85,000 planned | 111,426 after synthesis | planned size corrected in the specification |
| static IR drop | within 2.5% per rail | not yet judged | open |
| power on M8 and M9 | supply straps on M8 and M9 only | M8 and M9 mesh, with vertical M7 straps joining the rails to it | open |
| sign-off in func, bist and shift, slow and fast | SIGNOFF PASS | whole run on the first routed layout not finished; it passed bench, equiv, rtl, structure and lvs | open |

## Building and testing

The test command, which CI runs on a clean checkout, is:

    make ci

It runs the bench, coverage, lock and design checks of the sign-off command, synthesis, equivalence of the synthesized and placed netlists to the RTL, the layout through detailed placement, the early sign-off run on the placed design, the floorplan and scan check, the placed-slack gate and the mutant check. Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesis of the RTL to `build/synth/dpi_slice.v` |
| `make place` | floorplan, power grid, pins, scan swap, placement and chain stitching into `build/layout/` |
| `make route` | clock tree, global and detailed routing, fill and the GDS |
| `make bench` | the testbench runs through the sign-off command |
| `make model` | the Murphi protocol models (outside CI, needs rumur) |
| `make own-checks` | the project's own checks: scan shift, four-state after reset, through bus, SLVT share, BIST on the netlist, BIST mux |
| `make handoff` | LEF abstract, pin order, timing views, netlist and SDC for chip integration (see `doc/integration.rst`) |
| `make signoff` | every level from a clean checkout to GDS, then the whole sign-off run |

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

- The in-order rate is 0.014 bytes per cycle short of 7.0, which is the engines' peak with no margin for turns lost between jobs.
- The synthesized netlist has about 111,000 cells against 85,000 planned. The gap tracker's job records and the engines' beat buffers account for most of the difference.
- The routed design misses setup by 211 ps at the slow corner, and DRC, parasitic timing in every mode and corner, power and IR drop have not been judged by a whole sign-off run yet.
- The power grid joins the M2 rails to the M8 and M9 mesh through vertical M7 straps, where the specification allows supply metal only on M8 and M9 above the rails.
- RTL freeze has not been declared, so the outline and the hand-off views in `views/` will be generated again at freeze.
- `signoff/pending` lists every sign-off item that is not met, with its figure and reason.
