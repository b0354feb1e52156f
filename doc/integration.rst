Slice integration
=================

The slice ``dpi_slice`` is one flat ASAP7 block, and the chip places six of them in a row. Each slice takes reassembled TCP payload from the reassembly block on its west edge and sends match events to the policy block on its east edge. The DMA engine's packet-buffer write bus crosses it from south to north through two register stages inside the outline. Tables and status are reached over the register ring, which enters and leaves on the west edge.

The interface specification (Slice interface) is the full statement of behavior at the ports. Where these notes and it differ, the specification holds.

Views
-----

``make handoff HANDOFF_LAYOUT=routed`` builds the hand-off into ``build/handoff/`` from the routed layout after the ECO (``build/layout/final_eco.def``, made by ``make route``), with its extracted parasitics and its GDS. At sign-off this is the signed-off layout, and the same target makes the final views from it. Without ``HANDOFF_LAYOUT=routed`` the target takes the placed layout (``9_detail_place.def``) and hands over no SPEF or GDS, which serves early floorplanning only.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - file
     - view
     - how the chip reads it
   * - ``dpi_slice.gds``
     - layout, streamed from the routed DEF with the kit's cell layouts. The SRAMs have no layout in the kit and stay empty instances of their masters.
     - as the cell ``dpi_slice``, placed in R0, with the chip's own SRAM layouts merged in
   * - ``dpi_slice.lef``
     - abstract: outline, signal pins, ``VDD`` and ``VSS`` pins on the M9 straps, and an obstruction over the whole die on M1 to M9
     - ``read_lef`` after the kit's technology LEF, as a block macro
   * - ``dpi_slice_slow.lib``, ``dpi_slice_fast.lib``
     - timing model of mode ``func``, one Liberty cell a corner (libraries ``dpi_slice_slow`` and ``dpi_slice_fast``)
     - ``read_liberty`` for timing with the slice as a black box, one corner a session
   * - ``dpi_slice.v``
     - the layout's netlist with its clock tree, repair buffers and scan chains, without taps, fillers and decap cells. It instantiates kit cells of all three threshold voltages and the four SRAM masters.
     - ``read_verilog`` with the kit's Liberty for flat timing, or with the kit's cell models for gate-level simulation
   * - ``dpi_slice.spef``
     - parasitics of every net, from the layout's own extraction with the platform's RC rules (one set for both corners)
     - ``read_spef -path`` with the slice's instance name, at both corners
   * - ``dpi_slice_func.sdc``, ``dpi_slice_bist.sdc``, ``dpi_slice_shift.sdc``
     - each mode's constraints as the timer applied them to this layout, with every object named
     - ``read_sdc`` after the netlist and the Liberty, with nothing else (see Constraints below)
   * - ``bist_record.rst``
     - the BIST session on the routed netlist: result of every macro and the cycle count
     - read by the test team

Every view but the GDS and the SPEF names its generator and the layout in its first line.

The views of this revision come from ``make handoff HANDOFF_LAYOUT=routed``, run inside ``make signoff`` in a clean clone of e198583 beside the eleventh whole sign-off run (runs/signoff-eleventh.rst), on the routed layout that ``make route`` builds from e198583 on (DEF SHA-256 688fff9a...), which that clone rebuilt from committed files; see Status for the verdict. The abstract and pin order are byte for byte those of the earlier layouts, since the RTL mends, the ECOs and the fill change nothing at the die's edge. The BIST record is ``runs/bist_record.rst``, written by ``make own-bist-netlist CHECK_LAYOUT=routed`` at e198583 from the netlist of the same layout, and ``make handoff`` copies it.

Two checks run inside ``make handoff``. OpenROAD reads the abstract back and compares its size and every signal pin's position and direction with the DEF (``scripts/check_abstract.tcl``). Then each Liberty view and each SDC is read in a plain timer (OpenROAD's ``sta``) with only the hand-off netlist and the kit's Liberty, the SDCs at both corners (``scripts/check_handoff_view.tcl``). An SDC fails if it sources a file, names the constraints folder or the procedures that placed the port budgets, or draws a warning as it is read. A Liberty view fails if its pins differ from the netlist's ports. At 0d3c0f2 both passed on every view, and again at 822b15d on the views of the layout of 43a9597:

.. code-block:: text

   check_abstract: LEF 397.602 by 274.050 um, 1469 signal pins; DEF 397.602 by 274.050 um, 1469 signal pins
   check_handoff_view: build/handoff/dpi_slice_slow.lib, library dpi_slice_slow, 1480 pins and buses for 1469 ports
   check_handoff_view: build/handoff/dpi_slice_func.sdc, clocks core_clk ring_clk, case analysis mbist_mode=0, scan_en=0, test_mode=0
   check_handoff_view: build/handoff/dpi_slice_shift.sdc, clocks core_clk ring_clk, case analysis mbist_mode=0, scan_en=1, test_mode=1

``make handoff-check-bad`` shows the abstract check failing on a copy that lost one pin and on a copy with a wider outline. ``make handoff-read-bad`` gives the reading check ``constraints/shift.sdc`` itself and a slow view with ``seg_valid`` renamed. At 0d3c0f2 both failed:

.. code-block:: text

   constraints/shift.sdc line 17: source /opt/signoff/sdc.tcl
   check_handoff_view: FAIL, 5 faults in constraints/shift.sdc
   build/handoff/bad/renamed_pin.lib: 1 ports without a pin (seg_valid), 1 pins without a port (seg_valid_renamed)
   check_handoff_view: FAIL, 1 faults in build/handoff/bad/renamed_pin.lib

The committed ``views/dpi_slice.lef`` and ``views/dpi_slice.pins`` are written by ``make handoff-commit HANDOFF_LAYOUT=routed``, which copies a view only when its content changed. The pin stage places the west and east pins at the order frozen in ``views/dpi_slice.pins``, so the views stay the same from layout to layout. The abstract changed with the supply grid (5d817cf). The abstract and the pin order written from the layout of 43a9597 are byte for byte the committed ones.

Abstract
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 397.602 x 274.050 um (108,963 um2), 1.45:1, fixed at RTL freeze
   * - core inset
     - 1.08 um on every side
   * - signal routing
     - M2 to M7
   * - supply grid
     - M1 and M2 rails, a 0.2 um M8 strap over every rail, and vertical 1.5 um M9 straps, one VSS and one VDD every 5.556 um; between M2 and M8 only via stacks
   * - supply pins
     - ``VDD`` and ``VSS`` on the M9 straps, across the die from south to north edge
   * - edge pins
     - 1,469 signal pins: 0.084 x 0.024 um on M4 and 0.070 x 0.032 um on M6 (west, east), 0.024 x 0.084 um on M5 and 0.032 x 0.070 um on M7 (south, north)

VSS M9 straps lie at multiples of 50/9 um (5.556 um) in x from the die origin, within the core, and VDD straps half a pitch further on, so each bump of the 50 um grids lands on a strap of its own net, except the VSS bumps at x = 0, which lie outside the core.

Timing models
~~~~~~~~~~~~~

We build each corner's model in a session of its own, from a copy of the functional constraints without ``set_driving_cell``. With both corners loaded, the fast model takes the slow clock-to-output. With the driving cell kept, its delay is counted into every arc of the model and again at the chip level. Note that the model leaves out every exception given with ``-through`` or ``-to``. The one that reaches the ports is the bound of one core period from ``core_rst_n`` to ``seg_ready`` and ``evt_valid``, so the chip must keep that bound in its own constraints. The models stand for ``func``. ``bist`` and ``shift`` are timed at the chip level with the netlist, the SPEF and their SDC.

Constraints
~~~~~~~~~~~

Each SDC is written by the timer after it has read the mode's constraints on the routed layout with its parasitics, so it holds what the timer applied: the clocks, uncertainties, case analysis on ``test_mode``, ``scan_en`` and ``mbist_mode``, the port budgets, driving cells and loads, the crossing and reset bounds, and the derates. Names are those of the hand-off netlist, and times are in ps and capacitances in fF, the units of the kit's Liberty.

* The port budgets are referred to the mean clock arrival at the slice's registers. The SDC gives them with ``-reference_pin`` at the clock pin of the register nearest that mean (for example ``tracker.event_queue.store[3][32]$_DFFE_PP_/CLK`` in ``func``), so they hold only with the slice's own clock tree in the timing.
* The exceptions name pins inside the slice. In flat timing of the chip they must be given the slice's instance name as a prefix.
* The last line sets OpenSTA's variable that times the asynchronous clear arcs, on which the reset bound to ``seg_ready`` and ``evt_valid`` relies. Another timer must be told to time those arcs in its own way.

Pin order
---------

``views/dpi_slice.pins`` is the pin order that the neighbors must follow. It numbers the pins of each edge from the die origin outward, so west and east count upward in y and south and north count eastward in x. Each line gives the edge, the number, the pin, its layer and its y (west, east) or x (south, north) in um.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layers
     - span (um)
   * - west
     - 315
     - 187 on M4, 128 on M6
     - y = 86.220 to 187.792
   * - east
     - 66
     - 33 on M4, 33 on M6
     - y = 144.400 to 174.224
   * - south
     - 544
     - 241 on M5, 303 on M7
     - x = 187.404 to 210.448
   * - north
     - 544
     - 241 on M5, 303 on M7
     - x = 187.404 to 210.448

The west and east pins lie within the middle band between the two macro rows, and the pin placer ordered them for wire length, so the interfaces are interleaved. ``core_clk`` is pin 242 of the west edge (y = 137.040 um, M6).

The through bus runs in the corridor at the die center. Bit i of ``pbuf_in`` on the south edge and bit i of ``pbuf_out`` on the north edge share one x and one layer, in ascending order from west to east. Pins 1 to 512 of each edge are ``pbuf_*_data[0]`` to ``[511]`` and pins 513 to 544 are ``pbuf_*_side[0]`` to ``[31]``, so the DMA engine's wires enter and leave the slice at the same x. The project's through-bus check holds the pins to this order.

Port budgets
------------

A budget is the external input or output delay, counted from the mean clock arrival at the slice's registers. The slice keeps the rest of the period, less 21 ps of setup uncertainty. Every minimum delay is 0 ps. Every input is timed with a ``BUFx2_ASAP7_75t_R`` driver and every output with a 5 fF load, so a heavier load must be buffered at the chip level.

.. list-table::
   :header-rows: 1
   :widths: 18 36 8 10 12 16

   * - interface
     - ports
     - edge
     - clock
     - budget
     - inside the slice
   * - segment input
     - ``seg_valid``, ``seg_data[127:0]``, ``seg_side[63:0]`` in, ``seg_ready`` out
     - west
     - ``core_clk``
     - 280 ps
     - 408 ps
   * - match events
     - ``evt_valid``, ``evt_data[63:0]`` out, ``evt_ready`` in
     - east
     - ``core_clk``
     - 355 ps
     - 333 ps
   * - through bus
     - ``pbuf_in_data[511:0]``, ``pbuf_in_side[31:0]`` in, ``pbuf_out_data[511:0]``, ``pbuf_out_side[31:0]`` out
     - south in, north out
     - ``core_clk``
     - 320 ps
     - 368 ps at each end
   * - register ring
     - ``ring_in_valid``, ``ring_in_data[31:0]`` in, ``ring_out_valid``, ``ring_out_data[31:0]`` out
     - west
     - ``ring_clk``
     - 1.6 ns
     - 2.379 ns
   * - test
     - ``scan_in[23:0]``, ``scan_en``, ``test_mode``, ``mbist_mode`` in, ``scan_out[23:0]`` out
     - west
     - ``core_clk``
     - 355 ps (``func``, ``bist``), 3.0 ns (``shift``)
     - 333 ps, 6.979 ns
   * - resets
     - ``core_rst_n``, ``ring_rst_n`` in
     - west
     - none
     - 709 ps to the synchronizers
     -

In ``shift`` every input and output, the resets included, has the 3.0 ns budget against ``core_clk``. ``test_mode``, ``scan_en`` and ``mbist_mode`` are static within each mode. The reset inputs have no hold check. The path from ``core_rst_n`` to ``seg_ready`` and ``evt_valid`` is bounded by one core period, because both fall as soon as the reset is asserted.

Stream contract
---------------

The interface specification (Slice interface) states the contract in full, in its sections Handshakes, Segment input, Match events, Through bus and Register ring. In brief:

* Both streams use valid and ready on ``core_clk``. A transfer takes place at a rising edge at which both are 1, and the source holds valid and payload until then.
* A segment beat carries 16 bytes in ``seg_data`` and the segment's sideband in ``seg_side`` (context, sequence number, length, first and last flags, kind). Beats of different contexts may interleave, and within a context one segment is open at a time.
* At most 14 segments are open at once. An out-of-order segment is at least 64 bytes long, and patterns are at most 32 bytes long.
* The rate targets (7.0 bytes per cycle in order, 6.0 with one boundary closing per 512 bytes) hold for the source order that the specification states, with 14 segments open and one beat of each sent in turn. Other orders are scanned correctly at a lower rate.
* A segment that breaks the rules is dropped or cut short and reported by an error event. ``seg_ready`` never falls because of it.
* Each event is one 64-bit word with its type, rule, context and sequence number. No event is lost while ``evt_ready`` is 0, and the input then backs up.
* ``pbuf_out_data`` and ``pbuf_out_side`` repeat ``pbuf_in_data`` and ``pbuf_in_side`` two ``core_clk`` edges later, with no reset and no enable.
* ``ring_out`` repeats ``ring_in`` two ``ring_clk`` cycles later, with the frames addressed to this node served.

Reset and mode sequences
------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - period
     - notes
   * - ``core_clk``
     - 709 ps (10 ns in ``shift``)
     - enters at the middle of the west edge, trunk east along the middle band
   * - ``ring_clk``
     - 4.0 ns
     - asynchronous to ``core_clk``, clocks only the ring node near the west edge, replaced by ``core_clk`` while ``test_mode`` is 1
   * - ``core_rst_n``, ``ring_rst_n``
     -
     - active low, asserted asynchronously, released on the second rising edge of the domain's own clock

The port budgets count from the mean clock arrival at the slice's registers, so the chip must balance its clock to the neighbors' registers against that arrival and not against the ``core_clk`` pin. On the layout of 15451cc the project's clock check (``make own-clocks CHECK_LAYOUT=routed``, at 19b4a59) found the ``core_clk`` insertion delay at the registers to be 458.0 to 507.4 ps (mean 483.8 ps) at the slow corner and 278.3 to 309.4 ps (mean 291.0 ps) at the fast corner.

Reset
~~~~~

At power-up both resets are held low while both clocks run, with ``test_mode``, ``scan_en`` and ``mbist_mode`` at 0. Then:

#. ``ring_rst_n`` and ``core_rst_n`` rise, in either order. A ring frame whose header arrives on the third rising edge of ``ring_clk`` after ``ring_rst_n`` rises, or later, is served.
#. The core sweeps its list heads for 256 ``core_clk`` cycles and a few more. ``STATUS.core_in_reset`` and then ``core_initializing`` show this over the ring.
#. The tables are loaded as the specification gives it (Slice interface, section Table-load procedure), ending with load complete. ``seg_ready`` rises once the sweep after load complete ends, and the first beat can be taken on that edge.

A core reset alone drops every beat, job, stored piece and event not yet sent, and leaves the tables as they are, so after it load complete alone reopens the input. A ring reset alone leaves the core scanning. The specification (Slice interface, section Resets) states both in full.

Modes
~~~~~

The three static pins select the mode. Each SDC holds them by case analysis as follows.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - 0
     - ``core_clk`` 709 ps, ``ring_clk`` 4.0 ns
   * - ``bist``
     - 0
     - 0
     - 1
     - as ``func``
   * - ``shift``
     - 1
     - 1
     - 0
     - ``core_clk`` 10 ns for every register, the ring domain included

* ``func`` to ``bist``: the slice is quiesced first, then ``mbist_mode`` rises (see BIST over the ring). Raising it while the slice is not quiesced corrupts the scans in progress, and only a core reset recovers from that.
* ``bist`` to ``func``: ``mbist_mode`` falls, the list-head sweep runs, and the tables are loaded again, because BIST overwrites every macro.
* ``shift``: the tester raises ``test_mode``, which bypasses both reset synchronizers, moves the ring domain onto ``core_clk`` and forces every clock gate on, and shifts with ``scan_en`` at 1 and ``core_clk`` at 10 ns. The 24 chains run from ``scan_in[i]`` to ``scan_out[i]``, 1,958 or 1,959 flops each on the layout of 43a9597, and invert at every flop. ``scan_out`` is held low whenever ``scan_en`` is 0. Leaving ``shift`` leaves every register with scan data, so both resets and a table load follow before ``func``.

BIST over the ring
------------------

A session runs March C- on all 42 macros at once at ``core_clk``. It is controlled entirely over the register ring, with the procedure of the specification (Slice interface, section BIST procedure). Each register access below is one ring frame addressed to this slice: a header with the read bit, done at 0, the hop count of the nodes ahead of this slice and the ring-local address, then the data beat. A core register is reached through ``WDATA0``, ``COMMAND`` (op 2 ``WRITE_CORE``, op 3 ``READ_CORE``) and ``RDATA``, and the next ``COMMAND`` waits until ``STATUS.cmd_busy`` (ring-local bit 0) has fallen.

#. Write ``WDATA0`` = 0x1 and ``COMMAND`` = 0x2000_0000, which sets ``CONTROL.quiesce``. Poll the ring-local ``STATUS`` until bit 4 (quiesced) is 1.
#. Raise the ``mbist_mode`` pin.
#. Write ``WDATA0`` = 0x5 and ``COMMAND`` = 0x2000_0000, which keeps quiesce and sets mbist_start. The session clears ``tables_valid``.
#. Poll the ring-local ``STATUS`` until bit 6 (mbist_done) is 1. Bit 7 (mbist_fail) can still read 0 on that read, so take it from the next one.
#. For m = 0 to 41, write ``COMMAND`` = 0x3000_0100 + m and read ``RDATA`` once ``cmd_busy`` has fallen. This is ``MBIST_RESULT[m]``, with done in bit 31, pass in bit 30 and the first failing address in bits 7:0. Then read ``MBIST_CYCLES`` the same way with ``COMMAND`` = 0x3000_0006.
#. Lower ``mbist_mode``. The list-head sweep runs.
#. Load the tables and write load complete (``WDATA0`` = 0x2, ``COMMAND`` = 0x2000_0000).

A clean session reads 0xC000_0000 from every ``MBIST_RESULT[m]`` and leaves ``STATUS.mbist_fail`` (ring-local bit 7) at 0 on the reads after the one that first shows mbist_done. It must end within 40,000 ``core_clk`` cycles. Macros 5e to 5e + 3 are the transition banks of engine e (e = 0 to 6) and 5e + 4 its class map, 35 is the list heads, 36 and 37 the nodes and 38 to 41 the edge windows.

The BIST record handed over with the views gives the session on the routed netlist of the current layout (DEF SHA-256 688fff9a...): all 42 macros pass in 2,567 cycles, and in a second session with a stuck bit in one macro of each of the four types exactly those four report a failure, at the injected word. The project simulates that session with ``make own-bist-netlist CHECK_LAYOUT=routed``, which writes the record. The simulation has no timing. At-speed timing of ``bist`` is judged by the sign-off run with the ``bist`` constraints.

What the chip provides
----------------------

* The slice is placed in orientation R0, since a mirrored copy would swap its west and east edges.
* The chip's bumps feed the slice from above, VSS bumps on a 50 um grid at (50 i, 50 j) um from the die origin and VDD bumps on the same grid offset by 25 um in x and y. Each bump lands on an M9 strap of its own net, so the slice origin must lie on a VSS bump site.
* Nothing of the chip is routed over the slice, because the abstract blocks every layer. Signals reach it only at the edge pins.
* Static drop within the slice must stay within 2.5% of VDD (17.5 mV at the typical 0.7 V) on each rail, counted from the bumps. The chip's drop ahead of the bumps adds to this, so the two levels must share the chip's own limit.
* The sign-off power takes each SRAM's power from its Liberty view on the simulated workload (3.92 mW a macro, 165 mW in all), which is above each of the requirements' estimates (3.0 mW for a 256x128, 1.5 for a 256x64, 1.0 for the 256x32 and 0.4 for a 64x21).

Status
------

The views of this revision come from the routed layout that ``make route`` builds from e198583 on: the placement and routing of 28dd7d2 with the quiesce change of c9ce858 and the idle change of f80af8b made by the ECO stage. The eleventh whole sign-off run on it, ``make signoff`` from a clean clone of e198583 (runs/signoff-eleventh.rst), printed ``SIGNOFF PASS dpi_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, with the timing of ``func``, ``bist`` and ``shift`` at the slow and fast corners. The run with the release bars has not been made on this layout, and release 1.0 is the earlier layout of fbad93c (runs/signoff-release.rst). Sign-off's worst setup is +0.8 ps in ``func`` and ``bist`` at the slow corner and its worst hold +4.2 ps (``shift``) and +9.1 ps (``func``) at the fast corner; the static drop is 1.93% on VDD and 2.12% on VSS. The flow's own timing after the ECO gives +0.3 ps and +9.2 ps. All eight of the project's own checks pass on this layout.

The timing-model sessions of ``make handoff`` on this layout report the worst slack below in ``func``. They read the layout's own extraction and no driving cell, so the clock inputs switch ideally there and the figures differ from the sign-off ones.

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
   * - slow
     - +3.0 ps
     - +4.9 ps
   * - fast
     - +164.3 ps
     - -4.6 ps

The hold end below zero is the scan input of a beat FIFO register of engine 4, a register-to-register path inside the block that the views do not model. A one-off timer session on the DEF and SPEF of the same layout, with the same constraints at the fast corner, puts that end at -4.6 ps, lists one more end below zero in the same FIFO (-1.5 ps), and then the ``seg_data`` inputs into the dispatcher's input registers at +1.9 ps and more. Sign-off, with the ``BUFx2_ASAP7_75t_R`` driver of the port budget on every input and clock, finds no hold end under +9.1 ps in ``func`` at the fast corner. The chip's timer adds its own clock and input drivers to the view and must find hold met there.

The SRAM views are typical-only, so every figure that passes through a macro is an estimate until sign-off. The chip-level use of the views (placement in the slice row, routing to the pins, flat timing) has not been tried.
