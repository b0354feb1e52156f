Idle change on the routed layout
================================

f80af8b closes two gaps in the slice's idle, each at a hand-off where the unit that hands work on
stops counting it one or more cycles before the unit that takes it starts.

* The gap tracker takes an engine's end report into its hold register at once and handles it two or
  three cycles later, while the engine stops counting the job on the edge at which the report is
  taken. The tracker's idle had no term for the hold register, so ``STATUS.quiesced`` read 1 for
  those cycles and then 0 while a rescan job that the report released was queued and scanned.
* ``seg_ready`` falls two cycles after ``CONTROL.quiesce`` is set, and a beat taken in those cycles
  is held by no register until the edge after. An otherwise idle slice read quiesced 1 for a cycle
  and then 0 while that beat was scanned.

The tracker's idle now includes ``hold_valid`` and the dispatcher's includes ``ready_q``, its
``seg_ready`` register. The other hand-offs that quiesce depends on were read for the same gap and
have none (commit message of f80af8b).

Testbench
---------

Both runs read ``STATUS`` back to back over the ring and fail when quiesced reads 1 and then 0 while
quiesce stays 1. With the RTL of f80af8b~1 under the current testbench (design and bench groups of
the sign-off command):

.. code-block:: text

   fail run/test=piece_at_end,walk_cache,quiesce_input: BENCH FAIL: quiesce_input: STATUS.quiesced read 1 and then 0 while CONTROL.quiesce stayed 1 and no command was written (try 16, beat offered 15 core cycles after the CONTROL frame and taken after 16, seg_ready last high after 16, quiesced in successive reads 01000001)
   fail run/test=quiesce_open,quiesce_events,quiesce_report: BENCH FAIL: joint at 2512: STATUS.quiesced read 1 268 cycles after the CONTROL.quiesce command and 0 271 cycles after it, while CONTROL.quiesce stays 1

Each run fails alone when only its own term is taken back (the dispatcher's file of f80af8b~1 fails
``quiesce_input`` only, the tracker's fails ``quiesce_report`` only), and with f80af8b all 12
entries pass (16 of 16 items). ``quiesce_report`` sees the 3-cycle pulse only because it slows
``core_clk`` to 9.3 ns (4.3 ns in its 120 random rounds), and ``quiesce_input`` sweeps the beat over
five offsets at eight clock phases, tuned to ``seg_ready`` falling 16 or 17 cycles after the command
frame. With its check made non-fatal, 10 of its 40 tries saw the pulse on the old RTL.

The change as an ECO
--------------------

As with the quiesce change of c9ce858 (quiesce-change.rst), the layout keeps the placement and
routing of 28dd7d2. ``flow/layout_base.patch`` now restores the 28dd7d2 text of the tracker and the
dispatcher as well as the engine, and synthesis of the patched RTL gives the layout base's netlist
byte for byte as before.

The copies that ``flow/quiesce_change.tcl`` makes of the gates between the event-queue fill counters
and the core controller's five quiesce registers reach those registers only through the AND of every
queue's empty. One counter bit that the copies read now takes the AND of the QN outputs of
``tracker.hold_valid`` and ``dispatcher.ready_q`` in place of its tie, so it reads empty only while
both registers are low. The script takes the bit whose copied readers lie nearest the two registers.

.. code-block:: text

   quiesce change: 52 gates copied with 16 tie cells, 5 controller register inputs moved
   quiesce change: tracker.hold_valid$_SDFFE_PP0P_ and dispatcher.ready_q$_SDFF_PP0_ enter at _019778_, 1 copied inputs, 3.0 um from the registers
   eco: 6 SRAM clocks delayed
   eco: 0 router violations, 0 wiring faults, 0 antenna violations

Net ``_019778_`` is engine 5's ``fill[3]``. On the trial's extraction the worst path through the new
AND cell has +151.8 ps of setup slack at the slow corner (to ``control.table_write_refused``).

Equivalence
-----------

``make equiv-routed`` compares the routed netlist register by register with the synthesized netlist
of the current RTL. Its first run on the trial failed at a clock gate, because synthesis of the
changed RTL numbers 1,286 of its 4,248 clock gates differently from the layout base's netlist and
the checker pairs clock gates by name:

.. code-block:: text

   Found difference for PO: clockgate$_2397:input (index 1)
   Verdict: NOT-EQUIVALENT (exit 1)

``clockgate$_2397`` gates ``tracker.announce_queue.store[0]`` in one netlist and
``tracker.feed_boundary`` in the other. ``scripts/clock_gate_names.py`` now gives the synthesized
netlist's clock gates the names of their twins in the layout base's netlist (the gate that drives the
same register pins) before the job. With it the trial's routed netlist is equivalent (mode strict,
register by register, 32 s), and the routed netlist without the change fails:

.. code-block:: text

   Found difference for PO: control.read_early[1]$_DFF_P_:data (index 0)
   Verdict: NOT-EQUIVALENT (exit 1)

Results
-------

==============================  ============================  ============================
figure                          without the idle change       with it
==============================  ============================  ============================
placed DEF SHA-256              9005e78d...                   9005e78d...
routed DEF SHA-256              8ce5b998...                   688fff9a...
SRAM clocks delayed by the ECO  6                             6
setup WNS, flow's extraction    +0.3 ps                       +0.3 ps
hold WNS, flow's extraction     +9.2 ps                       +9.2 ps
router violations               0                             0
wiring faults, antennas         0, 0                          0, 0
==============================  ============================  ============================

Both columns come from the ECO stage on the routed database that ``make route`` rebuilt on a clean
clone of 1881e0d, the second with ``flow/quiesce_change.tcl`` of ca2845b.
