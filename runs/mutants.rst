Mutant survivors
================

The mutant check of the second whole sign-off run (signoff-second.rst) caught 26 of 30 mutants
drawn over all modules and 17 of 20 in control logic. Both bars were met, and seven mutants
survived. We went through each of them against the RTL. Two now fail a new testbench run, one
fails the existing runs in the four-state simulator only, and four cannot be seen at a port. The
RTL is unchanged since that run, so the check draws the same mutants again.

Each mutation was also applied by hand to a copy of ``rtl/`` outside the repository and run
through every testbench case, in Verilator with ``+verilator+rand+reset+1`` as the mutant check
runs it, and in the simulator (four-state, with the project's SRAM models).

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 5 28 32 35

   * - No.
     - place
     - mutation
     - verdict
   * - 11
     - ``rtl/round_robin_arbiter.v:16`` in ``tracker.end_arbiter``
     - bit 6 of ``~request + 1'b1`` inverted in ``plain_grant``
     - cannot reach a port, see below
   * - 17
     - ``rtl/clock_gate.v:9`` at ``engine[4]``, slot 1, head byte 20
     - the clock pin of the gate inverted
     - cannot reach a port, see below
   * - 22
     - ``rtl/gap_tracker.v:1846``
     - ``window_port[3].read_here`` stuck at 1
     - cannot reach a port in two-state simulation. Caught by ``ooo_joints`` and ``workload`` in the simulator
   * - 30
     - ``rtl/scan_engine.v:863`` in ``engine[2]``
     - the clear of ``report_ready[report_slot]`` enabled in every cycle
     - cannot reach a port, see below
   * - 95
     - ``rtl/gap_tracker.v:1573``
     - ``cache_ctx`` never written (``state == S_INSERT_WRITE`` stuck at 0 for that register)
     - caught by ``walk_cache``
   * - 100
     - ``rtl/gap_tracker.v:849``
     - ``op_slot_previous`` never written (``take_end`` stuck at 1 for that register)
     - caught by ``short_segments``
   * - 106
     - ``rtl/mbist_ctrl.v:61`` in ``engine[2].bist``
     - ``address`` loses its reset
     - cannot reach a port, see below

Caught by new runs
------------------

Survivor 95 leaves the walk-start cache with its power-up context. The cache then hits for that
context with the node that any context stored last. ``walk_cache`` stores a piece of context 255,
then a piece of context 7, then a second piece of context 255 that lies after the context-7 piece.
With the mutant the walk starts at the context-7 node, links the new piece into the wrong list,
and the close of context 7 reports it:

.. code-block:: text

   BENCH FAIL: unexpected or repeated event 80070000693c8c32 (not inspected, rule 0, context 7, seq 1765575730)

The same sequence runs again at contexts 0 and 9, so the run fails whether the cache's context
powers up as all ones (the mutant check) or as zeros (``+verilator+rand+reset+0``). From a random
power-up value it passes. In the simulator the unwritten context is unknown, and five of the
seven older runs already fail with it.

Survivor 100 stops ``op_slot_previous`` from following the dispatch, so the continue start is
never given. Every in-order segment then waits for its predecessor's end report and start
message. The first part of ``short_segments`` sends one stream of 64-byte in-order segments
alone, which the interface now says is taken at 0.5 bytes per cycle. With the mutant:

.. code-block:: text

   FIGURE run_slot_bytes_per_cycle 0.438
   BENCH FAIL: one stream of short segments: 0.438 bytes per cycle, below the stated 0.490

The floor is 0.49 and not 0.5 to allow for one beat of FIFO fill over the 4,096-cycle window.
The RTL gives 2,048 bytes in 4,096 cycles, exactly 0.500. The same mutant lowers the 64-byte
lanes from 6.99 to 5.97 bytes per cycle, which no stated figure bounds.

Only in four-state simulation
-----------------------------

Survivor 22 enables window macro 3 in every cycle that it is not written, with the address
``queue_left`` from the head of the rescan queue (``gap_tracker.v:1846`` to ``1849``). In two
states the extra reads change nothing: a read leaves the array as it is (``memory_model.v``,
ACCESS), and ``window_rdata[3]`` is taken only in the cycle after ``feed_start`` with
``queue_full_window`` (``gap_tracker.v:1875`` to ``1886``), when the unmutated design reads the
same address. The queue's storage has no reset (``fifo_sync.v``, STORAGE), so while the queue is
empty its head entry is unknown until written. In four states the project's memory model then
makes the whole macro unknown, as the kit's model does, and every tail stored there is lost. The
existing runs show it in the simulator:

.. code-block:: text

   ooo_joints: BENCH FAIL: segment source: stop 1 not reached within 100000 cycles (beat 108, seg_ready 0)
   workload:   BENCH FAIL: rescan_bytes_per_cycle: 0.396 bytes per cycle, below the stated 6.000

``piece_at_end`` and ``walk_cache`` fail on it in the simulator as well. The mutant check
simulates in two states, so it keeps this one as a survivor.

Cannot reach a port
-------------------

Survivor 11 changes ``plain_grant`` only when bit 6 requests and no requester is above the mask
(``round_robin_arbiter.v:14`` to ``18``). Bit 6 of the mask is 0 only after engine 6 was granted
(line 25), and the tracker's ``end_turn`` takes the same grant under the same condition
(``gap_tracker.v:648``, ``666`` and ``667``, since a grant exists exactly when a request does). The
arbiter's request is ``end_arbiter_seen & ~end_turn`` (line 655), so bit 6 cannot request while
the mask clears it. Both registers reset together, with the mask all ones.

Survivor 17 clocks head byte 20 of engine 4, slot 1, on the falling edge of the capture cycle
instead of the next rising edge. The gate's latch then opens in the high phase and takes the same
cycle's enable, and the flop takes the same ``capture_byte`` (``scan_engine.v:310`` to ``319``),
so the register holds the same value half a cycle early. Its only reader is ``win_data``, for
window parts 0 and 1 of a job of that slot (lines 883 and 888). Those parts are written at the
earliest five cycles after the job's last fetch, and ``head_held`` keeps the slot's next job from
starting until part 1 has been taken (lines 344, 348, 768 and 771), so no rising edge samples the
byte in the half cycle where the two designs differ.

Survivor 30 clears ``report_ready[report_slot]`` of engine 2 in every cycle. A last byte sets
``report_ready[match_slot]`` (line 859), and ``match_slot`` is ``~phase`` by construction (line
107). While no report is active, ``report_slot`` is the previous cycle's ``report_choice``
(lines 844, 878 and 879), which with no slot ready is ``~phase`` of that cycle, the current
``phase`` (line 99), so the set and the extra clear never meet. Right after an end report,
``report_slot`` is the slot just reported, whose next last byte waits for that end report
(``report_taken``, lines 347 and 349) and then needs five pipeline stages. When the flag is
cleared early, ``report_active`` has already been set for the same slot in that cycle, and
``slot_reporting`` is read only while no report is active (lines 862 to 866), so the report goes
out as before and the flag is cleared at its end in both designs.

Survivor 106 removes the reset of the BIST address of engine 2. A session start sets it to 0
(``mbist_ctrl.v:72`` to ``78``) before any access, and between sessions it reaches only the
collars, where ``bist_ce`` is 0 (lines 113 and 121) and a read compare needs ``bist_check`` (line 126)
(``sram_256x128.v:45`` to ``56``). With chip enable at 0 neither the project's memory model nor
the kit's reads the address, so the value is not seen in four states either.

None of these four fails any of the ten runs in either simulator. The arguments were not proved
with a tool. The check's own proof gives up on each after about a minute on the whole slice.

Review rows S10 and S13
-----------------------

``short_segments`` sends 14 lanes of 32-byte and then of 64-byte in-order segments in the rate
order, and measures a 5,000-cycle window 1,000 cycles after the fourteenth first beat.

.. list-table::
   :header-rows: 1

   * - segments
     - cycles a segment
     - bytes per cycle
   * - 32 bytes, 14 lanes
     - 8.04
     - 3.974
   * - 64 bytes, 14 lanes
     - 9.16
     - 6.992
   * - 64 bytes, one stream alone
     - 128.0
     - 0.500

The tracker takes a segment about every 8 cycles, against about 15 in row S10, so segments down
to 64 bytes keep the in-order rate. The run fails above 15 cycles a segment. A copy of the RTL
with 7 more cycles in each start request gave 15.06 cycles and failed. On trial copies of the
case, one stream of 128- or 512-byte segments also gave exactly 0.500, 32-byte segments 0.599
(a second slot takes over once the first holds three jobs) and 16-byte segments 0.427. The
interface states the single-stream rate for 64 bytes and more only.

``piece_at_end`` opens context 50 with 100 bytes, waits until they have been scanned, and then
sends a piece at bytes 100 to 199, the in-order segment 200 to 299 and the close 300 to 399.
Context 51 runs a legal piece and filler beside it. The piece is stored unjoined, its matches
come as type 0, the next in-order segment continues from the state at byte 99, the close reports
the piece's left end as type 2, and ``NODES_USED`` returns to 0. Context 51 is not affected. The
interface now gives this outcome under Rule-breaking input. Without the wait the piece arrives
while bytes 0 to 99 are still scanned, is joined, and the run fails on a boundary match that the
outcome does not allow, which is how the check was seen to fail.

Mutant check after the new runs
-------------------------------

``signoff run signoff/dpi_slice.toml --only mutants --out build/signoff/mutants`` at 4351c0b (the
testbench of a6c309e, ten runs) took 340 s. The draw is fixed by the RTL's text, so the same 30
and 20 mutants came back, with the same three proved equivalent.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 340 s
   all:     86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
   95,control,caught,test=walk_cache,"rtl/gap_tracker.v:1573: 'state == S_INSERT_WRITE' stuck at 0 ..."
   100,control,caught,test=short_segments,"rtl/gap_tracker.v:849: tracker.take_end stuck at 1 ..."

.. list-table::
   :header-rows: 1

   * - set
     - whole run (signoff-second.rst)
     - after the new runs
   * - all
     - 26 of 30
     - 26 of 30 (11, 17, 22 and 30 survive)
   * - control
     - 17 of 20
     - 19 of 20 (106 survives)

The bench group, run again with ``make bench``, passes 14 of 14 items in 20 s, within the
40-second budget. All ten runs also pass in the simulator.

Draw on the RTL of f186095
--------------------------

The RTL changes of 1938f42 and f186095 move lines, so the check draws its mutants again. ``signoff
run --only mutants`` at f186095 (1,141 s on four cores) and the eighth whole run both give 26 of 30
(1 more equivalent) and 19 of 20 in control logic (1 more equivalent). The survivors are the same
five mutations as above under new numbers, and the arguments above hold for them unchanged. Their
line numbers are those of the earlier RTL; in ``rtl/scan_engine.v`` each now lies three lines
further down. The check names survivor 29 as "the value after 'if (|slot_reporting) begin' stuck at
1, in the logic of report_ready". Its netlist (``mutated.v`` of the check) forces the enable of the
clear of ``report_ready[report_slot]``, the mutation of survivor 30, and with that change made by
hand in a copy of the RTL all twelve testbench runs pass in Verilator, also with
``+verilator+rand+reset+0``, ``1`` and ``2``.

.. list-table::
   :header-rows: 1

   * - number at f186095
     - number above
     - place now
   * - 3
     - 22
     - ``rtl/gap_tracker.v:1867``, ``window_port[3].read_here`` stuck at 1
   * - 11
     - 11
     - ``rtl/round_robin_arbiter.v:16`` in ``tracker.end_arbiter``
   * - 17
     - 17
     - ``rtl/clock_gate.v:9`` at ``engine[4]``, slot 1, head byte 20
   * - 29
     - 30
     - ``rtl/scan_engine.v:866`` in ``engine[2]``, the clear of ``report_ready[report_slot]`` enabled in every cycle
   * - 105
     - 106
     - ``rtl/mbist_ctrl.v:61`` in ``engine[2].bist``, ``address`` loses its reset

The testbench runs took 52 s in all at f186095, past the 40 s that the check flags, because of the
three runs that 97d446f adds; the mutant check then took 1,141 s alone on four cores.

Not covered
-----------

* The four arguments above rest on reading the RTL. No formal proof was run for them.
* ``walk_cache`` catches survivor 95 only while the cache's context powers up as 0 or 255.
* Survivor 22 is caught only in four-state simulation, which the mutant check does not use.
