Fourth whole sign-off run
=========================

``signoff run signoff/dpi_slice.toml -j 10 --record -D def=build/layout/final_eco.def`` started at
16:22 on the routed layout of the layout scripts at 43a9597 after the ECO: the supply grid without
M8 pads or strap cuts (runs/grid.rst). The layout was built by ``make synth route`` at 03e4fbf from
an empty build folder (DEF SHA-256 8511834f13c29fac...), and ``.ci/run`` on a clean clone of 822b15d
built the same DEF beside the run and passed 12 of 12 steps in 26 minutes. ``make route`` at any
commit from 03e4fbf to ecc8c75 rebuilds the judged layout: those commits change only the
equivalence job's netlist edit and the records. 15451cc changes the ECO stage (eight more SRAM
clocks delayed, runs/checks.rst), so from there on ``make route`` builds a layout that this run has
not judged.

The run's report lines are quoted as the run printed them. The run had not finished when the work
had to be landed: it audits each mode's constraints in a timing session of its own, one at a time,
about 55 minutes each here. At 21:31 the audits of ``func`` and ``shift`` were done and the one of
``bist`` had started, and the groups ``routing``, ``macros``, ``clocks``, ``sdc``, ``constrained``,
``exceptions``, ``levels``, ``faults``, ``goals`` and ``record`` had not reported. So this run gives no
verdict, and ``runs/signoff.csv`` was not written by it. ``macros`` (19 of 19) and ``grid`` (7 of 7)
passed on the same DEF in CI's layout step on a clean clone of 822b15d; ``routing`` was not judged
in this session (the router's own count is 0 violations, 0 wiring faults).

Groups judged
-------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 63 s
   PASS  design       14 of 14 items passed, 65 s
   PASS  structure    6 of 6 items passed, 111 s
   PASS  bench        14 of 14 items passed, 112 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 362 s
   PASS  equiv        6 of 6 items passed, 439 s
   PASS  grid         7 of 7 items passed, 746 s
   PASS  rtl          6 of 6 items passed, 1042 s
   PASS  gatesim      20 of 20 items passed, 1969 s
   PASS  mutants      2 of 2 items passed, 2283 s
   PASS  drc          3 of 3 items passed, 2498 s
         note: the deck ran on 224 of the die's 1120 windows; --seed draws others
         note: 258743 markers lie in 19 rules that stock blocks break too, and are not judged
   PASS  placement    4 of 4 items passed, 5154 s
   PASS  lvs          7 of 7 items passed, 8050 s
   PASS  crossings    9 of 9 items passed, 9640 s
   PASS  power        4 of 4 items passed, 10021 s
   PASS  parasitics   3 of 3 items passed, 10890 s
   PASS  electrical   15 of 15 items passed, 10890 s
   PASS  slack        49 of 49 items passed, 10902 s
         note: paths that touch fakeram7_256x32, fakeram7_64x21, fakeram_256x128 and 1 more are estimates: the timing views are typical only
   PASS  corners      14 of 14 items passed, 10903 s
   PASS  ir           2 of 2 items passed, 11024 s

Mutants: of 31 drawn over all modules 26 were caught, 4 survived and 1 is equivalent; of 22 drawn in
control logic 19 were caught, 1 survived and 2 are equivalent (``mutants/mutants.csv``). The
survivors are numbers 11, 17, 22, 30 and 106, each answered in runs/mutants.rst; 95 and 100 of the
earlier run are now caught.

Timing
------

Worst slack per mode and corner, read from the run's timing sessions
(``timing/MODE/CORNER/sta.tsv``, the lowest of each check), beside the flow's figures on its own
extraction of the same layout (``make mode-timing``):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, sign-off
     - hold, sign-off
     - setup and hold, flow
   * - func
     - SS
     - +12.8 ps, window macro 1's chip enable from the announce queue
     - +19.7 ps
     - +6.8 ps, +20.7 ps
   * - func
     - FF
     - +158.7 ps
     - +8.4 ps
     - +162.6 ps, +9.0 ps
   * - func
     - TT
     - +114.6 ps
     - +14.6 ps
     - not run
   * - bist
     - SS
     - +12.8 ps
     - +19.7 ps
     - +8.7 ps, +20.7 ps
   * - bist
     - FF
     - +158.7 ps
     - +8.4 ps
     - +162.6 ps, +9.0 ps
   * - shift
     - SS
     - +3,467.6 ps (output), +5,918.9 ps (registers)
     - +19.7 ps
     - +3,375.3 ps, +20.7 ps
   * - shift
     - FF
     - +3,690.9 ps (output), +6,382.2 ps (registers)
     - +8.4 ps
     - +3,639.7 ps, +7.5 ps

Output hold at the through bus is +85.0 ps (SS) and +42.8 ps (FF) at ``pbuf_out_data``; recovery at
the core reset synchronizer +489.6 ps (SS). The worst hold at FF is a scan link inside engine 5's
slot storage. Electrical (15 of 15, slew and capacitance) and the corner set (14 of 14) pass.

IR drop and power
-----------------

.. code-block:: text

   PASS  ir           2 of 2 items passed, 11024 s
   VDD: worst drop 13.6 mV (1.94 %), average 5.20 mV
   VSS: worst drop 14.8 mV (2.11 %), average 6.15 mV

The lines below the report line are from ``ir/VDD.log`` and ``ir/VSS.log``. The limit is 2.5% (17.5
mV at 0.7 V). The power that the run took is 246.8 mW at the typical corner on the simulated
workload (sum of ``power/instances.tsv``), of which the 42 SRAM macros are 164.7 mW, 3.92 mW each,
from their Liberty views alone as the locked limits ask; that is above each estimate of the
specification. The same figures came from ``--only ir`` on this layout in the session before.
