Sixth whole sign-off run: the release run at fbad93c
====================================================

``make signoff SIGNOFF_CORES=10`` ran from a clean clone of fbad93c, with an empty HOME, from 03:35
to 06:05. It built the netlist and the layout to GDS in 12 minutes (03:35 to 03:47), the layout
with decap cells in the fill (``flow/fill.tcl``, DEF SHA-256 2c5d2ab6d35a72e7..., the same file as
``make route`` wrote in the working tree), and then ran ``signoff run signoff/dpi_slice.toml -j 10
--record -D def=build/layout/final_eco.def`` from 03:47 to 06:05 (2 h 18 min), with the own checks
and the hand-off beside it. The own checks all passed and the hand-off views were written and read
back (runs/checks.rst, section "Results on the layout of fbad93c").

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL dpi_slice (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record

The four groups that failed are those that read the constraint audit, and each failed on the same
line: the audit of ``func`` (and those of ``bist`` and ``shift`` beside it) had not ended when the
session's time-out of 60 minutes ran out:

.. code-block:: text

   ERROR sdc          0 of 1 items passed, 7139 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../timing/func/SS/audit.log
   ERROR exceptions   0 of 1 items passed, 7139 s
   ERROR constrained  0 of 1 items passed, 7139 s
   ERROR clocks       0 of 1 items passed, 7139 s

No item of these groups was judged, so the run says nothing of the constraints either way. The
fifth run's audits had taken 63 to 70 minutes each, one at a time; this run started the three
together at 04:46 and the time-out stopped all three at 05:45 and 05:46. The configuration sets
``patience = 3`` from adc913b on (180 minutes for each session), and the seventh run repeats the
release run with it.

The groups judged, as the run printed them (mutant survivor notes left out, see runs/mutants.rst):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 58 s
   PASS  structure    6 of 6 items passed, 101 s
   PASS  bench        14 of 14 items passed, 120 s
   PASS  placement    4 of 4 items passed, 122 s
   PASS  design       14 of 14 items passed, 126 s
   PASS  grid         7 of 7 items passed, 211 s
   PASS  equiv        6 of 6 items passed, 446 s
   PASS  coverage     3 of 3 items passed, 527 s
   PASS  crossings    9 of 9 items passed, 530 s
   PASS  rtl          6 of 6 items passed, 1131 s
   PASS  macros       19 of 19 items passed, 2611 s
   PASS  gatesim      20 of 20 items passed, 2654 s
   PASS  power        4 of 4 items passed, 2909 s
   PASS  lvs          7 of 7 items passed, 3239 s
   PASS  mutants      2 of 2 items passed, 3274 s
   PASS  drc          3 of 3 items passed, 3330 s
           note: the deck ran on 224 of the die's 1120 windows; --seed draws others
           note: 258749 markers lie in 19 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 3374 s
   PASS  electrical   15 of 15 items passed, 3509 s
   PASS  parasitics   3 of 3 items passed, 3512 s
   PASS  slack        49 of 49 items passed, 3525 s
   PASS  corners      14 of 14 items passed, 3525 s
   PASS  routing      6 of 6 items passed, 8232 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared

Run time
--------

The run reads the layout into one database and lets its timer sessions run side by side only
while their memory, estimated from that database's size, fits the machine. The layout of 15451cc
had 902,554 filler cells and its database in the fifth run was 432 MB, so that run ran its timing
sessions and audits one at a time and had not ended after 5 h 07 min. With the decap cells the
layout has 184,371 spacer cells and this run's database (``layout/final.odb``) is 273 MB. The run
ran three or four timing sessions at once (03:50 to about 04:46), then the three audits at once,
and ended in 2 h 18 min. The placement group, which had taken 13,873 s, took 122 s. The routing,
logic and timing of the layout are those of the ECO stage on the same detailed route: the hold
repair of the ECO sized, named and placed about a hundred buffers differently and added 4 fewer
(175,020 cell, tap and macro instances against 175,024).

Timing
------

Worst slack per mode and corner from the run's timing sessions (``timing/MODE/CORNER/sta.tsv``, the
lowest of each check, ports and registers apart), beside the flow's figures on its own extraction
(``make mode-timing`` on the same layout at fbad93c):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, sign-off
     - hold, sign-off
     - setup and hold, flow
   * - func
     - SS
     - +10.8 ps, window macro 1's chip enable (``tracker.window[1].macro.memory/ce_in``)
     - +19.7 ps
     - +6.5 ps, +20.6 ps
   * - func
     - FF
     - +158.7 ps (output ``evt_valid``), +163.6 ps (registers)
     - +8.2 ps (``through_bus.south_stage[147]``)
     - +162.0 ps, +9.0 ps
   * - func
     - TT
     - +114.6 ps (output), +116.7 ps (registers)
     - +14.6 ps
     - not run
   * - bist
     - SS
     - +10.8 ps
     - +19.7 ps
     - +6.5 ps, +20.6 ps
   * - bist
     - FF
     - +158.7 ps (output), +163.6 ps (registers)
     - +8.2 ps
     - +162.0 ps, +9.0 ps
   * - shift
     - SS
     - +3,467.6 ps (output ``evt_valid``), +5,920.5 ps (registers)
     - +19.7 ps
     - +3,372.2 ps, +20.6 ps
   * - shift
     - FF
     - +3,690.9 ps (output), +6,383.1 ps (registers)
     - +8.4 ps
     - +3,640.1 ps, +7.5 ps

Output hold at the through bus is +85.0 ps (SS) and +44.3 ps (FF) at ``pbuf_out_data`` in
``func``. Against the fifth run's layout, the worst fast-corner hold moved from +8.5 ps (a scan link
in engine 5) to +8.2 ps (a through-bus register), and the fast-corner register setup from +164.2 to
+163.6 ps; the slow-corner figures are the same.

IR drop and power
-----------------

.. code-block:: text

   PASS  ir           2 of 2 items passed, 3374 s
   VDD: Worstcase IR drop: 1.36e-02 V, Percentage drop  : 1.94 %, Average IR drop  : 5.20e-03 V
   VSS: Worstcase IR drop: 1.48e-02 V, Percentage drop  : 2.11 %, Average IR drop  : 6.15e-03 V

The lines below the report line are from ``ir/VDD.log`` and ``ir/VSS.log``, joined. The power that
the run took is 246.8 mW at the typical corner on the simulated workload (sum of
``power/instances.tsv``), of which the 42 SRAM macros are 164.7 mW, 3.92 mW each, from their Liberty
views alone. The 110,981 decap cells add nothing to it: their Liberty views give them no leakage.

Mutants: 26 of 30 caught with 1 equivalent over all modules, 19 of 20 with 2 equivalent in control
logic; the survivors are 11, 17, 22, 30 and 106, as in the fifth run.
