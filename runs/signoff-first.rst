First whole sign-off run
========================

``signoff run signoff/dpi_slice.toml -j 5`` ran on the routed layout of the layout scripts at
6612893 (after the ECO, 140,803 cells without fillers, GDS merged), with the configuration of
e845fbd. It did not finish within the session. Its static timing runs one session a mode and
corner, one after another on one thread, and each took about 35 minutes at this size (func at TT
from 15:47 to 16:25). Its DRC ran the deck on 224 windows drawn from the die's 1,120.

Verdicts it gave
----------------

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    6 of 6 items passed
   PASS  bench        11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   FAIL  placement    4 of 5 items passed
           fail pending/*: nothing fails under the pending row dpi_slice:placement: remove the row
   PASS  rtl          6 of 6 items passed
   OPEN  gatesim      12 of 14 items passed
           fail synth/test=mbist_faults,stuck_seed=1191: ... MBIST_RESULT[0] ... is 80000055
           fail final/test=mbist_faults,stuck_seed=1191: ... MBIST_RESULT[0] ... is 80000055
   PASS  mutants      2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    9 of 9 items passed
   OPEN  drc          3 of 4 items passed
           fail rule/V0.M1.AUX.3: 3 of 'V0 must exactly be the same width as M1 along the
             direction perpendicular to the M1 length' at (164.89, 142.15), (358.64, 147.56),
             (359.39, 132.44); stock blocks have none
           note: the deck ran on 224 of the die's 1120 windows; --seed draws others
           note: 203657 markers lie in 19 rules that stock blocks break too, and are not judged

* The placement row of ``signoff/pending`` had gone stale and is removed.
* The gate-level failure was the SRAM model's, not the netlist's. The sign-off flattens the netlist
  with a ``u_`` prefix on the first name below the top, so the model's per-instance fault moved
  away from where the testbench expects it. The model drops that prefix since 666d299, and the run
  passes on the synthesized netlist in the sign-off's own gate-level build.
* LVS traced the GDS's metal and vias to the cells' pins, since the kit has no LVS deck, and took
  the macros as their LEF pins.
* DRC fails one rule that stock blocks do not break, V0.M1.AUX.3, with three markers. The
  detailed route may use M1 as its bottom layer, where the stock flow starts at M2, which is the
  likely source, and was not tried in this session. The 203,657 markers of the 19 rules that stock
  blocks break too (V5.M6.AUX.2, V7.M8.AUX.2, M4.S.5, LIG.S.4-5 and others) are not judged.

Timing reports it had written
-----------------------------

Worst slack from ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``:

=======  =======  ===========  ===========  ==================================================
Mode     Corner   Setup (ps)   Hold (ps)    Worst end
=======  =======  ===========  ===========  ==================================================
func     slow     +5.3         +20.8        setup: evt_ready to merge.sent_count[18]
func     fast     +142.7       +8.7         hold: feed_column[3].table_slice.data_out[78]/D
shift    slow     +3,526       -111.7       hold: ring_rst_n to ring_reset.first (removal)
func     typical  +100.5       +12.8        setup: core_rst_n to evt_valid
bist     typical  -162.6       +12.8        setup: BIST write data into the transition banks
=======  =======  ===========  ===========  ==================================================

In ``shift`` the reset pins are timed against core_clk with a minimum input delay of 0, and their
removal at the synchronizers misses by 111.7 ps (ring_rst_n) and 49.2 ps (core_rst_n to
seg_reset). func and bist exempt the reset pins from hold, but shift does not.

The typical corner is the sign-off's power corner. Even there, bist misses setup by 162.6 ps on the
BIST write data, which each engine's controller sends from one flop to about 530 macro data pins.
So func meets setup and hold at both corners on the sign-off's own extraction of this layout. The
slow-corner report of bist and the fast-corner reports of bist and shift had not been written. The
flow's own timing (``make mode-timing``) gives the figures of the final layout in the README.

Not run or not reached
----------------------

Timing at the slow corner in bist, the fast corner in bist and shift,
electrical checks, power, IR drop, the clock checks and the record row. The verdict line was not
reached, so ``runs/signoff.csv`` has no row.
