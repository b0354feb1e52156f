Third whole sign-off run
========================

``signoff run signoff/dpi_slice.toml -j 11 --record -D def=build/layout/final_eco.def`` started at
05:53 on the routed layout of the layout scripts at b3d2a70 after the ECO, the first layout of the
supply grid on M8 and M9 that meets setup and hold on the flow's extraction. A clean clone of
cc1a4c2 built the same DEF in CI (same SHA-256), so ``make route`` at these commits rebuilds the
layout that the run judged. The run had not finished when the work had to be landed: it runs its
timing sessions and constraint audits one at a time, as the second run did in 4 h 15 min, and the
groups below are those it had judged by then. The pending list changed during the run (b52ce6d), so
the run's verdict, when it comes, is the one of that list.

Groups judged
-------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    6 of 6 items passed, 47 s
   PASS  bench        14 of 14 items passed, 61 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  placement    4 of 4 items passed, 165 s
   PASS  coverage     3 of 3 items passed, 216 s
   PASS  equiv        6 of 6 items passed, 227 s
   PASS  rtl          6 of 6 items passed, 636 s
   PASS  gatesim      20 of 20 items passed, 1217 s
   FAIL  drc          3 of 4 items passed, 1424 s
   PASS  mutants      2 of 2 items passed, 1435 s
   PASS  grid         7 of 7 items passed, 1509 s
   PASS  power        4 of 4 items passed, 2347 s
   PASS  lvs          7 of 7 items passed, 4022 s
   PASS  crossings    9 of 9 items passed, 4188 s
   FAIL  ir           0 of 2 items passed, 4290 s
   PASS  parasitics   3 of 3 items passed, 5007 s
   PASS  electrical   15 of 15 items passed, 5007 s
   PASS  corners      14 of 14 items passed, 5010 s
   FAIL  slack        48 of 49 items passed, 5012 s

A run of ``--only ir,lvs,routing,macros`` on the same layout beside it gave the same IR figures and
passed ``routing`` (6 of 6) and ``macros`` (19 of 19). At 07:45 the whole run was auditing the
``shift`` constraints at the slow corner, with the ``func`` and ``bist`` audits, ``clocks``,
``goals`` and ``record`` still to come.

Timing
------

.. code-block:: text

   FAIL  slack        48 of 49 items passed, 5012 s
         fail setup/func/SS: -0.000794 ns (at least 0), tracker.announce_queue.read_index[0]$_SDFFE_PP0P_/QN to tracker.window[2].macro.memory/ce_in; 1 of 102943 endpoints miss, by 0.000794 ns in all

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - worst setup, sign-off
     - worst hold, sign-off
     - setup and hold, flow (``make mode-timing``)
   * - func
     - SS
     - -0.8 ps (window macro 2 chip enable)
     - +21.6 ps
     - +1.2 ps, +21.6 ps
   * - func
     - FF
     - met
     - +8.8 ps
     - +156.0 ps, +9.1 ps
   * - bist
     - SS
     - met
     - +21.6 ps
     - +4.8 ps, +21.6 ps
   * - shift
     - SS and FF
     - met
     - +21.6 ps, +8.8 ps
     - +3,359.8 ps and +3,635.1 ps, +21.6 ps and +9.1 ps

The one miss is the path that the ECO's SRAM clock delay treats. On the flow's extraction window
macro 2 met by 1.2 ps, so the ECO delayed only the clocks of windows 0, 1 and 3; on the sign-off's
extraction its path misses by 0.8 ps. Electrical (15 of 15, slew and capacitance) and the corner
set (14 of 14) pass.

The power on the workload is 247 mW at the typical corner, with each SRAM's power taken from its
Liberty view alone (3.92 mW a macro on the workload), as the locked limits now ask.

DRC
---

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1424 s
         fail rule/M8.S.5: 2 of 'Min. spacing between two M8' edges, when one of the edges is >= 80 nm and < 120 nm : 80nm' at (59.72, 87.62) in dpi_slice, (59.72, 87.34) in dpi_slice; stock blocks have none
         note: the deck ran on 224 of the die's 1120 windows; --seed draws others
         note: 233628 markers lie in 20 rules that stock blocks break too, and are not judged

The deck's rule M8.S.5 applies 80 nm to every M8 polygon that has an edge of 80 to 120 nm. The two
markers lie over the class map macro of engine 4, where an M8 pad of a supply bar merges with an M8
strap and leaves such an edge, 70 nm from the neighbouring strap. Pads that stick out of their strap
by less than 80 nm or by 120 nm or more would not give that edge; this was not tried. The V6 and
short-edge markers of the layout of afd8114 (runs/grid.rst) are gone.

IR drop
-------

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 4290 s
         fail drop/VDD: 3.5716 % (at most 2.5), 25 mV at sram_clk_driver26552 (160.92, 1.89)
         fail drop/VSS: 3.586 % (at most 2.5), 25.1 mV at clkbuf_7_2__f_sram_clk25264 (123.984, 272.7)

The average drop is 9.5 mV on VDD and 10.7 mV on VSS, against 5.3 and 6.6 mV predicted for the grid
before its DRC fixes (runs/grid.rst). The worst cells are the SRAM clock drivers in the pin channels
at the die edges, and the drop is 10 to 25 mV over both macro rows. Over the macros each net's M8
straps are cut wherever a pad of the other net's macro stack comes within 0.08 um, and with the
0.078 um cut pitch the pads are wider, so the straps there are cut into short pieces and carry little
current across the rows.

We checked that cause by solving the sign-off's IR model again with the grid script of b3d2a70
drawn on the placement of 97851b2, as for the candidates of runs/grid.rst: 25.6 mV on VDD and 23.7
mV on VSS, against 16.1 and 14.5 mV for the grid before its DRC fixes. The fixes, not the new
placement, cost the margin. Keeping only the macro stacks whose pads need no cut leaves the large
macros with almost no stacks (139 on VDD, most on the 64x21 macros), and the solver then finds their
supply bars unconnected. The grid over the macro rows needs another way to reach the bars, for
example M8 straps along the bars over each macro, joined to the straps over the rows through M9.

LVS, grid, macros and crossings pass. Timing, electrical, clocks and the constraint audits had not been
judged when the run was stopped.
