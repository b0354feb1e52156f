Design review
=============

The plan was read against the requirements by working concrete cases through it. Each row below gives a failing case, the fix now in the specification (or why there is none) and the testbench run or check that covers it. Runs are named by their ``+test`` plusarg. No requirement was eased.

Rows D1 to D9 come from the first reading of the plan, rows R1 to R5 from a second reading, M1 and M2 from the protocol models, S1 to S26 from writing the specification, the first implementation and the routed layouts, and P1 to P8 from a review of the redesigned supply grid (specification, section Power) against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - D1
     - high
     - Context 3 is in order up to byte 999 in slot 5. A piece of bytes 1100 to 1227 is sent to slot 5 because of its context and overwrites the live state. The filler then continues from the piece's end state, and a match across 999/1000 is lost or invented.
     - The list head alone keeps the in-order state between segments, and the tracker sends every job its start by message. A piece always starts from state 0, and every list-head write passes through the tracker pipeline in segment order.
     - ``ooo_joints``, message model
   * - D2
     - high
     - Fifteen contexts each open a multi-beat segment with beats interleaved. The fifteenth first beat finds no slot, every other beat queues behind it, and ``seg_ready`` never rises again.
     - At most 14 segments are open. A fifteenth first beat is dropped with the rest of its segment and an error event, and a slot is free once its segment's last beat is in.
     - ``limits``
   * - D3
     - high
     - With two-beat slot FIFOs, a 128-cycle rescan in a slot whose segment keeps arriving blocks the input within about 32 cycles, and random beat order gives about 3.3 bytes per cycle.
     - The source order for the rate targets is stated. Slots hold six beats, derived from the rescan pause. Whole segments back to back have a stated lower rate.
     - ``workload``, ``limits``
   * - D4
     - high
     - A close frees node 40 while a queued boundary job still names it. Another context's piece takes node 40, the job joins two unrelated streams, and it then frees node 40 a second time.
     - A node is held while a queued or running job names it. A close frees only unheld nodes, and jobs free the rest.
     - ``ooo_joints``, message model
   * - D5
     - high
     - After a gap closes, the right end of the last contiguous piece is either rescanned twice or never closes. At one boundary per 512 bytes the free nodes run out in about 20,000 cycles, and a close reports the stream's end as not inspected.
     - Continuation covers that right end, the end of a stream is never a boundary, and a node is freed once no job holds it and none of its boundaries can close.
     - ``ooo_joints`` (``NODES_USED`` back to 0, no repeated event), ``workload``
   * - D6
     - high
     - After a core reset the list heads still point at nodes that the new free list gives to other contexts. At power-up the first lookup reads unknown data. After a table load, saved states are numbers of the old DFA.
     - After core reset, BIST and every load complete, the tracker writes all 256 list heads and rebuilds the free list while ``seg_ready`` stays low, and every context is degraded.
     - ``resets``, ``tables``, four-state simulation after reset
   * - D7
     - high
     - A piece finds no free node and is scanned without one. The filler cannot reach the next stored piece, the in-order state goes wrong, the stored node leaks until close and its boundary is reported twice.
     - The context enters degraded mode. Its open boundaries are reported once, its nodes are released, and later segments start from state 0 with their left end reported until the next open segment.
     - ``limits``
   * - D8
     - medium
     - ``core_rst_n`` falls 300 ps before an edge with ``seg_valid`` and ``seg_ready`` high. A synchronously reset ``seg_ready`` is still high at that edge, so the source counts a beat that the slice loses. ``evt_valid`` does the same.
     - ``seg_ready`` and ``evt_valid`` are gated after their registers by the asynchronously asserted reset, under a written constraint.
     - ``resets``
   * - D9
     - medium
     - Eight engines need 47 macros and nine pairs a row, 403 um of row against an outline about 390 um wide, while six engines give at most 6 bytes per cycle. Choosing the engine count nearest 85,000 cells would pick eight.
     - ``ENGINES`` stays 7. If the first synthesis is off 85,000, the planned cell count is corrected instead.
     - first synthesis record
   * - R1
     - high
     - Thirteen slots hold other contexts' segments. Context 5's in-order segment has just ended in slot A, and its next segment is a piece. Slot A is the only free slot but is barred to pieces of that context, so the input hangs. An in-order segment sent to another slot could also read the list head before its predecessor has written it.
     - Any segment may take any free slot, and the run slot is only preferred when free. An in-order segment whose predecessor is still scanning waits for that predecessor's end state, in whichever slot it runs.
     - ``ooo_joints``, ``workload``
   * - R2
     - high
     - A table load or core reset sweeps the list heads while context 5 is half way through a pattern. Its next in-order segment starts from the cleared state and nothing is reported. A segment still open at the load either blocks the load (if quiesced means empty slots) or resumes with an old state number.
     - Quiesced means no unscanned byte and no queued or running job, so open segments do not block a load. After a sweep, every continuing stream, including the rest of an open segment, starts from state 0 and reports its left end as not inspected.
     - ``resets`` (stream cut by a core reset), ``tables``
   * - R3
     - high
     - A ring reset in the middle of a table load returns the quiesce bit to its running value, and traffic is scanned with half old and half new tables. At power-up, ``seg_ready`` rises after the sweep with tables that were never written.
     - ``tables_valid`` on ``core_clk`` gates ``seg_ready``. Core reset, BIST and the first table write clear it, load complete sets it, and a ring reset leaves it alone.
     - ``resets`` (ring reset during a load)
   * - R4
     - medium
     - In scan capture ``test_mode`` is 1 and ``scan_en`` 0, and both domains run on ``core_clk``. The modes hold ``scan_en`` by case analysis and treat the domains as asynchronous, so no mode checks hold on the paths from ring to core registers.
     - In ``shift`` both domains are timed as one on ``core_clk``. The kit's scan flop checks setup and hold at its data input whatever ``scan_en`` is, so capture paths between the domains are checked although ``shift`` holds ``scan_en`` at 1.
     - sign-off timing in ``shift``
   * - R5
     - medium
     - A stream opens with bytes 0 to 9, a piece brings 20 to 99 and then bytes 10 to 19 arrive. The run reaches the piece with 20 bytes captured, the full window holds 12 stale bytes, and a 24-byte pattern over them is reported as a boundary match.
     - The head-only job, from the left side's end state, is used whenever the left job scanned fewer than 31 bytes, however it started.
     - ``ooo_joints`` (short run at a stream's start)
   * - M1
     - high
     - A stream's close fills its last gap while one of its pieces is still in a slot. The context is released when the close ends, and the piece's end report then reaches a released context, so its joint is lost.
     - A context is released only when every segment dispatched before the close has reported its end and every job that can still be created is queued.
     - ``ooo_joints`` (close with a long piece still scanning), message model
   * - M2
     - high
     - Two requests of one context follow each other in the tracker pipeline. The second reads the list head before the first has written it and overwrites the first update.
     - The tracker serves one request at a time, and a request's writes are made before the next request reads. We chose this stall over a forward from the write stage.
     - ``ooo_joints``, ``workload`` (back-to-back segments of one context), pipeline model
   * - S1
     - high
     - The in-order target of 7.0 bytes per cycle is the engines' peak. A slot that waits about 10 cycles per job for its predecessor's end report and the start message after it gives about 6.98 with 1,460-byte segments.
     - An in-order segment placed in its run slot right behind its predecessor continues the slot's live state (``start_continue`` on the start bus), and an in-order job's tail is written from a copy shared by the engine's slots after the slot has moved on. With this fix the engines lose no turn between jobs. The 35 turns that a full event queue still took are recovered by a queue of 15 entries, and the source order costs ideal engines no turn with six-beat slots (see Throughput in the specification). The testbench counts the in-order rate over a window whose ends hold the same buffered bytes, so the count at the input equals the bytes scanned, 7.000 at f56b4a1 (see Rate in the interface).
     - ``workload``, ``make rate-bench`` (which checks the window's ends), ``make rate-model``
   * - S2
     - medium
     - With all 14 reserved nodes held by queued boundary jobs, an in-order segment that reaches a piece finds no node for its tail and, under a plain node rule, would degrade its context.
     - The job is not delayed and takes no node. Its boundary, if one closes, is scanned head-only, which gives the same events.
     - ``ooo_joints``
   * - S3
     - medium
     - A table load finds pieces stored. Their end states belong to the old DFA, and an in-order segment that follows a forgotten piece would continue a wrong state without a report.
     - The load sweep reports every stored piece's open left boundary and degrades every context.
     - ``tables``
   * - S4
     - medium
     - A core reset or a BIST session loses the stored pieces. Their boundaries cannot be reported because the node RAM is not trusted afterwards.
     - None in the slice. The limit is stated, and the source is asked to reopen every stream that had out-of-order segments outstanding.
     - ``resets``
   * - S5
     - medium
     - A ring reset ends a command whose acknowledge is still high in the core. The next request rises at once and is taken for the old one's acknowledge.
     - The ring raises a request only while the core's acknowledge is low.
     - ``resets``
   * - S6
     - medium
     - BIST ends while ``mbist_mode`` is still high. A sweep started then writes the list heads through the BIST side of their collar, and they stay unswept.
     - The sweep after BIST starts once ``mbist_mode`` is low.
     - ``mbist``
   * - S7
     - low
     - Software sets or clears quiesce with a read-modify-write of ``CONTROL`` while ``tables_valid`` is 1. Each such write would count as load complete, start a sweep and degrade every context.
     - Load complete is taken only while ``tables_valid`` is 0, and writing 0 to it has no effect.
     - ``tables``
   * - S8
     - low
     - A first beat arrives for a context whose segment is still open. Beats carry only their context, so the slice cannot tell which later beats belong to which segment.
     - The new first beat alone is dropped with an error event. Later beats go to the open segment, which ends early with a second error event if their last flag comes first.
     - ``limits``
   * - S9
     - low
     - At one byte of a boundary's right head, a non-crossing pattern with a lower rule ID ends at the same byte as a crossing one. The DFA entry holds one rule ID, so the boundary job sees the non-crossing pattern and drops it, and the crossing match is not reported.
     - None. One rule per byte is the table format. A rule set that cannot accept this can number its longer patterns first. The reference model follows the same rule.
     - ``ooo_joints``
   * - S10
     - low
     - A segment costs the tracker about 15 cycles (start and end report). At 7 bytes per cycle, segments averaging under about 105 bytes outrun it, and the input slows.
     - None. The rate targets assume reassembled traffic, whose segments are far longer, and the lower rate is stated.
     - ``short_segments`` at a6c309e: 8.0 cycles a segment with 32-byte segments (3.97 bytes per cycle), so 64-byte segments still give 6.99 bytes per cycle. The run holds the stated 15 cycles.
   * - S11
     - medium
     - A full 64-byte job from state 0 and a head-only job from the left side's exact end state give the same events, because patterns are at most 32 bytes. The left end state is always at hand when a boundary closes (in the end report, or kept in the piece's node), so full jobs are never needed. They cost twice the scan time (6.22 instead of 6.59 bytes per cycle at one boundary per 512 bytes), and the tail writes behind them make the engine skip turns after in-order jobs.
     - None. The requirements state that each engine captures every segment's first and last 32 bytes and that joined windows are scanned again, so the tail windows stay. The head-only job remains the one for short left sides.
     - ``workload``
   * - S12
     - medium
     - The grid builder cannot join the M2 rails to the M8 straps, which run parallel to them, so the rail stacks stop on vertical M7 straps. The requirements put power on M8 and M9, and the M7 straps take signal tracks.
     - Fixed. The grid was redesigned (rows P1 to P8): stacks join the rails to M9 straps and to an M8 strap over every rail, and M3 to M7 hold only via stacks and their pads.
     - ``power_layers`` check, floorplan check (routing layers), sign-off power grid and IR drop
   * - S13
     - low
     - A piece starts exactly at the end of in-order data that has already been scanned. The list head has no room for the in-order end's sequence number, so the piece is not joined, its left boundary stays open and the next in-order segment continues from the state before it.
     - None in the slice. Such a segment is in order by definition, and the interface requires the source to send it as one. The interface gives the outcome under Rule-breaking input.
     - ``piece_at_end`` at a6c309e: the piece is stored unjoined, the next in-order segment continues from the state before it, and the close reports the piece's left end as type 2. It passes.
   * - S14
     - medium
     - One synchronizer gates both ``seg_ready`` (west edge) and ``evt_valid`` (east edge), about 400 um apart, and ``core_rst_n`` enters on the west edge. After placement the assertion path to ``evt_valid`` misses its bound by 130 to 230 ps and the one to ``seg_ready`` by 70 ps.
     - Each edge gets its own masking synchronizer, placed at its port, and the test-mode bypass is a single OR. Open until placed timing shows the east path within 354 ps (709 ps less the 355 ps budget).
     - sign-off timing in ``func``, ``resets``
   * - S15
     - medium
     - The SRAM clock pins sit at the far end of each 84 um macro, and the pin channels hold no rows. The last 80 um to every SRAM clock pin is then bare wire, with 160 to 270 ps of slew against 60 ps allowed on clock pins.
     - The pin channels hold rows (5.84 um inside the halos), so a clock buffer stands next to each SRAM clock pin.
     - sign-off slew and clock checks
   * - S16
     - low
     - Neighbouring macro pairs placed at a rounded site stand 0.02 um apart, and their M4 obstructions form slivers that the router's checker marks as spacing errors (10 markers on M4).
     - Neighbouring pairs abut exactly.
     - floorplan check, sign-off routing check
   * - S17
     - high
     - The first synthesis gives 152,654 cells against 85,000 planned. Scan, the clock tree and repair will bring the netlist near the 170,000-cell ceiling, and a whole sign-off run on ASAP7 has been seen to fit this machine only up to about 113,000 cells.
     - ``ENGINES`` stays 7, and synthesis infers clock gates, which brings the same design to 111,426 cells. The engine filters boundary matches itself, and each unit has a budget that brings the slice to about 96,000 cells. Open: the tracker is at twice its budget, and the design stands at the limit of a whole sign-off run on this machine.
     - first synthesis record, ``make signoff``
   * - S18
     - high
     - In the rescan phase of the workload, every dispatched segment held a rescan-queue place until its end report, so 14 lanes of two jobs took all 28 places. A rescan job could also only enter a slot between two segments of its lane, and with two jobs a slot the lane's next segment then found the slot full and stopped the input. The phase ran at about 5.2 bytes per cycle.
     - A slot takes three jobs, so a rescan job sits between two segments of its lane. Each segment job holds one queue place until its end report, with 4 places spare, because the dispatcher cannot tell at a first beat whether an in-order segment will meet a stored piece. The queue stays at 32 entries, as the requirements fix it.
     - ``workload``
   * - S19
     - low
     - With one place per job, a piece that ends between a ready left side and a scanned right neighbour creates two boundary jobs at one end report, and the second finds no spare place when the queue is full.
     - The second boundary keeps its left end state in the right neighbour's node and is scanned head-only when the in-order data passes it, or reported as not inspected if the queue is still full then or the stream is released first. Each joint is still covered or reported once.
     - ``ooo_joints``, ``workload``
   * - S20
     - low
     - After stitching, each ``scan_out`` bit is driven by the last flop of its chain, a data register without reset. In ``func``, 16 of the 24 bits stay unknown on the routed netlist at freeze for the 2,000 cycles after reset that the check simulates, although every control output is known.
     - Fixed. Each chain leaves through an AND with ``scan_en`` placed beside its last flop (24 gates), so ``scan_out`` stays low in ``func`` and ``bist`` as the RTL ties it. The chain checks pass the gate only when its other input is ``scan_en``.
     - four-state simulation after reset (on the RTL and the routed netlist), scan shift check, floorplan check
   * - S21
     - medium
     - The chain that holds the ring flops started at a ``scan_in`` pin. In ``func`` and ``bist`` that pin's budget counts from core_clk's mean arrival, so its link into the first ring flop could never meet the one-period crossing bound, and a false path in its place left the crossing unbounded, which the early sign-off run fails.
     - The ring flops follow the first core flop of their chain, so every link between the domains starts at a flop and keeps its bound.
     - early sign-off run in CI (constrained), scan shift check
   * - S22
     - high
     - Each engine's BIST controller sends its write data from one flop to every data pin of its four banks and class map, about 530 pins. The flow repairs only ``func``, where ``mbist_mode`` holds the collars on the functional side, so the at-speed BIST path misses setup by 521 ps at the slow corner on the routed layout (162.6 ps at the typical corner in sign-off).
     - Fixed. The controller keeps one copy of the data bit for each macro, an RTL change after freeze with the timing reports as its reason (runs/route-third.rst). The March C- sequence and its 2,567 cycles are unchanged.
     - sign-off timing in ``bist``, ``make mode-timing``, BIST runs of the bench
   * - S23
     - low
     - In ``shift`` the tester drives both reset pins against core_clk with a minimum input delay of 0, and their removal at the reset synchronizers misses by up to 111.7 ps, because only ``func`` and ``bist`` exempt the reset pins from hold.
     - Fixed by a proof. In test mode each domain reset is the OR of its pin and the last synchronizer stage. A low pin clears both stages at once, and while the pin is high the OR is high whatever the stages hold, so the stages' release from the pin never reaches the domain. ``shift`` drops the removal check at the synchronizer reset pins alone. Delay on the reset nets was tried and broke the one-period bound from ``core_rst_n`` to ``evt_valid`` in ``func`` (-103.6 ps).
     - sign-off timing in ``shift``, scan shift check
   * - S24
     - high
     - Synthesis and layout timed only ``func``, where ``mbist_mode`` holds every collar on its functional side. The 128-bit read compare behind each bank was then built as an untimed chain of OR gates far from its flop, and missed setup in ``bist`` by 367 ps at the slow corner once the write data was fixed.
     - Fixed. Synthesis and every layout stage read one constraint set that times ``func`` and ``bist`` together with ``mbist_mode`` free. Sign-off holds that pin by case analysis in both modes, so its own paths are a false path there too.
     - sign-off timing in ``bist``, ``make mode-timing``
   * - S25
     - medium
     - The detailed route could use M1, and left three V0 cuts narrower than their M1 wire (V0.M1.AUX.3 in the sign-off DRC), a rule that stock blocks do not break.
     - Fixed. Detailed routing and the ECO route from M2, as the global route does.
     - sign-off DRC
   * - S26
     - low
     - Setup repair takes a port's buffer out where the port's own path is short, and left 28 ports on a logic gate or a flop, among them the gated scan outputs and ``ring_rst_n``. An integrator expects each switching port to see one buffer.
     - Fixed. The ECO stage puts a buffer back beside each such pin and keeps it from its own repair.
     - sign-off electrical check
   * - P1
     - high
     - A macro bar's M8 pad that ends 0.01 to 0.04 um short of an M8 strap of the other net would need a notch shallower than the 0.04 um minimum step, and a notch inside a 0.2 um strap can leave a neck narrower than the minimum width.
     - Fixed. The other net's strap is cut through its full width around the pad, 0.04 um clear of it, and a pad sticks out of its own strap by nothing or by at least 0.04 um.
     - router DRC after detailed routing, sign-off DRC
   * - P2
     - high
     - Three cuts per level cannot fit in pads of 0.17 um if they are packed two by two, and pads of that height would close the M4 and M6 tracks between the rails.
     - Fixed in the text. The cuts stand in one row along the rail. The pads are 0.132 um (M3), 0.162 x 0.024 um (M4), 0.14 x 0.046 um (M5), 0.186 x 0.032 um (M6) and 0.188 x 0.054 um (M7), with one cut at V5, and a landing pad at each level merges the enclosures into one rectangle.
     - ``power_layers`` check, router DRC, global route without overflow
   * - P3
     - medium
     - At the corridor ends the halfway stacks of one net stand under the M9 straps of the other, so the columns there hold both nets on alternate rails and are 2.778 um apart, not 1.39 um.
     - Fixed in the text. Halfway stacks are kept to the corridor ends between the macro rows, where the tracks across the corridor are few, and the engine feeds cross in the band.
     - global route without overflow
   * - P4
     - low
     - The predicted drop was not given, so the margin was unsupported.
     - Fixed. The sign-off's IR model was solved with the grid drawn on the routed layout of 97851b2 (VDD 16.1 mV, VSS 14.5 mV), and the margin is stated, 8% on VDD.
     - sign-off IR drop
   * - P5
     - medium
     - 10 uA/um2 is 3.1 times the die's average of 3.2 uA/um2, not ten times.
     - Fixed in the text.
     - none needed
   * - P6
     - low
     - If M1 and M2 met only at the stacks, the M2 rail would carry nothing and the rail drop would be 1.5 mV rather than 0.6 mV.
     - Fixed in the text. V1 cuts join M1 and M2 every 0.036 um along every rail.
     - sign-off IR drop
   * - P7
     - low
     - The 64x21 macro's stacks and V8 cuts were not stated, and one pad per macro with three V8 cuts would drop 12 mV.
     - Fixed in the text. Each bar has its own pad with three or four stacks within 1.2 um of its M9 strap, and joins the M8 strap of its net, whose V8 cuts at every M9 crossing carry it up.
     - sign-off IR drop
   * - P8
     - low
     - M9 straps at x = 0 um and 397.25 um would reach outside the die.
     - Fixed in the text. The M9 straps lie within the core, so the VSS bumps on the west die edge meet no strap, which the text states.
     - sign-off IR drop
