Runs
====

RTL freeze is declared with the RTL files of 0eae464. Rows from c27c57c on take that RTL, and an RTL
change from now on needs a reason from a report, a review or a failing test.

Each row is a run that decided something. Timing is setup at the slow corner with the func
constraints. Before layout, WNS is the synthesis tool's estimate of the layout and TNS is summed
over endpoints with ideal clocks and no repair. After placement both come from the layout's own
report, with parasitics estimated from the placement. Area counts the synthesized standard cells
and macros.

``runs/signoff.csv`` is generated: ``signoff run signoff/dpi_slice.toml --record`` writes the
figures of a whole run there, one row a figure. Its content is that of the run in signoff-eleventh.rst, on the
layout that ``make route`` builds from e198583 on.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first compile, reset assertion timed into every register
     - 7976c4f
     - synthesis
     - -258
     - not kept
     - not timed
     - not routed
     - not routed
     - 70,790
     - synth-first.rst
   * - first synthesis
     - 7e43e59
     - synthesis
     - -106
     - -931
     - not timed
     - not routed
     - not routed
     - 69,446
     - synth-first.rst
   * - CI on a fresh clone, through placement
     - 9ff5b9e
     - detailed placement
     - -128
     - -34.3
     - not timed
     - not routed
     - not routed
     - 69,575
     - this table
   * - routing trial on the first placement, routed from a global route with overflow
     - 8e5e33a
     - GDS
     - -754
     - -62.2
     - 2.1
     - 23 edges
     - 12
     - 76,680
     - route-trial.rst
   * - routing trial on the 09:11 placement
     - 16c850d
     - GDS
     - -151
     - -1.32
     - 3.3
     - 0
     - 0
     - 77,006
     - route-trial.rst
   * - first routed run, clock-gated netlist, after one ECO round for hold
     - 96e3912
     - GDS
     - -211
     - -1.55
     - 4.8
     - 0
     - 0
     - 74,385
     - route-first.rst
   * - CI on a fresh clone, 111,426 cells after the engines shrank
     - eac69e6
     - detailed placement
     - -24.8
     - -0.07
     - not timed
     - not routed
     - not routed
     - 66,748
     - this table
   * - routed run with the scan-link bound and the evt_ready path open
     - c27c57c
     - ECO
     - -144
     - -1.21
     - 3.4
     - 0
     - 0
     - 73,979
     - route-second.rst
   * - scan_in false in func, event output strip at the east edge
     - 7dd231f
     - global route
     - -34 (tree)
     - -1.23 (tree)
     - 5.0 (tree)
     - 1 edge
     - not routed
     - not routed
     - route-second.rst
   * - gap under the tracker memories widened to 12 um (not kept)
     - 7dd231f
     - global route
     - -17 (tree)
     - -0.06 (tree)
     - 8.1 (tree)
     - 9 edges
     - not routed
     - not routed
     - route-second.rst
   * - tracker memories off the south row's pin channels, ECO without hold padding
     - 6612893
     - GDS
     - +0.7
     - 0
     - 9.0
     - 0
     - 0
     - 74,381
     - route-second.rst
   * - ring flops behind a core flop in their chain, no scan_in false path
     - 003e2c9
     - GDS
     - -19.9
     - -0.51
     - 9.8
     - 0
     - 0
     - 74,473
     - route-second.rst
   * - whole sign-off run on the routed layout of 6612893 (not finished)
     - e845fbd
     - sign-off
     - -162.6 (bist, typical)
     - not reached
     - -111.7 (shift, slow)
     - 0
     - 3 (V0.M1.AUX.3)
     - 74,381
     - signoff-first.rst
   * - one BIST data flop a macro, shift hold stage, detailed route from M2
     - d9e71c4
     - GDS
     - -23.7
     - -0.38
     - 9.4
     - 0
     - 0
     - 67,074
     - route-third.rst
   * - func and bist as one mode in synthesis and layout, shift hold buffers kept
     - 2691ff0
     - GDS
     - -103.6
     - -2.24
     - 9.1
     - 0
     - 0
     - 67,065
     - route-third.rst
   * - no removal check at the bypassed synchronizers, gated scan outputs, port buffers
     - 676ed5f
     - GDS
     - +8.0
     - 0
     - 9.5
     - 0
     - 0
     - 67,065
     - route-third.rst
   * - west and east pins of the freeze
     - 2170cfb
     - GDS
     - +8.5
     - 0
     - 8.8
     - 0
     - 0
     - 67,065
     - route-third.rst
   * - slew repair of the test pins in the ECO
     - 97851b2
     - GDS
     - +8.9
     - 0
     - 8.8
     - 0
     - 0
     - 67,065
     - route-third.rst
   * - whole sign-off run on the layout of 97851b2: FAIL on IR drop alone
     - 6b0ff82
     - sign-off
     - +10.3
     - 0
     - 8.8
     - 0
     - 0 (224 windows)
     - 67,065
     - signoff-second.rst
   * - event queue of 15 entries after RTL freeze: no turn lost to it in the in-order window
     - 380650e
     - RTL simulation
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not synthesized
     - rate.rst
   * - model of ideal engines and rate harness on the in-order window: no turn lost, 7.000 scanned, 6.991 at the input
     - 782a4f2
     - model and RTL simulation
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not synthesized
     - rate.rst
   * - mutant check after the tracker runs of the testbench (26 of 30, control 19 of 20)
     - 4351c0b
     - mutants
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not synthesized
     - mutants.rst
   * - supply layers check on the layout of 97851b2: 104 M7 straps
     - fc63826
     - GDS, as 97851b2
     - not timed
     - not timed
     - not timed
     - as 97851b2
     - as 97851b2
     - 67,065
     - power-layers.rst
   * - in-order window moved to ends with equal buffered bytes: 7.000 at the input, the goal met
     - f56b4a1
     - RTL simulation
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not synthesized
     - rate.rst
   * - IR drop of the whole run on 97851b2 traced to the rails and stacks at the corridor ends
     - 0099812
     - trace of the run's solver output
     - not timed
     - not timed
     - not timed
     - as 97851b2
     - as 97851b2
     - as 97851b2
     - ir-trace.rst
   * - grid on M8 and M9 only, first route with landing pads and macro pads
     - 62366b5 to f2fdbd9
     - ECO
     - -26.3
     - -0.06
     - +8.9
     - 0
     - 0 router violations
     - 67,959
     - grid.rst
   * - SRAM clock delay in the ECO for the window macros
     - afd8114
     - ECO, sign-off DRC
     - -1.7
     - -0.002
     - +8.9
     - 0
     - sign-off DRC fail: V6 and M8 spacing
     - 67,959
     - grid.rst
   * - stack cuts 0.078 um apart, M8 cuts 0.08 um clear of macro pads
     - b3d2a70
     - ECO
     - +1.2
     - 0
     - +9.1
     - 0
     - 0 router violations
     - 67,959
     - grid.rst
   * - third whole sign-off run on the layout of b3d2a70, unfinished: ir and drc fail, 15 groups pass, timing not reached
     - b3d2a70
     - sign-off
     - +1.2 (flow)
     - 0
     - +9.1 (flow)
     - 0
     - 2 markers (M8.S.5)
     - 67,959
     - signoff-third.rst
   * - grid without M8 pads or strap cuts, macro stacks on the bars under a strap of their net
     - 43a9597
     - ECO, sign-off IR and DRC
     - +6.8
     - 0
     - +9.0
     - 0
     - 0 router violations; sign-off DRC 3 of 3, IR 1.94%/2.11%
     - 67,959
     - grid.rst
   * - fourth whole sign-off run on the layout of 43a9597, unfinished: 21 groups pass, the audits, clocks and goals not reached
     - 03e4fbf to ecc8c75
     - sign-off
     - +12.8 (sign-off)
     - 0
     - +8.4 (sign-off)
     - 0
     - DRC 3 of 3 on 224 windows, LVS 7 of 7
     - 67,959
     - signoff-fourth.rst
   * - ECO also delays the SRAM clocks that lead the registers' mean by more than 68 ps
     - 15451cc
     - ECO
     - +6.6
     - 0
     - +9.0
     - 0
     - 0 router violations
     - 67,959
     - checks.rst
   * - fifth whole sign-off run on the layout of 15451cc, unfinished: 22 groups pass, the func audit, clocks, routing and goals not reached
     - 15451cc to d9b05bd
     - sign-off
     - +10.8 (sign-off)
     - 0
     - +8.5 (sign-off)
     - 0
     - DRC 3 of 3 on 224 windows, LVS 7 of 7, macros 19 of 19
     - 67,959
     - signoff-fifth.rst
   * - sixth whole sign-off run, the release run from a clean clone, layout with decap fill: SIGNOFF FAIL, the constraint audits stopped by the 60-minute time-out (clocks, sdc, constrained, exceptions), 24 groups pass
     - fbad93c
     - sign-off
     - +10.8 (sign-off)
     - 0
     - +8.2 (sign-off)
     - 0
     - DRC 3 of 3 on 224 windows, LVS 7 of 7, routing 6 of 6
     - 67,959
     - signoff-sixth.rst
   * - seventh whole sign-off run, the release run at adc913b (patience = 3) on the layout of fbad93c: SIGNOFF PASS, 28 groups pass
     - adc913b
     - sign-off
     - +10.8 (sign-off)
     - 0
     - +8.2 (sign-off)
     - 0
     - DRC 3 of 3 on 224 windows, LVS 7 of 7, routing 6 of 6
     - 67,959
     - signoff-seventh.rst
   * - release run, ``--release`` from a clean clone of 6c38343 on the layout of fbad93c (rebuilt, same DEF): SIGNOFF PASS, 29 groups pass, record 23 of 23
     - 6c38343
     - sign-off, release bars
     - +10.8 (sign-off)
     - 0
     - +8.2 (sign-off)
     - 0
     - DRC 3 of 3 on 224 windows, LVS 7 of 7, routing 6 of 6
     - 67,959
     - signoff-release.rst
   * - RTL mends of 1938f42 and f186095, SRAM checks derated by 10%: the ECO skips the node memories for their hold room
     - f186095
     - ECO
     - -2.7
     - -0.004
     - +9.2
     - 0
     - 0 router violations
     - 68,037
     - signoff-eighth.rst
   * - ECO delays a macro whose setup misses even where its hold lacks up to 10 ps (six macro clocks delayed)
     - 28dd7d2
     - ECO
     - +0.3
     - 0
     - +9.2
     - 0
     - 0 router violations
     - 68,037
     - signoff-eighth.rst
   * - eighth whole sign-off run, ``make signoff`` from a clean clone of 28dd7d2: unfinished, 22 groups pass and none fails, stopped after 3 h 45 min in the constraint audits and the routing check
     - 28dd7d2
     - sign-off
     - +0.8 (sign-off)
     - 0
     - +4.2 (sign-off)
     - 0
     - DRC 3 of 3 on 224 windows, LVS 7 of 7, routing unfinished
     - 68,037
     - signoff-eighth.rst
   * - quiesce change of c9ce858 laid out anew from synthesis: placement -10.5 ps, 21 SRAM clocks delayed, 200 failing ends after the ECO, not taken
     - c9ce858
     - ECO
     - -155.0
     - not kept
     - not kept
     - 0
     - not kept
     - not kept
     - quiesce-change.rst
   * - layout of 28dd7d2 kept (netlist from flow/layout_base.patch), quiesce change as 52 gates copied by the ECO stage
     - 7c0ef04
     - ECO
     - +0.3
     - 0
     - +9.2
     - 0
     - 0 router violations
     - 68,037
     - quiesce-change.rst
   * - ninth whole sign-off run, ``make signoff`` from a clean clone of 0cd3acd: no verdict, 24 groups pass and none fails, machine shut down in the routing check after 4 h 56 min
     - 0cd3acd
     - sign-off
     - +0.6 (sign-off)
     - 0
     - +4.2 (sign-off)
     - 0
     - DRC 3 of 3 on 224 windows, LVS 7 of 7, routing unfinished
     - 68,037
     - signoff-ninth.rst
   * - tenth whole sign-off run, ``make signoff`` from a clean clone of c87fe7a on the layout with the quiesce change (rebuilt, same DEF): SIGNOFF PASS, 28 groups pass, record written
     - c87fe7a
     - sign-off
     - +0.6 (sign-off)
     - 0
     - +4.2 (sign-off)
     - 0
     - DRC 3 of 3 on 224 windows, LVS 7 of 7, routing 6 of 6
     - 68,037
     - signoff-tenth.rst
   * - idle change of f80af8b as an ECO on the layout of 28dd7d2: one fill counter input of the copied quiesce gates driven by the AND of hold_valid and ready_q
     - ca2845b
     - ECO
     - +0.3
     - 0
     - +9.2
     - 0
     - 0 router violations
     - 68,037
     - idle-change.rst
   * - eleventh whole sign-off run, ``make signoff`` from a clean clone of e198583 on the layout with the idle change: SIGNOFF PASS, 28 groups pass, record written
     - e198583
     - sign-off
     - +0.8 (sign-off)
     - 0
     - +4.2 (sign-off)
     - 0
     - DRC 3 of 3 on 224 windows, LVS 7 of 7, routing 6 of 6
     - 68,037
     - signoff-eleventh.rst
