Second whole sign-off run
=========================

``signoff run signoff/dpi_slice.toml -j 5 --record -D def=build/layout/final_eco.def`` ran on the
routed layout of the layout scripts at 97851b2 after the ECO (145,688 cells without fillers, GDS
merged by ``make route``), with the configuration and pending list of 6b0ff82. It ran every group,
in ``func``, ``bist`` and ``shift`` at the slow (SS) and fast (FF) corners, and ``func`` also at
the typical corner (TT), which is the corner of its power figure and clock slew limits. The run
took 4 h 15 min with 5 cores (21:31 to 01:46 on this machine). Its static timing ran one session a mode and corner, and the constraint audit of
``sdc``, ``constrained`` and ``exceptions`` one session a mode at the slow corner, each of those
about an hour at this size. Its DRC ran the deck on 224 windows drawn from the die's 1,120.

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    6 of 6 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  bench        11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      14 of 14 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    9 of 9 items passed
   PASS  grid         7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  placement    4 of 4 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   15 of 15 items passed
   PASS  slack        49 of 49 items passed
   PASS  corners      14 of 14 items passed
   PASS  macros       19 of 19 items passed
   PASS  power        4 of 4 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          33 of 33 items passed
   FAIL  ir           0 of 2 items passed
   PASS  routing      6 of 6 items passed
   OPEN  goals        2 of 3 items passed
           fail bench_inorder_bytes_per_cycle: 6.985 (at least 7) [open: ...]
   SIGNOFF FAIL dpi_slice (not signed off): 26 passed; failed: ir; open: goals; not applicable:
     frozen, antenna, rebuilt, levels, faults, record

The verdict is FAIL on the static IR drop alone. Every timing, electrical, clock, DRC, LVS, routing,
equivalence and gate-level item passes. The goals item stays open under its pending row (the
in-order rate). The IR items now stand in ``signoff/pending`` with their figures. Run again alone with that
list (``--only ir``, 23 minutes), the check gave the same figures and ``OPEN  ir  0 of 2 items
passed``, so every item that failed in the whole run is now on the pending list. The gate-level
BIST run under injected faults, which failed in the first run, passes (14 of 14).

Worst paths per mode and corner
-------------------------------

Worst slack of each kind from the run's ``slack`` items (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``). Setup is between registers; output setup is the paths that the SDC bounds by
``set_max_delay`` from the reset pins through the synchronizers to the stream outputs; recovery is
the synchronizers' reset release.

.. code-block:: text

   mode  corner  setup ps  worst setup path                             output ps  recovery ps  hold ps  worst hold path
   func  SS         +10.3  evt_ready to merge.sent_count[30]/D              +57.9       +530.8    +25.6  tracker.cur[17] to tracker.prev[49]/SI
   func  TT        +101.4  evt_ready to merge.error_count[4]/D             +129.6       +576.0    +15.6  table_slice.data_out[87] to data_out[99]/SI
   func  FF        +152.2  evt_ready to merge.error_count[30]/D            +169.5       +598.0     +8.8  engine[3] length_seq[1] to scan_seq[1][0]/SI
   bist  SS         +10.3  evt_ready to merge.sent_count[30]/D              +57.9       +530.8    +25.6  tracker.cur[17] to tracker.prev[49]/SI
   bist  FF        +152.2  evt_ready to merge.error_count[30]/D            +169.5       +598.0     +8.8  engine[3] length_seq[1] to scan_seq[1][0]/SI
   shift SS      +5,919.6  core_rst_n to tracker.rec_valid[28]/D         +3,450.2     +6,733.9    +25.6  tracker.cur[17] to tracker.prev[49]/SI
   shift FF      +6,371.1  core_rst_n to tracker.rec_state[19][6]/D      +3,674.6     +6,830.1     +8.8  engine[3] length_seq[1] to scan_seq[1][0]/SI

The worst setup path in ``func`` and ``bist`` at the slow corner is the event-ready input into the
merge unit's counters, with 10.3 ps in hand. ``bist`` differs from ``func`` only in the case value
of ``mbist_mode``, and its worst paths are the functional ones: the BIST write data and read
compares, which missed by up to 521 ps on the layout of 5fde5ee, now meet (08d1323, 52dc205). The
``ring_clk`` paths meet setup by 1,955.7 ps and hold by 39.1 ps at the slow corner (13.6 ps at the
fast one). The min-period check of the SRAM clock pins has 552 ps in hand, and the pulse width
268 ps. The sign-off's figures lie within 2 ps of the flow's own (``make mode-timing``: func slow
setup +8.9 ps, fast hold +9.4 ps).

Electrical, clocks and power
----------------------------

.. code-block:: text

   PASS  electrical   15 of 15 items passed
           slew/func/SS     0 pins over; worst rebuffer2298/A 0.2743 ns (at most 0.32)
           capacitance      0 pins over in every mode and corner; worst _177916_/Y 11.36 fF (FF, at most 23.04)
           port_buffers     0 ports meet logic with no buffer or pad between
   PASS  clocks       16 of 16 items passed
           port_skew/func/SS/core_clk  14.2 ps (at most 35.45), 0 of 1437 port registers over
           slew/func/TT                31.4 ps (at most 60), 0 of 44711 pins over
           port_skew/shift/SS/core_clk 16.1 ps (at most 500), 0 of 8129 port registers over
   PASS  power        4 of 4 items passed
           total            348.9 mW on the run test=workload, mode func, corner TT
           annotated        100 % of 625019 pins

The scan enable tree that broke the slew limit on 9bbe772's layout (345 ps at 22 pins) stays within
it: the worst slew at the slow corner is 274.3 ps. Of the 348.9 mW, the macros take 267.5 mW, the
clock 34.9 mW and leakage 5.8 mW (``report.json`` figures).

IR drop
-------

.. code-block:: text

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 8.2939 % (at most 2.5), 58.1 mV at _132242_ (185.517, 248.13)
           fail drop/VSS: 4.0539 % (at most 2.5), 28.4 mV at clkbuf_leaf_1403_core_clk (194.238, 25.38)
           note: static, with ideal supplies: VDD at the 40 points of power.sources; VSS at the 35
             points of power.sources

The drop is fed from the bump model of the architecture (``[power.sources]``, one point a bump on
the M9 strap under it). The average drop on VDD is 6.0 mV (0.86%). Of the 1,129,741 VDD supply pins
in ``ir/VDD.voltage.csv``, 3,461 lie over 2.5%, and nearly all of them in the 25 um tiles at the north
end (x 175 to 225 um, y 225 to 274 um, up to 58.1 mV) and the south end (y 0 to 50 um, up to
28.2 mV) of the corridor, where the through bus's two register stages sit; the rest are single
cells. VSS shows the same two places (3,119 pins over, up to 28.4 mV). The grid there is the
block's own: M2 rails, vertical M7 straps and the M8 and M9 mesh on a 10 um pitch. Why the corridor
ends draw that much more than the band has not been traced further in this run.

The run takes the SRAMs' power from their Liberty views: 3.92 mW each on the workload, 164.7 mW
for the 42 in ``power/instances.tsv``, against the estimates of the requirements (3.0 mW for a
256x128, 1.5 for a 256x64, 1.0 for a 256x32 and 0.4 for a 64x21, 102.8 mW in all).
``power.macro_mw`` can only add to Liberty's figure, so the configuration leaves it unset, and the
macros' share of the drop is on the high side of the estimate.

Tried on a copy of the layout scripts after the run, not landed: wider mesh straps, which the
technology LEF refuses on M8 (at most 2.0 um, the width in use); a second set of M8 and M9 straps a
quarter pitch on, which the grid builder does not build, whether as a second strap command on the
same layer or as a second grid (the grid was the same file as before). A finer mesh pitch in these
scripts also halves the pitch of the M7 straps, which carry signals beside them, and must keep
each bump on a strap of its own net.

DRC and LVS
-----------

.. code-block:: text

   PASS  drc          3 of 3 items passed
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32,
             fakeram7_64x21, fakeram_256x128, fakeram_256x64
           note: the deck ran on 224 of the die's 1120 windows; --seed draws others
           note: 198428 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins,
             and no device was extracted

DRC judges no marker on this layout: the three V0.M1.AUX.3 markers of the first run are gone since
the detailed route starts at M2 (d9e71c4). The 198,428 markers that are not judged lie in rules
that stock blocks break too (from ``drc/violations.txt``): V7.M8.AUX.2 83,329, V5.M6.AUX.2
35,982, M1.S.2 20,288, LIG.S.4-5 19,682, V6.M7.AUX.2 15,934, V2.M3.AUX.2 14,316, M4.S.5 5,408,
V0.S.1 1,663, M5.S.5 1,588, LIG.LISD.S.7 76, GATE.S.1 66, M4.S.3 43, V4.M5.AUX.2 32, M4.S.4 21.
LVS traced the GDS's metal and vias to the cells' pins, since the kit has no LVS deck, and took the
macros as their LEF pins: 0 shorts, 0 of 151,011 nets open, 0 of 1,471 ports without a label.

Four further draws of the DRC windows (``signoff run ... --only drc --seed N`` with N = 2 to 5,
224 windows each, drawn independently, so they may overlap) also passed: no marker in the judged
rules, and 194,333 to 198,800 markers in 17 rules that stock blocks break too.

Table row
---------

``--record`` wrote these figures to ``runs/signoff.csv``, which the sign-off command generates
(one row a figure):

.. code-block:: text

   name,figure,value
   dpi_slice,bench_inorder_bytes_per_cycle,6.985
   dpi_slice,bench_mbist_cycles,2567
   dpi_slice,bench_rescan_bytes_per_cycle,6.09
   dpi_slice,cell_area_um2,27170.3
   dpi_slice,core_area_um2,107517
   dpi_slice,die_area_um2,108963
   dpi_slice,excepted_endpoints,1020
   dpi_slice,exceptions,26
   dpi_slice,hold_slack_ns,0.008798
   dpi_slice,max_delays_ns,0.709
   dpi_slice,period_ns,0.709
   dpi_slice,power_mw,348.906
   dpi_slice,setup_slack_ns,0.010311
   dpi_slice,synth_cells,114580
   dpi_slice,timed_endpoints,295929
   dpi_slice,wire_length_um,1.62905e+06


Not run or not judged
---------------------

Every group ran. ``frozen``, ``rebuilt``, ``levels`` and ``faults`` do not apply (the
configuration freezes nothing, lists no rebuilt view, no hardened block and no fault), ``antenna``
has no rules in the kit, and ``record`` compares nothing. Not judged by the command: the DRC
windows it did not draw, the markers in rules that stock blocks break too, glitch power, and the
SRAMs' own timing and power beyond their typical Liberty views. No check measures the supply
metal on M7 (``power_layers`` in ``signoff/pending``).
