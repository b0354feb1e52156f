First routed run to sign-off
============================

This run took the clock-gated netlist (111,426 synthesized cells, 44,677 registers and 462 clock
gates) from its placement (WNS -24.8 ps placed) through the clock tree, global and detailed route,
fill, one ECO round for hold and the GDS merge. The whole sign-off runs on its result.

Clock tree
----------

The register tree has 12 levels and the SRAM tree 9, with each macro's driver beside its clock pin.
Three delay cells behind the register tree's root set the SRAM lead:

.. code-block:: text

   Clock net "core_clk" has 44677 sinks.
   Latency 398.1 - 425.5 ps, skew 27.4 ps, largest slew at a register 39.7 ps
   Clock net "sram_clk22238" has 42 sinks.
   Latency 352.5 - 370.4 ps, skew 17.9 ps, largest slew at a register 31.5 ps
   cts: SRAM tree 57.4 ps ahead of the mean register arrival at the slow corner, 3 delay buffers

Routing
-------

Global route ended with no gcell edge over capacity at the first try, and the detailed route with
no marker and no wiring fault after about two minutes of routing. The congestion picture
(doc/congestion.png) shows the corridor and the band around it as the busiest places.

Routing moved the SRAM pins apart. After extraction the lead reaches 73 ps on the latest macro at
the slow corner, over the 70 ps that the clock report allows, and the register skew grows from 28 to
40 ps there, while the registers on port paths stay within 23 ps of the mean:

.. code-block:: text

   corner clock     registers   min ps  mean ps   max ps    skew  ports port skew    SRAM lead ps
   slow   core_clk     44261    443.3    460.3    483.5    40.2   1418      23.3  54.1/64.6/73.0
   fast   core_clk     44261    262.6    275.0    287.3    24.7   1418       8.9  27.9/36.4/41.4
   clock_report: MISS SRAM lead 54.1 to 73.0 ps at the slow corner, outside 30.0 70.0

ECO for hold
------------

Hold missed by 1.6 ps after extraction. One ECO round repaired it to the stage's 10 ps margin,
which took 5,600 hold buffers, and routed the changes with no marker.

==============================  ===============  ===============
Figure                          before the ECO   after the ECO
==============================  ===============  ===============
Setup WNS (ps)                  -211             -211
Setup TNS (ns)                  -1.55            -1.55
Hold WNS (ps)                   -1.6             4.8
Router markers                  0                0
Wiring faults                   0                0
Design area (um2)               73,969           74,385
SLVT share of the cells         11.2%            10.7%
==============================  ===============  ===============

The worst setup path runs from scan_in to a ring flop's SI pin under the scan-link bound, whose
input delay still counts the clock tree. TNS over all ends is -1.55 ns.

Not done in this run: the SRAM lead after routing is left over the window, and the hold margin was
not tuned, so most of the 5,600 buffers pad ends that met hold by under 10 ps.
