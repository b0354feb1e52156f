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

The run's report lines are quoted as the run printed them. A group not listed had not been judged
when this revision of the record was written.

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

Mutants: of 31 drawn over all modules 26 were caught, 4 survived and 1 is equivalent; of 22 drawn in
control logic 19 were caught, 1 survived and 2 are equivalent (``mutants/mutants.csv``). The
survivors are numbers 11, 17, 22, 30 and 106, each answered in runs/mutants.rst; 95 and 100 of the
earlier run are now caught.
