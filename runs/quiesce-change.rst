Quiesce change on the routed layout
===================================

c9ce858 takes the engines' event queues out of quiesce. Before, an engine counted as idle only
with its 15-entry event queue empty, so with ``evt_ready`` held at 0 and events still inside an
engine, ``STATUS.quiesced`` stayed 0 and a table load or BIST session waited for the event sink.
The testbench run ``quiesce_events`` (753ee98) fails on the RTL before the change, with quiesced
still 0 after 410 cycles and eight events waiting, and passes after it. This record covers how the
change reached the layout.

A new layout of the changed netlist
-----------------------------------

``make route`` on a clean clone of c9ce858 synthesized the changed RTL (118,649 cells against
118,925) and laid it out from the start. Placement ended at -10.5 ps (+3.6 ps on the layout of
28dd7d2), the registers' mean clock arrival came out 40 ps later (452.0 against 411.5 ps), and the
global route stage's setup repair was taken back for its hold cost, which left the reset path from
``core_rst_n`` to ``evt_valid`` 210 ps short. After the ECO stage, on the flow's extraction:

.. code-block:: text

   END -155.0 evt_valid from core_rst_n
   END -44.0 tracker.window[1].macro.memory/ce_in from tracker.announce_queue.read_index[0]$_SDFFE_PP0P_/QN
   END -42.4 tracker.window[0].macro.memory/ce_in from tracker.announce_queue.read_index[0]$_SDFFE_PP0P_/QN
   END -37.8 tracker.nodes_low.memory/wd_in[35] from tracker.state[2]$_SDFFE_PP1P_/QN
   END -36.0 merge.output_queue.fill[0]$_SDFFE_PP0P_/D from evt_ready
   negative 200

The ECO delayed 21 SRAM clocks against six on the layout of 28dd7d2. Nothing in the change itself
explains the loss, which comes from a different placement of a slightly different netlist, so the
layout was not taken.

The change as an ECO
--------------------

The layout is built from the netlist of the RTL of 28dd7d2 instead. ``flow/layout_base.patch``
turns ``rtl/scan_engine.v`` back into its text at 28dd7d2, and the netlist that synthesis makes
from it is byte for byte the one of 28dd7d2, so floorplan, placement, clock tree and routing are
the same (placed DEF SHA-256 9005e78d..., as before). The ECO stage then runs
``flow/quiesce_change.tcl`` on the routed database before its repairs.

The script follows the 28 outputs of the event-queue fill counters (four bits in each of seven
engines) forward to the registers they reach, and keeps the core controller's registers among
them. Five are reached, and they are exactly the five endpoints that the counters reach in the
netlist of 28dd7d2 and not in the netlist of the changed RTL:

* ``control.status_quiesced``, ``control.tables_valid``, ``control.tbl_valid``,
  ``control.table_write_refused`` and ``control.read_early[1]``

The 52 gates between the counters and those registers are copied next to their originals. The
copies see the counters as empty through 17 tie cells, and the five registers are moved onto the
copies. The counters' flops hold the count itself, which their synchronous reset clears, so empty
is every output QN at 1. A first trial tied them to 0, which the counters' reset logic rules out.

.. code-block:: text

   quiesce change: 52 gates copied with 17 tie cells, 5 controller register inputs moved
   eco: 6 SRAM clocks delayed
   eco: 0 router violations, 0 wiring faults, 0 antenna violations

Equivalence
-----------

Against the changed RTL, with the register hints of either synthesis, the checker found no
relation between the registers within its 30 minutes (3,904 registers without a partner). Compared
register by register with the synthesized netlist of the changed RTL, the netlist with the change
was proved equal in about two and a half minutes, and ``make equiv`` proves that synthesized
netlist equal to the RTL. ``make equiv-routed`` now runs that comparison (2 minutes with the synthesis on a
clean clone), and ``make equiv-placed`` compares the placed netlist with the RTL of the layout
base (passed). The same register-by-register job on the first trial's netlist, with the counters
tied to 0, fails:

.. code-block:: text

   Found difference for PO: control.read_early[1]$_DFF_P_:data (index 0)
   Verdict: NOT-EQUIVALENT (exit 1)

Results
-------

==============================  ============================  ============================
figure                          layout of 28dd7d2             with the quiesce change
==============================  ============================  ============================
placed DEF SHA-256              9005e78d...                   9005e78d...
SRAM clocks delayed by the ECO  6                             6
setup WNS, flow's extraction    +0.3 ps                       +0.3 ps
hold WNS, flow's extraction     +9.2 ps                       +9.2 ps
router violations               0                             0
wiring faults, antennas         0, 0                          0, 0
==============================  ============================  ============================

The figures with the change come from the build inside ``make signoff`` on a clean clone of 0cd3acd
(routed DEF SHA-256 8ce5b998...), and the same build on a second clone gave the same DEF.
