IR drop trace of the second whole sign-off run
==============================================

The static IR drop of the second whole sign-off run (the routed layout of 97851b2 after the ECO,
``build/layout/final_eco.def``, solved on ``build/signoff/full/layout/final.odb``) fails at the
two ends of the through-bus corridor. We traced it back from the worst pins to the bumps. Every
figure below is written by ``scripts/ir_trace.py``, as committed with this record, from the run's
own output in ``build/signoff/full/ir`` (current and voltage files and the solver scripts, which
give the layer resistances, the bump boxes and the instance powers) and from the DEF.

.. code-block:: text

   scripts/ir_trace.py --ir build/signoff/full/ir --def build/layout/final_eco.def \
     --tech-lef $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef \
     --lef $FLOW_HOME/platforms/asap7/lef/{fakeram_256x128,fakeram_256x64,fakeram7_256x32,fakeram7_64x21}.lef \
     --pin VDD:185.517,248.13 --pin VDD:100,137 --pin VSS:194.238,25.38 --pin VSS:100,137 \
     --area "north rows below the stage:184.93,239.97,212.67,248.97" \
     --area "south rows above the stage:184.93,25.08,212.67,34.08"

The run reported:

.. code-block:: text

   fail drop/VDD: 8.2939 % (at most 2.5), 58.1 mV at _132242_ (185.517, 248.13)
   fail drop/VSS: 4.0539 % (at most 2.5), 28.4 mV at clkbuf_leaf_1403_core_clk (194.238, 25.38)

Method
------

Every row of a current file is one resistor of the solver's grid model with its current, without
sign. The script starts at the M1 grid node nearest the pin and walks to a bump. At each node it
takes the branch with the largest current to an unvisited node on the same or a higher layer (or
from M9 down to M8), and it stops on an M9 node inside a bump box. With a feed that only spreads
out toward the loads, that branch is the one that carries the current into the node. A branch
drop is its current times its resistance:

- wires: sheet ohms (from the solver script) times length over the width of the DEF shape under
  the branch (0.018 um rails, 0.544 um M7 straps, 2.0 um M8 and M9 straps);
- vias: per-cut ohms over the cuts of the branch. The solver splits one cut array over several
  branches, so each branch gets an equal share of the cuts of the DEF array under it.

The sum of the parts is checked against the pin drop in the voltage file. It comes out 0.3 to
1.2 mV high (2 % and 4 % at the two corridor-end pins), which is the error of the equal cut share
and of a walk that can take a small current against its direction. No re-solve was needed.

Traced pins
-----------

Drops in mV. The VDD pin lies at the west edge of the corridor, 0.8 um below the north stage area.
The typical pins are the nearest to (100, 137) um in the middle band, with 5.9 mV on VDD (run
average 6.0 mV) and 4.7 mV on VSS (run average 7.3 mV). The rail stack is the M2 to M7 stack
where the trace leaves the rail.

.. list-table::
   :header-rows: 1

   * - Part
     - VDD north end
     - VSS south end
     - VDD typical
     - VSS typical
   * - pin
     - _132242_ (185.52, 248.13)
     - clkbuf_leaf_1403_core_clk (194.24, 25.38)
     - FILLER_502_1832 (100.04, 136.89)
     - FILLER_504_1829 (99.90, 137.16)
   * - rail stack at x
     - 194.9
     - 189.9
     - 95.0
     - 100.0
   * - bump reached
     - (175.5, 224.1)
     - (200.0, 50.0)
     - (75.5, 124.1)
     - (100.0, 149.2)
   * - M1 rail and V1
     - 0.02
     - 0.04
     - 0.01
     - 0.04
   * - M2 rail
     - 28.44
     - 6.92
     - 0.57
     - 0.00
   * - V2
     - 3.87
     - 1.95
     - 0.15
     - 0.17
   * - V3
     - 3.87
     - 1.95
     - 0.15
     - 0.17
   * - V4
     - 2.66
     - 1.34
     - 0.10
     - 0.11
   * - V5
     - 5.31
     - 2.68
     - 0.21
     - 0.23
   * - V6
     - 1.85
     - 0.93
     - 0.07
     - 0.08
   * - M7 strap
     - 3.78
     - 6.25
     - 0.15
     - 3.62
   * - V7
     - 0.05
     - 0.14
     - 0.03
     - 0.36
   * - M8 strap
     - 7.37
     - 6.45
     - 4.02
     - 0.00
   * - V8
     - 0.71
     - 0.89
     - 0.63
     - 0.20
   * - M9 strap
     - 1.27
     - 0.00
     - 0.85
     - 0.00
   * - bump spreading
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - sum of parts
     - 59.21
     - 29.53
     - 6.95
     - 4.97
   * - pin drop in the voltage file
     - 58.06
     - 28.38
     - 5.93
     - 4.66

The stack at the north pin carries 0.45 mA through two cuts on every level, and the one at the
south pin 0.23 mA. A typical stack carries 0.02 mA. No traced path ran on M9 within 2 um of its
bump. Each reached the bump box through V8 from the M8 strap that crosses under it, so the
spreading part is zero on these paths.

Current density
---------------

Currents are the run's instance powers over 0.7 V. Standard cells are counted at their pin,
macros by the part of their outline inside the area. The stage areas are the ``south_stage`` and
``north_stage`` regions of the DEF (x 184.93 to 212.67 um, 24 um deep). The corridor ends take x
175 to 225 um over the same depth, and the band is the full die width over that depth. Stacks are
the M2 to M7 stacks of each net in the DEF, per rail and per 10 um of row. Every stack of both
nets, in these areas and on the whole die, has two cuts on V2, V3, V4 and V6 and a single cut on
V5.

.. list-table::
   :header-rows: 1

   * - Area
     - um2
     - Cells (mA)
     - Macros (mA)
     - A/cm2
     - A/cm2, cells only
     - Macro share
     - VDD stacks
     - VSS stacks
   * - south stage area
     - 666
     - 6.70
     - 0
     - 1,007
     - 1,007
     - 0 %
     - 0.82
     - 1.09
   * - south corridor end
     - 1,200
     - 6.70
     - 3.39
     - 841
     - 559
     - 34 %
     - 0.45
     - 0.61
   * - south band
     - 9,542
     - 8.84
     - 45.19
     - 566
     - 93
     - 84 %
     - 0.35
     - 0.36
   * - north stage area
     - 666
     - 2.88
     - 0
     - 432
     - 432
     - 0 %
     - 0.81
     - 1.07
   * - north corridor end
     - 1,200
     - 2.88
     - 3.39
     - 522
     - 240
     - 54 %
     - 0.45
     - 0.59
   * - north band
     - 9,542
     - 3.85
     - 45.11
     - 513
     - 40
     - 92 %
     - 0.34
     - 0.34
   * - north rows below the stage area (y 239.97 to 248.97)
     - 250
     - 2.54
     - 0
     - 1,016
     - 1,016
     - 0 %
     - 0.89
     - 1.10
   * - south rows above the stage area (y 25.08 to 34.08)
     - 250
     - 1.33
     - 0
     - 531
     - 531
     - 0 %
     - 0.89
     - 1.10
   * - die
     - 108,963
     - 116.36
     - 382.08
     - 457
     - 107
     - 77 %
     - 0.56
     - 0.55

The stage areas draw 4 to 9 times the standard-cell density of the die, and each holds three
quarters of the cell current of its band. At the north end the densest cells are not in the
stage area but in the nine rows just below it, which draw 2.54 mA (1,016 A/cm2, 9.5 times the
die's cell density). The worst VDD pin is there: ``_132242_`` is an inverter on the QN output of
``through_bus.north_stage[11]``.

The rails in the corridor run from x 184.95 to 212.65 um. VSS straps at 190, 200 and 210 um have
a stack on every rail. VDD has full stacks only at 195 and 205 um. On the VDD strap at 185 um,
which lies across the rail ends and the row-end tap cells at x 184.95 um, the grid builder placed
a stack on only 13 of the 44 VDD rails of each stage depth. Its report
(``build/layout/5_pdn_failed_vias.rpt``) lists the rest:

.. code-block:: text

   violation type: Obstructed - core - M2 -> M7
   	srcs: net:VDD
   	bbox = (184.9500, 1.3410) - (185.2720, 1.3590) on Layer -

It holds 214 such VDD stacks at x 184.95 um over the height of the die, 63 of them within the
two stage depths, and the rail of the north pin (y 248.13 um) among them. That rail is therefore
fed from x 195 um, 9.4 um away.

Macro share
-----------

The run adds the requirements' estimates to the macros' own power (4.32 mW for a 64x21, 6.92 mW
for a 256x128, 267.5 mW for the 42 macros), so 38 % of the macro current in these figures is
estimate. The stage areas hold no macro, so the rails and stacks at the traced pins carry cell
current alone. Only the M7 to M9 parts, with V7 and V8, carry macro current. Taking the Liberty power alone
lowers those parts by at most 43 % (the 256x128 estimate share): at most 5.7 mV at the north pin
and 6.0 mV at the south pin. The other parts (46.0 mV north, 15.8 mV south) do not change.

Cause
-----

- At the north end the M2 rail dominates (28.4 mV, 49 %). The pin is 9.4 um from the nearest VDD
  stack because the stack at x 185 um is obstructed, and a 0.018 um M2 rail has 46 ohm per um. At the south end the rail takes 6.9 mV, with a
  stack 4.3 um away.
- The rail stack cuts come next (17.6 mV north, 8.9 mV south, about 30 % of the drop). The stacks
  at the traced pins carry 12 to 25 times the current of a typical stack. The single V5 cut
  (11.8 ohm) takes the largest share, then V2 and V3 (8.6 ohm each with two cuts).
- The M7 to M9 mesh and the distance to the bump add 13.2 mV north and 13.7 mV south. They set
  the typical drop (mostly M8 on VDD and M7 on VSS), but they are under a quarter of the drop at
  the north end and about half at the south end.

For the grid this means that the north end is a matter of the rails and the rail stacks: even a
mesh without resistance would leave 46.0 mV there, against the 17.5 mV of 2.5 %. It needs a stack
on every VDD rail near the corridor edge, shorter rail runs to a stack and more cuts per stack
(V5 first). At the south end the rail and stack parts (15.8 mV) already take most of the 17.5 mV,
so the mesh sheet resistance and the distance from the bump row matter there as well.

Not traced
----------

- Only one path per pin was traced, the path of the largest current. The rest of the current
  reaches the pin in parallel with the same total drop.
- Via resistance uses an equal share of each array's cuts per branch, not the solver's own split.
- The south end on VDD (28.2 mV in the run) and the north end on VSS were not traced, nor were
  the macros' M4 to M7 joins.
- What obstructs the stacks at x 185 um was not checked beyond the tap cells under the strap.
- The bump model is that of the run (ideal sources on the M9 boxes). Package and bump resistance
  are not in it.
