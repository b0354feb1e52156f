Eleventh whole sign-off run: the layout with the idle change, at e198583
=======================================================================

This run judges the layout that ``make route`` builds from e198583 on: the placement and routing of
28dd7d2, with the quiesce change of c9ce858 and the idle change of f80af8b made by the ECO stage
(runs/quiesce-change.rst, runs/idle-change.rst). Apart from the idle change it is the layout of the
tenth run (runs/signoff-tenth.rst), with the same SRAM check derate and the same six macro clocks
delayed. The testbench runs ``quiesce_report`` and ``quiesce_input``, which fail on the RTL before
f80af8b, were committed after e198583 and are not in this run's bench, coverage and mutant groups.

Run
---

``make signoff SIGNOFF_CORES=10`` ran in a clean clone of e198583, with ``build/`` a link to a fresh
cache folder and the locked limits at the place the command looks for them. It started at 21:44.
``make synth route`` rebuilt the layout from committed files in about 11 minutes (placed DEF
SHA-256 9005e78d..., routed DEF 688fff9adb7aedda..., the DEF of the ECO trial in runs/idle-change.rst).
Beside its first 40 minutes two testbench builds of four threads ran, and the ECO stage ran once more
for the layout picture (14 minutes, eight threads). ``signoff run signoff/dpi_slice.toml -j 10
--record -D def=build/layout/final_eco.def`` printed:

.. code-block:: text

   signoff 1.6d: dpi_slice (block, asap7); logs in build/signoff/full
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 48 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 108 s
   PASS  design       14 of 14 items passed, 114 s
   PASS  placement    4 of 4 items passed, 154 s
   PASS  bench        16 of 16 items passed, 161 s
   PASS  coverage     3 of 3 items passed, 423 s
   PASS  equiv        6 of 6 items passed, 568 s
   PASS  crossings    9 of 9 items passed, 612 s
   PASS  rtl          6 of 6 items passed, 1434 s
   PASS  grid         7 of 7 items passed, 2314 s
   PASS  gatesim      24 of 24 items passed, 3293 s
   PASS  lvs          7 of 7 items passed, 3421 s
   PASS  power        4 of 4 items passed, 3915 s
   PASS  mutants      2 of 2 items passed, 3970 s
   PASS  drc          3 of 3 items passed, 4016 s
   PASS  macros       19 of 19 items passed, 4063 s
   PASS  ir           2 of 2 items passed, 4218 s
   PASS  electrical   15 of 15 items passed, 4659 s
   PASS  parasitics   3 of 3 items passed, 4662 s
   PASS  slack        49 of 49 items passed, 4677 s
   PASS  corners      14 of 14 items passed, 4677 s
   PASS  exceptions   3 of 3 items passed, 10688 s
   PASS  constrained  26 of 26 items passed, 10690 s
   PASS  clocks       16 of 16 items passed, 10691 s
   PASS  sdc          33 of 33 items passed, 10693 s
   PASS  routing      6 of 6 items passed, 11870 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dpi_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

Worst slack from the run's timing reports (``timing/MODE/CORNER/sta.tsv``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, ports
     - setup, registers
     - hold
   * - func and bist, slow
     - +47.7 ps (``evt_valid``)
     - +0.8 ps (``through_bus.south_stage[239]``)
     - +23.7 ps
   * - func, fast
     - +166.0 ps
     - +157.0 ps
     - +9.1 ps (``tracker.nodes_high.memory/wd_in[52]``)
   * - bist, fast
     - +166.0 ps
     - +157.0 ps
     - +9.1 ps
   * - func, typical
     - +123.6 ps
     - +106.5 ps
     - +15.2 ps
   * - shift, slow
     - +3,404.2 ps
     - +5,917.6 ps
     - +19.5 ps
   * - shift, fast
     - +3,653.9 ps
     - +6,371.4 ps
     - +4.2 ps (``control.tbl_data[26]``)

Against the tenth run, setup at the slow corner moved from +0.6 to +0.8 ps and at the fast corner
from +157.5 to +157.0 ps, and every hold figure is the same to 0.1 ps. Static IR drop: VDD 1.93%
(13.5 mV), VSS 2.12% (14.8 mV) (``ir/VDD.log``, ``ir/VSS.log``). Power at the typical corner:
245.3 mW, 164.6 mW of it in the 42 macros (the sums over ``power/instances.tsv``). DRC: 3 of 3 on
224 of the die's 1,120 windows, with 254,770 markers in the 19 rules that stock blocks break too,
not judged. Coverage: 96.1% of lines (1,625 of 1,691) and 95.3% of branches (771 of 809). Mutants:
26 of 30 caught and 19 of 20 in the control set, one more of each proved equivalent, with the same
five survivors (3, 11, 17, 29 and 105; runs/mutants.rst). The testbench runs took 49 s in all. The
run wrote its 21 figures to runs/signoff.csv (``--record``). It took 3 h 18 min (11,870 s to the
routing group); the three constraint audits ran side by side from about 1 h 18 min to 2 h 58 min,
and ``make signoff`` ended at 01:13 with no failure reported.

Beside the run
--------------

The project's own checks, the hand-off and the BIST mux check on the applied SDCs ran beside it and
all passed: SLVT 13.61% of 152,358 cells; at the slow corner register skew 53.0 ps, port-register
skew 20.6 ps, SRAM lead 42.8 to 67.1 ps for the 36 undelayed macros and 29.5 to 35.7 ps for the six
that the ECO delays (7.5 to 13.1 ps at the fast corner, the others 18.6 to 31.4 ps); 24 chains of
1,959 to 1,960 flops shift; the BIST session on the routed netlist passes 42 of 42 in 2,567 cycles
and the session with stuck bits finds exactly macros 14, 26, 35 and 37 (runs/bist_record.rst,
regenerated at e198583); the abstract and pin order are byte for byte ``views/``; the BIST mux check
traces 4,809 pins with no fault. The hand-off's timing sessions, without driving cells, report setup
+3.0 ps and hold +4.9 ps at the slow corner and +164.3 ps and -4.6 ps at the fast corner. A one-off
timer session with the same constraints at the fast corner names the hold ends: the scan inputs of two
beat FIFO registers of engine 4 (-4.6 and -1.5 ps), then the ``seg_data`` inputs into the
dispatcher's input registers (+1.9 ps and more). Sign-off, with the port budget's driver, has no hold
end under +9.1 ps in ``func``.

Not covered
-----------

* The run's testbench is that of e198583, without ``quiesce_report`` and ``quiesce_input``.
* DRC judged 224 of 1,120 windows, and markers in the 19 rules that stock blocks break too are not
  judged.
* The run with the release bars (``--release``) was not made.
