Fifth whole sign-off run
========================

``signoff run signoff/dpi_slice.toml -j 10 --record -D def=build/layout/final_eco.def`` started at
21:56 on the routed layout that ``make synth route`` builds from 15451cc on: the layout scripts of
43a9597 with the ECO stage that also delays the SRAM clocks leading the registers' mean by more
than 68 ps (14 SRAM clocks delayed; runs/checks.rst, section "ECO for the SRAM lead"). In the build
folder of the layout of 43a9597, ``make synth route`` at 19b4a59 redid only the ECO stage and the
GDS, and wrote the DEF of SHA-256 7e9c545cff253e96..., the same file as the prototype of that
section. ``.ci/run`` with an empty HOME on a clean clone of d9b05bd, beside the run, passed 12 of 12
steps in 25 minutes and built the same DEF (same SHA-256), so ``make route`` at these commits
rebuilds the judged layout. ``make own-checks CHECK_LAYOUT=routed`` on the same layout passes all
eight checks (runs/checks.rst, section "Results on the layout of 15451cc").

The run's report lines are quoted as the run printed them. The run had not finished when the work
had to be landed, within six hours of the session's start. It ran its timing sessions (one a mode
and corner) and its constraint audits (one a mode, at the slow corner) one at a time on one thread,
with the other cores idle: each ``func`` and ``bist`` timing session took about 25 minutes, a
``shift`` one about 6, and each audit about an hour (``bist`` 00:39 to 01:49, ``shift`` 01:49 to
02:52, ``func`` from 02:52). At 03:03, 5 h 07 min after the start, the ``func`` audit was still
running, and ``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``routing``, ``levels``,
``faults``, ``goals`` and ``record`` had not reported; by the pace of the other two audits the run
would have ended after 04:00, more than six hours after its start.
So this run gives no verdict, and ``runs/signoff.csv`` was not written by it.

Groups judged
-------------

The lines as the run printed them by the time of landing (survivor notes of ``mutants`` left out;
see below):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    6 of 6 items passed, 84 s
   PASS  bench        14 of 14 items passed, 87 s
   PASS  design       14 of 14 items passed, 91 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 380 s
         note: compared only with scan_en = 0, test_mode = 0
         note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 19 more
   PASS  coverage     3 of 3 items passed, 381 s
         note: 6 points in constant functions, or in code that constants switch off, are not counted
   PASS  grid         7 of 7 items passed, 402 s
   PASS  rtl          6 of 6 items passed, 668 s
         note: compared only with scan_en = 0, test_mode = 0
         note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 19 more
   PASS  gatesim      20 of 20 items passed, 1696 s
   PASS  mutants      2 of 2 items passed, 2022 s
   PASS  drc          3 of 3 items passed, 2230 s
         note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram7_64x21, fakeram_256x128, fakeram_256x64
         note: the deck ran on 224 of the die's 1120 windows; --seed draws others
         note: 258743 markers lie in 19 rules that stock blocks break too, and are not judged
   PASS  power        4 of 4 items passed, 8151 s
         note: activity comes from a run without cell delays, so glitch power is left out
         note: the power of fakeram7_64x21, fakeram_256x128, fakeram7_256x32, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  electrical   15 of 15 items passed, 9570 s
         note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 9575 s
   PASS  slack        49 of 49 items passed, 9587 s
         note: paths that touch fakeram7_256x32, fakeram7_64x21, fakeram_256x128 and 1 more are estimates: the timing views are typical only
   PASS  corners      14 of 14 items passed, 9587 s
         note: one set of RC rules serves the slow and the fast corner
   PASS  lvs          7 of 7 items passed, 13549 s
         note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram7_64x21, fakeram_256x128, fakeram_256x64
         note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  macros       19 of 19 items passed, 13552 s
   PASS  crossings    9 of 9 items passed, 13677 s
         note: mode shift only shifts scan chains, and was not searched
         note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
         note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  ir           2 of 2 items passed, 13795 s
         note: static, with ideal supplies: VDD at the 40 points of power.sources; VSS at the 35 points of power.sources
   PASS  placement    4 of 4 items passed, 13873 s

Mutants: of 31 drawn over all modules 26 were caught, 4 survived and 1 is equivalent; of 22 drawn in
control logic 19 were caught, 1 survived and 2 are equivalent (``mutants/mutants.csv``). The
survivors are numbers 11, 17, 22, 30 and 106, the same as in the fourth run, each answered in
runs/mutants.rst.

Timing
------

Worst slack per mode and corner, read from the run's timing sessions
(``timing/MODE/CORNER/sta.tsv``, the lowest of each check, ports and registers apart), beside the
flow's figures on its own extraction of the same layout (``make mode-timing``, runs/checks.rst):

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
     - +6.6 ps, +20.7 ps
   * - func
     - FF
     - +158.7 ps (output ``evt_valid``), +164.2 ps (registers)
     - +8.5 ps
     - +161.9 ps, +9.0 ps
   * - func
     - TT
     - +114.6 ps (output), +116.2 ps (registers)
     - +14.6 ps
     - not run
   * - bist
     - SS
     - +10.8 ps
     - +19.7 ps
     - as ``func``
   * - bist
     - FF
     - +158.7 ps (output), +164.2 ps (registers)
     - +8.5 ps
     - as ``func``
   * - shift
     - SS
     - +3,467.6 ps (output ``evt_valid``), +5,919.4 ps (registers)
     - +19.7 ps
     - +3,375.3 ps, +20.7 ps
   * - shift
     - FF
     - +3,690.9 ps (output), +6,382.1 ps (registers)
     - +8.5 ps
     - +3,639.7 ps, +7.5 ps

Output hold at the through bus is +86.0 ps (SS) and +43.8 ps (FF) at ``pbuf_out_data``. The worst
hold at FF is a scan link inside engine 5's slot storage, at SS a scan link into the control
block's table row register. Against the fourth run's layout, the delayed SRAM clocks cost 2.0 ps of
setup at the window macro's chip enable (+12.8 to +10.8 ps) and gave 0.1 ps of hold at FF (+8.4 to
+8.5 ps). Electrical (15 of 15, slew and capacitance) and the corner set (14 of 14) pass.

IR drop and power
-----------------

.. code-block:: text

   PASS  ir           2 of 2 items passed, 13795 s
   VDD: Worstcase IR drop: 1.36e-02 V, Percentage drop  : 1.94 %, Average IR drop  : 5.20e-03 V
   VSS: Worstcase IR drop: 1.48e-02 V, Percentage drop  : 2.11 %, Average IR drop  : 6.15e-03 V

The lines below the report line are from ``ir/VDD.log`` and ``ir/VSS.log``, joined. The limit is
2.5% (17.5 mV at 0.7 V). The power that the run took is 246.8 mW at the typical corner on the
simulated workload (sum of ``power/instances.tsv``), of which the 42 SRAM macros are 164.7 mW, 3.92 mW
each, from their Liberty views alone as the locked limits ask. The figures equal those of the fourth
run: the ECO's 8 added clock buffers do not move them at this resolution.
