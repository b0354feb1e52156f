Routed runs for bist and shift
==============================

The layout of 5fde5ee met ``func`` within 20 ps but missed setup in ``bist`` by 521 ps and hold in
``shift`` by 66 ps at the slow corner (``make mode-timing``, route-second.rst). Its sign-off DRC
had also found three markers of V0.M1.AUX.3. These runs took the flow from there to a layout that
meets every mode on the flow's own extraction. Each ran from a clean build folder with 8
threads, and took 8 to 12 minutes from synthesis to the GDS.

First run: a data flop for each macro, shift hold and routing from M2
---------------------------------------------------------------------

Each engine's BIST controller sent its write data from one flop to about 530 macro data pins, through
a chain of buffers that ``func`` repair never timed. The controller now keeps one copy of the data
bit for each macro (08d1323), with the same March C- sequence and cycle count. A new stage after the
clock tree repairs hold under the ``shift`` constraints alone (``flow/test_hold.tcl``), and the
detailed route starts at M2.

.. code-block:: text

   mode_timing: bist slow setup -367.3 ps at engine[3].scanner.transition_bank[3].memory.mismatch/D
   mode_timing: shift slow hold -45.8 ps at seg_reset.first/RESETN

With the write data fixed, the read compare came to the top. Synthesis and layout timed only
``func``, where ``mbist_mode`` holds the collars on the functional side, so the 128-bit compare
behind each bank was built as an untimed chain of OR gates and placed far from its flop. In
``shift``, the new stage had put delay on ``core_rst_n`` ahead of the synchronizers, but the
``func`` repair of the later stages rebuffered that net for its own setup paths and took the delay
off again.

Second run: func and bist as one mode
-------------------------------------

Synthesis and every layout stage from placement on now read ``constraints/merged.sdc``, which
leaves ``mbist_mode`` free, so both sides of each collar mux and the compares are sized and placed
for the period (52dc205). The pin itself is held by case analysis in both sign-off modes and is a
false path here. The buffers of the shift hold stage were kept from later repair.

The BIST paths closed, but the kept buffers sat on the ``core_rst_n`` trunk, and the reset's
assertion path through ``evt_reset.second`` to ``evt_valid``, bounded to one period in ``func``,
missed by 103.6 ps.

Third run: no removal check at the bypassed synchronizers
---------------------------------------------------------

In test mode each domain reset is the OR of its pin and the last synchronizer stage. A low pin
clears both stages at once, and while the pin is high the OR is high whatever the stages hold, so
their release from the pin cannot reach the domain. ``shift.sdc`` takes the removal check off the
synchronizer reset pins (ea9ddd7), and the shift hold stage keeps nothing. The stage still repairs
the scan links between the domains, which ``shift`` times on one clock (491 hold buffers). The scan
outputs leave their chains through an AND with ``scan_en`` (e7991f3), so they stay low in ``func``.

The ECO stage then puts a buffer back at each port that setup repair had left on a logic gate or a
flop (28 ports, 676ed5f), so that every switching port has one.

Fourth run: the pins handed off at freeze
-----------------------------------------

The hand-off views written from the third run's layout showed 380 of the west and east pins in new
places. The pin placer had placed them again from the changed netlist, while the neighbours hold the
pin order of the freeze. The pin stage now places those pins from ``views/dpi_slice.pins``
(2170cfb), and the views written from the fourth run's layout equal the committed ones. Timing moved
by a few picoseconds (placed -11.7 ps, routed +1.2 ps on the merged constraints), and the ECO
buffered 29 ports.

Fifth change: slew on the scan enable tree
------------------------------------------

The whole sign-off run started on the fourth run's layout reported 22 pins of the ``scan_en``
buffer tree at up to 345 ps against the 320 ps slew limit at the slow corner, behind inverters of
size 1 that timing repair had left driving ten loads or more. Every mode holds ``scan_en`` and
``test_mode`` constant, so the flow never computed a slew on their nets, while the tester does
switch them. The ECO now lifts those two constants for its design repair, with 10% of each slew
limit in hand, and sets them again before timing repair (97851b2). It resized 11 drivers and added
2 buffers, and left setup at +1.7 ps and hold at +9.4 ps on the merged constraints. The run was
stopped and started again on this layout.

Results
-------

All four runs routed with no global-route overflow, no router violation and no wiring fault.
Timing is the flow's own extraction after the ECO (``make mode-timing``), worst setup and hold.

.. list-table::
   :header-rows: 1

   * - Layout scripts
     - func, slow (setup / hold, ps)
     - bist, slow setup (ps)
     - shift, slow hold (ps)
     - fast corner, worst (setup / hold, ps)
     - Synthesized cells
   * - 5fde5ee
     - -19.9 / +22.5
     - -521.0
     - -65.8
     - +35.2 / -50.6
     - 111,426
   * - d9e71c4
     - -23.7 / +27.3
     - -367.3
     - -45.8
     - +53.1 / -29.0
     - 114,894
   * - 2691ff0
     - -103.6 / +23.4
     - -103.6
     - +23.4
     - +94.0 / +9.1
     - 114,622
   * - ea9ddd7 and 676ed5f
     - +8.0 / +25.1
     - +8.0
     - +25.1
     - +161.2 / +9.5
     - 114,622
   * - 2170cfb (pins of the freeze)
     - +8.5 / +25.7
     - +8.5
     - +25.7
     - +152.5 / +8.8
     - 114,622
   * - 97851b2 (slew repair of the test pins)
     - +8.9 / +25.7
     - +9.1
     - +25.7
     - +151.7 / +8.8
     - 114,622

Setup in ``shift`` is met by more than 3.2 ns in every run. The last layout's worst setup ends are
``tracker.list_heads`` ``ce_in`` in ``func`` and ``merge.sent_count[30]`` in ``bist``, and its worst
hold at the fast corner is a scan link in ``shift`` (+8.8 ps). Its pin order and LEF abstract equal
the committed views.

Not checked in these runs
-------------------------

Sign-off timing of these layouts comes from the whole run (signoff-second.rst). The RTL change adds
34 flops, and the cell count moves from 111,426 to 114,622 with the bist paths timed in synthesis.
The outline stays as frozen, and placement ends at 68% utilization (67.7% before).
