Slice interface
===============

The slice ``dpi_slice`` scans reassembled TCP payload against one rule set. Segments enter on the west edge as 16-byte beats, seven scan engines run a 512-state, 16-class DFA over them, and matches leave as 64-bit events on the east edge. Segments that arrive out of order are scanned on their own, and each boundary that they share with a neighbor is scanned again once both sides have been seen. Tables, status and memory BIST are reached over a 32-bit register ring on its own clock. A 544-bit bus of the DMA engine crosses the slice from south to north through two register stages.

This note gives what is seen at the ports and registers. The internal structure is in the specification.

Ports
-----

Budgets are the external input or output delay against the clock named. ``ENGINES`` is 7.

.. list-table::
   :header-rows: 1
   :widths: 22 7 6 8 10 20

   * - name
     - width
     - dir
     - edge
     - clock
     - budget
   * - ``core_clk``
     - 1
     - in
     - west
     - own
     - 709 ps period (10 ns in shift)
   * - ``ring_clk``
     - 1
     - in
     - west
     - own
     - 4.0 ns period, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - 1
     - in
     - west
     - async
     - asserted asynchronously, at most 709 ps to the synchronizer
   * - ``ring_rst_n``
     - 1
     - in
     - west
     - async
     - asserted asynchronously, at most 709 ps to the synchronizer
   * - ``seg_valid``
     - 1
     - in
     - west
     - ``core_clk``
     - 280 ps
   * - ``seg_ready``
     - 1
     - out
     - west
     - ``core_clk``
     - 280 ps
   * - ``seg_data``
     - 128
     - in
     - west
     - ``core_clk``
     - 280 ps
   * - ``seg_side``
     - 64
     - in
     - west
     - ``core_clk``
     - 280 ps
   * - ``evt_valid``
     - 1
     - out
     - east
     - ``core_clk``
     - 355 ps
   * - ``evt_ready``
     - 1
     - in
     - east
     - ``core_clk``
     - 355 ps
   * - ``evt_data``
     - 64
     - out
     - east
     - ``core_clk``
     - 355 ps
   * - ``pbuf_in_data``
     - 512
     - in
     - south
     - ``core_clk``
     - 320 ps
   * - ``pbuf_in_side``
     - 32
     - in
     - south
     - ``core_clk``
     - 320 ps
   * - ``pbuf_out_data``
     - 512
     - out
     - north
     - ``core_clk``
     - 320 ps
   * - ``pbuf_out_side``
     - 32
     - out
     - north
     - ``core_clk``
     - 320 ps
   * - ``ring_in_valid``
     - 1
     - in
     - west
     - ``ring_clk``
     - 1.6 ns
   * - ``ring_in_data``
     - 32
     - in
     - west
     - ``ring_clk``
     - 1.6 ns
   * - ``ring_out_valid``
     - 1
     - out
     - west
     - ``ring_clk``
     - 1.6 ns
   * - ``ring_out_data``
     - 32
     - out
     - west
     - ``ring_clk``
     - 1.6 ns
   * - ``scan_in``
     - 24
     - in
     - west
     - ``core_clk``
     - 3.0 ns in shift
   * - ``scan_out``
     - 24
     - out
     - west
     - ``core_clk``
     - 3.0 ns in shift
   * - ``scan_en``
     - 1
     - in
     - west
     - static
     - 3.0 ns in shift
   * - ``test_mode``
     - 1
     - in
     - west
     - static
     - 3.0 ns in shift
   * - ``mbist_mode``
     - 1
     - in
     - west
     - static
     - 3.0 ns in shift

Every port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF. The test pins are static within a mode, and in ``func`` and ``bist`` they carry a 355 ps budget. ``pbuf`` bit i sits at the same x on the south and north edges, in the same order on both.

The modes are set by the static pins:

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_mode``
   * - ``func``
     - 0
     - 0
     - 0
   * - ``bist``
     - 0
     - 0
     - 1
   * - ``shift``
     - 1
     - 1
     - 0

With ``test_mode`` at 1 the reset synchronizers are bypassed, the ring domain is clocked by ``core_clk`` and every clock gate is forced on. The scan chains are stitched in the layout, so in the RTL ``scan_out`` is 0 and ``scan_in`` is unread.

Handshakes
----------

Both streams use valid and ready. A transfer takes place on a rising edge of ``core_clk`` at which valid and ready are both 1. Once the source raises valid, it holds valid and the payload until the transfer. The slice keeps this rule on ``evt_*`` with one exception: a core reset drops ``evt_valid`` at once (see Resets).

``seg_ready`` and ``evt_valid`` are registered and then gated by the core reset synchronizer, whose output asserts asynchronously. Neither can therefore complete a transfer on the edge at which ``core_rst_n`` is asserted.

``seg_ready`` is 0 whenever any of these holds:

* ``core_rst_n`` is asserted, or the list-head sweep runs (``STATUS.initializing``)
* ``CONTROL.tables_valid`` is 0
* ``CONTROL.quiesce`` is 1
* ``mbist_mode`` is 1, or a BIST session runs
* the slice is full (slot buffers, the event path backed up by ``evt_ready``, or rescan queue admission)

Segment input
-------------

Beats
~~~~~

A beat carries up to 16 bytes of one segment. Byte i of the beat is ``seg_data[8i+7:8i]``, and the beats of a segment hold its bytes in order from byte 0. Only the last beat may be partial, and it then holds ((length - 1) mod 16) + 1 bytes in its low byte lanes. The sideband is the same on every beat of a segment.

.. list-table:: ``seg_side``
   :header-rows: 1
   :widths: 10 20 50

   * - bits
     - field
     - meaning
   * - 7:0
     - context
     - 0 to 255
   * - 39:8
     - sequence number
     - of the segment's first byte, 32 bits, wrapping
   * - 55:40
     - length
     - bytes in the segment, 1 to 65535
   * - 56
     - first
     - 1 on the first beat
   * - 57
     - last
     - 1 on the last beat (a one-beat segment has both)
   * - 59:58
     - kind
     - 0 open, 1 in order, 2 out of order, 3 close
   * - 63:60
     - reserved
     - 0

Stream rules
~~~~~~~~~~~~

The source keeps these rules:

* Beats of different contexts may interleave. Within one context, beats are in order and one segment is open at a time.
* A segment is open from the transfer of its first beat to the transfer of its last.
* At most 14 segments (2 x ``ENGINES``) are open at once.
* A stream starts with an open segment. In-order segments follow each other without gaps or overlaps, and a close segment is the last in-order segment of the stream.
* An out-of-order segment (a piece) holds bytes right of the in-order data that are not yet covered by another segment of the stream. It is at least 64 bytes long, and it never starts at the end of the in-order data sent so far, since such a segment is in order.

The slice scans every segment in order of its bytes. Its own view of the stream depends only on the kinds, sequence numbers and lengths, and on what it has stored.

Rate
~~~~

The rate targets hold for this source order: 14 segments open, one beat of each sent in turn, with a context's next segment sent in the turn that follows the last beat of the one before. The rate is the number of segment bytes that the engines scan per ``core_clk`` cycle over a window of at least 20,000 cycles that starts once every one of the 14 slots has begun to scan. Seen at the ports, it is the count of bytes transferred at the segment input, corrected by the change in buffered bytes between the window's ends. Buffered bytes are those transferred at the segment input and not yet scanned. With the events averaging at most one per eight bytes and ``evt_ready`` held at 1, the slice takes:

.. list-table::
   :header-rows: 1

   * - traffic
     - bytes per cycle
   * - in order
     - at least 7.0 when every segment length is a multiple of 16 bytes. Random lengths run up to about 0.5% below it
   * - one boundary closing per 512 bytes
     - at least 6.0

The slice buffers at most 89 beats (1,424 bytes): six in each slot, which also cover beats on their way to it, four in the input register and queue, and one in the dispatcher's head register. A plain count at the input can therefore differ from the scanned count by up to 1,424 bytes, or 0.071 bytes per cycle over 20,000 cycles. The in-order target equals the engines' peak, so an error of that size can decide it. The plain count is exact only over a window whose two ends hold the same number of buffered bytes.

We measure the in-order rate over such a window. Its start is timed from the ports alone, as a fixed number of cycles after the transfer of the fourteenth first beat. The buffered bytes at its ends are read in the RTL with a probe of the engines (``make rate-bench``), which fails when they differ by 0.0015 bytes per window cycle or more. With the rounding of the printed figure to three decimals (0.0005), the figure then lies within 0.002 bytes per cycle of the scanned rate.

.. list-table:: Workload windows
   :header-rows: 1

   * - window
     - start
     - cycles
     - buffered bytes at start and end (f56b4a1)
     - error of the plain count
   * - in order
     - 5,400 cycles after the fourteenth first beat
     - 20,250
     - 1,049 and 1,049
     - 0 bytes, below 0.002 bytes per cycle with rounding
   * - in order from start-up (logged only)
     - 1,000 cycles after the fourteenth first beat
     - 20,000
     - 1,218 and 1,047
     - 171 bytes low (0.009 bytes per cycle)
   * - one boundary per 512 bytes
     - 1,000 cycles after the phase starts
     - 20,000
     - 906 and 698
     - 208 bytes low (0.010 bytes per cycle)

Note that the plain count runs low when the window starts soon after the streams open. The slots then hold full beats only, and later they also hold the partial last beats of segments, so the buffered bytes fall during the window. The start-up window of the in-order phase shows this and is kept in the log for comparison. A change of the workload or of the design's buffering moves the buffered bytes at the window's ends, and the in-order window must then be chosen again with the probe.

Other orders are scanned correctly at a lower rate. For whole segments sent back to back (every beat of one segment before the first beat of the next), each at least 512 bytes long, the slice takes at least 0.45 bytes per cycle, counted at the segment input over at least 8,000 cycles from the first segment's first transfer. That is one slot's rate (16 bytes every 32 cycles) less the turn between jobs.

Each segment also costs the gap tracker a start request and an end report. In the order above the slice takes at least one segment every 15 cycles, so streams whose segments average under 105 bytes may run below the in-order rate. A stream's in-order segments that follow each other in one slot lose no turn between them. One stream sent alone, its in-order segments back to back and each at least 64 bytes long, stays in one slot and is taken at 0.5 bytes per cycle from its second segment on. Shorter segments can fill the slot's three job places and spread over other slots, where each waits for its predecessor's end state.

Rule-breaking input
~~~~~~~~~~~~~~~~~~~

Every first beat is checked, and the remaining beats of a segment are matched to it by their context alone. When a dropped first beat has its last flag at 0, its context discards. A context that is discarding drops its non-first beats without further events until a beat with the last flag set, which is dropped too. A first beat for a discarding context ends the discarding and is handled as usual. ``seg_ready`` never drops because of a rule-breaking beat.

.. list-table::
   :header-rows: 1
   :widths: 40 50 10

   * - case
     - outcome
     - error code
   * - first beat that would make 15 open segments
     - beat dropped, context discards the rest of the segment
     - 1
   * - first beat with reserved bits set, length 0, a piece under 64 bytes, or a last flag that disagrees with the length
     - beat dropped, context discards the rest of the segment
     - 2
   * - first beat for a context with a segment open
     - beat dropped, the open segment goes on and takes the context's following beats
     - 2
   * - non-first beat for a context with no open segment that is not discarding
     - beat dropped, one event per beat
     - 2
   * - non-first beat with the last flag set before the length is reached
     - its 16 bytes are scanned and the segment ends there. The stream's later in-order segments then do not follow it, and their events are undefined until its next open segment
     - 2
   * - non-first beat that completes the length without the last flag
     - its bytes up to the length are scanned, the segment ends, and the context discards until a last flag
     - 2

The open-segment count of case 1 includes the effect of every earlier transfer, so a last beat taken on the cycle before frees its slot in time. Each row sends exactly one error event, except the stray-beat row, which sends one per beat. Error events carry the context and sequence number of the beat's own ``seg_side``. Fields of non-first beats other than the flags are not checked. When a first beat breaks several rules, the checks are made in this order and only the first that applies counts: a segment already open, then the other malformed cases, then the open-segment limit.

Some violations are not detected: an in-order segment whose sequence number does not follow the stream, a piece that overlaps stored data, and a piece that starts at the end of the in-order data. In each case the slice does not hang and no other context is affected. The events of the first two are undefined.

A piece that starts at the end of in-order data whose scan has already ended is stored but never joined, because the list head does not keep the sequence number of the in-order end. The outcome is then:

* The piece is scanned from state 0 and reports its matches as type 0. A pattern across its left end is not reported.
* The next in-order segment continues from the end state of the in-order data before the piece, as if the piece had not been sent. A pattern begun before the piece can therefore be completed by that segment and reported as type 0.
* The piece's left end stays open. When the stream is released, it is reported as type 2 with the piece's first sequence number, and the node is freed.

A piece that arrives while the in-order data before it is still being scanned can be joined instead, with its left end scanned as a boundary.

Match events
------------

.. list-table:: ``evt_data``
   :header-rows: 1
   :widths: 10 20 50

   * - bits
     - field
     - meaning
   * - 63:62
     - type
     - 0 match, 1 boundary match, 2 boundary not inspected, 3 error
   * - 61:56
     - rule
     - rule ID, or the error code for type 3, 0 for type 2
   * - 55:48
     - context
     -
   * - 47:32
     - zero
     -
   * - 31:0
     - sequence
     - types 0 and 1: the match's last byte. Type 2: the first byte right of the boundary. Type 3: seg_side[39:8] of the offending beat

.. list-table:: Error codes
   :header-rows: 1

   * - code
     - name
     - cause
   * - 1
     - ``TOO_MANY_OPEN``
     - a 15th segment was started
   * - 2
     - ``MALFORMED``
     - a beat or segment broke the stream rules
   * - 3
     - ``NODE_POOL_EMPTY``
     - a piece found no free node, and its context entered degraded mode

Order is kept only within one job: the type 0 or type 1 events of one segment or of one boundary come out in order of their sequence numbers. All other order is free, including that between the segments of one context and between matches and the not-inspected or error events. While ``evt_ready`` is 0 no event is lost. The engines stop and the input then fills, so ``seg_ready`` falls.

Scanning rules
~~~~~~~~~~~~~~

Each engine runs the DFA of the tables (see Tables). A scan that starts in state s gives, at each byte, the entry's match flag and rule ID. The rule compiler places in each entry the lowest rule ID among the patterns that end at that byte, so there is at most one match per byte. A run that starts from state 0 sees only patterns that start at or after its first byte. A run that continues a saved state sees everything since the run it continues started from state 0.

By kind, a segment starts as follows:

* open: state 0. Anything stored for an earlier stream of the context is released as at a close, and the context leaves degraded mode.
* in order or close: the end state of the context's in-order data. When the previous in-order segment of the context is still being scanned, the segment waits for its end state.
* out of order: state 0, in a free slot. Its first and last 32 bytes are stored with a node.

A boundary is the left end of a piece, or the joint between two adjacent pieces. The end of a stream is never a boundary. A boundary closes when the bytes on both of its sides have been scanned. Its job then looks at the first 32 bytes right of the boundary. At each, it takes the match that a scan from the start of the left side's run would give there, and reports it as type 1 if that pattern starts left of the boundary. A crossing pattern is therefore not reported when a non-crossing pattern with a lower rule ID ends at the same byte. When the in-order data reaches a piece, the gap closes, and the in-order state becomes the end state of the last piece that is now contiguous with the in-order data.

One case can leave a closed boundary without a job for a while. When a piece ends between a left side that is ready and a right neighbour that has already been scanned, it closes two boundaries at once, and the second one needs a spare place in the rescan queue. So does every boundary after the first that the in-order data passes at one end report. Without one, that boundary is scanned when the in-order data passes it, or reported as type 2 if no spare place is free then or the stream is released first. Its crossing matches are then either reported late or not at all.

Matches inside a segment are reported once, as type 0, by the segment's own scan. Together with type 1 and type 2 this gives the coverage rule that the testbench checks: every pair of adjacent bytes of a stream is scanned in one run, covered by exactly one boundary job, or reported once as not inspected.

Close and degraded mode
~~~~~~~~~~~~~~~~~~~~~~~

A context without an open stream is in degraded mode. Every segment of such a context, except an open segment, starts from state 0 in a free slot, takes no node, and reports its left end (its first byte) as type 2. The context leaves degraded mode with its next open segment. A context enters degraded mode:

* at power-up and after every list-head sweep (core reset, end of BIST, table load)
* after a close, once the close segment and every earlier segment of the context have been scanned. Each boundary of the context that is still open is then reported as type 2, and its pieces are released.
* when a piece finds none of the 242 general nodes free. The piece is scanned from state 0 and stored nowhere. One error event (code 3) is sent with its context and sequence number, every open boundary of the context whose right side has already arrived is reported as type 2 (the piece's own left end included), and the context's pieces are released. An in-order segment whose start is held for a predecessor's end state starts from state 0 and reports its left end. One that continues in its predecessor's slot goes on.

Each boundary is reported at most once, so a boundary reported at entry is not reported again by the segment that later arrives on its left.

The sweep that follows a table load reports the open left boundary of every stored piece as type 2 and then frees every node. A segment that is open across the load continues afterwards from state 0, whatever its kind, and its first byte after the load is reported as type 2. Its context stays degraded after it ends, until its next open segment. A core reset and a BIST session drop the stored pieces without a report, because the node RAM is not trusted after either. After one of them, the source should send an open segment for each stream that had out-of-order segments outstanding, since the joints at those pieces are otherwise lost.

A piece's node is held until the in-order data has passed the piece and no queued job names it, or until its context is released or swept. Once every job has ended, ``NODES_USED`` therefore equals the number of stored pieces that the in-order data has not yet reached, and it reads 0 when every gap has closed or its stream has been released.

Through bus
-----------

``pbuf_out_data`` and ``pbuf_out_side`` show the values that ``pbuf_in_data`` and ``pbuf_in_side`` had two ``core_clk`` rising edges earlier, in ``func`` and ``bist``. The two stages have no reset and no enable, so neither reset affects them and their first two outputs after power-up are unknown.

Register ring
-------------

Frames
~~~~~~

A frame is two beats on consecutive ``ring_clk`` cycles with ``ring_in_valid`` at 1 on both, a header and then a data beat. After a cycle with ``ring_in_valid`` at 0 the next valid beat is a header, and within a run of valid beats, headers and data beats alternate.

.. list-table:: Frame header
   :header-rows: 1
   :widths: 10 20 50

   * - bits
     - field
     - meaning
   * - 31
     - read
     - 1 read, 0 write
   * - 30
     - done
     - set by the node that served the frame
   * - 29:24
     - hop
     - nodes still to pass before the target
   * - 23:16
     - zero
     -
   * - 15:0
     - address
     - ring-local register address

``ring_out_valid`` and ``ring_out_data`` repeat ``ring_in_valid`` and ``ring_in_data`` exactly two ``ring_clk`` cycles later, with these changes:

* A frame with done at 0 and hop at 0 is served. A read replaces the data beat with the register value, and a write takes the data beat. Either way the header leaves with done at 1.
* A frame with done at 0 and hop above 0 leaves with hop reduced by one.
* A frame with done at 1 passes unchanged.
* A header whose data beat is missing passes unchanged, is not served, and sets ``STATUS.frame_error``.

Reads of unassigned or write-only addresses return 0, and writes to them or to read-only registers are ignored. Such frames still leave with done at 1.

Ring-local registers
~~~~~~~~~~~~~~~~~~~~

These live on ``ring_clk`` and are answered in place. Reset values are those after ``ring_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 10 12 8 12 50

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x0000
     - ``ID``
     - RO
     - 0xB0D70007
     - 0xB0D70000 + ``ENGINES``
   * - 0x0001
     - ``STATUS``
     - RO
     - see bits
     - [0] cmd_busy (reset 0), [1] core_in_reset, [2] core_initializing (also 1 during core reset), [3] tables_valid, [4] quiesced, [5] mbist_busy, [6] mbist_done, [7] mbist_fail, [8] frame_error (sticky, reset 0), [9] overrun (sticky, reset 0)
   * - 0x0002
     - ``ERR_CLEAR``
     - WO
     - n/a
     - writing 1 to bit 8 or 9 clears that bit of ``STATUS``
   * - 0x0004 to 0x0007
     - ``WDATA0`` to ``WDATA3``
     - RW
     - 0
     - 128-bit staging word, ``WDATA0`` holds bits 31:0
   * - 0x0008
     - ``COMMAND``
     - WO
     - n/a
     - [31:28] op, [15:0] operand
   * - 0x0009
     - ``RDATA``
     - RO
     - 0
     - result of the last ``READ_CORE``

``STATUS`` bits 1 to 7 are core-domain levels brought over by two-flop synchronizers, so they lag the core by a few ``ring_clk`` cycles. They show the core's own reset values while the ring comes out of reset. Bits that change together in the core can disagree on one read. Take mbist_fail from a read after the one that first shows mbist_done, or the verdict from ``MBIST_RESULT``.

Commands
~~~~~~~~

Writing ``COMMAND`` sets ``cmd_busy`` and passes the op, the operand and the 128-bit ``WDATA`` word to the core. ``cmd_busy`` falls when the core has finished. A ``COMMAND`` write while ``cmd_busy`` is 1 is dropped and sets ``overrun``. The ``WDATA`` registers may be written again as soon as the ``COMMAND`` frame has been served, because the word is held with the command.

.. list-table::
   :header-rows: 1
   :widths: 6 16 30 40

   * - op
     - name
     - operand
     - effect
   * - 1
     - ``WRITE_TABLE``
     - [10:8] table (0 class map, 1 to 4 transition bank 0 to 3), [7:0] row
     - writes ``WDATA`` into that row of every engine (class map rows 0 to 63 use bits 20:0). Refused, with ``STATUS.table_write_refused`` set and nothing written, unless the slice is quiesced, ``mbist_mode`` is 0 and no BIST session runs, or if the table or row is out of range
   * - 2
     - ``WRITE_CORE``
     - core register address
     - writes ``WDATA0`` to it
   * - 3
     - ``READ_CORE``
     - core register address
     - puts the register into ``RDATA`` by the time ``cmd_busy`` falls

Other op values are completed without effect.

Core registers
~~~~~~~~~~~~~~

These live on ``core_clk``. Reset values are those after ``core_rst_n``. Reads of unassigned core addresses and of bits that no field has return 0, and writes to them or to read-only registers are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 14 6 8 52

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``CONTROL``
     - RW
     - 0
     - [0] quiesce, holds ``seg_ready`` at 0. [1] tables_valid, write 1 for load complete, writing 0 has no effect. [2] mbist_start, write 1, reads 0. [3] clear_counters, write 1, reads 0
   * - 0x001
     - ``STATUS``
     - RO
     - 0
     - [0] initializing, [1] quiesced, [2] tables_valid, [3] mbist_busy, [4] mbist_done, [5] mbist_fail_any, [6] table_write_refused (sticky), [15:8] open segments, counted as the dispatcher takes their beats (up to five beats after the port), [23:16] rescan queue entries
   * - 0x002
     - ``NODES_USED``
     - RO
     - 0
     - general nodes held by pieces and jobs, 0 to 242
   * - 0x003
     - ``LIMITS``
     - RO
     - 0x0E20070E
     - [7:0] 14 open segments, [15:8] ``ENGINES``, [23:16] 32 rescan queue entries, [31:24] 14 reserved nodes
   * - 0x004
     - ``EVENTS_SENT``
     - RO
     - 0
     - events transferred on ``evt_*`` since the last clear, wrapping
   * - 0x005
     - ``ERRORS_SENT``
     - RO
     - 0
     - type 3 events among them
   * - 0x006
     - ``MBIST_CYCLES``
     - RO
     - 0
     - ``core_clk`` cycles of the last BIST session
   * - 0x100 + m
     - ``MBIST_RESULT[m]``
     - RO
     - 0
     - [31] done, [30] pass, [7:0] first failing address (0 on a pass). Reads 0 for m above 41

Notes on the bits:

* ``tables_valid`` is cleared by core reset, by the start of a BIST session and by the first accepted table write after it was set. Load complete is taken only while it is 0 and no BIST session runs, and it starts a list-head sweep.
* quiesced means that ``seg_ready`` is held at 0 by quiesce or by ``tables_valid`` at 0, no beat waits anywhere in the slice, no job is queued or running, and no sweep runs. Stored pieces and events still waiting for ``evt_ready`` do not count. An engine scans a byte only while its event queue of 15 entries has room, and the tracker reports a boundary as not inspected only while its own queue of 4 has room, so a full queue behind a low ``evt_ready`` still holds quiesced at 0. A rescan job runs only in a slot with no segment open, so while the input is closed, no beat waits in the slice and all 14 slots hold an open segment, every waiting job is reported as type 2 at its boundary and dropped. The slice can therefore quiesce with 14 segments open. Such a boundary is not scanned after the input reopens, whether or not the tables were loaded.
* clear_counters zeroes ``EVENTS_SENT``, ``ERRORS_SENT`` and ``table_write_refused``. An event sent in the cycle of the clear may or may not be counted.

Macro numbers for ``MBIST_RESULT``:

.. list-table::
   :header-rows: 1

   * - m
     - macro
   * - 5e + 0 to 5e + 3
     - engine e, transition banks 0 to 3 (e = 0 to 6)
   * - 5e + 4
     - engine e, class map
   * - 35
     - list heads
   * - 36, 37
     - nodes
   * - 38 to 41
     - edge windows

Tables
------

All engines hold the same tables. The transition index is {state[8:0], class[3:0]}.

.. list-table::
   :header-rows: 1
   :widths: 14 10 60

   * - table
     - rows
     - word
   * - class map (0)
     - 64
     - row r holds the class of byte value 4r + k in bits [4k+3:4k], k = 0 to 3, and rule r's length minus one in bits [20:16]
   * - bank b (1 + b)
     - 256
     - row state[8:1] of bank {state[0], class[3]}. Entry class[2:0] = k sits in bits [16k+15:16k] and holds next state [15:7], match [6], rule ID [5:0]

State 0 is the start state. Rule IDs run from 0 to 63. Every class-map row must be written, because every byte value is looked up. A transition row whose two states the DFA never reaches is never read, so a load may skip it.

Table-load procedure
~~~~~~~~~~~~~~~~~~~~

#. Write ``CONTROL`` with quiesce at 1.
#. Poll ``STATUS.quiesced`` (ring-local bit 4 or core bit 1) until it is 1.
#. For each row, write ``WDATA0`` to ``WDATA3`` as needed, then ``COMMAND`` with op 1, and wait for ``cmd_busy`` to fall before the next ``COMMAND``. The first accepted write clears ``tables_valid``.
#. Read ``STATUS`` and check that ``table_write_refused`` is 0.
#. Write ``CONTROL`` with tables_valid at 1 and quiesce at 0. The sweep runs (``initializing`` at 1), and ``seg_ready`` can rise once it ends.

A load with stored pieces reports their open boundaries during the sweep (see Scanning rules). The tables survive a core reset, so after one, load complete alone (step 5) reopens the input. The list heads have already been swept then, and ``seg_ready`` may rise without a second sweep.

BIST procedure
~~~~~~~~~~~~~~

#. Write ``CONTROL`` with quiesce at 1 and poll ``STATUS.quiesced``.
#. Raise the ``mbist_mode`` pin.
#. Write ``CONTROL`` with mbist_start at 1. It is ignored unless ``mbist_mode`` is 1 and no session runs. The session clears ``tables_valid``.
#. Poll ``STATUS.mbist_done`` until it is 1, then read ``MBIST_RESULT[0]`` to ``MBIST_RESULT[41]`` and ``MBIST_CYCLES``.
#. Lower ``mbist_mode``. The list-head sweep runs.
#. Load the tables as above and write load complete.

A session runs March C- on all 42 macros at once and must end within 40,000 ``core_clk`` cycles. After a clean session every ``MBIST_RESULT[m]`` for m = 0 to 41 reads done 1 and pass 1, and ``STATUS.mbist_fail_any`` is 0. The 64-word class maps are tested over their 64 words. A session leaves a discard as it was, and a segment open across a session continues afterwards as one open across a table load (see Close and degraded mode). Lowering ``mbist_mode`` during a session stops it and leaves the results undefined. Raising ``mbist_mode`` while the slice is not quiesced corrupts the scans in progress, and only a core reset recovers from it.

Resets
------

Each domain has a reset synchronizer that asserts at once and releases on the second rising edge of its own clock after the reset pin rises.

Core reset alone (``core_rst_n`` low):

* ``seg_ready`` and ``evt_valid`` fall at once. Beats, jobs, stored pieces and events not yet transferred are lost without a report, and every open segment is forgotten, so the rest of a segment cut by the reset arrives as stray beats (error code 2, see Rule-breaking input).
* The ring keeps serving frames. ``STATUS.core_in_reset`` is 1, then ``core_initializing`` during the sweep that follows the release.
* A command written during the reset keeps ``cmd_busy`` at 1 and is executed once the core is out of reset. A ``WRITE_TABLE`` executed then is refused, because the sweep runs. A command caught by the reset before the ring saw its acknowledge is executed again after it, which is harmless for every op because the reset has undone its effect on the core registers.
* Core registers take their reset values, so ``tables_valid`` is 0 and ``seg_ready`` stays 0 after the sweep until load complete is written.
* Every context is in degraded mode afterwards, until its next open segment.
* A BIST session in progress stops, and the ``MBIST_RESULT`` registers read 0.

The sweep takes 256 ``core_clk`` cycles and a few more. After a table load it takes about 3 more cycles for every stored piece, at most 1,024 in all while ``evt_ready`` is 1. The first segment beat can be taken on the first edge at which ``seg_ready`` is 1.

Ring reset alone (``ring_rst_n`` low):

* ``ring_out_valid`` is 0 from the first rising edge of ``ring_clk`` after ``ring_rst_n`` falls, and shows the beat it held until that edge. Beats arriving on the ring are dropped. A frame whose header arrives on the third rising edge of ``ring_clk`` after ``ring_rst_n`` rises, or later, is served.
* The ring-local registers take their reset values. ``cmd_busy`` may read 1 after the release until the core has dropped the acknowledge of a command that was in flight.
* A command in flight is executed at most once, and software must check its effect or repeat it.
* The core keeps scanning with the tables it holds, and ``CONTROL`` and ``tables_valid`` are unchanged. A reset during a table load can leave one row written with wrong data, but ``tables_valid`` is then 0 and the input stays closed until the load is repeated and load complete is written.

Shared resources
----------------

Where two requests can meet, the outcome is as follows. "Free" means that either order can occur and both are correct.

.. list-table::
   :header-rows: 1
   :widths: 22 32 46

   * - resource
     - requests
     - outcome
   * - list-head RAM
     - segment starts, end reports, pieces, closes, the sweep
     - the tracker serves one request at a time, and the writes of a request are made before the next request reads, so every request sees the writes of the one before. For one context the requests are in segment order. Start requests and end reports alternate when both wait. The sweep runs only while ``seg_ready`` is 0
   * - node RAM and free list
     - piece stored, gap closed, job ended, close, degraded entry
     - through the same pipeline. A node is never held by two owners. A node freed by a job is not given out before the job's last window read. Which free node a piece gets is free
   * - edge-window macros
     - window writes from seven engines, window reads of the rescan feeder
     - writes are taken round robin and go ahead of reads. A job is queued only after the end reports of both its sides, and every window write of a job precedes its end report, so a read never meets a pending write to its row
   * - class-map port
     - the byte class of the next byte, the rule length of a boundary match, a table write, BIST
     - the length read takes the slot's turn. Table writes happen only while quiesced and BIST only in ``bist``, so neither meets a scan
   * - transition banks
     - scan reads, table writes, BIST
     - as for the class map
   * - rescan queue
     - jobs from closing boundaries, the feeder taking jobs
     - a push and a pop in one cycle both take place. Every segment job holds a place until its end report and 4 places stay spare, so the queue never overflows and an end report never waits. A further boundary job at one end report that finds no spare place is scanned later or reported (see Scanning rules)
   * - slots
     - new segments, rescan jobs
     - rescan jobs go ahead of new segments, into a slot with no segment open, an empty one first. A job that no slot can take while the input is closed is reported (see the notes on quiesced). A segment takes its context's previous slot whenever that slot has no segment open, no rescan job being fed and fewer than three jobs, and waits there for room. Only when that slot is held does it take an empty slot, and otherwise the lowest-numbered free slot
   * - ring read against traffic
     - ``READ_CORE`` of a status or counter register
     - the value is taken in one core cycle during the command, with no effect on traffic
   * - ring write against traffic
     - ``WRITE_CORE`` of ``CONTROL``
     - takes effect in one core cycle. Beats transferred before ``seg_ready`` falls are scanned and reported
   * - table write against scanning
     - ``WRITE_TABLE`` while segments move
     - refused unless quiesced. Quiesced holds ``seg_ready`` at 0, so no beat can enter during a load
   * - core reset against a ring command
     - any command
     - see Resets. The command is never lost while ``cmd_busy`` reads 1
   * - ring reset against a core command
     - any command
     - executed at most once, see Resets
   * - two segments of one context
     - in-order segment while its predecessor still scans
     - the later one waits for the earlier one's end state, in any slot
