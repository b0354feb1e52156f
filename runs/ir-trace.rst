Static IR drop by layer
=======================

We traced the two IR failures of the whole sign-off run on the routed layout of 97851b2
(runs/signoff-second.rst) from the worst cell up to its bump, one layer at a time. The run's own
branch currents (``ir/VDD.current.csv`` and ``ir/VSS.current.csv``) were walked upstream from the
worst cell by ``scripts/ir_path.py``, which takes the largest current into each node and multiplies
it by the resistance that the run set for the layer. The walk stops at the first bump it reaches.
Its sums land within 1% (VDD) and 3% (VSS) of the run's figures, so the split below can be trusted
to about a millivolt. No layout was rebuilt and the sign-off was not run again.

Drop by layer
-------------

.. list-table::
   :header-rows: 1

   * - layer
     - VDD, worst cell (mV)
     - VSS, worst cell (mV)
     - VDD, band cell (mV)
   * - M1 and V1 (cell to rail)
     - 0.1
     - 0.1
     - 0.2
   * - M2 rail
     - 28.4
     - 6.9
     - 1.9
   * - V2 to V6 rail stack
     - 17.6
     - 8.9
     - 1.3
   * - M7 strap
     - 3.8
     - 6.3
     - 2.0
   * - M8 and M9 mesh
     - 8.7
     - 7.1
     - 0.0
   * - sum of the walk
     - 58.5
     - 29.2
     - 5.4
   * - the run's figure
     - 58.1 (8.29%)
     - 28.4 (4.05%)
     - 
   * - limit (2.5% of 0.7 V)
     - 17.5
     - 17.5
     - 17.5

The worst VDD cell is ``_132242_`` at (185.517, 248.13), the worst VSS cell
``clkbuf_leaf_1403_core_clk`` at (194.238, 25.38). The band cell at (120.3, 130.0) shows an ordinary
path for comparison. V7 and V8 are left out of the walk. Their arrays have 182 and 306 cuts, so
they add well under a millivolt.

Cause at the north end (VDD)
----------------------------

The load is the row of output inverters of the north bus stage. ``_132242_`` is the inverter from
``through_bus.north_stage[11]`` (QN) to ``pbuf_out_data[11]``, and about 540 such inverters stand
in the rows from y 240 to 248.7 um, just below the stage's placement region (y 248.97 um up). They
draw 1.77 mW in a 30 x 9 um strip. That is about 6.5 uW/um2 against 0.5 uW/um2 for the standard
cells over the whole core.

The rails there reach few stacks. With macros on both sides, each rail of the corridor end runs
only from x 184.95 to 213.75 um, and the VDD straps over it are at x 185, 195 and 205. The stack at
x 185 is missing in 61 of the 89 VDD rails from y 225 up (and 62 of 91 at the south end), because
the row-end tap cells at x 184.95 sit under the west half of that strap. The floorplan stage
reported it (``5_pdn_failed_vias.rpt``: 214 VDD stacks at x 184.95 to 185.272 "Obstructed", over the
whole height). Row 248.13 is one of those rails, so the inverters from x 185 to 195 feed through
9.5 um of M2 and M1 to the stack at x 195. That stack carries 0.45 mA, against a few tens of uA in
the band.

The bump map adds the rest. The last row of VDD bumps is at y 225 um, 23 um south of the cell, so
the current also crosses M7, M8 and M9 to the bump at (175, 225).

In short, 49% of the VDD drop is the M2 rail to a stack 10 um away, 30% is that stack's five via
levels (the V5 level has one cut, which alone takes 5.3 mV), and 21% is the mesh to a bump that is
off the end of the bump rows.

Cause at the south end (VSS)
----------------------------

The south end has the same rails, but its three VSS straps (x 190, 200, 210) keep their stacks,
so the rail share is small (6.9 mV). Here the bump map is the larger part. The first row of VSS
bumps is at y 50 um, and the south stage (y 1 to 25 um) lies 25 to 50 um away from it. M7 and the
mesh take 13.3 mV of the 29.2 mV, and the stack at x 190 takes 8.9 mV. The load is the clock leaf
buffers of the stage flops (0.70 mW in y 15 to 35 um).

What follows
------------

These are directions, and none of them was built or run:

* Keep the row-end tap cells clear of the x 185 strap (or move the corridor edge by more than
  the strap's half width), so that every corridor rail gets its third VDD stack. By hand, this
  halves the worst rail run and the current in its stack. That would take roughly 20 to 30 mV
  off the north end and leave about 30 mV, still over the limit on its own.
* Spread the north output inverters over the stage's own 24 um instead of 9 rows below it.
* Use two cuts at V5 in the rail stacks, as the other via levels have.
* The bump rows stop 49 um short of the north edge for VDD and 50 um short of the south edge for
  VSS. The bump map is not the block's to change, so the ends need either less current density or
  more strap metal from the nearest bump row.

Not checked
-----------

The walk follows one path, so it splits the drop of that path and not of every parallel path.
Its resistances are those of the run's configuration, with plain length over width for metal and
one resistance a cut for vias, and the split of large via arrays by the solver is not known. The
figures are from the run of 97851b2's layout, and no change was tried. ``scripts/ir_path.py``
stops with an error when its window holds no bump (seen with ``--window 5`` on the VDD cell).
