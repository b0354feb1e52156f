Seventh whole sign-off run: the release run at adc913b
======================================================

``make signoff SIGNOFF_CORES=10`` ran at 06:09 in the clone of fbad93c that the sixth run had built
from clean (runs/signoff-sixth.rst), brought forward to adc913b. The commits between change the
sign-off configuration (``patience = 3``, so that each timer session may take 180 minutes) and the
records, and no input of synthesis or layout, so ``make synth route`` rebuilt nothing and the run
judged the layout that the clean clone of fbad93c had built (DEF SHA-256 2c5d2ab6d35a72e7..., the
same file as ``make route`` writes in the working tree). It ran ``signoff run signoff/dpi_slice.toml
-j 10 --record -D def=build/layout/final_eco.def`` with the own checks and the hand-off beside it,
and ended at 08:45 (2 h 36 min). The own checks all passed again (the BIST session once more 42 of
42 in 2,567 cycles). The hand-off views, up to date from the sixth run's build, were not written
again; the abstract check and the reading of each Liberty view and SDC in a bare timer ran again
and passed, and the abstract and pin order are byte for byte the committed ones.

The seven timing sessions ran two to four at a time from 06:12 to 07:15, and the three constraint audits side by
side from 07:16: ``shift`` ended at 08:21 (65 minutes), ``bist`` at 08:33 (77) and ``func`` at 08:36
(79), inside the time-out of 180 minutes that ``patience = 3`` gives. The audit of ``func`` would
have missed the default of 60 minutes by 19, as in the sixth run.

Verdict
-------

.. code-block:: text

   SIGNOFF PASS dpi_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Groups
------

The lines as the run printed them (mutant survivor notes left out; the survivors are 11, 17, 22,
30 and 106, as in the fifth and sixth runs, each answered in runs/mutants.rst):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 45 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        14 of 14 items passed, 102 s
   PASS  structure    6 of 6 items passed, 110 s
   PASS  design       14 of 14 items passed, 122 s
   PASS  placement    4 of 4 items passed, 139 s
   PASS  grid         7 of 7 items passed, 266 s
   PASS  equiv        6 of 6 items passed, 489 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 19 more
   PASS  coverage     3 of 3 items passed, 551 s
           note: 6 points in constant functions, or in code that constants switch off, are not counted
   PASS  crossings    9 of 9 items passed, 558 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  rtl          6 of 6 items passed, 1595 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 19 more
   PASS  macros       19 of 19 items passed, 2801 s
   PASS  gatesim      20 of 20 items passed, 2815 s
   PASS  power        4 of 4 items passed, 3150 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram7_64x21, fakeram_256x128, fakeram7_256x32, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  lvs          7 of 7 items passed, 3274 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram7_64x21, fakeram_256x128, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  mutants      2 of 2 items passed, 3536 s
   PASS  drc          3 of 3 items passed, 3601 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram7_64x21, fakeram_256x128, fakeram_256x64
           note: the deck ran on 224 of the die's 1120 windows; --seed draws others
           note: 258749 markers lie in 19 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 3682 s
           note: static, with ideal supplies: VDD at the 40 points of power.sources; VSS at the 35 points of power.sources
   PASS  electrical   15 of 15 items passed, 4001 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 4004 s
   PASS  slack        49 of 49 items passed, 4020 s
           note: paths that touch fakeram7_256x32, fakeram7_64x21, fakeram_256x128 and 1 more are estimates: the timing views are typical only
   PASS  corners      14 of 14 items passed, 4020 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  exceptions   3 of 3 items passed, 8779 s
           note: paths through the arcs disabled at constraints/crossings.sdc:62 are not timed
   PASS  clocks       16 of 16 items passed, 8781 s
   PASS  constrained  26 of 26 items passed, 8782 s
   PASS  sdc          33 of 33 items passed, 8782 s
           note: the design's flow.sdc names constraints/bist.sdc, constraints/shift.sdc, which the main [[mode]] does not list
   PASS  routing      6 of 6 items passed, 9364 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared

The run's figures line, as printed:

.. code-block:: text

   figures: bench_inorder_bytes_per_cycle=7 bench_rescan_bytes_per_cycle=6.066 bench_mbist_cycles=2567 bench_short32_bytes_per_cycle=3.974 bench_short32_cycles_per_segment=8.04 bench_short64_bytes_per_cycle=6.992 bench_short64_cycles_per_segment=9.16 bench_run_slot_bytes_per_cycle=0.5 synth_cells=1.1779e+05 die_area_um2=1.0896e+05 core_area_um2=1.0752e+05 cell_area_um2=28986 wire_length_um=1.7212e+06 power_mw=246.82 period_ns=0.709 setup_slack_ns=0.010797 hold_slack_ns=0.008228 timed_endpoints=3.1086e+05 exceptions=26 excepted_endpoints=1020 max_delays_ns=0.709

Timing, IR drop and power
-------------------------

The timing sessions read the same layout and constraints as the sixth run, and the worst slack of
each check in each mode and corner (``timing/MODE/CORNER/sta.tsv``) is the same to 0.1 ps as that
run's table (runs/signoff-sixth.rst, Timing): setup +10.8 ps in ``func`` and ``bist`` at the slow
corner (window macro 1's chip enable), hold +8.2 ps at the fast corner (a through-bus register),
+19.7 ps at the slow corner, +14.6 ps at the typical one; ``shift`` +3,467.6 ps output setup and
+19.7 / +8.4 ps hold. The static drop is 1.94% on VDD and 2.11% on VSS (``ir/VDD.log``,
``ir/VSS.log``), with 246.8 mW at the typical corner on the workload, 164.7 mW of it in the 42
macros at 3.92 mW each from Liberty.
