Tenth whole sign-off run: the layout with the quiesce change, at c87fe7a
========================================================================

This run judges the same layout as the ninth run (runs/signoff-ninth.rst), which the machine's
shutdown left without a verdict: the placement and routing of 28dd7d2, whose netlist synthesis makes
from the RTL with ``flow/layout_base.patch`` applied, with the quiesce change of c9ce858 made by the
ECO stage (runs/quiesce-change.rst). It carries the RTL mends of 1938f42 and f186095, the SRAM
checks derated by 10% and the ECO rule that delays six macro clocks (runs/signoff-eighth.rst).
The commits between 0cd3acd and c87fe7a change the project's own equivalence job and documents only.

Run
---

``make signoff SIGNOFF_CORES=10`` ran in a clean clone of c87fe7a, with ``build/`` a link to a fresh
cache folder, alone on the machine apart from one timer session of a few minutes on the hand-off
views. ``make synth route`` rebuilt the layout from committed files in about 16 minutes (placed DEF
SHA-256 9005e78d..., routed DEF 8ce5b998d6d3b445..., both as in the ninth run). A first start of the
whole run was stopped after five minutes, because the clone's location left the lock group nothing
to compare (``N/A lock``); the clone was given the locked limits at the place the command looks for
them, and ``make signoff`` was started again at 14:51, finding the build up to date.
``signoff run signoff/dpi_slice.toml -j 10 --record -D def=build/layout/final_eco.def`` printed:

.. code-block:: text

   signoff 1.6d: dpi_slice (block, asap7); logs in build/signoff/full
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 44 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 112 s
   PASS  design       14 of 14 items passed, 125 s
   PASS  placement    4 of 4 items passed, 138 s
   PASS  bench        16 of 16 items passed, 143 s
   PASS  grid         7 of 7 items passed, 301 s
   PASS  crossings    9 of 9 items passed, 571 s
   PASS  coverage     3 of 3 items passed, 580 s
   PASS  equiv        6 of 6 items passed, 608 s
   PASS  rtl          6 of 6 items passed, 1960 s
   PASS  lvs          7 of 7 items passed, 2405 s
   PASS  gatesim      24 of 24 items passed, 3230 s
   PASS  macros       19 of 19 items passed, 3293 s
   PASS  power        4 of 4 items passed, 3628 s
   PASS  drc          3 of 3 items passed, 4061 s
   PASS  mutants      2 of 2 items passed, 4090 s
   PASS  ir           2 of 2 items passed, 4194 s
   PASS  electrical   15 of 15 items passed, 4468 s
   PASS  parasitics   3 of 3 items passed, 4472 s
   PASS  slack        49 of 49 items passed, 4493 s
   PASS  corners      14 of 14 items passed, 4493 s
   PASS  exceptions   3 of 3 items passed, 10191 s
   PASS  constrained  26 of 26 items passed, 10193 s
   PASS  clocks       16 of 16 items passed, 10194 s
   PASS  sdc          33 of 33 items passed, 10195 s
   PASS  routing      6 of 6 items passed, 11005 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   figures: bench_inorder_bytes_per_cycle=7 bench_rescan_bytes_per_cycle=6.066
     bench_mbist_cycles=2567 bench_short32_bytes_per_cycle=3.974
     bench_short32_cycles_per_segment=8.04 bench_short64_bytes_per_cycle=6.992
     bench_short64_cycles_per_segment=9.16 bench_run_slot_bytes_per_cycle=0.5
     synth_cells=1.1861e+05 die_area_um2=1.0896e+05 core_area_um2=1.0752e+05 cell_area_um2=28551
     wire_length_um=1.748e+06 power_mw=245.32 period_ns=0.709 setup_slack_ns=0.000619
     hold_slack_ns=0.004242 timed_endpoints=3.109e+05 exceptions=26 excepted_endpoints=1020
     max_delays_ns=0.709
   SIGNOFF PASS dpi_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

Worst slack from the run's timing reports (``timing/MODE/CORNER/sta.tsv``), the same to 0.1 ps as
in the ninth run:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, ports
     - setup, registers
     - hold
   * - func and bist, slow
     - +47.7 ps (``evt_valid``)
     - +0.6 ps (``through_bus.south_stage[239]``)
     - +23.7 ps
   * - func, fast
     - +166.0 ps
     - +157.5 ps
     - +9.1 ps (``tracker.nodes_high.memory/wd_in[52]``)
   * - bist, fast
     - +166.0 ps
     - +157.5 ps
     - +9.1 ps
   * - func, typical
     - +123.6 ps
     - +107.2 ps
     - +15.2 ps
   * - shift, slow
     - +3,404.2 ps
     - +5,917.6 ps
     - +19.5 ps
   * - shift, fast
     - +3,653.9 ps
     - +6,371.4 ps
     - +4.2 ps (``control.tbl_data[26]``)

Static IR drop: VDD 1.93% (13.5 mV), VSS 2.12% (14.8 mV) (``ir/VDD.log``, ``ir/VSS.log``). Power at
the typical corner: 245.3 mW (the sum over ``power/instances.tsv``). DRC: 3 of 3 on 224 of the
die's 1,120 windows, with 254,762 markers in the 19 rules that stock blocks break too, not judged.
Mutants: the same five survivors as at f186095 (3, 11, 17, 29 and 105; runs/mutants.rst).
Coverage: 96.1% of lines (1,625 of 1,691) and 95.3% of branches (771 of 809). Mutants: 26 of 30
caught and 19 of 20 in the control set, one more of each proved equivalent. The run wrote its 21
figures to runs/signoff.csv (``--record``). It took 3 h 3 min (11,005 s to the routing group); the
three constraint audits ran side by side from 1 h 15 min to 2 h 50 min, and ``make signoff`` ended
at 17:55 with exit status 0.

Beside the run
--------------

The project's own checks, the hand-off and the BIST mux check on the applied SDCs ran beside it and
all passed: SLVT 13.61% of 152,358 cells; at the slow corner register skew 53.0 ps, port-register
skew 20.6 ps, SRAM lead 42.8 to 67.2 ps for the 36 undelayed macros and 29.5 to 35.8 ps for the six
that the ECO delays (7.5 to 13.1 ps at the fast corner, the others 18.6 to 31.4 ps); 24 chains of
1,959 to 1,960 flops shift; the BIST session on the routed netlist passes 42 of 42 in 2,567 cycles
and the session with stuck bits finds exactly macros 14, 26, 35 and 37 (runs/bist_record.rst,
regenerated at c87fe7a); the abstract and pin order are byte for byte ``views/``; the BIST mux
check traces 4,809 pins with no fault. The hand-off's timing sessions, without driving cells, report
setup +3.0 ps and hold +7.0 ps at the slow corner and +163.6 ps and -5.2 ps at the fast corner.
