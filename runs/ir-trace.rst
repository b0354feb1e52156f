IR drop trace of the second whole sign-off run
==============================================

The static IR drop of the second whole sign-off run (``runs/signoff-second.rst``: routed layout of
97851b2 after the ECO, ``build/layout/final_eco.def`` and ``build/signoff/full/layout/final.odb``)
fails at the two ends of the through-bus corridor. We traced it back from the worst pins to the
bumps. All figures below are written by ``scripts/ir_trace.py`` from the run's own output in
``build/signoff/full/ir`` (``VDD.current.csv``, ``VSS.current.csv``, the voltage files and the
solver scripts) and from the DEF.

.. code-block:: text

   fail drop/VDD: 8.2939 % (at most 2.5), 58.1 mV at _132242_ (185.517, 248.13)
   fail drop/VSS: 4.0539 % (at most 2.5), 28.4 mV at clkbuf_leaf_1403_core_clk (194.238, 25.38)

Method
------

Every row of a current file is one resistor of the solver's grid model with its current, without
sign. The script starts at the grid node under the pin on M1 and walks to a bump: at each node it
takes the unvisited branch with the largest current, never steps down a layer except from M9 to
M8, and stops on a node inside a source box. A branch drop is its current times its resistance:

- wires: sheet ohms (from the solver script) times length over the width of the DEF shape under
  the branch (0.018 um rails, 0.544 um M7 straps, 2.0 um M8 and M9 straps);
- vias: per-cut ohms over the cuts of the branch. The solver splits one cut array over several
  branches, so each branch gets an equal share of the cuts of the DEF array under it.

The sum of the parts is checked against the pin drop in the voltage file. It comes out 1.0 to
1.2 mV high on every traced pin, which is the error of the equal cut share and of a walk that can
take a small current against its direction. No re-solve was needed.

Traced pins
-----------

Drops in mV. The typical pins sit in the middle band (100, 137), where the drop is close to the
run's average of 6.0 mV. "Rail stack" is the M2 to M7 stack where the trace leaves the rail.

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
south pin 0.23 mA. A typical stack carries 0.02 mA. No traced path ran on M9 near its bump. Each
reached the bump through V8 from an M8 strap that crosses under it, so the spreading part is zero
in this model.

Current density
---------------

Currents are the run's instance powers over 0.7 V. Standard cells are counted at their pin,
macros by the part of their outline inside the area. The stage areas are the ``south_stage`` and
``north_stage`` regions of the DEF (184.93 to 212.67 um, 24 um deep), the corridor ends take x 175
to 225 um over the same depth, and the band is the full die width over that depth. Stacks are the
VDD M2 to M7 stacks of the DEF. VDD rails are counted one per 0.54 um of height.

.. list-table::
   :header-rows: 1

   * - Area
     - um2
     - Cells (mA)
     - Macros (mA)
     - A/cm2
     - A/cm2, cells only
     - Macro share
     - Stacks per rail per 10 um
   * - south stage area
     - 666
     - 6.70
     - 0
     - 1,007
     - 1,007
     - 0 %
     - 0.82
   * - south corridor end
     - 1,200
     - 6.70
     - 3.39
     - 841
     - 559
     - 34 %
     - 0.45
   * - south band
     - 9,542
     - 8.84
     - 45.19
     - 566
     - 93
     - 84 %
     - 0.35
   * - north stage area
     - 666
     - 2.88
     - 0
     - 432
     - 432
     - 0 %
     - 0.81
   * - north corridor end
     - 1,200
     - 2.88
     - 3.39
     - 522
     - 240
     - 54 %
     - 0.45
   * - north band
     - 9,542
     - 3.85
     - 45.11
     - 513
     - 40
     - 92 %
     - 0.34
   * - die
     - 108,963
     - 116.36
     - 382.08
     - 457
     - 107
     - 77 %
     - 0.56

Every stack has two cuts on each level from V2 to V6. The stage areas draw 4 to 9 times the
standard-cell density of the die, and in their bands the stage areas hold 76 % (south) and 75 %
(north) of the cell current. Both stage areas have about 0.8 stacks per rail per 10 um, against
the one stack per rail per 10 um of the strap pitch, because the corridor edge strap is lost to
the macro halo on one side.

Macro share
-----------

The run adds the requirements' estimates to the macros' own power (4.32 mW for a 64x21, 6.92 mW
for a 256x128, 267.5 mW for the 42 macros), so 38 % of the macro current in these figures is
estimate. The stage areas hold no macro, so the rails and stacks at the traced pins carry cell
current alone. Only the M7, M8 and M9 parts carry macro current. Taking the Liberty power alone
lowers those parts by at most 43 % (the 256x128 estimate share): at most 5.6 mV at the north pin
and 5.9 mV at the south pin.

Cause
-----

- At the north end the M2 rail dominates (28.4 mV, 49 %). The pin is 9.4 um from the nearest VDD
  stack because the corridor edge strap (x 185 um) has no stack there, and a 0.018 um rail has
  46 ohm per um.
- The rail stack cuts come next (17.6 mV north, 8.9 mV south, about 30 % of the drop). Two cuts
  per level carry a stage area's current, 10 to 20 times a typical stack's.
- The M7, M8 and M9 mesh and the bump distance add 13.2 mV north and 13.7 mV south. They set the
  typical drop (4 to 6 mV, mostly M8 or M7), but at the corridor ends they are under a quarter of
  the drop.

So the corridor ends need more stacks per rail, more cuts per stack and shorter rail runs to a
stack. A lower mesh sheet resistance or a bump closer to the corridor ends would not bring either
pin within 2.5 % (17.5 mV), since the rail and stack parts alone are 46.0 mV north and 15.8 mV
south.

Not traced
----------

- Only one path per pin was traced, the path of the largest current. The rest of the current
  reaches the pin in parallel with the same total drop.
- Via resistance uses an equal share of each array's cuts per branch, not the solver's own split.
- Stacks were counted for VDD only, and the macros' M4 to M7 joins were not traced.
