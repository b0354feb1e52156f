Project checks
==============

The sign-off command leaves eight targets to the project: the scan shift, unknown control outputs
after reset, the through bus, the SLVT share, the supply layers, the clock figures, the BIST session
on a netlist and the BIST mux in every macro path. Each has a short script, and ``make own-checks``
runs all eight one after the other (about one and a half minutes on the routed layout). ``make signoff`` runs them
on the routed layout beside the whole sign-off run (``CHECK_LAYOUT=routed``), so that the scan shift,
the unknowns check and the BIST session simulate the netlist written from that layout. ``make own-checks-bad`` runs
each check once on a bad input and passes only if every check fails and names the fault it was
given.

The layout checks read ``CHECK_DEF``, which is the placed, stitched DEF unless another is given.
The simulations run in four states from unknown, with the kit's cell models and no timing, on four
threads. The kit models RVT cells only, so copies renamed for LVT and SLVT are made in the build
folder. The SRAMs are simulated with the models in ``tb/models``, which write the word as given.
The kit's own model ORs the new word into the old one, which a March test cannot pass.

What each check holds
---------------------

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - check
     - files
     - rule
   * - scan shift
     - ``scripts/check_scan_shift.py``, ``tb/scan_shift_tb.sv``
     - Each of the 24 chains is followed in the DEF from ``scan_in[i]`` to ``scan_out[i]``, through
       the buffers and inverters that repair placed on it. The netlist written from the same DEF is
       then simulated with ``test_mode`` and ``scan_en`` at 1. A pattern of 0011 repeated and a
       16-bit marker holding the chain number is shifted in, and all 80 bits must appear at
       ``scan_out[i]`` after the chain's length, inverted when the chain inverts an odd number of
       times.
   * - unknowns after reset
     - ``scripts/check_x_after_reset.py``, ``tb/x_reset_tb.sv``
     - The RTL and the synthesized netlist start from unknown with both resets low for eight ring
       cycles. After release and four more cycles of each clock, ``seg_ready``, ``evt_valid`` and
       every ``scan_out`` bit are sampled on each core cycle and ``ring_out_valid`` on each ring
       cycle, for 2,000 core cycles with the inputs idle and ``evt_ready`` at 1. None may be X or Z.
   * - through bus
     - ``scripts/check_through_bus.py``
     - Each of the 544 output pins must lead back through buffers or inverters to exactly two flops
       in series and then to the input pin of the same name and index, with an even number of
       inversions. Both flops must be clocked from ``core_clk`` through buffers only, have no reset
       or set pin, and take their scan enable from ``scan_en``. Input pins must be on the south edge,
       output pins on the north edge, bit i at the same x on both, and the west-to-east order the same.
   * - SLVT share
     - ``scripts/check_vt_share.py``
     - SLVT cells may be at most 28% of the standard cells in the DEF. Tap, filler and decap cells
       and the macros are not counted.
   * - supply layers
     - ``scripts/check_power_layers.py``
     - The special wiring of every net of USE POWER or USE GROUND is read from the DEF, and on M3 to
       M7 it may only be via metal or pads. Rectangles of one net on one layer that overlap or abut
       form a group. A group is a pad when its bounding box is no longer than the layer's limit in
       either direction and one of its rectangles overlaps a cut of the same net on the cut layer
       just below or above. The limit is the larger of the minimum-area length at minimum width
       (AREA over WIDTH) and the longest side of the kit's single-cut via metal on the layer plus
       one cut pitch of 0.078 um, so that a pad holds two cuts. From the technology LEF that gives
       0.112 um on M3, 0.124 um on M4 and 0.132 um on M5 to M7. A via counts as a via only if it
       has a cut layer. The SRAMs' M4 supply bars are pins of the macro LEFs, not wiring of the
       block's grid, and are not read. The check fails on any other shape, on a missing file and
       on a line of SPECIALNETS or VIAS that it cannot read.
   * - BIST session
     - ``scripts/check_bist_netlist.py``, ``tb/bist_netlist_tb.sv``
     - The session is run as the interface's BIST procedure gives it, entirely over the ring:
       quiesce, poll quiesced, raise ``mbist_mode``, write mbist_start, poll mbist_done, then read
       ``MBIST_RESULT[0]`` to ``[41]`` and ``MBIST_CYCLES`` with ``READ_CORE``. Every result must
       have done and pass, and the session must take fewer than 40,000 cycles. A second session on
       the same netlist has one stuck bit in a macro of each of the four types (``BIST_FAULTS`` in
       the check targets). Exactly those four macros must read done 1 and pass 0 with the stuck word
       as first failing address, and the other 38 must pass. The script writes both sessions into
       ``runs/bist_record.rst``.
   * - BIST mux
     - ``scripts/check_bist_mux.py``
     - For every ``addr_in``, ``wd_in``, ``we_in`` and ``ce_in`` bit of the 42 macros, the logic cone
       back to registers and ports must hold a BIST controller register (``engine[e].bist`` or
       ``tracker_bist``), the ``mbist_mode`` port and a functional source. In ``func.sdc``,
       ``bist.sdc`` and ``shift.sdc`` and the files they source, case analysis may only hold the three
       mode pins, with ``mbist_mode`` at 0, 1 and 0. No ``set_false_path``, ``set_multicycle_path``,
       ``set_max_delay``, ``set_min_delay`` or ``set_disable_timing`` may name a macro pin or a cell or
       register pin of an SRAM wrapper, or cover core_clk to core_clk as a whole.
       ``BIST_MUX_SDC`` can name other files instead, such as each mode's SDC as the timer applied
       it on the layout (``build/handoff/dpi_slice_<mode>.sdc``), whose mode is the end of the name.
       ``make signoff`` runs the check on those after the hand-off.

BIST on the layout of 6f5d7d7
-----------------------------

The routed layout after the ECO at 6f5d7d7 (layout scripts of e942149) was checked with
``make own-bist-netlist CHECK_LAYOUT=routed`` and ``make own-bist-mux CHECK_LAYOUT=routed`` at
febd524. The clean session gives 2,567 cycles, the same figure as ``bench_mbist_cycles`` of the RTL
testbench. In the session with stuck bits exactly the four macros below fail, each at its stuck
word, and the other 38 pass.

.. list-table::
   :header-rows: 1

   * - m
     - macro
     - type
     - word
     - bit
     - stuck at
     - ``MBIST_RESULT``
     - result
   * - 14
     - engine 2 class map
     - 64x21
     - 42
     - 20
     - 1
     - ``8000002a``
     - fail at 42
   * - 26
     - engine 5 transition bank 1
     - 256x128
     - 141
     - 99
     - 0
     - ``8000008d``
     - fail at 141
   * - 35
     - list heads
     - 256x32
     - 255
     - 31
     - 0
     - ``800000ff``
     - fail at 255
   * - 37
     - nodes high
     - 256x64
     - 13
     - 63
     - 1
     - ``8000000d``
     - fail at 13

The mux check was run once by hand on the SDCs that the hand-off wrote for this layout
(``BIST_MUX_SDC`` set to ``build/handoff/dpi_slice_func.sdc``, ``dpi_slice_bist.sdc`` and
``dpi_slice_shift.sdc``)::

  check_bist_mux: build/layout/final_eco.def, 42 macros, 4809 muxed pins traced
  netlist faults 0, constraint faults 0
  check_bist_mux: PASS

The hand-off was run with ``HANDOFF_LAYOUT=routed`` on the DEF and SPEF of that layout. Every view
was written and read back, but the GDS was not at hand, so its copy failed and no GDS was handed over.

The applied files hold the case analysis of each mode (``mbist_mode`` at 0, 1 and 0) and 15, 15
and 1 exceptions. In ``func`` and ``bist`` the largest pair bounds the scan links from ring_clk into
46,605 core ``SI`` pins, which include the collar registers of the SRAM wrappers. Those pins take
scan data only, so they are not on a functional memory path and the check passes them. No exception
names a macro pin or the data, clock or output pin of a wrapper register.

Bad inputs, run on the same layout:

* ``make own-bist-netlist-bad``: the stuck bit at word 77 of macro 17 gives
  ``MBIST_RESULT[17] (engine 3 transition bank 2): done 1, pass 0, first failing address 77``, and
  the same log judged as the session with the four stuck bits fails with those four not placed and
  macro 17 failing where no stuck bit was asked for.
* ``make own-bist-mux-bad`` with the applied SDCs: a false path to one macro address pin added to
  ``dpi_slice_func.sdc`` gives ``func: set_false_path names memory objects``.

Results on the layout of fbad93c
--------------------------------

``make signoff SIGNOFF_CORES=10`` from a clean clone of fbad93c built the layout with decap cells
in the fill (``flow/fill.tcl``; DEF SHA-256 2c5d2ab6d35a72e7..., the same file as ``make route``
wrote in the working tree, where only the fill, the ECO stage and the GDS were redone) and ran
``make own-checks CHECK_LAYOUT=routed`` on it beside the whole sign-off run. All eight checks pass.
The ECO stage is the same script as on the layout of 15451cc; with other spacer cells in the
database its hold repair sizes, names and places about a hundred buffers differently and adds 4
fewer (175,020 cell, tap and macro instances against 175,024), so the figures below differ from
those of the section that follows by at most 0.1 ps.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - check
     - result
   * - scan shift
     - pass, 24 chains of 1,958 to 1,959 flops, 80 of 80 bits right on each, 2,039 cycles
   * - unknowns after reset
     - pass on the RTL and on the routed netlist
   * - through bus
     - pass, 544 bits, two ``core_clk`` flops from each pin, south and north pins match
   * - SLVT share
     - pass, 23,768 of 155,786 cells (15.26%)
   * - supply layers
     - pass, supply metal on M3 to M7 is via metal and 294,318 pads
   * - clock figures
     - pass. Slow corner: core_clk insertion 458.0 to 507.5 ps (mean 483.8), skew 49.5 ps at the
       registers and 22.9 ps at the 1,418 port registers, SRAM lead 54.5 to 68.9 ps (mean 62.5) for
       the 28 undelayed macros and 34.5 to 53.8 ps for the 14 that the ECO delays. Fast corner:
       278.4 to 309.4 ps (mean 291.0), skew 31.0 ps, port skew 12.2 ps, SRAM lead 29.0 to 40.4 ps
       and 18.0 to 31.6 ps. ring_clk: skew 20.6 and 15.8 ps.
   * - BIST session
     - pass, 42 of 42 macros, 2,567 cycles; with stuck bits exactly macros 14, 26, 35 and 37 fail,
       each at its stuck word (``runs/bist_record.rst``, at fbad93c on this layout)
   * - BIST mux
     - pass, 42 macros, 4,809 muxed pins traced, on the layout and on the SDC of each mode as the
       timer applied it (the hand-off's ``dpi_slice_MODE.sdc``); no constraint names a memory path
       in an exception

``make handoff HANDOFF_LAYOUT=routed`` in the same run wrote and read back every view; its abstract
and pin order are byte for byte the committed ones in ``views/``.

Results on the layout of 15451cc
--------------------------------

``make own-checks CHECK_LAYOUT=routed`` at 19b4a59 on the routed layout that ``make synth route``
builds at that commit (with the SRAM-lead ECO of 15451cc; DEF SHA-256 7e9c545c..., the same file as
the prototype of the section "ECO for the SRAM lead" below), rebuilt in the build folder of the
layout of 43a9597, where only the ECO stage and the GDS were redone. All eight checks pass. The BIST
session was run again at 5e5c221 with the same result, and its record (``runs/bist_record.rst``) names
that commit and the layout's SHA-256.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - check
     - result
   * - scan shift
     - pass, 24 chains, the pattern shifts through in 2,039 cycles
   * - unknowns after reset
     - pass on the RTL and on the routed netlist
   * - through bus
     - pass, every bit has two ``core_clk`` flops from its own pin, south and north pins match
   * - SLVT share
     - pass, 15.26% of cells
   * - supply layers
     - pass, supply metal on M3 to M7 is via metal and 294,318 pads
   * - clock figures
     - pass. Slow corner: core_clk insertion 458.0 to 507.4 ps (mean 483.8), skew 49.4 ps at the
       registers and 22.9 ps at the 1,418 port registers, SRAM lead 54.5 to 68.9 ps (mean 62.5) for
       the 28 undelayed macros and 34.5 to 53.7 ps for the 14 that the ECO delays. Fast corner:
       278.3 to 309.4 ps (mean 291.0), skew 31.1 ps, port skew 12.2 ps, SRAM lead 29.0 to 40.4 ps
       and 18.0 to 31.6 ps. ring_clk: skew 20.6 and 15.8 ps.
   * - BIST session
     - pass, 42 of 42 macros, 2,567 cycles; with stuck bits exactly macros 14, 26, 35 and 37 fail,
       each at its stuck word
   * - BIST mux
     - pass, every macro input pin has its functional and BIST sources and the ``mbist_mode``
       select in its cone, and no constraint names a memory path in an exception

``make handoff HANDOFF_LAYOUT=routed`` on the same layout (at b31ba67) wrote and read back every
view; its abstract and pin order are byte for byte the committed ones in ``views/``. Its timing-model
sessions, which read no driving cell, give a worst hold of -11.1 ps (slow) and -4.1 ps (fast), at
the dispatcher's input registers behind ``seg_data`` and ``seg_side`` (``doc/integration.rst``,
Status).

Results on the layout of 43a9597
--------------------------------

``make own-checks CHECK_LAYOUT=routed`` at 822b15d on the routed layout after the ECO of the layout
scripts at 43a9597 (supply grid without M8 pads or strap cuts), built from an empty build folder
(DEF SHA-256 8511834f..., the same file as the session before built). Seven of the eight checks
pass; the clock figures miss.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - check
     - result
   * - scan shift
     - pass, 24 chains of 1,958 to 1,959 flops, 80 of 80 bits right on each, 2,039 cycles
   * - unknowns after reset
     - pass on the RTL and on the routed netlist
   * - through bus
     - pass, 544 bits, 0 stage faults, 0 pin faults
   * - SLVT share
     - pass, 23,768 of 155,781 cells (15.26%)
   * - supply layers
     - pass, supply metal on M3 to M7 is via metal and 294,318 pads
   * - clock figures
     - **fail**. Slow corner: core_clk insertion 458.0 to 507.4 ps (mean 483.8), skew 49.4 ps at
       the registers and 22.9 ps at the 1,418 port registers, SRAM lead 54.5 to 72.9 ps (mean 63.9)
       against the window of 30 to 70 ps. Fast corner: 278.3 to 309.4 ps (mean 291.0), skew 31.1
       ps, port skew 12.2 ps, SRAM lead 29.0 to 43.3 ps. The six macros whose clock the ECO delays
       (list heads, nodes low, windows 0 to 3) lead by 34.5 to 51.1 ps slow and 18.0 to 30.3 ps fast.
       ring_clk: skew 20.6 and 15.8 ps.
   * - BIST session
     - pass, 42 of 42 macros, 2,567 cycles; with stuck bits exactly macros 14, 26, 35 and 37 fail,
       each at its stuck word (``runs/bist_record.rst``)
   * - BIST mux
     - pass, 42 macros, 4,809 pins traced, no constraint faults

The miss of the clock figures: the registers' mean insertion at the slow corner is 483.8 ps, 18.7 ps
below the 502.5 ps of the layout of b3d2a70, while the macros' clock pins kept their arrival, so the
lead grew past the window's upper end. A one-off query in the same kind of timer session as the
check (slow corner, the layout's SPEF; the query is not a make target) listed each macro's clock
arrival: three macros lie above 70 ps, engine 6's transition banks 0, 1 and 3 at the east end of
the south row (72.9, 72.3 and 70.1 ps, clock arrival 410.8 to 413.6 ps). By quarter of the die's
width, the registers' mean insertion is 486.6 to 494.1 ps in the west quarter, 487.9 to 490.7 ps
and 480.2 to 488.4 ps in the middle two, and 472.8 to 478.9 ps in the east quarter, so against the
registers around them those macros lead by about 60 ps; the check measures against the mean of all
registers. Why the east registers come earlier than on the layout of b3d2a70 was not traced. The
timing that the window stands for (macro input hold and read paths) is judged by the sign-off's
``slack`` group on the same layout (runs/signoff-fourth.rst).

ECO for the SRAM lead, on the routed layout of 43a9597
------------------------------------------------------

The ECO stage (``flow/eco.tcl``) now also delays the clock of a macro whose clock leads the
registers' mean arrival by more than 68 ps at the slow corner on the ECO's own extraction, with the
same buffer and the same room rules as for a macro whose input setup misses. It was run on a copy of
the build folder of the layout of 43a9597, from its ``final.def`` (``make -o build/layout/final.def
route``), so every stage before the ECO is the one of the fourth whole run. DEF SHA-256 7e9c545c...

.. code-block:: text

   eco: registers' mean core_clk arrival 483.7 ps at the slow corner (46612 registers)
   eco: engine\[6\].scanner.transition_bank\[1\].memory.memory leads by 74.0 ps, hold 39.6 ps, read paths 103.7 ps; clock delayed
   eco: 14 SRAM clocks delayed           (6 before: list heads, nodes low, windows 0 to 3)
   eco: 0 router violations, 0 wiring faults, 0 antenna violations

The eight new ones are the transition banks of engines 1 and 6. ``make mode-timing`` on that layout:
``func`` slow setup +6.6 ps at window macro 1's chip enable, hold +20.7 ps; fast +161.9 ps and
+9.0 ps; ``bist`` the same; ``shift`` +3,375.3/+20.7 ps slow and +3,639.7/+7.5 ps fast (before: +6.8
ps ``func`` slow setup, holds the same). ``make own-checks CHECK_LAYOUT=routed`` on it passes all
eight checks; the clock figures give SRAM lead 54.5 to 68.9 ps (mean 62.5) at the slow corner and
29.0 to 40.4 ps at the fast corner for the 28 undelayed macros, and 23.8 to 53.7 ps slow and 18.0 to
31.6 ps fast for the 14 delayed ones; register insertion and skew are unchanged. The BIST session
gives 42 of 42 in 2,567 cycles and the four stuck bits are found, the scan shift 2,039 cycles, SLVT
15.26%, supply layers 294,318 pads.

``signoff run signoff/dpi_slice.toml -j 4 --only slack,clocks`` on that layout, with an ``--out``
of its own:

.. code-block:: text

   PASS  slack        49 of 49 items passed, 7884 s

Worst setup +10.8 ps (``func`` and ``bist`` at SS, window macro 1's chip enable; +12.8 ps on the
layout before), worst hold +8.5 ps (FF; +8.4 ps before), read from its timing sessions as in
runs/signoff-fourth.rst.

This layout is what ``make route`` builds from the commit that brings the change. No whole sign-off
run has judged it: the fourth whole run (runs/signoff-fourth.rst) judged the layout before it.

Results on the final layout
---------------------------

``make own-checks CHECK_LAYOUT=routed`` on the routed layout after the ECO of the layout scripts at
97851b2, the layout of the whole sign-off run. The seven checks that existed then pass, with the
same figures as on the layout of 9bbe772 before the ECO's slew repair but for the SLVT count and
the register skew. The supply layers check, added later at fc63826, fails on that layout.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - check
     - result
   * - scan shift
     - pass, 24 chains of 1,862 to 1,863 flops (44,694 in all), 80 of 80 bits right on each, 1,943
       cycles, through the ``scan_en`` gate at the end of each chain
   * - unknowns after reset
     - pass on the RTL and on the routed netlist, with every ``scan_out`` bit low
   * - through bus
     - pass, 544 bits, 0 stage faults, 0 pin faults
   * - SLVT share
     - pass, 17,543 of 145,688 cells (12.04%)
   * - supply layers
     - fail, 104 M7 straps (22,511.8 um, 12,246.4 um2), no other offender, 68,002 pads
       (runs/power-layers.rst)
   * - clock figures
     - pass. Slow corner: core_clk insertion 433.9 to 469.4 ps (mean 448.5), skew 35.6 ps at the
       registers and 13.9 ps at the 1,418 port registers, SRAM lead 49.3 to 65.6 ps (mean 57.4).
       Fast corner: 259.4 to 281.8 ps (mean 268.0), skew 22.4 ps, port skew 12.0 ps, SRAM lead
       28.3 to 41.2 ps. ring_clk: skew 10.1 and 10.4 ps.
   * - BIST session
     - pass, 42 of 42 macros, 2,567 cycles (``runs/bist_record.rst``)
   * - BIST mux
     - pass, 42 macros, 4,809 pins traced, no constraint faults

The scan chain tracers pass the AND at the end of each chain only when its other input comes from
the ``scan_en`` port through buffers. A copy of the placed layout with one gate's other input moved
to ``test_mode`` failed both tracers (``chain 5: does not reach a scan_out port``). That bad input
was made by hand and is not a make target.

Results at RTL freeze
---------------------

``make own-checks CHECK_LAYOUT=routed`` on the routed layout after the ECO of the layout scripts at
5fde5ee (the chain order with the ring flops behind a core flop). The layout of 6612893 gave the
same verdicts and figures within a few picoseconds and cells.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - check
     - result
   * - scan shift
     - pass, 24 chains of 1,860 to 1,861 flops, 80 of 80 bits right on each, 1,941 cycles
   * - unknowns after reset
     - pass on the RTL. Fails on the routed netlist: 16 of the 24 ``scan_out`` bits stay unknown
       (``1xxxxxxxxxxx111xxxx1111x``), see the finding below. ``seg_ready``, ``evt_valid`` and
       ``ring_out_valid`` are known.
   * - through bus
     - pass, 544 bits, 0 stage faults, 0 pin faults
   * - SLVT share
     - pass, 13,503 of 142,983 cells (9.44%)
   * - clock figures
     - pass. Slow corner: core_clk insertion 423.7 to 468.1 ps (mean 440.8), skew 44.4 ps at the
       registers and 20.5 ps at the 1,418 port registers, SRAM lead 40.5 to 61.8 ps (mean 50.4).
       Fast corner: 251.7 to 279.8 ps (mean 262.3), skew 28.1 ps, port skew 8.0 ps, SRAM lead
       18.8 to 32.1 ps. ring_clk: skew 19.2 and 13.3 ps.
   * - BIST session
     - pass, 42 of 42 macros, 2,567 cycles (``runs/bist_record.rst``)
   * - BIST mux
     - pass, 42 macros, 4,809 pins traced, no constraint faults

The clock check passes when the port registers stay within 30 ps of the mean at both corners and
the SRAM lead lies between 30 and 70 ps at the slow corner.

Earlier results
---------------

Run on the placed, stitched DEF (``build/layout/9_detail_place.def``, from the synthesized netlist
of 153,978 cells) and on the routed DEF of the first trial route (``build/backend/real3/final.def``,
from an earlier placement of the same netlist). The routed run used
``CHECK_DEF=build/backend/real3/final.def BIST_NETLIST=$(DEF_NETLIST)``, so its BIST session ran on
the netlist written from the routed DEF.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - check
     - placed
     - routed trial
   * - scan shift
     - pass, 24 chains of 1,828 to 1,829 flops, 80 of 80 bits right on each
     - pass, same chains, with the clock tree in the netlist
   * - unknowns after reset
     - pass on the RTL and on the synthesized netlist
     - fails on the netlist written from the routed DEF, see below
   * - through bus
     - pass, 0 stage faults, 0 pin faults
     - pass
   * - SLVT share
     - pass, 18,405 of 169,448 cells (10.86%)
     - pass, 1,936 of 177,616 cells (1.09%)
   * - BIST session
     - pass on the synthesized netlist, 42 of 42 macros, 2,566 cycles
     - pass, 42 of 42 macros, 2,566 cycles
   * - BIST mux
     - pass, 42 macros, 4,809 pins traced, no constraint faults
     - pass

The session counts 2,566 cycles in ``MBIST_CYCLES`` here, against 2,567 in the RTL testbench.

Bad inputs
----------

Each check was seen to fail once, by ``make own-checks-bad`` on the placed design.

.. list-table::
   :header-rows: 1
   :widths: 18 38 44

   * - check
     - bad input
     - output
   * - scan shift
     - copy of the netlist with the SI nets of two scan flops swapped
     - ``chain 2 bit 0 of the pattern: scan_out 0, expected 1`` and
       ``FAIL, 2 of 24 chains do not shift the pattern``
   * - unknowns after reset
     - copy of the RTL without the reset of ``core_ctrl.tables_valid``
     - ``seg_ready is x at 217.260 ns, core cycle 224 of the watch`` and
       ``FAIL, 1776 unknown or floating control outputs``
   * - through bus
     - copy of the DEF with the pins ``pbuf_out_data[3]`` and ``[4]`` swapped
     - ``pbuf_out_data[3] at x = 191.724 um, pbuf_in_data[3] at x = 191.696 um`` and
       ``west-to-east order differs from position 3``
   * - SLVT share
     - limit given as 1%
     - ``FAIL, SLVT is 10.86% of cells, above the limit of 1%``
   * - supply layers
     - copy of the routed DEF of 97851b2 with one 58.65 um VDD strap on M7 (at fc63826)
     - ``VDD M7 STRIPE 0.544 x 58.650 um from (12.016, 1.350)`` listed first of 105 offenders
   * - BIST session
     - bit 5 of word 77 stuck at 1 in engine 3's transition bank 2
     - ``MBIST_RESULT[17] (engine 3 transition bank 2): done 1, pass 0, first failing address 77 (0x4d)``
   * - BIST mux
     - copy of the constraints with a false path to ``addr_in[3]`` of engine 2's bank 1
     - ``func: set_false_path names memory objects``

The netlist side of the BIST mux check was also tried by hand on a DEF copy in which that pin was
moved onto a net driven by an engine register. It failed with "no BIST source, no mbist_mode
select in its input cone".

Finding on the stitched netlist (fixed)
---------------------------------------

Each chain now leaves through an AND with ``scan_en`` (e7991f3), and the check passes on the routed
netlist. What follows is the finding as it stood.

In the netlist written from a stitched DEF, each ``scan_out`` pin is the output of the last flop
of its chain. In func mode that is an ordinary data register without reset, and in the routed
trial 9 of the 24 bits stayed unknown for all 2,000 cycles
(``scan_out is xxx11x1111111111111xxxxx``). ``seg_ready``, ``evt_valid`` and ``ring_out_valid``
stayed known on that netlist too. The check therefore runs on the RTL and the synthesized netlist
by default (``X_NETLIST``). If ``scan_out`` must be known in func mode on the layout as well, the
chains need to end on a register that is reset, or ``scan_out`` needs gating by ``scan_en``.

Not covered
-----------

* The earlier results predate the flow's own routed layout, so their routed column comes from a
  trial route.
* The simulations have no timing. Scan shift at 10 ns and the BIST session at 709 ps are timed by
  the sign-off command, not here.
* The BIST mux check reads the three mode files and what they source. ``merged.sdc``, which
  synthesis and layout read, adds one false path, from the ``mbist_mode`` port, and was read by hand
  for memory paths: it names none.
* The BIST mux check reads only the files of ``constraints/``. The sign-off SDC helper that
  ``shift.sdc`` sources was looked at by hand: it defines the clock-arrival procedures and no
  timing exception.
* The SRAM models hold their read data while the macro is not enabled, where the kit's model gives
  X. Any X that the hold hides is not seen by the unknowns check on the netlist.
