In-order rate
=============

The in-order goal reads the workload's ``FIGURE inorder_bytes_per_cycle``, which stood at 6.985 against 7.0. We counted where the bytes of that window go, on the RTL and on a cycle model of ideal engines, and changed the depth of the engines' event queues after RTL freeze, with the failing goal as the reason.

Event queue depth
-----------------

Every byte that an engine fetches reserves an event queue entry, and returns it once the byte is known not to match. About five bytes are in flight between fetch and match, so of the 8 entries only three were left for queued events. At one event per 33 bytes on average, an engine whose events meet a busy merge fills its queue within a few events and skips turns until the merge serves it. In the in-order window of the workload the engines lost 35 of 140,000 turns in this way.

We sized the queue from the workload's bursts. With a queue too deep to fill (32 entries), no turn is lost, and the peak reservation in the in-order window is, by engine:

.. list-table::
   :header-rows: 1

   * - engine
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - peak entries reserved (bytes in flight and queued events)
     - 13
     - 8
     - 7
     - 9
     - 8
     - 11
     - 10

``EVENT_DEPTH`` is now a parameter of ``scan_engine``, set to 15. That is the measured peak of 13 with two entries in hand, and the deepest queue whose reservation count still fits the four bits that it had. The queue grows by 7 entries of 47 bits in each of the seven engines, 2,303 flops, and synthesis has not been run on it.

The testbench cannot see engine turns, because the sign-off bench must not reach inside the design and also runs on netlists. ``make rate-bench`` therefore builds the testbench with a probe (``tb/rate_probe.sv``) bound into it, runs the workload and prints the turn and byte counts of both windows. It fails when a turn is lost to a full event queue in the in-order window. ``make rate-bench-bad`` runs it with the old depth of 8 and passes only if that run fails on lost turns.

.. list-table::
   :header-rows: 1

   * - event queue entries
     - 8
     - 10
     - 12
     - 14
     - 15
     - 16
     - 32
   * - turns lost to it, in-order window
     - 35
     - 7
     - 2
     - 0
     - 0
     - 0
     - 0
   * - turns lost to it, rescan window
     - 682
     - 374
     - 195
     - 238
     - 285
     - 123
     - 0
   * - ``FIGURE inorder_bytes_per_cycle``
     - 6.985
     - 6.990
     - 6.991
     - 6.991
     - 6.991
     - 6.991
     - 6.991
   * - ``FIGURE rescan_bytes_per_cycle``
     - 6.090
     - 6.106
     - 6.030
     - 6.102
     - 6.066
     - 6.102
     - 5.992

The depths other than 8 and 15 were scratch copies of the RTL, run with the same probe. With 15 entries, ``make rate-bench`` at 380650e prints::

   RATE inorder turns: 140000, used 140000, rescan 0, starved 0, job change 0, event queue 0, rule length 0
   RATE inorder event reservation peaks by engine: 13 8 7 9 8 11 10
   RATE inorder bytes per cycle: input 6.9915, corrected 7.0000
   FIGURE inorder_bytes_per_cycle 6.991

and ``make rate-bench-bad`` prints::

   RATE inorder turns: 140000, used 139965, rescan 0, starved 0, job change 0, event queue 35, rule length 0
   BENCH FAIL: 35 turns lost to a full event queue in the in-order window

Checks at 380650e: ``make rtl-lint`` is clean, ``make bench`` passes the design and bench groups (figures 6.991, 6.066 and 2,567 cycles), and the unit benches of the engine and of the slice (``tests/unit/scan_engine/run.sh``, ``tests/unit/top/run.sh``) pass. The engine's unit bench now checks that its held queue fills to ``EVENT_DEPTH``.

Open after this change:

* The check covers the in-order window only. In the rescan window the boundary jobs send one event per 19 bytes in bursts, and the engines still lose 285 turns to the event queue. A queue of 32 entries loses none there, and one of 29 still loses one. The rescan goal is met without it, so we did not grow the queue that far.
* The rescan figure moves by up to 0.11 bytes per cycle between these depths (5.992 to 6.106), although its traffic is the same. Its margin against 6.0 is of the same size, so the figure is less certain than its three decimals suggest.
* Synthesis, layout and the whole sign-off run have not been repeated with the deeper queue.
