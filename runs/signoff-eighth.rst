Eighth whole sign-off run: the layout of 28dd7d2
================================================

This run judges the first layout after release 1.0. Three RTL mends, the macro check derate and
one ECO rule separate it from the layout of fbad93c.

What changed
------------

* Rescan-queue places (f186095). A further boundary job at one end report took a place whenever
  the 32-entry queue was not full, including places that dispatched jobs still held, so a later
  end report's first push could meet a full queue and be dropped with its boundary neither
  scanned nor reported. The dispatcher now registers the spare count (places above both the
  admission limit of 28 and the places held, queued and in the feeder), the tracker pushes a
  further job only within it, and the job counts of one end report are 3 bits wide.
* Quiesce with all 14 slots open (f186095). A rescan job waiting for a slot with no open segment
  kept ``quiesced`` at 0 for good once the input was closed. Such a job is now reported as type 2
  at its boundary and dropped.
* ``READ_CORE`` across a core reset (1938f42). The read data register had a synchronous reset, so
  a core reset after the acknowledge cleared it before the ring loaded ``RDATA``. It has no reset
  now.
* The SRAM setup and hold checks take the 10% derate (1a36aee), 55 ps in place of 50.
* The ECO delays the clock of a macro whose setup misses even where its input hold lacks up to
  10 ps of the buffer's room, since the hold repair pads the short paths after it (28dd7d2).

Testbench before and after
--------------------------

``make bench`` (the sign-off's bench group) on the RTL of 19570fd and of f186095, with the three
runs that 97d446f adds:

.. list-table::
   :header-rows: 1

   * - run
     - RTL of 19570fd
     - RTL of f186095
   * - ``rescan_places``
     - FAIL, 2 boundaries in the first payload gave neither their boundary matches nor a
       not-inspected report within 40,000 cycles
     - PASS, 0 to 27 boundaries of a payload reported as type 2, none lost
   * - ``quiesce_open``
     - FAIL, ``STATUS.quiesced`` still 0 after 2,124 cycles, core ``STATUS`` 0x00000E04
     - PASS, quiesced within 265 cycles, the waiting boundary reported once as type 2
   * - ``read_core_reset``
     - FAIL, ``RDATA`` wrong in 26 of 120 tries (first 0x00000000)
     - PASS, 120 of 120 read 0x0E20070E
   * - the 13 earlier runs
     - PASS
     - PASS

The rescan rate is unchanged by the place rule: the bench gives 6.066 bytes per cycle on both RTLs,
and ``make rate-bench`` on f186095 gives 7.0000 in order and 6.0656 for one boundary per 512 bytes
at the input (6.0760 corrected). The tracker's unit bench fails on a push into a full queue or a
place count above 32, and passed on three seeds. A scratch monitor of the places held, queued, in
the feeder and pushed at the current end report saw no more than 32 over six seeds. In the unit
bench's long deferred sequences 5 to 9% of the joints end as type 2, which the coverage rule allows.

Layout
------

``make synth route`` on the RTL of f186095 with the macro check derate ended with setup at -2.7 ps
(TNS -4.4 ps) on the flow's extraction. The ECO had skipped node memories high and low (setup
-10.1 and -7.4 ps), since their input hold at the fast corner (13.4 and 15.5 ps) was short of the
20 ps that its clock delay buffer asked for. With the rule of 28dd7d2, ``make eco`` on the same
routed database delays the clocks of both node memories and of the four window macros:

.. code-block:: text

   eco: tracker.nodes_low.memory has setup -8.5 ps, hold 17.0 ps, read paths 154.4 ps; clock delayed
   eco: tracker.window\[2\].macro.memory has setup -14.2 ps, hold 33.3 ps, read paths 102.9 ps; clock delayed
   eco: 6 SRAM clocks delayed
   eco: 0 router violations, 0 wiring faults, 0 antenna violations
   worst slack max 0.27
   worst slack min 9.19

.. list-table::
   :header-rows: 1

   * - layout (flow's extraction)
     - setup WNS
     - setup TNS
     - hold WNS
   * - fbad93c (release 1.0), old derate
     - +6.5 ps
     - 0
     - +9.0 ps
   * - fbad93c, macro check derate
     - +1.5 ps
     - 0
     - +9.0 ps
   * - f186095, macro check derate
     - -2.7 ps
     - -4.4 ps
     - +9.2 ps
   * - 28dd7d2
     - +0.3 ps
     - 0
     - +9.2 ps

Run
---

``make signoff SIGNOFF_CORES=10`` ran in a clean clone of 28dd7d2, with ``build/`` a link to a fresh
cache folder. ``make synth route`` rebuilt the layout from committed files, with the same DEF as the
``make eco`` above (SHA-256 26edca94c954f69f41e7...). The whole run ``signoff run
signoff/dpi_slice.toml -j 10 --record -D def=build/layout/final_eco.def`` started at 01:28 and
was still running at 05:13 (3 h 45 min), when this record was written, and was stopped with the session so that the record could land. The project's own checks, the hand-off and the BIST mux check on the
applied SDCs ran beside it and all passed: SLVT 13.60% of 152,286 cells; at the slow corner
register skew 53.0 ps, port-register skew 20.6 ps, SRAM lead 42.9 to 67.3 ps for the 36 undelayed
macros and 29.6 to 35.9 ps for the six that the ECO delays; 24 chains of 1,959 to 1,960 flops shift;
the BIST session on the routed netlist passes 42 of 42 in 2,567 cycles and the session with stuck
bits finds exactly macros 14, 26, 35 and 37 (runs/bist_record.rst); the abstract and pin order
are byte for byte ``views/``; the BIST mux check traces 4,809 pins with no fault.

Verdict
-------

None. When the run was stopped, 22 groups had passed and none had failed. The three constraint
audits, which feed clocks, sdc, constrained and exceptions, had run side by side for 113 minutes
from 03:20, inside the 180 minutes that ``patience = 3`` allows but past the 65 to 79 minutes of the
seventh run. CI ran by hand beside them from 03:22 to 04:02 on the other cores. The routing check
had not reported, and goals and record follow the others, so ``runs/signoff.csv`` was not written.
These groups stand in ``signoff/pending``.

Groups
------

The lines that the run had printed when it was stopped (mutant survivor notes left out; the
survivors are 3, 11, 17, 29 and 105, the mutations answered in runs/mutants.rst):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 84 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 145 s
   PASS  placement    4 of 4 items passed, 145 s
   PASS  structure    6 of 6 items passed, 164 s
   PASS  bench        16 of 16 items passed, 184 s
           note: the runs took 57 s in all; over 40 s makes gatesim and mutants slow
   PASS  grid         7 of 7 items passed, 279 s
   PASS  coverage     3 of 3 items passed, 641 s
           note: 6 points in constant functions, or in code that constants switch off, are not counted
   PASS  equiv        6 of 6 items passed, 769 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 19 more
   PASS  crossings    9 of 9 items passed, 850 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  rtl          6 of 6 items passed, 1231 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 19 more
   PASS  lvs          7 of 7 items passed, 3493 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram7_64x21, fakeram_256x128, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  gatesim      24 of 24 items passed, 4144 s
   PASS  mutants      2 of 2 items passed, 5141 s
   PASS  drc          3 of 3 items passed, 5596 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram7_64x21, fakeram_256x128, fakeram_256x64
           note: the deck ran on 224 of the die's 1120 windows; --seed draws others
           note: 254665 markers lie in 19 rules that stock blocks break too, and are not judged
   PASS  power        4 of 4 items passed, 5795 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram7_64x21, fakeram_256x128, fakeram7_256x32, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  macros       19 of 19 items passed, 6041 s
   PASS  ir           2 of 2 items passed, 6254 s
           note: static, with ideal supplies: VDD at the 40 points of power.sources; VSS at the 35 points of power.sources
   PASS  electrical   15 of 15 items passed, 6668 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 6673 s
   PASS  slack        49 of 49 items passed, 6693 s
           note: paths that touch fakeram7_256x32, fakeram7_64x21, fakeram_256x128 and 1 more are estimates: the timing views are typical only
   PASS  corners      14 of 14 items passed, 6693 s
           note: one set of RC rules serves the slow and the fast corner

Timing, IR drop and power
-------------------------

Worst slack of each check in each mode and corner (``timing/MODE/CORNER/sta.tsv``), registers and
ports apart where they differ:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - ``func`` and ``bist``, slow
     - +0.8 ps (``through_bus.south_stage[239]``), ports +47.7 ps (``evt_valid``)
     - +23.7 ps
   * - ``func`` and ``bist``, fast
     - +157.3 ps, ports +166.0 ps
     - +9.1 ps (a beat FIFO register of engine 4)
   * - ``func``, typical
     - +107.2 ps
     - +15.2 ps
   * - ``shift``, slow
     - +3,404.3 ps at ``evt_valid``, registers +5,916.5 ps
     - +19.5 ps
   * - ``shift``, fast
     - +3,653.9 ps at ``evt_valid``, registers +6,371.4 ps
     - +4.2 ps (``control.tbl_data[26]``)

Against release 1.0 the worst setup at the slow corner fell from +10.8 to +0.8 ps, and the worst end
moved from window macro 1's chip enable to a through-bus register. The macro setup checks carry 5 ps
more than before, and the ECO delays six macro clocks. Hold at the fast corner fell from +8.2 to
+4.2 ps, in ``shift``. The static drop is 1.93% on VDD
(13.5 mV) and 2.12% on VSS (14.8 mV), with 245.3 mW at the typical corner on the workload, 164.6 mW
of it in the 42 macros from Liberty.

Not checked
-----------

* The constraint audits, the routing check, the goals and the record have no verdict on this layout.
* The run with the release bars (``--release``) was not made on this layout.
* DRC ran on 224 of the 1,120 windows. Markers in the rules that stock blocks break too were not judged.
* The hand-off timing sessions report hold -5.3 ps at the fast corner at a scan input inside engine 4,
  with no driving cell on the clock inputs (doc/integration.rst, Status).
