Integration notes
=================

This page tells you what you need to place ``styrax_sync`` in the station chip. The behaviour at the ports is in
:doc:`interface` and the arithmetic in :doc:`specification`.

Hand-off views
--------------

``make views`` writes the hand-off set into ``build/views/``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``styrax_sync.gds``
     - Layout with the kit's cells and the six SRAM macros merged
   * - ``styrax_sync.lef``
     - Abstract: outline, pins on met2 to met4, obstructions on met1 to met4, supply pins on met5
   * - ``styrax_sync_CORNER.lib``
     - Timing views for ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, each written in a session of its own
   * - ``styrax_sync.v``
     - Final netlist, with scan
   * - ``styrax_sync_CORNER.spef``
     - Parasitics of the final layout
   * - ``func.sdc``, ``shift.sdc``
     - Constraints by mode
   * - ``pin_order.csv``
     - Every pin with its edge, layer and position, in order along each edge

The pin order of the current layout is also kept in ``doc/pin_order.csv``, written by ``flow/views.tcl``; sign-off
checks that it equals the one rebuilt from the layout.

The timing views model the block at its ports and include the measured clock insertion, so the chip's clock tree
balances to the ports, not to the registers inside.

Clocks
------

``core_clk`` must arrive on the west edge from the station PLL through the front end. The front end's own clock
arrives 3.5 ns late, the same as the block's insertion delay, so the two sides meet with 8.1 ns of the 12.5 ns period
outside the block in each direction. ``reg_clk`` arrives on the north edge from the MAC. The two clocks are
asynchronous and every crossing is inside the block. In scan shift one chip-level ``scan_clk`` of 25 MHz drives both
pins. The chain hop between the two trees has a lock-up latch, so the skew between the pins in shift may be up to
nearly half the shift period.

The measured trunk latency and skew of each clock region are given in the README's results table, from the run
named there.

Power
-----

The block's grid ends on met5 horizontal straps over the whole outline, including the macros. Connect the chip's
met5 straps to them; the IR-drop figure assumes feeds at the straps' ends on the west and east edges. The block's own
static drop is at most 3% of each rail, part of the chip's budget, since drops at each level add.

Resets and test
---------------

``core_rst_n`` and ``reg_rst_n`` may be asserted at any time without regard to each other; the outcomes are in
:doc:`interface`. In scan, hold ``test_mode`` high for the whole test so that the resets come straight from their
pins, and ``scan_en`` high during shift.
