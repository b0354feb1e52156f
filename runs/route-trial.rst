Routing trials on the first placements
======================================

Two trials took the first full-size netlists from placement to a merged GDS. The first ran on the
placement of about 07:40 (153,978 cells, 43,908 registers), the second on that of 09:11, which
already had the floorplan changes that the first asked for. Together they settled how the SRAM
clock pins are clocked, the global route's capacity cuts and its overflow test, and four changes
to the floorplan and the repair settings.

SRAM clock branch
-----------------

On the first placement each row macro had its clock pin at its far end, on the core edge, 85 um
from the band, with no rows in the pin channel. Built on the pins themselves, the SRAM tree came
out late and slow:

.. code-block:: text

   Clock net "sram_clk34641" has 42 sinks.
   Max level of the clock tree: 15.
   Latency 536.3 - 550.1 ps, skew 13.8 ps, largest slew at a register 223.3 ps

A first fix put a BUFx16f driver for each macro at the mouth of its channel, on a rule of twice the
width and spacing, and balanced the row macros against the band macros with delay cells. The
floorplan then gained rows in the pin channels, so each driver now stands beside its clock pin and
the SRAM tree is built on the driver inputs:

.. code-block:: text

   Clock net "sram_clk..." has 42 sinks.
   Max level of the clock tree: 9.
   Latency 365.4 - 373.1 ps, skew 7.7 ps, largest slew at a register 30.4 ps
   cts: SRAM lead 57.5 ps after 3 delay buffers

Global route
------------

With the platform's capacity cut of 0.25 on every layer, 1,205 gcell edges stayed over capacity
after repair on the first placement. Lighter cuts left 23, in two places that only the floorplan
could clear: the lower edge of the through-bus stage 2 area, where all 544 bus wires enter the
packed stage flops, and the 2.2 um between the south window macros and the tracker memories above
them. The floorplan now gives each stage area 24 um and leaves 8 um above the window row.

On the second placement every cut on M3 to M7 still left one or two edges at the new stage 2 edge,
so only M2 keeps a cut (0.2), for pin access. The last edge that the router reported there had a
usage of 13 against a capacity of 16, so the stage now counts an edge only when its usage passes
its capacity, and routes the whole design again with more rounds when repair leaves one.

Detailed route
--------------

On the first placement the router's checker kept 12 markers, all M4 spacing between neighbouring
macro pairs that stood 0.02 um apart. The pairs now abut, and the second trial routed with no
marker in about 7 minutes. It left five wire rings on M1, which the wiring check counts, and the
route stage now opens them.

Results
-------

===========================================  ====================  ====================
Figure                                        first placement       09:11 placement
===========================================  ====================  ====================
Register insertion, slow, mean (ps)           492 (placed)          437 (routed)
Register skew, slow / fast (ps)               14.7 / 18.2 (placed)  27.7 / 18.0 (routed)
Port registers from the mean, slow (ps)       5.9 (placed)          10.3 (routed)
SRAM lead, slow / fast, mean (ps)             47.0 / 25.7 (placed)  58.0 / 35.9 (routed)
Gcell edges over capacity                     23                    0
Router markers / wiring faults                12 / 0                0 / 5
Setup WNS / TNS after extraction (ps / ns)    -754 / -62.2          -151 / -1.32
Hold WNS after extraction (ps)                2.1                   3.3
SLVT share of the cells                       1.1%                  7.6%
===========================================  ====================  ====================

The first trial's timing is not comparable: its repair had SLVT barred, as placement then had,
which also took most of the synthesized SLVT cells out, and its worst path was a scan link into a
ring flop's SI pin, which the constraints have since bounded. The worst path of the second trial
runs from scan_in to a ring flop's SI pin through the same bound, whose input delay still counts
the clock tree (a question to the constraints).

Not checked in these trials: the design rules and LVS of the GDS, and setup and hold at sign-off's
own extraction in every mode. The first whole sign-off runs on the routed design that follows.
