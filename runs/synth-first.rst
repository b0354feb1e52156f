First synthesis of the full slice
=================================

We synthesized the complete RTL at commit 7e43e59 with ``make synth`` and ``make synth-units``, at
the slow corner (SS, 0.63 V, 100 C) with the func constraints, all seven engines and all 42 macros.
The netlist has 152,654 cells, 1.8 times the 85,000 that the specification planned. ``ENGINES``
stays 7, so the planned size is what has to change.

Result
------

============================  ===========================
Figure                        Value
============================  ===========================
Cells (macros included)       152,654
Registers                     43,922 (462 clock gates)
Standard-cell area            23,301 um2
Macro area                    46,145 um2 (Liberty areas)
Threshold mix                 LVT 32.5%, RVT 62.8%, SLVT 4.7%
Setup by the layout estimate  missed by 106 ps
Worst setup, ideal clocks     -316 ps (before any repair)
============================  ===========================

The units build keeps module borders and came to 152,438 cells. Each engine count includes its five
SRAM wrappers with their collars, and the tracker count includes its seven, so the first two rows
are to be compared with their plans plus most of the 11,500 planned for BIST.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Planned
   * - engine[0] to engine[6]
     - 98,968 (13,894 to 14,369 each)
     - 53,200
   * - tracker and its BIST controller
     - 29,473
     - 8,000
   * - dispatcher
     - 10,686
     - 6,500 with the bus stages
   * - feed and start stages
     - 1,782
     -
   * - merge
     - 4,092
     - 1,500
   * - ring and control
     - 2,418
     - 2,500
   * - through_bus
     - 1,632
     - 1,100
   * - top level, resets and clock mux
     - 3,387
     - 700
   * - BIST controllers and collars
     - inside the engines and the tracker
     - 11,500

Cause
-----

The engines are 1.5 times and the tracker 2.6 times their estimates. In the engines most of the
difference is in the slot FIFOs and the head and tail capture registers, which need hold
multiplexers on every bit. Every flop of the kit has an inverted output only, so the through bus
also needs an inverter behind each of its 1,088 flops.

The size matters beyond area:

- The core grows from about 93,900 um2 to about 110,000 um2 at 63% utilization, since the cells
  take 23,300 um2 against the 12,000 planned.
- Scan, the clock tree and repair will take the final netlist near the locked ceiling of 170,000
  cells.
- A full sign-off run on ASAP7 has been seen to fit this machine up to about 113,000 cells and to
  run out of memory at 150,000, so a whole run of this slice may not complete here.

Timing
------

Before any layout, the worst paths are inside the dispatcher and the core control:

::

  Endpoint dispatcher.discard[200]$_SDFFE_PP0P_/D, slack -315.6836
  Endpoint dispatcher.remaining[9][0]$_DFFE_PP_/D, slack -289.8670
  [FLOW-046] the latest path runs from control.cmd_ack$_SDFFE_PP0P_/QN to control.tbl_data[84]$_DFFE_PP_/D

The second line is the load enable of the 150 held command bits, which the acknowledge drives
directly.

The first compile of the RTL (commit 7976c4f) timed the core reset's assertion through the clear
pin of its synchronizer into some 45,000 registers. That path set the estimate (258 ps short), and
synthesis relaxed the whole clock around it. Every register takes the domain reset synchronously,
so we disabled the clear-to-output arc of the core and ring reset synchronizers, and kept the arc of
``handshake_reset``, which masks ``seg_ready`` and ``evt_valid``. The RTL changed between those runs,
so we repeated the comparison on commit 7e43e59, where the reset path no longer leads:

=========================  =====================================  ========  ==========
Clear arcs                 Worst path by the estimate             Miss      TNS (ns)
=========================  =====================================  ========  ==========
all timed                  control.cmd_ack to control.tbl_data    106 ps    -604
domain arcs disabled       control.cmd_ack to control.tbl_data    106 ps    -931
=========================  =====================================  ========  ==========

TNS is summed with ideal clocks before repair, so it moves with the drawn netlist rather than with
the constraint. We keep the disabled arcs, because the reset tree then needs no bound that its
registers do not use.

Equivalence
-----------

The first job compared the netlist with a reference of the RTL without naming a reset, and treated
the reference's unknown values as free. It found no relation between the registers in 20 minutes:

::

  diagnosis: registers without partner (none found): golden _49553_[2], golden _49556_[1], ...
  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset

The reference's findings list unknowns from reads past an array and FIFO heads read while empty, so
we let them count as don't-care, and we named both resets, held for four cycles.

======================================  =========================  ===========
Job                                     Verdict                    Time
======================================  =========================  ===========
no reset, unknowns free (12ecf2c)       no answer                  20 min
resets named, unknowns free (7e43e59)   stopped, no verdict yet    8 min
resets named, unknowns don't-care       equivalent                 6 min
one output inverter made a buffer       not equivalent, at that    17 min
                                        cell
======================================  =========================  ===========

The last row is the same job on a copy of the netlist with the inverter on ``pbuf_out_data[7]``
replaced by a buffer, to see the check fail.

Not checked
-----------

No layout had been run on these netlists when this record was written. Gate-level simulation of
the synthesized netlist was not run.
