Routed runs at the frozen RTL
=============================

These runs took the synthesized netlist of the RTL at b24ba3d (111,426 cells, 44,677 registers,
clock gates inferred) through the whole flow, each from a clean build folder, with 8 threads. A run from synthesis to the routed database takes about 12 minutes, and the ECO
stage about 10 more.

First run: the scan link and the east edge
------------------------------------------

The flow of c27c57c routed with no overflow and no router violation, but setup missed by 144 ps
after extraction. Two causes stood out after the clock tree:

.. code-block:: text

   -210.2 ring.in_data[25]$_DFF_P_/SI      scan_in to the first ring flop of its chain
   -102.5 clockgate$_2876/ENA              evt_ready to the gate of merge.out_data
    -57.9 merge.error_count[28]/D          evt_ready to the event counters

* In ``func`` and ``bist`` the chain that the ring flops lead starts at a ``scan_in`` pin. Its
  input delay counts from the registers' mean clock arrival, about 460 ps, and the crossing bound
  of 709 ps into the ring flops' SI pins ignores latency only at the capture end, so no wire could
  meet it. ``scan_en`` is held at 0 in these modes and no SI pin captures there, so the path from
  ``scan_in`` to the ring SI pins is false in them (48ddde5). ``shift`` times the same link on
  ``core_clk``.
* The event output registers were placed in the middle of the band, 211 um from the east pins.
  ``evt_ready`` crossed half the die to reach the gate and counters it enables, and came back to
  the gate beside the pins. The output slice, its queue and the sent counters are now held in a
  16 um strip along the east edge of the band (7dd231f).

Second run: a channel covered by a tracker memory
-------------------------------------------------

With both fixes the clock-tree stage gave -34 ps (from -209), but the global route after repair
left one gcell edge over capacity, which stops the flow before detailed routing:

.. code-block:: text

   violation type: Horizontal congestion
     srcs: net:_048577_ (tracker.window[2] rd_out[8]) net:_048634_ ... (23 nets)
     comment: capacity:22 usage:23 congestion:1
     bbox = (229.1400, 87.7800) - (229.7100, 88.3500)

The edge lies in the 8 um gap between the south row and the gap tracker memories above it. The
node memory ``nodes_high`` stood right over the pin channel of edge windows 0 and 1, and the list
heads over the channel of windows 2 and 3, so the windows' read data had to turn into the gap to
get round them. We tried two fixes side by side from the same netlist:

==============================  ============  ===========  ==============  ===================
Run                             placed WNS    tree WNS     global route    global-route WNS
==============================  ============  ===========  ==============  ===================
gap widened from 8 to 12 um     -39.0 ps      -17.1 ps     9 edges over    not kept
no memory over a row channel    -7.4 ps       -12.8 ps     no overflow     +2.2 ps
==============================  ============  ===========  ==============  ===================

The tracker memories now stand east of each channel, so every channel of the south row runs
straight up into the band (d4e0398). The wider gap was not kept.

Third run: routed
-----------------

The run of d4e0398's layout scripts routed with no violation and met setup on the flow's own
extraction at the slow corner:

==============================  ==========  ==========  ==========
Figure                          run 1       run 2       run 3
==============================  ==========  ==========  ==========
Placed WNS (ps)                 -24.8       -28.9       -7.4
Placed TNS (ps)                 -70         -130        -19
Clock tree WNS (ps)             -209        -34         -12.8
Global route overflow           0           1 edge      0
Routed WNS (ps)                 -144        not routed  +0.7
Routed TNS (ns)                 -1.21       not routed  0
Routed hold (ps)                +3.4        not routed  +4.0
Router violations               0           not routed  0
Design area (um2)               73,979      not routed  74,381
SLVT share                      not kept    not routed  12.0%
==============================  ==========  ==========  ==========

The clock figures after extraction (slow corner): mean insertion 444 ps, skew 38 ps at the
registers and 21 ps at the port registers, SRAM lead 42 to 62 ps.

ECO stage
---------

The ECO stage first padded hold back to its 10 ps margin, as it did on the first routed layout.
That took about 6,000 buffers for ends that met hold by under 10 ps, and the incremental route left
two shorts next to the corridor's south end:

.. code-block:: text

   violation type: Short
     srcs: net:net20478 net:net23408
     bbox = (189.5410, 89.0240) - (189.6110, 89.0560) on Layer M6

The extraction after the ECO stops on a short, so the stage failed. Taking out the wires of the
three nets and routing them again turned the shorts into three opens on M1, where the pins of the
new buffers could no longer be reached, and three more rounds did not close them.

The earlier stages already repair hold with a 10 ps margin at the fast corner, so the ECO now
repairs only what misses on the extraction it reads (margin 0), and it still routes again any net
that a violation names. On this layout it then changed almost nothing and routed clean:

==============================  ===============  ===============
Figure                          before the ECO   after the ECO
==============================  ===============  ===============
Setup WNS (ps)                  +0.7             +0.7
Setup TNS (ns)                  0                0
Hold WNS (ps)                   +4.0             +9.0
Router violations               0                0
Wiring faults                   0                0
==============================  ===============  ===============

Both columns are the flow's own figures, from one extraction read for both corners. Sign-off
extracts each corner itself, and its figures are in the record of the whole sign-off run.

Fourth run: the scan_in link
----------------------------

The early sign-off run in CI then failed on the false path from ``scan_in`` to the ring flops:

.. code-block:: text

   FAIL  constrained  24 of 26 items passed
     fail crossings/func: core_clk to ring_clk: no bound on the paths to ring.in_data[26]$_DFF_P_/SI

A crossing must keep a bound, and a false path overrides it. The cause was the chain order, not the
constraint. The chain that holds the ring flops started at a ``scan_in`` pin, whose budget counts
from core_clk's mean arrival, so that link could never meet a one-period bound. The ring flops now
follow the first core flop of their chain, the false path is gone, and the links among the ring
flops are timed inside ring_clk without an exception (5fde5ee).

The new chain order moved the placement, and this layout misses setup where the third run met it:

==============================  ==========  ==========
Figure                          run 3       run 4
==============================  ==========  ==========
Placed WNS (ps)                 -7.4        -7.5
Global-route WNS (ps)           +2.2        -42.1
Routed WNS before the ECO (ps)  +0.7        -22.5
Routed WNS after the ECO (ps)   +0.7        -19.9
Routed TNS after the ECO (ns)   0           -0.51
Hold after the ECO (ps)         +9.0        +9.8
Router violations               0           0
Wiring faults                   0           0
Design area (um2)               74,381      74,473
SLVT share                      12.0%       9.4%
==============================  ==========  ==========

The worst ends are the gap tracker's SRAM enables (``window[3]`` and ``list_heads`` ``ce_in``),
about 20 levels from the announce queue's read index, which the third run met by less than the
fourth misses. The routed run also left one clock net closed into a loop on M1, which the ECO now
routes again along with any net that a violation names. The routed slack stands in
``signoff/pending`` under ``routed_slack``. Shortening the enable logic is an RTL change after freeze,
and the timing report above is its reason, but it was not made in this run.

Trial, not kept: detailed route from M2
---------------------------------------

The sign-off DRC of the first whole run found three markers of V0.M1.AUX.3, a rule that stock
blocks do not break, and the detailed route here may use M1 where the stock flow starts at M2. A
scratch copy of the fourth run's layout was routed again from the global route with the detailed
route's bottom layer at M2. It routed with 0 violations and 0 wiring faults and setup -26.8 ps
after the ECO (against -19.9 ps). Its sign-off DRC had checked 65 of the 224 windows when the
session ended, among them the three windows that held the V0.M1.AUX.3 markers in the first run,
and had found none. The two layouts differ in their chain order as well, so this is not yet a
result, and the flow still routes from M1.
