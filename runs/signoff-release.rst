Release run: the release bars at 6c38343
========================================

``signoff run signoff/dpi_slice.toml -j 10 --release -D def=build/layout/final_eco.def`` ran from
09:28 to 11:53 (2 h 25 min) in a clean clone of 6c38343, with ``build/`` a link to a fresh cache
folder. Before it, ``make synth route`` in that clone built the layout from committed files alone in
9 min 21 s; its DEF has the SHA-256 2c5d2ab6d35a72e790d28d5f834046a6912832acd4e45d89410020ac4c9e10f2,
the same file that the sixth and seventh whole runs judged (runs/signoff-sixth.rst,
runs/signoff-seventh.rst). ``signoff lock`` in the clone gave LOCK PASS. ``--release`` applies the
release bars: no item may be open, and the run compares its figures with ``runs/signoff.csv``, the
seventh run's ``--record`` output, so the run was started without ``--record`` (the command refuses
both in one run).

Beside it, as ``make signoff`` runs them, the same clone ran ``make own-checks CHECK_LAYOUT=routed``,
``make handoff HANDOFF_LAYOUT=routed`` and ``make own-bist-mux CHECK_LAYOUT=routed`` on the
applied SDCs of the three modes, from 09:29 to 09:35: all eight own checks pass with the same
figures as at fbad93c (runs/checks.rst; SLVT 15.26% of 155,786 cells; slow corner: register skew
49.5 ps, port skew 22.9 ps, SRAM lead 54.5 to 68.9 ps undelayed and 34.5 to 53.8 ps for the macros
that the ECO delays), the BIST session passes 42 of 42 in 2,567
cycles and the run with stuck bits finds exactly macros 14, 26, 35 and 37 (runs/bist_record.rst,
now naming 6c38343), every hand-off view was written and read back alone, the abstract check
passes, the abstract and pin order are byte for byte ``views/``, and the BIST mux check passes on
4,809 pins with no constraint fault.

Verdict
-------

.. code-block:: text

   SIGNOFF PASS dpi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``record`` group, which a run with ``--record`` marks as not applicable, is judged here: 23 of
23 items pass, each of the 21 figures printed with the same value as ``runs/signoff.csv`` holds.

Groups
------

The lines as the run printed them:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 35 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 85 s
   PASS  bench        14 of 14 items passed, 96 s
   PASS  placement    4 of 4 items passed, 103 s
   PASS  design       14 of 14 items passed, 109 s
   PASS  grid         7 of 7 items passed, 195 s
   PASS  equiv        6 of 6 items passed, 349 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 19 more
   PASS  crossings    9 of 9 items passed, 396 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  coverage     3 of 3 items passed, 415 s
           note: 6 points in constant functions, or in code that constants switch off, are not counted
   PASS  rtl          6 of 6 items passed, 828 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 19 more
   PASS  power        4 of 4 items passed, 2022 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram7_64x21, fakeram_256x128, fakeram7_256x32, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  gatesim      20 of 20 items passed, 2297 s
   PASS  lvs          7 of 7 items passed, 2333 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram7_64x21, fakeram_256x128, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  ir           2 of 2 items passed, 2634 s
           note: static, with ideal supplies: VDD at the 40 points of power.sources; VSS at the 35 points of power.sources
   PASS  macros       19 of 19 items passed, 2732 s
   PASS  mutants      2 of 2 items passed, 2945 s
           note: survivor 11 (all): rtl/round_robin_arbiter.v:16: bit 6 of '~request + 1'b1' inverted, in the logic of tracker.end_arbiter.plain_grant (Yosys's $add, pin Y, bit 6 of 7)
           note: survivor 17 (all): rtl/clock_gate.v:9: engine[0].scanner.slot_storage[0].head_byte[0].byte_gate.clk inverted at pin CLK of engine[4].scanner.slot_storage[1].head_byte[20].byte_gate.gate
           note: survivor 22 (all): rtl/gap_tracker.v:1846: tracker.window_port[3].read_here stuck at 1
           note: survivor 30 (all): rtl/scan_engine.v:866: the value after 'if (|slot_reporting) begin' stuck at 1, in the logic of engine[2].scanner.report_ready
           note: survivor 106 (control): rtl/mbist_ctrl.v:61: core_reset.rst_n_out stuck at 1 as the condition of 'if (rst) begin', in the logic of engine[2].bist.address
   PASS  drc          3 of 3 items passed, 2985 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram7_64x21, fakeram_256x128, fakeram_256x64
           note: the deck ran on 224 of the die's 1120 windows; --seed draws others
           note: 258749 markers lie in 19 rules that stock blocks break too, and are not judged
   PASS  electrical   15 of 15 items passed, 3279 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 3282 s
   PASS  slack        49 of 49 items passed, 3296 s
           note: paths that touch fakeram7_256x32, fakeram7_64x21, fakeram_256x128 and 1 more are estimates: the timing views are typical only
   PASS  corners      14 of 14 items passed, 3296 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  exceptions   3 of 3 items passed, 7764 s
           note: paths through the arcs disabled at constraints/crossings.sdc:62 are not timed
   PASS  constrained  26 of 26 items passed, 7765 s
   PASS  clocks       16 of 16 items passed, 7766 s
   PASS  sdc          33 of 33 items passed, 7767 s
           note: the design's flow.sdc names constraints/bist.sdc, constraints/shift.sdc, which the main [[mode]] does not list
   PASS  routing      6 of 6 items passed, 8691 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s

The run's figures line, as printed:

.. code-block:: text

   figures: bench_inorder_bytes_per_cycle=7 bench_rescan_bytes_per_cycle=6.066 bench_mbist_cycles=2567 bench_short32_bytes_per_cycle=3.974 bench_short32_cycles_per_segment=8.04 bench_short64_bytes_per_cycle=6.992 bench_short64_cycles_per_segment=9.16 bench_run_slot_bytes_per_cycle=0.5 synth_cells=1.1779e+05 die_area_um2=1.0896e+05 core_area_um2=1.0752e+05 cell_area_um2=28986 wire_length_um=1.7212e+06 power_mw=246.82 period_ns=0.709 setup_slack_ns=0.010797 hold_slack_ns=0.008228 timed_endpoints=3.1086e+05 exceptions=26 excepted_endpoints=1020 max_delays_ns=0.709

Timing, IR drop and power
-------------------------

The worst slack of each check in each mode and corner (``timing/MODE/CORNER/sta.tsv``) equals the
seventh run's to 0.1 ps: ``func`` and ``bist`` setup +10.8 ps at the slow corner (window macro 1's
chip enable) and +158.7 / +163.6 ps (output / registers) at the fast corner, hold +19.7 ps (slow),
+8.2 ps (fast, ``through_bus.south_stage[147]``) and +14.6 ps (typical, ``func``); ``shift`` setup
+3,467.6 / +5,920.5 ps (slow) and +3,690.9 / +6,383.1 ps (fast), hold +19.7 / +8.4 ps; through-bus
output hold +85.0 ps (slow) and +44.3 ps (fast). The static drop is 1.94% (13.6 mV) on VDD and
2.11% (14.8 mV) on VSS (``ir/VDD.log``, ``ir/VSS.log``); power is 246.82 mW at the typical corner on
the workload (``power/instances.tsv``).

Run time
--------

The timing sessions ended by 55 minutes (corners and slack at 3,296 s), the three constraint audits
side by side by 7,767 s (exceptions, constrained, clocks, sdc), and routing at 8,691 s. Memory in
use, read three times during the run with ``free`` (10:11, 10:19, 10:48), was 35, 26 and 30 GB of
47; no peak was measured.

More DRC draws
--------------

After the release run, the same clone ran ``signoff run signoff/dpi_slice.toml -j 3 --only drc
--seed N -D def=build/layout/final_eco.def`` for N = 2 to 7 on the same layout (two, then four side
by side, 38 to 40 minutes each). Each drew 224 of the die's 1,120 windows (draws may overlap; which
windows each drew was not counted), and each ended ``PASS drc 3 of 3`` with 0 markers in the rules
it judges, with these markers in the rules that stock blocks break too, which are not judged:

.. code-block:: text

   seed 2   257685 markers in 19 rules
   seed 3   258741 markers in 19 rules
   seed 4   257186 markers in 19 rules
   seed 5   260707 markers in 19 rules
   seed 6   255124 markers in 19 rules
   seed 7   263738 markers in 18 rules

Each is a partial run (SIGNOFF PARTIAL, drc alone), not a sign-off.
