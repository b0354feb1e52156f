Boxwood-DPI slice specification
===============================

The slice ``dpi_slice`` scans reassembled TCP payload against one rule set, compiled into a DFA of up to 512 states over 16 byte classes. Seven scan engines (``ENGINES`` = 7) each take one byte per cycle at 1.41 GHz by alternating two segments. A segment that arrives out of order is scanned on its own from the start state, its first and last 32 bytes are kept, and each boundary that it shares with a neighbor is scanned again once both sides have been seen. The slice is one flat ASAP7 block with 42 SRAM macros, full scan and at-speed memory BIST.

What is seen at the ports and registers, with every number that the testbench checks, is in the interface specification. This note covers how the slice meets it, the sizes and margins behind it, and the floorplan and clocking.

Data flow
---------

Data flows west to east through the middle band of the floorplan.

* ``seg_dispatcher`` registers the segment input, checks the stream rules, gives each segment a slot and asks the gap tracker for its start while the beats already move. It drives a pipelined feed bus (128 data bits, slot, byte count, flags and, on a job's first beat, its context, sequence number and rescan fields) to every engine. The engines stand in four columns (E0 and E4, E1 and E5, E2, E3 and E6, west to east), and the feed and table buses get one register slice per column. Each engine keeps the beats of its own two slots.
* ``scan_engine`` has two slots, A and B, each with a beat FIFO of ``SLOT_BEATS`` = 6 beats and a queue of two start messages. It alternates the slots every cycle, so each slot scans one byte every two cycles. It captures each job's first and last 32 bytes and writes them to the edge windows when the job ends, then reports the job's end state.
* ``gap_tracker`` holds the list heads (one 256x32 macro), the nodes (two 256x64 macros read as one 128-bit word), the edge windows (four 256x128 macros), the node free list, the 32-entry rescan queue and the rescan feeder. It serves one request at a time (a segment's start, an end report or the sweep), and the start bus leaves it in a west and an east chain of register slices.
* ``event_merge`` takes the engines' event FIFOs round robin, adds the tracker's and dispatcher's own events, and drives ``evt_*`` from a register slice.
* ``reg_ring`` is the ring node on ``ring_clk``. ``core_ctrl`` executes its commands on ``core_clk``, holds the core registers, broadcasts table writes to every engine and starts BIST and the list-head sweep.
* ``mbist_ctrl`` runs one March C- controller for each engine and one for the gap tracker. The collar in each SRAM wrapper holds the BIST mux on address, data, write enable and chip enable, and the read comparator.
* ``pbuf_pipe`` is the through bus, two register stages on ``core_clk`` with no reset and no enable.
* Every macro, clock gate and synchronizer sits behind a wrapper: ``sram_256x128``, ``sram_256x64``, ``sram_256x32``, ``sram_64x21``, ``clock_gate``, ``sync_2ff``, ``reset_sync`` and ``clock_mux``.

Slots
-----

Slot s is slot A (s = 2e) or B (s = 2e + 1) of engine e. A slot is free when no segment is open in it, fewer than three of its jobs have not yet reported their end, and it has a beat credit. Its FIFO can therefore hold the end of one segment and the start of the next.

* A rescan job goes ahead of any new segment. It takes a slot with no segment open and credit for its four beats, an empty slot (one with no job) first, and so sits between two segments of that slot's stream.
* A new segment takes its context's previous slot whenever that slot has no segment open, no rescan job being fed and fewer than three jobs, and then waits there for a beat credit. This keeps a stream in one slot, where the continue start applies. Only when that slot is held does the segment take an empty slot, and otherwise the lowest-numbered free slot. No segment is refused a slot because of its context.
* A segment waits at the dispatcher only when no slot is free or when rescan queue admission fails (see Sizes and margins).

Three jobs a slot (``SLOT_JOBS`` = 3) let a rescan job sit between two segments of the same lane, so the lane's next segment does not find its slot full and hold up the input. The start queue stays at two, because the tracker sends a slot's start message only while at most one earlier start of that slot has no end report.

Jobs are named by slot and a number that counts per slot. The jobs of one slot end in the order they were given, so an end report names its job by its slot alone.

The dispatcher counts credits per slot and sends a beat only into a FIFO with room. The engine returns a beat credit when a beat leaves the FIFO and a job credit when a job's end report has been taken.

State loop
----------

Each slot's state register closes a two-cycle loop through the transition macros:

#. The state register drives the row address (state[8:1]) through the BIST mux to all four banks. Only bank {state[0], class[3]} is enabled. The class of the byte comes from the class map, read one cycle ahead.
#. The macro returns a 128-bit row. The registered entry select (class[2:0]) and bank select pick the 16-bit entry, whose next state is captured into the state register.

The other slot uses the macros in the cycle between, so the macros are busy every cycle while both slots have bytes. The alternation is fixed. A slot that has nothing to scan gives up its turn, and the other slot does not take it, because the two-cycle loop is only legal on alternate cycles.

The class map's single port is read for every byte. A boundary-job match also needs the rule's length from the class map, which costs the slot one turn.

Start states
------------

The gap tracker sends every job its start state by message on the start bus, in the slot's job order and at most one message every second cycle. A slot does not scan a job's first byte before its start message has arrived. The start is one of these:

* state 0, for an open segment, a piece, a boundary job with a full window, and every segment of a degraded context
* the context's in-order state read from its list head, for an in-order or close segment whose predecessor has ended
* the end state of the predecessor, for an in-order or close segment that is sent while the previous in-order segment of its context is still being scanned. The tracker holds the start message until that end report arrives, in whichever slot the predecessor runs. When the predecessor's end reaches a stored piece that is itself still being scanned, the wait passes on to that piece's end, and so on along adjacent pieces.
* continue (``start_continue`` set, ``start_state`` ignored), for an in-order or close segment whose slot's previous job is the context's in-order predecessor, when that predecessor has not yet ended and the context stores no piece, so no gap can close at the joint. The slot keeps the state its previous job left and starts the job on the turn after that job's last byte.
* the left side's end state, for a head-only boundary job

An open segment is announced only once every earlier job of its context has ended, and later announcements wait behind it. The old stream is then released as at a close.

The continue start exists for throughput. The in-order target equals the engines' peak rate, so a slot must never lose a turn between two jobs in the rate-target order. For the same reason an in-order job's tail is written to the windows from a copy after the slot has moved on to its next job. A piece's head writes still hold its slot until they are accepted, which costs each piece a few turns. Each slot keeps its own end-report fields, and the window registers and the tail copy are shared by the engine's two slots. A job's last byte therefore waits only for its own slot's previous end report and, if the job writes windows, for the shared window registers.

Between segments, a context's in-order state lives only in its list head. A slot holds it live while it scans an in-order segment of that context and writes it back through the end report. Every list-head write is made by the tracker, in segment order for each context.

Boundaries and rescans
----------------------

A boundary is the left end of a piece, or the joint between two adjacent pieces. The end of a stream is never a boundary. A boundary closes when the bytes on both of its sides have been scanned, and the rescan queue then takes a job that names the boundary's sequence number and the window rows that hold its left tail and right head.

* A full job scans the 64-byte joined window (four beats) from state 0 with the boundary at byte 32. It is used when the boundary closes at the end report of its left side and that side's last 32 bytes are in a window: a piece's own tail, or the tail of an in-order job of at least 31 bytes that was given a reserved node.
* A head-only job scans the right head alone (two beats) from the left side's end state, with the boundary at byte 0. It is used in every other case: the left side ended before the piece arrived (its end state is then kept in the piece's node), or the left side is an in-order job under 31 bytes or without a reserved node. A left job under 31 bytes must never use the full window, however it started, because the window's tail then holds bytes of an older stream or of nothing, and a 24-byte pattern over 2 such bytes, 20 real ones and 2 bytes of the piece would be reported.
* Both jobs give the same events, since patterns are at most 32 bytes long.
* The engine keeps a boundary-job match only when it ends at or right of the boundary and its start (the last byte's sequence number less the rule length minus one, from class-map bits 20:16) lies left of it. A job covers at most 64 bytes, so the engine keeps only the low 8 bits of the boundary and compares them with wrapping arithmetic.

When an in-order run reaches a pending piece, the gap closes. The in-order state becomes the end state of the last piece that is now contiguous with the in-order data, and that piece's right end is covered by continuation.

An in-order or close job of at least 31 bytes in a context that stores pieces when the job is announced takes one of the 14 reserved nodes with its start message, when one is free, and writes its tail there. No other in-order job can end at a boundary, because a piece never starts at the end of the in-order data sent so far. The node is given back at the job's end unless a full job uses it, and then when the feeder has read that job's windows. A job that finds no reserved node free is not delayed, and its boundary, if one closes, is scanned head-only.

A piece that starts exactly at the end of in-order data that has already been scanned is not joined, because the list head has no room for the in-order end's sequence number. The source never sends one, since such a segment is in order (see the interface specification, section Stream rules).

Nodes are held and freed as follows:

* A piece's node leaves its context's list when the in-order data passes the piece (the gap has closed through it), or when its context is released (close, open of a new stream, degraded entry) or swept.
* Nodes that have left their lists, and reserved nodes used by a full job, are given back in batches. A batch closes when the one before it is back, and it goes back once every job that was queued when it closed has read its windows. No job can therefore read a window row that another piece has taken.
* The middle piece of a run of adjacent stored pieces stays held until the in-order data passes it, so long runs of adjacent pieces can exhaust the pool earlier than the number of open boundaries suggests.
* A close releases its context once the close segment and every earlier segment of the context that was dispatched have reported their end, and every boundary job that can still be created has been queued. Open boundaries are then reported as not inspected, unheld nodes are freed and held ones are freed by their jobs. Releasing on the close segment's own end loses the end report of a piece still in a slot.

The tracker serves one request at a time over its single-port macros. Every list-head and node read of a request is followed by its writes before the next request reads, so a request always sees the writes of the one before. The pipeline model shows that overlapping two requests of one context without a forward from the write stage loses an update. We chose the stall over the forward. An end report is taken into a holding register at once, with a copy of its job record, so ``end_ready`` depends only on the arbiter. Start requests and end reports alternate when both wait. A start request takes about 5 cycles, an end report 8 to 10, and each stored piece walked to find a piece's place about 2 more.

Every pair of adjacent bytes of a stream is scanned in one run, covered by exactly one boundary job, or reported once as not inspected. The message model (``make model``) checks this rule with ownership of nodes and slots, order and freedom from deadlock, and the pipeline model checks that every list-head read sees the latest update. Their sizes and what they leave out are in the notes of the protocol models.

Events
------

Each engine has an event FIFO of 15 entries, which every fetched byte reserves until it is known not to match (see Throughput). A match in an ordinary job becomes a match event (type 0). A match in a boundary job that crosses the boundary becomes a boundary match (type 1), and the others are dropped in the engine, so boundary and rule length never enter the event FIFO. The tracker sends not-inspected events (type 2), and the dispatcher and tracker send error events (type 3). When an engine's FIFO is nearly full, the engine skips turns, its slots fill, and ``seg_ready`` falls. ``event_merge`` counts events and error events for ``EVENTS_SENT`` and ``ERRORS_SENT``.

Limits
------

* At most 14 segments are open. A first beat beyond that is dropped with the rest of its segment and an error event, so a faulty source cannot hang the input by holding every slot.
* 242 general nodes take pieces and 14 reserved nodes take the tails of in-order jobs. A piece that finds no general node puts its context in degraded mode. ``NODES_USED`` counts the general nodes only.
* The rescan queue holds 32 jobs and admits new segments so that it never overflows.
* Event backpressure stops the engines and then the input. No event is dropped.

Rule-breaking input and the outcome of each case are given in the interface specification, section Rule-breaking input.

Degraded mode
-------------

A context without an open stream is degraded. This covers power-up, the time after a close or a list-head sweep, and a piece that found no free node. Every segment of a degraded context, except an open segment, starts from state 0 in a free slot, takes no node and reports its left end as not inspected. Each joint is reported once. At entry the tracker reports every joint whose right side has already arrived and which is neither covered nor queued, and each later segment reports its own left joint as it is dispatched. An in-order segment whose start is held for a predecessor's end state starts from state 0 and reports its left end. One that continues in its predecessor's slot goes on. The context leaves degraded mode with its next open segment.

Resets of each domain alone
---------------------------

Each domain has a ``reset_sync`` that asserts asynchronously and releases on its own clock, and ``test_mode`` bypasses it. Two more on ``core_rst_n`` each drive one gate, on ``seg_ready`` at the west edge and on ``evt_valid`` at the east edge, and each is placed at its port. The reset must reach those gates within 354 ps (709 ps less the 355 ps output budget), which neither the core reset tree nor one shared synchronizer 400 um from one of the two ports can do. The reset synchronizers stay out of the scan chains. Every other register has a synchronous reset or none, because the ASAP7 scan flop has no reset pin.

Core reset alone:

* ``seg_ready`` and ``evt_valid`` are gated after their registers by their own synchronizers, so they fall on the reset itself and no transfer completes on the edge at which it is asserted.
* Every core register, FIFO and job is reset. The macros are not, so the tables survive, but the list heads and nodes are not trusted.
* After the release, the tracker writes all 256 list heads and rebuilds the free list (the sweep) while ``seg_ready`` stays low, and every context is degraded. Boundaries pending at the reset are lost without a report, like the bytes and events in flight.
* ``tables_valid`` is 0, so the input stays closed until load complete is written.
* The ring keeps answering and shows the core in reset and then initializing. A command waits until the core is out of reset.

Ring reset alone:

* The ring node, its registers and the ring side of the command handshake are reset. The held command fields have no reset, so a request that the core has already seen keeps its data.
* The ring side raises a new request only after the core's acknowledge is low, because a ring reset can end a command whose acknowledge has not yet fallen.
* The core keeps scanning with the tables it holds. ``CONTROL`` and ``tables_valid`` are on ``core_clk`` and do not change.

Mode changes
------------

The slice is quiesced when its input is closed by ``CONTROL.quiesce`` or by ``tables_valid`` at 0, no unscanned byte is held anywhere, no job is queued or running and no sweep runs. The input counts as closed once ``seg_ready`` is low, two cycles after the command, and each unit counts a beat, job or end report from the edge at which it takes it, so quiesced never reads 1 while work passes from one unit to the next. Segments may still be open, because their remaining beats cannot arrive while ``seg_ready`` is low. Stored pieces may remain, and so may events that wait for ``evt_ready``. A rescan job runs only in a slot with no segment open, so when the input is closed, no beat waits in the dispatcher and all 14 slots hold an open segment, no waiting job can run. The tracker then reports the boundary of each such job as not inspected and drops it, which returns its place, so the slice quiesces with 14 segments open and a table load or BIST session can follow. The boundary is not scanned after the input reopens.

Table loads:

* A table write is refused unless the slice is quiesced, ``mbist_mode`` is 0 and no BIST session runs. It is written into every engine at once by the table-write broadcast.
* ``tables_valid`` is a ``core_clk`` flag that gates ``seg_ready``. Core reset, the start of a BIST session and the first accepted table write clear it, and load complete sets it. A ring reset leaves it unchanged, so a ring reset in the middle of a load keeps the input closed until the load is repeated, and traffic is never scanned with half-written tables.
* Load complete starts a sweep. The tracker walks the 256 nodes alongside the list heads, reports the open left boundary of every held node as not inspected and then frees every node. Every context is degraded afterwards, because saved states are numbered for the old DFA.
* A segment that was open across the load continues from state 0, whatever its kind, and its first byte after the load is reported as not inspected. Its context stays degraded after it ends, until its next open segment.

Entering and leaving ``bist``:

* Software quiesces the slice and raises ``mbist_mode``. Every SRAM then takes the BIST side of its mux and ``seg_ready`` is low.
* ``CONTROL.mbist_start`` starts all controllers together and clears ``tables_valid``. The controllers run March C- at ``core_clk`` and report done, pass and the first failing address per macro.
* BIST overwrites every macro, so leaving ``bist`` needs the sweep and a table load. The sweep starts once ``mbist_mode`` is low, because the list heads only take it on the functional side of their collar.
* In ``func`` the same mux stays in every macro path, with no timing exception on the functional memory paths.

Sizes and margins
-----------------

Slot buffering
~~~~~~~~~~~~~~

In the rate-target order each slot takes 16 bytes every 32 cycles. The feed bus, the engine FIFO and the credit return make a round trip of about 12 cycles, well inside 32, so two beats keep a slot busy in steady state (one being scanned and one waiting).

A boundary job holds a slot for 64 bytes, which is 128 cycles. The segment queued behind it in the same slot keeps receiving beats at one every 32 cycles, so four more beats arrive during the pause. A slot therefore needs 2 + 4 = 6 beats to absorb a rescan without stopping the input.

We considered two beats a slot with a shared overflow of about 16 beats. That saves about 14 x 4 x 140 - 16 x 140, or about 5,600 flops, but the overflow needs its own path into 14 slots across the band and per-slot order tracking. We chose six beats a slot (``SLOT_BEATS`` = 6). The cell estimate counts it.

Rescan queue admission
~~~~~~~~~~~~~~~~~~~~~~

A segment can close at most two boundaries when it ends. A piece closes its left end and the joint to a stored piece on its right, and an open, in-order or close segment closes at most the left end of the piece it reaches. Every dispatched segment job holds one queue place from its dispatch to its end report. The dispatcher admits a first beat only while the places held, the queued jobs and the job in the feeder together stay below 28, which keeps 4 places spare. A job's first boundary job uses its own place. Each further one at the same end report (a piece that ends between a ready left side and an already scanned right neighbour, or a boundary that the in-order data passes on a walk) takes a spare place when there is one. A place is spare when it lies above both the 28 that admission can fill and the places held, queued and in the feeder, so one end report takes at most 4. The dispatcher registers that count for the tracker. It lags by up to two cycles, which is safe because admission never lifts the count above 28 and the places one end report took reach the tracker before the next end report can push a second job.

An ending job therefore never waits on the queue. Without that, a full queue would stop end reports, so no slot would free and no job would leave the queue. When no spare place is left for a further boundary job, the right neighbour keeps its left side's end state in its node, and its boundary is scanned head-only when the in-order data passes it. If no spare place is free then either, or the stream is released first, the boundary is reported as not inspected. Rescan jobs take free slots ahead of new segments, so the queue drains at the rate that slots free.

We first reserved places only for jobs that can create a boundary job (2 for a piece, 1 for an in-order segment that meets a stored piece), which is the rule that gives 28 of 32 for 14 loaded pieces. The dispatcher cannot know at a first beat whether an in-order segment meets a stored piece, because the lists are in the tracker's RAM, so we reserve one place per job instead. The workload reaches its rescan target with it.

Node reserve
~~~~~~~~~~~~

A full job on the boundary that an in-order job reaches needs that job's tail in a window, so the tail needs a node. General nodes can all be held by pieces, and taking one for a tail could then degrade a context for lack of a node that only its filler needs. We set aside one node per slot, 14, for tails, which covers the job scanning in every slot and leaves 242 general nodes for pieces. A job that finds all 14 held is not delayed. Its boundary is scanned head-only, which gives the same events, so the reserve affects only which job is used and never degrades a context.

Throughput
~~~~~~~~~~

* In order: 7 engines x 1 byte per cycle = 7 bytes per cycle. This is the peak, with no margin against the 7.0 target, so the continue start and background end reports are required (see Start states).
* Under the stated source order every stream gets one beat per round, and segments end on partial last beats, so the streams carry different numbers of bytes for the same number of beats. The stream with the most bytes fills its slot and holds the input on credit while the other slots drain. When every length is a multiple of 16 bytes the streams stay level. With other lengths the spread is the sum of the streams' partial last beats, a random walk whose range grows with the number of segments, so the other slots starve once it passes their six beats. Random lengths therefore run up to about 0.5% below 7.0 bytes per cycle over long windows. The cycle model of ideal engines (``make rate-model`` at 782a4f2) loses 124 blocked and 129 queued turns of 140,000 in the workload's window with two-beat slots, 55 with three, and none with four or more.
* The engines' event queues hold 15 entries. Each fetched byte reserves an entry for about five cycles until it is known not to match, and the workload's in-order bursts reach 13 reserved entries. With the 8 entries of the freeze the RTL lost 35 of 140,000 turns in the window to a full event queue (6.985 at the input, 6.998 corrected, ``make rate-bench-bad``). With 15 it loses none and scans 7.000 bytes per cycle (``make rate-bench`` at 380650e). The deeper queues add 7 x 7 x 47 = 2,303 flops inside the fixed outline, and synthesis has not been run on them yet.
* The plain count at the input is 6.991 in that window, because the buffered bytes fall by 171 as partial beats take slot entries that held full beats at the window's start. The interface therefore states the rate for the count corrected by the change in buffered bytes. The testbench, which sees only the ports, counts the in-order rate over a later window whose ends hold the same buffered bytes, and gets 7.000 (f56b4a1).
* With one boundary closing per 512 bytes, every 512 new bytes cost 576 bytes of scanning, giving 7 x 512 / 576 = 6.22 bytes per cycle. The margin against 6.0 is 3.7%. A head-only job costs 32 bytes instead of 64.
* Whole segments back to back load one slot at a time. A long segment holds the input at its slot's rate of 0.5 bytes per cycle once its FIFO is full, less the turn between jobs.
* Each segment costs the tracker a start request (about 5 cycles) and an end report (8 to 10), about 15 cycles in all. At 7 bytes per cycle the tracker keeps up while segments average at least 7 x 15 = 105 bytes. Streams of shorter segments are scanned correctly at a lower rate. Measured in the testbench, a segment costs the tracker about 8 cycles (design review, row S10), so 64-byte segments still reach 7 bytes per cycle.

Sweep and BIST
~~~~~~~~~~~~~~

The sweep writes one list head per cycle, 256 cycles and a few more. After a table load the node RAM is trusted, so the tracker also walks the held nodes at about 3 cycles each and reports their open left boundaries. With all 242 general nodes held that is about 256 + 3 x 242 = 982 cycles, within the 1,024 that the interface allows. After a core reset or BIST the nodes are freed without a walk.

March C- makes 10 accesses per word, so a macro of N = 256 words takes 10N = 2,560 cycles. All 42 macros run at once. The 64-word class maps follow the same address sequence with addresses 64 to 255 ignored, so they finish together with the others. A session takes 2,560 cycles plus 7 to start and finish, 2,567 in simulation, against the 40,000-cycle limit. The last three of these let a collar register its compare before the fail flag is read. Every collar input comes from a flop of the controller, and the data bit has one copy for each macro, because it fans out to every data pin of the macro (up to 128). One shared bit for an engine's five macros drove about 530 pins and missed the period by 0.52 ns in ``bist`` at the slow corner.

Cells and area
~~~~~~~~~~~~~~

The plan estimated 85,000 cells. The first synthesis of the full RTL gave 152,654 cells, 1.8 times that (see the run record of the first synthesis). The engines came out 1.5 times and the tracker 2.6 times their estimates, mostly in the hold multiplexers of the flop FIFOs and capture registers. Every kit flop has an inverted output only, which adds an inverter behind many flops (1,088 in the through bus alone).

Scan insertion, the clock tree and repair would have taken that netlist near the locked ceiling of 170,000 cells, and a whole sign-off run on ASAP7 fits this machine only up to about 110,000 cells. We therefore made these changes:

* Synthesis infers clock gates (at least 4 bits a gate) on registers that hold with an enable, instead of hold multiplexers. The scan stage ties the test enable of every inferred gate to ``test_mode`` or ``scan_en``, as for the ``clock_gate`` wrappers.
* The engine filters boundary-job matches itself, which shortens every event FIFO entry from 84 to 47 bits, and keeps only the low 8 bits of a job's boundary.
* Each unit has a budget.

The current synthesis, with inferred clock gates, gives 111,426 cells (44,677 registers, 3,436 inferred gates, 6.6% SLVT), and this is the planned size now. ``ENGINES`` stays 7.

.. list-table::
   :header-rows: 1

   * - unit
     - planned
     - first synthesis
     - with clock gates
     - budget
   * - scan engines with their collars, 7 copies
     - 62,800
     - 98,968
     - 63,231
     - 63,231
   * - gap tracker with its collars and BIST controller
     - 9,900
     - 29,473
     - 32,345
     - 16,000
   * - dispatcher and bus stages
     - 6,500
     - 12,468
     - 9,018 without the stages
     - 6,782
   * - event merge
     - 1,500
     - 4,092
     - 1,745
     - 2,500
   * - ring node and core control
     - 2,500
     - 2,418
     -
     - 2,418
   * - through bus
     - 1,100
     - 1,632
     -
     - 1,632
   * - top level, resets and clock mux
     - 700
     - 3,387
     -
     - 3,387
   * - total
     - 85,000
     - 152,654
     - 111,426
     - 95,950

The figures with clock gates for single units come from each module's own synthesis. The engine budget was 9,000 cells, and 9,033 was accepted because the per-slot end-report fields lift the rescan figure from 6.05 to 6.12 bytes per cycle. The tracker is twice its budget, and about 13,000 of its cells are its 42 job records. The tail capture stays, because the requirements call for it (design review, row S11).

The cells take 19,617 um2 in the current synthesis (23,301 um2 at the first, 12,000 um2 planned). The macros take 47,131 um2 by their outlines (the Liberty files give 46,145 um2):

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - size (um)
     - area (um2)
   * - ``fakeram_256x128`` (transition banks and edge windows)
     - 32
     - 16.72 x 84
     - 44,943
   * - ``fakeram_256x64`` (nodes)
     - 2
     - 16.72 x 42
     - 1,404
   * - ``fakeram7_256x32`` (list heads)
     - 1
     - 8.36 x 42
     - 351
   * - ``fakeram7_64x21`` (class maps)
     - 7
     - 5.51 x 11.2
     - 432

At 63% utilization the core needs (19,617 + 47,131) / 0.63 = 105,900 um2, which at 1.45:1 is 392.0 um wide and 270.3 um high (368.9 by 254.4 um for the planned 85,000 cells). The layout derived the outline from the netlist it places, with the areas as its floorplan stage reads them (20,603 um2 of cells and 47,131 um2 of macros), and rounded the core to whole rows and sites.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen with the RTL files of 0eae464, whose synthesized netlist has 111,426 cells. The outline is now fixed, and the floorplan stage only prints the outline that the netlist it reads would give:

* Core area at 63%: (20,603 + 47,131) / 0.63 = 107,514 um2.
* With an inset of 1.08 um on every side and the die at 1.45:1, the die height h solves (1.45 h - 2.16)(h - 2.16) = 107,514, so h = 274.1 um.
* The core takes 1,007 rows of 0.27 um (271.890 um) and 7,323 sites of 0.054 um (395.442 um).
* The die is 397.602 um wide and 274.050 um high, 1.451:1, with a die area of 108,963 um2 and a core area of 107,517 um2, at 63.00% utilization of the frozen netlist.

Placement repair, the clock tree and hold repair raise the utilization to about 69% in the routed layout.

Floorplan
---------

::

   north   pbuf_out (centered on the corridor)
   +--------------------------------------------------------------+
   | E0 E0 | E0 E0 | E1 E1 | E1 E1 |C| E2 E2 | E2 E2 | E3 E3 | E3 E3 |   north row, 16 x 256x128
   |---------------------------------|C|-----------------------------|
   | ring  dispatch  E0 E1 datapaths  |C| gap tracker  E2 E3 datapaths |   middle band
   | scan  E4 E5 datapaths            |C| E6 datapath  event_merge     |   about 106 um high
   |---------------------------------|C|-----------------------------|
   | E4 E4 | E4 E4 | E5 E5 | E5 E5 |C| W  W  | W  W  | E6 E6 | E6 E6 |   south row, 16 x 256x128
   +--------------------------------------------------------------+
   west: seg, ring, scan, clocks      south: pbuf_in      east: evt

* Each macro row holds 16 of the 256x128 macros, 84 um high, against the north or south core edge. The band between the rows is 274.1 - 2 x 84 = 106.1 um high.
* Macros stand in face-to-face pairs with a pin channel of about 8 um. Neighbouring pairs abut exactly, because pairs that nearly abut at a rounded site leave slivers of M4 obstruction (0.02 um) that the router's checker marks as spacing errors. Across a row, 16 x 16.72 = 267.5 um of macros, 8 channels of 8 um and the 30 um corridor take 361.5 um of the 397.6 um, leaving 36.1 um at the outer ends.
* The pins lie on one long edge of each macro (M4). A pair is placed MY and R0 in the north row and R180 and MX in the south row, so the read data pins, which fill the lower 37 um of an R0 macro, face the band.
* An engine owns two adjacent pairs. The pin channels hold rows (5.84 um inside the 1.08 um halos, with a tap at each end). The engine's 8-entry select and the buffers next to the SRAM clock and address pins stand there, with its bank select, state registers and class map in the band beside them. The SRAM clock pins sit at the far end of each macro, 80 um from the band, so without these rows their last stretch would be bare wire. The edge-window pairs (W) sit next to the corridor in the south row.
* The corridor (C), about 30 um wide at the die center, holds no macro. The through bus runs in it on M5 and M7, with stage 1 at its south end and stage 2 at its north end. Its 544 wires use half of the about 1,094 M5 and M7 tracks there. Engine feeds and window writes run east and west on M4 and M6, so they cross the bus on other layers.
* The list-head, node and class-map macros sit in the band near the units that use them. The node and list-head macros stand 8 um above the south row, and the through-bus stage areas at the corridor ends are 24 um deep, to clear two global-route hot spots (the wires over a window macro and the bus entering stage 2).
* Pins: segment input, ring, scan, clocks and resets on the west edge, events on the east edge, the through bus on the south and north edges in the same bit order and at the same x.
* The scripts find macros by master and instance name, and derive the rows, channels and corridor from the outline.

Clocks and test
---------------

* ``core_clk`` enters at the middle of the west edge. Its tree runs a trunk east along the band and branches north and south into the macro rows and along the corridor. The SRAM clock pins hang on their own branch, about 50 ps ahead of the registers. That pays the macros' 50 ps input hold and gives the same margin to the read paths. The ECO delays the clock of a macro whose input setup still misses, by one buffer in front of its clock driver, where its read paths leave room. Its input hold at the fast corner may lack up to 10 ps of the room the buffer takes, because the hold repair that follows pads the short paths into the macro. On the layout that ``make route`` builds from e198583 on, which keeps the placement and routing of 28dd7d2, this is the two node memories and the four window macros, whose chip enable and address come from the gap tracker's choice of its next job. Their lead is 29.5 to 35.7 ps at the slow corner and 7.5 to 13.1 ps at the fast one, and the other 36 macros lead by 42.8 to 67.1 ps and 18.6 to 31.4 ps (``make own-checks CHECK_LAYOUT=routed``). The same buffer goes in front of a macro whose clock leads the registers' mean arrival by more than 68 ps at the slow corner on the ECO's extraction, 2 ps inside the window's 70 ps, again where its hold and read paths leave room. The registers at the east end of the die are clocked 10 to 15 ps earlier than the die's mean, so engine 6's transition banks led by up to 72.9 ps on the layout of 43a9597 and were delayed. On the current layout no macro leads by more than 67.1 ps, and this rule delays none.
* ``ring_clk`` clocks only ``reg_ring``, near the west edge. Ring and core are asynchronous. Single bits cross through ``sync_2ff``, and the command, its 128-bit data and the read data are held and qualified by a four-phase request and acknowledge. The crossings are bounded by a maximum delay of one core period.
* The gating of ``seg_ready`` and ``evt_valid`` by the reset synchronizer is a path from an asynchronously asserted reset to an output, and it has its own written constraint.
* Full scan uses 24 chains, balanced within 5%, stitched by location after the first global placement. Every flop except the first stage of each ``sync_2ff`` and the flops of the ``reset_sync`` instances is swapped for a scan flop of the same drive and threshold voltage. The ASAP7 scan flop has only an inverted output, so the chains invert at every flop. The chains run in horizontal strips with both ends at the west edge, and the ring-domain flops sit together in one chain. ``scan_en`` reaches every scan flop and clock gate, so it gets a buffer tree at placement. In ``shift``, ``core_clk`` runs at 10 ns and clocks every register, the ring domain through ``clock_mux``.
* In ``shift`` the ring and core registers are timed as one domain on ``core_clk``, with no asynchronous groups. The constraints hold ``scan_en`` at 1, but the kit's scan flop has setup and hold checks at its data input that do not depend on ``scan_en``, so scan capture still gets setup and hold checks on the paths between the two domains, which ``func`` and ``bist`` treat as asynchronous.
* Clock gates (``clock_gate``, an ICG with test enable) cover the wide capture registers, and synthesis infers more. Their test enable is ``test_mode`` or ``scan_en``.
* Each chain leaves through an AND with ``scan_en`` beside its last flop, so ``scan_out`` stays low in ``func`` and ``bist``, as the RTL ties it, instead of showing a data register without reset.
* In test mode each domain reset is the OR of its pin and the last synchronizer stage. A low pin clears both stages at once, and while the pin is high the OR is high whatever the stages hold. The stages' release from the pin therefore never reaches the domain, and ``shift`` does not check removal at their reset pins.
* Synthesis and layout time ``func`` and ``bist`` as one mode, with ``mbist_mode`` free, so both sides of every collar mux and the read compare behind each SRAM are sized and placed for the period. Sign-off times the three modes apart. A stage after the clock tree repairs hold under the ``shift`` constraints alone, for the scan links between the domains.
* Scan flops check setup at their scan input whatever ``scan_en`` is, so in ``func`` and ``bist`` the two chain links that cross between the domains are timed as crossings. These are ``scan_in`` into the first ring-domain flop and the last ring-domain flop into the next core flop. They are bounded by one core period with no hold check, because ``scan_en`` is 0 in those modes and the scan input carries no data.

Power
-----

The chip feeds the slice from its bump array: VDD and VSS bumps each on a 50 um grid, the two grids 25 um apart, VSS at multiples of 50 um from the die origin. Static drop must stay within 2.5% (17.5 mV) on each rail. The SRAM power comes from the kit's Liberty views, 3.92 mW per macro on the workload, which is above each of the requirements' estimates (3.0, 1.5, 1.0 and 0.4 mW), so it stands for them. The workload then draws 246 mW at the typical corner, 351 mA per rail, of which 165 mW is in the 42 macros. The die's average is 3.2 uA/um2.

Signals use M2 to M7 and the supply metal is on M1, M2, M8 and M9. Between the M2 rails and M8 there are only via stacks and their pads.

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - share of the layer per net
   * - M1, M2
     - 0.018 um rails along every row, joined by V1 cuts every 0.036 um along their length
     - rails only
   * - M8
     - one 0.2 um strap over every rail, of the rail's net, across the core, 0.07 um from its neighbours
     - 37%
   * - M9
     - 1.5 um straps, one VSS and one VDD every 5.556 um (nine to the bump pitch), VSS at multiples of 5.556 um from the die origin, within the core
     - 27%
   * - M2 to M9
     - a stack at each crossing of a rail with an M9 strap of its net
     - every 5.556 um along a rail
   * - M2 to M8
     - a stack within 2 um of each rail end, and at the corridor ends between the macro rows halfway between the M9 crossings
     - every 2.778 um at the corridor ends
   * - M4 to M8
     - a stack every 0.4 um along each macro supply bar that lies under an M8 strap of its net, with the M8 metal of its top via inside the strap; the strap's V8 at each crossing with an M9 strap of its net joins it to the mesh
     - about a third of the bars; the macro joins the others

Every bump lands on an M9 strap of its own net, because the M9 pitch divides the bump pitch an odd number of times, except the VSS bumps on the west die edge (x = 0), which lie outside the core. The spacing between M9 straps is 1.28 um, above the 1.0 um that the technology asks between wires wider than 1 um. The stacks have their cuts in one row along the rail, 0.078 um apart, because the DRC deck asks 45 nm between V6 cuts: three cuts at V2, V3, V4, V6, V7 and V8, and one at V5, where the grid builder fits no more. Their pads are at most 0.25 um long along the rail and 0.054 um across it. The M8 straps run on across the macros at the rail pitch of 0.27 um, and the macros' M4 supply bars lie at their own pitch of 0.384 um, alternating between the nets. A stack stands straight on a bar only where an M8 strap of the bar's net lies over it with the M8 metal of the stack's top via inside the strap, that is, with the bar's centre within 0.084 um of the strap's centre. About a third of the bars qualify (2,428 of 7,541 on the placement of 97851b2), and every macro has such bars of each net; the grid script stops if one has none. Each of them gets a stack every 0.4 um along its length. The grid draws no other M8 metal, so no strap is cut and no M8 edge comes closer to the other net than the straps' own 0.07 um gap, whose edges are all longer than the 120 nm to which the DRC deck's 80 nm spacing of short edges applies. An earlier form of this grid carried a stack from each bar under an M9 strap to the nearest strap of its net on an M8 pad and cut the other net's straps 0.08 um clear of each pad; over the macro rows the cuts left the straps in short pieces, which raised the drop from 16.1 to 25.0 mV, and two pad edges broke that spacing rule (run record of the grids). At each level of a stack a landing pad covers the enclosures of the vias above and below, because M3 to M7 allow rectangles only.

Sizing
~~~~~~

We sized the grid from the trace of the previous grid's drop (run record of the IR trace). With its M7 straps, that grid dropped 58 mV on VDD at the north end of the corridor. Of that, 28 mV was on the M2 rail, because the rails there reached a stack only every 10 um and some stacks beside the row-end taps were never built, and 18 mV was in a single stack that carried 0.45 mA through two cuts per level and one at V5. The rows just below the north through-bus stage draw about 10 uA/um2, three times the die's average.

* Rail. A VDD rail serves a 0.54 um band, so those rows load it with 5.5 uA per um. The M1 and M2 rails together have 28 ohm/um. Between stacks L apart the drop is i r L^2 / 8, so 0.6 mV at the 5.556 um crossing pitch and 0.15 mV at the 2.778 um pitch of the corridor ends.
* Stack. The cuts give 32.7 ohm from M2 to M8, 11.8 ohm of it in the single V5 cut, and 2.1 ohm more through V8. A stack at the corridor ends then carries 15 uA, which drops 0.5 mV.
* Mesh. The M9 straps give 1.49 ohm/sq along y for each net and the M8 straps 1.08 ohm/sq along x. The bumps carry 8.8 mA on average. Most of the remaining drop lies in the mesh between the bumps. The largest is at the corridor ends, between the die edge and the last bump row of the rail.
* Macros. Each macro draws 5.6 mA per rail whatever its size. A 256x128 macro carries it on about 37 stacked bars per net with 41 stacks each, so its drop is in the mesh above it. A 64x21 macro, 5.5 um wide under one M9 strap of each net, carries it on about 5 bars per net with 13 stacks each, and its bars are where the drop of the macro rows is largest. With a stack every 0.8 um instead of 0.4 um the drop there was 2.4 mV higher on VSS, and every 1.6 um 6.9 mV higher (the IR model below).

Before each form of the grid was laid out, the sign-off's IR model was solved with it, drawn by the flow's grid script on the routed layout of 97851b2 with the same cells and powers. The first form, with M8 pads and cuts narrower than the DRC deck allows, gave VDD 16.1 mV (2.31%) and VSS 14.5 mV (2.07%), both worst at the corridor ends; with the cuts that the deck asks, 25.6 and 23.7 mV. The present form, with straight stacks on the bars under the straps, gives VDD 13.6 mV (1.94%) and VSS 14.2 mV (2.03%), so 3.9 mV (22%) and 3.3 mV (19%) under the limit; the average drop is 4.8 and 5.6 mV. The worst VSS points are the 64x21 macros at the inner edge of the south row, the worst VDD points the clock buffers below the north through-bus stage.

The stack columns stand every 2.778 um, alternating between the nets, except at the corridor ends, where both nets share each column on alternate rails. The through bus and the engine feeds cross the corridor on M5 and M7 and on M4 and M6 between the pads, which block at most 5 tracks of M3, 4 of M5 and M7 and one of M4 and M6 at each.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - path
     - budget
     - note
   * - transition read
     - 709 - 21 ps
     - 240 ps access with the 10% derate of a typical-only macro view, then the 8:1 and 4:1 select and about 50 um of wire, helped by the 50 ps macro clock lead (about 29 ps at the fast corner against the macros' 55 ps hold check with its 10% derate, so short paths into the macros need some hold buffering)
   * - state to macro address
     - 709 - 21 ps
     - BIST mux, up to 140 um of wire to the far address pins, 55 ps setup and the 50 ps lead
   * - segment input
     - 709 - 280 - 21 ps
     - pin to first register within 20 um of the west edge
   * - through bus
     - 709 - 320 - 21 ps at each end
     - one full period for the 250 um between the stages
   * - ring
     - 4.0 - 1.6 - 0.021 ns
     -
   * - SLVT
     - at most 28% of cells
     - LVT elsewhere, RVT where slack allows

Figures that rest on the macros' abstract or typical-only timing are estimates until sign-off extracts the routed design.

Verification
------------

The self-checking testbench is written from the interface specification and the reference model. Its runs are selected by the plusarg ``+test``:

.. list-table::
   :header-rows: 1

   * - run
     - covers
   * - ``workload``
     - table load, the in-order and rescan rate windows with their figures, all events against the reference model
   * - ``ooo_joints``
     - pieces and fillers in either order, head-only jobs, a close while its boundary job waits, a close that fills the last gap while a piece still scans, back-to-back segments of one context, node occupancy back to zero
   * - ``limits``
     - a 15th open segment, node pool exhaustion, rule-breaking segments, whole segments back to back, ``evt_ready`` held low
   * - ``resets``
     - each reset alone in mid-traffic with an access in the first cycle after it, no transfer on the edge at which reset asserts, a stream cut by a core reset, a ring reset during a table load
   * - ``tables``
     - two loads with traffic between, a table write refused while not quiesced
   * - ``mbist``
     - one session over all 42 macros, results read over the ring, the cycle count
   * - ``rescan_places``
     - 14 streams of pieces whose gap pieces each close two boundaries at once, in eight payloads, so that end reports push further jobs with few spare places. Every boundary gives its boundary matches or one not-inspected report, and none gives nothing
   * - ``quiesce_open``
     - quiesce with all 14 slots holding an open segment and a boundary job waiting, a table write and load complete while they stay open, then the rest of every segment
   * - ``quiesce_events``
     - quiesce with ``evt_ready`` held at 0 while the matches of one segment (8 of a one-byte rule), then of 14 segments in slots of their own (98), wait in the slice. Quiesced must rise within 400 cycles of the command, a table write and load complete follow, and then exactly the expected events arrive
   * - ``quiesce_report``
     - quiesce while an in-order segment that reaches a stored piece is still scanned, so that its end report hands the joint's job to the rescan queue. ``STATUS`` is read back to back over the ring with ``core_clk`` at 9.3 ns, so every core cycle of quiesced is read, and quiesced must never read 1 and then 0 while quiesce stays 1. The joint's boundary match must arrive within 48 cycles of the first 1. Then 120 quiesce and release rounds at random points of four streams of pieces and fillers, at 4.3 ns, with the same check and all events against the reference model
   * - ``read_core_reset``
     - ``READ_CORE`` of ``LIMITS`` with a core reset 0 to 36 ns after the command frame, 120 tries, and ``RDATA`` read after ``cmd_busy`` falls
   * - ``quiesce_input``
     - ``CONTROL.quiesce`` written with the slice idle and a one-beat segment offered 13 to 17 core cycles after the command frame, at eight phases of the clocks, 40 tries. STATUS is read back to back from the write on, and quiesced must never read 1 and then 0 while quiesce is held. Each beat taken then or after the input reopens gives its two matches

The design review lists the failing cases behind these runs.
