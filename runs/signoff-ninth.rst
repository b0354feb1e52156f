Ninth whole sign-off run: the layout of 0cd3acd
===============================================

This run judges the layout of 28dd7d2 with the quiesce change of c9ce858 applied by the ECO stage
(runs/quiesce-change.rst). It also carries the three RTL mends, the macro check derate and the ECO
rule that the eighth run judged on the same placement and routing (runs/signoff-eighth.rst), which
was stopped before its constraint audits and routing check ended.

What changed since the eighth run
---------------------------------

* An engine counts as idle without its event queue (c9ce858), so the slice quiesces while events
  wait for ``evt_ready``. The testbench run ``quiesce_events`` (753ee98) fails on the RTL before
  it, with ``STATUS.quiesced`` still 0 after 410 cycles and eight events waiting, and passes after
  it (quiesced within 128 and 129 cycles in its two parts).
* The layout's netlist is synthesized from the RTL of 28dd7d2 (``flow/layout_base.patch``), and the
  ECO stage copies the 52 gates between the event-queue fill counters and the five core controller
  registers that depend on them only through quiesce, with the counters held at empty
  (``flow/quiesce_change.tcl``).

Run
---

``make signoff SIGNOFF_CORES=10`` ran in a clean clone of 0cd3acd, with ``build/`` a link to a fresh
cache folder, and alone on the machine until CI by hand joined it at 10:43, while the three
constraint audits ran. ``make synth route`` rebuilt the layout from committed files (placed DEF
SHA-256 9005e78d..., the same as at 28dd7d2; routed DEF 8ce5b998d6d3b445...). The whole run
``signoff run signoff/dpi_slice.toml -j 10 --record -D def=build/layout/final_eco.def`` started at
07:46.

The run did not end. By 4 h 56 min it had passed 24 groups and failed none: lock, size, design,
placement, structure, bench (16 of 16), grid, coverage, crossings, equiv, rtl, lvs, gatesim (24 of
24), drc (3 of 3 on 224 windows), power, electrical, parasitics, slack (49 of 49), corners, ir,
exceptions, constrained, clocks and sdc. The three constraint audits ended about 4 h 51 min after
the start. The routing check was still running, and goals and record had not been reached, when
the machine was shut down, so the run has no verdict and wrote no record. Its output folder was
lost with the machine; the figures below were read from its reports while it ran.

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

Static IR drop: VDD 1.93% (13.5 mV), VSS 2.12% (14.8 mV). Power at the typical corner: 245.3 mW
(the sum over ``power/instances.tsv``).

Beside the run
--------------

The project's own checks, the hand-off and the BIST mux check on the applied SDCs ran beside it and
all passed: SLVT 13.61% of 152,358 cells; at the slow corner register skew 53.0 ps, port-register
skew 20.6 ps, SRAM lead 42.8 to 67.2 ps for the 36 undelayed macros and 29.5 to 35.8 ps for the six
that the ECO delays (7.5 to 13.1 ps at the fast corner); 24 chains of 1,959 to 1,960 flops shift;
the BIST session on the routed netlist passes 42 of 42 in 2,567 cycles and the session with stuck
bits finds exactly macros 14, 26, 35 and 37 (the clone's regenerated runs/bist_record.rst was lost with it); the
abstract and pin order are byte for byte ``views/``; the BIST mux check traces 4,809 pins with no
fault. The hand-off's timing sessions, without driving cells, report setup +3.0 ps and hold +7.0 ps
at the slow corner and +163.6 ps and -5.2 ps at the fast corner.
