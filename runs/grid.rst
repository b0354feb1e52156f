Supply grid on M8 and M9
========================

The grid of 97851b2 stopped its rail stacks on vertical M7 straps and dropped 58.1 mV on VDD and
28.4 mV on VSS against 17.5 mV (runs/signoff-second.rst). The trace of that run (runs/ir-trace.rst)
put 49% of the VDD drop at the north end of the corridor on the M2 rail, 30% in one stack and 21%
in the mesh. We redesigned the grid so that M3 to M7 carry only via stacks and their pads, and
sized it against that trace (specification, section Power).

How the candidates were judged
------------------------------

Each candidate was drawn on a copy of the routed database of 97851b2 (the sign-off run's own
``final.odb``, with the old grid and its M9 pins removed) and the sign-off run's static IR model was
solved again on it with OpenROAD's ``analyze_power_grid``: the same cells, instance powers and bump
sources, with each SRAM's Liberty power alone (the estimates that the old limits added were taken
off). The scratch scripts of these solves are not kept in the repository, since they re-solve the
sign-off's own solver input; the figures are estimates for choosing the grid, and the sign-off's
``ir`` group on the new layout is the judge. With the old grid and these powers the solve gives
VDD 55.6 mV and VSS 25.7 mV.

.. list-table::
   :header-rows: 1

   * - candidate
     - VDD worst (mV)
     - VSS worst (mV)
     - what it showed
   * - old grid, M7 straps
     - 55.6
     - 25.7
     - reference, same powers
   * - M8 strap over each rail segment only, stacks M2 to M9 and M4 to M9 at M9 crossings
     - 73.4
     - 49.6
     - M8 stops at every macro, so no metal carries current across the macro rows to the corridor
   * - M8 straps across the core, macro stacks only where the bar lies under an M8 strap of its net
     - 83.7
     - 68.5
     - the 64x21 macros get three or four stacks and drop the most
   * - M8 straps along the macro bars over the macros
     - 70.9
     - 38.7
     - the corridor is again cut off from the bumps over the macros
   * - M8 straps across the core, every bar stacked with an M8 pad, other net's strap cut at the pad
     - 24.5
     - 21.8
     - the grid's structure; the rest is rail ends and the 64x21 macros
   * - as above, three cuts per level
     - 21.1
     - 19.6
     - the cuts help where the stacks carry much current
   * - plus stacks near rail ends, halfway stacks in the corridor, stacks along the 64x21 bars
     - 15.0
     - 19.7
     - the 64x21 bars under two partial M9 straps still had one stack
   * - the flow's grid script, halfway stacks at the corridor ends only (62366b5)
     - 16.1
     - 14.5
     - chosen; 1.4 mV (8%) and 3.0 mV (17%) under the limit

Layouts of the chosen grid
--------------------------

.. list-table::
   :header-rows: 1

   * - layout
     - global route
     - detailed route
     - setup after the ECO (slow, flow's extraction)
   * - halfway stacks along the whole corridor
     - 14 edges over capacity, across the corridor in the band
     - not run
     - not run
   * - halfway stacks at the corridor ends, vias of differing enclosures
     - no overflow
     - 210,343 violations (rectangle-only pads, V8 cut spacing, M8 steps, a few shorts at the 64x21 macros)
     - not judged
   * - landing pads, no V8 on the macro stacks, pads of the 64x21 bars kept near their strap
     - no overflow
     - 0 violations, 0 wiring faults
     - func -26.8 ps, bist -20.5 ps, hold +6.5 ps
   * - SRAM clock delay in the ECO for macros whose input setup misses (afd8114)
     - no overflow
     - 0 violations, 0 wiring faults
     - func -1.7 ps (window macro 3 chip enable, one end), bist +0.8 ps, hold +8.9 ps
   * - stack cuts 0.078 um apart, M8 cuts 0.08 um clear of the macro pads (b3d2a70)
     - no overflow
     - 0 violations, 0 wiring faults
     - func +1.2 ps, bist +4.8 ps, hold +9.1 ps (slow +21.6 ps); shift met

The whole sign-off run started on the layout of afd8114 was stopped after 43 minutes, once its DRC
group had failed. Lock, size, structure, bench, design, equivalence, coverage, RTL, gate-level
simulation and mutants had passed. The deck found two faults of the new grid that the router's own
check does not model:

.. code-block:: text

   FAIL  drc          3 of 6 items passed, 1502 s
         fail rule/M8.S.4: 154 of 'Min. spacing between two M8' edges, when one of the edges is >= 60 nm and < 80 nm : 60nm'
         fail rule/M8.S.5: 333 of 'Min. spacing between two M8' edges, when one of the edges is >= 80 nm and < 120 nm : 80nm'
         fail rule/V6.S.1-2-3: 32482 of 'Min. spacing between V6 : 45nm'

The stack cuts now stand 0.078 um apart, as the old grid's did, and the cuts of the M8 straps beside
the macro stacks' pads keep 0.08 um. The layout of b3d2a70 routes clean and meets setup and hold in
every mode at both corners on the flow's extraction (``make mode-timing``), and the own checks all
pass on it, the supply layers check with 147,730 pads and no other shape on M3 to M7.

The whole run on the layout of b3d2a70 (runs/signoff-third.rst) found the drop at 25.0 mV on VDD and
25.1 mV on VSS. Solved on the placement of 97851b2 with the same IR model, the grid of b3d2a70
gives 25.6 and 23.7 mV, so the clearances and cut pitch of the DRC fixes, which cut the M8 straps over
the macro rows into short pieces, took the margin that the chosen candidate had.

Straight stacks on the bars under the straps (43a9597)
------------------------------------------------------

The pads and cuts were the cause of both misses, so the grid now draws no M8 metal but the straps.
A macro supply bar gets stacks only where an M8 strap of its net lies over it with the M8 metal of
the stack's top via inside the strap (bar centre within 0.084 um of the strap centre). That is 2,428
of the 7,541 bars, and every macro has such bars of each net. An earlier candidate of this kind (the
third row of the first table) had a stack only at each M9 crossing and dropped 83.7 mV; the drop
followed the number of stacks on the 64x21 macros, so the stacks now stand along the whole bar. The
IR model on the placement of 97851b2, as above, with the flow's grid script at 43a9597 for the last
row:

.. list-table::
   :header-rows: 1

   * - stacks along a bar under a strap of its net
     - VDD worst (mV)
     - VSS worst (mV)
     - average VDD / VSS (mV)
   * - every 1.6 um
     - 18.5
     - 21.1
     - 4.80 / 5.69
   * - every 0.8 um
     - 15.1
     - 16.6
     - 4.78 / 5.63
   * - every 0.55 um
     - 14.2
     - 15.3
     - 4.78 / 5.61
   * - every 0.4 um (chosen)
     - 13.6
     - 14.2
     - 4.77 / 5.58

With 0.4 um the worst VSS points are the 64x21 class map macros at the inner edge of the south row
(14.2 mV), the worst VDD points clock buffers below the north through-bus stage (13.6 mV); the pin
channels at the die edges, worst on the layout of b3d2a70, are at 8 to 13 mV.

The layout (``make route`` at 43a9597, 6 min 10 s on 8 threads) has no overflow at global route, 0
router violations, 0 wiring faults and 0 antenna violations after the ECO. The supply layers check
passes with 294,318 pads and no other shape on M3 to M7. The ECO delays the clocks of six macros
(list heads, low nodes and the four windows). On the flow's extraction (``make mode-timing``):

.. code-block:: text

   mode_timing: func slow setup 6.8 ps (TNS 0.0 ps) at tracker.nodes_high.memory/wd_in[23], hold 20.7 ps
   mode_timing: func fast setup 162.6 ps (TNS 0.0 ps) at evt_valid, hold 9.0 ps
   mode_timing: bist slow setup 8.7 ps (TNS 0.0 ps) at tracker.window[1].macro.memory/ce_in, hold 20.7 ps
   mode_timing: bist fast setup 162.6 ps (TNS 0.0 ps) at evt_valid, hold 9.0 ps
   mode_timing: shift slow setup 3375.3 ps (TNS 0.0 ps) at evt_valid, hold 20.7 ps
   mode_timing: shift fast setup 3639.7 ps (TNS 0.0 ps) at evt_valid, hold 7.5 ps

The project's clock check misses on this layout: the SRAM clock pins lead the registers' mean
arrival by 54.5 to 72.9 ps at the slow corner, against the window of 30 to 70 ps. The registers'
mean insertion fell to 483.8 ps (502.5 ps on the layout of b3d2a70) while the macros' did not. The
cause in the tree has not been traced. The other seven own checks pass.

Sign-off groups on the layout of 43a9597, each in a run of its own (``signoff run ... --only ir``
and ``--only drc``, ``-D def=build/layout/final_eco.def``):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1113 s     (VDD 1.94%, VSS 2.11% against 2.5%)
   PASS  drc          3 of 3 items passed, 1270 s
         note: the deck ran on 224 of the die's 1120 windows; --seed draws others

``--only slack`` on the same layout had not finished when this record was first written. The
fourth whole run judged this layout (runs/signoff-fourth.rst) and gives the same IR figures.
