Supply layers on the routed layout of 97851b2
=============================================

The specification puts signals on M1 to M7 and power on M8 and M9. Between the M2 rails and the M8
straps, supply metal may only be via stacks and their landing pads. The supply layers check
(``scripts/check_power_layers.py``, run by ``make own-power-layers``) reads the special wiring of
the power and ground nets in the DEF and fails on every other shape on M3 to M7. runs/checks.rst
gives its rule and the definition of a pad.

We ran it at fc63826 on the routed layout of the layout scripts at 97851b2 after the ECO
(``build/layout/final_eco.def``), the layout of the whole sign-off run:

.. code-block:: text

   make own-power-layers CHECK_LAYOUT=routed

Result
------

The check fails on 104 M7 straps, 54 of VDD and 50 of VSS. These are the vertical 0.544 um straps of
the current grid (one VSS and one VDD every 10 um), split where the macro rows and the corridor
interrupt them. The rail stacks and the macros' M4 supply bars end on them. Every other supply
shape on M3 to M7 is the metal of a via or a pad that the grid builder added over a via to meet
the minimum area.

.. code-block:: text

   pad limit (um) M3 0.112, M4 0.124, M5 0.132, M6 0.132, M7 0.132
   layer   via metal  largest (um)    pads  offenders  length (um)  area (um2)
   M3          44506         0.106      90          0        0.000       0.000
   M4          56209         0.124      90          0        0.000       0.000
   M5          67912         0.102   33866          0        0.000       0.000
   M6          67912         0.132   33956          0        0.000       0.000
   M7          36166         1.982       0        104    22511.793   12246.415
     line 1173354: VDD M7 STRIPE 0.544 x 23.752 um from (337.792, 84.000) to (338.336, 107.752), 1 rectangle, longer than the pad limit of 0.132 um
     line 1173358: VDD M7 STRIPE 0.544 x 85.374 um from (358.528, 187.623) to (359.072, 272.997), 1 rectangle, longer than the pad limit of 0.132 um
   check_power_layers: FAIL, 104 supply shapes on M3 to M7 are neither via stacks nor pads

.. list-table::
   :header-rows: 1

   * - layer
     - offending shapes
     - length (um)
     - area (um2)
     - pads accepted
   * - M3
     - 0
     - 0
     - 0
     - 90
   * - M4
     - 0
     - 0
     - 0
     - 90
   * - M5
     - 0
     - 0
     - 0
     - 33,866
   * - M6
     - 0
     - 0
     - 0
     - 33,956
   * - M7
     - 104
     - 22,511.8
     - 12,246.4
     - 0

The grid is being redesigned so that the rail stacks reach the M8 straps without M7 straps. The
check will be run again on that layout. ``power_layers`` stays in ``signoff/pending`` until then.

Bad input and a pass
--------------------

``make own-power-layers-bad CHECK_LAYOUT=routed`` adds one VDD strap on M7, 58.65 um long and over
no via, after the first wire of the first supply net. The check failed and listed that strap
first, with 105 offenders in all:

.. code-block:: text

   line 1144240: VDD M7 STRIPE 0.544 x 58.650 um from (12.016, 1.350) to (12.560, 60.000), 1 rectangle, longer than the pad limit of 0.132 um

To see that the pads and via stacks of the current grid pass, the check was also run by hand on a
copy of the VIAS and SPECIALNETS sections of the same DEF with the 104 M7 strap wires deleted. It
passed with 68,002 pads and no offender. On that copy, a 0.100 x 0.054 um M6 rectangle away from
any via failed as "over no V5 or V6 cut of VDD", and a 0.3 um M5 wire drawn as three abutting
0.1 um segments failed as one group longer than the limit.

Not checked
-----------

* The SRAMs' M4 supply bars are pins in the macro LEFs, not special wiring, and are not read.
* The block's supply pins (PINS section, on M9 here) and any regular wiring of the supply nets in
  the NETS section are not read.
* Via metal is accepted at any size as long as the via has a cut. The largest on M7 is the
  0.544 x 1.982 um bottom plate of the V7 arrays under the M8 straps.
* The check does not judge whether the stacks connect. The sign-off command's grid check does.
