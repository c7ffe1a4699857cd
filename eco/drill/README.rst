ECO drill: saturating event counters
====================================

The drill is a small functional change that proves the metal-only ECO stage of release 1.2 on the signed layout.
It is not released. The released RTL in ``rtl/`` never changes: the ECO stage applies ``rtl.patch`` to a copy of
the RTL in its own build folder, and that copy is the reference for the changed layout.

Function
--------

In the drill, ``DETECT_COUNT`` and ``ABORT_COUNT`` saturate at 0xFFFF instead of wrapping. An event that arrives
while its counter holds 0xFFFF leaves the counter at 0xFFFF, and that count is lost.

``COUNT_OVERFLOW`` is a sticky flag in ``STATUS[9]``. It is set on the ``core_clk`` edge at which an event arrives
while its counter holds 0xFFFF, from either counter. Only the core reset (``core_rst_n``) clears it, as it clears
the counters. The register reset and writes to the read-only registers leave it as it is.

.. list-table::
   :header-rows: 1
   :widths: 10 20 35 35

   * - Address
     - Register
     - Release 1.1
     - Drill
   * - 0x02
     - ``STATUS``
     - [9] reads 0
     - [9] ``COUNT_OVERFLOW``
   * - 0x0D
     - ``DETECT_COUNT``
     - Detections, wrapping
     - Detections, saturating at 0xFFFF
   * - 0x0E
     - ``ABORT_COUNT``
     - Aborts, wrapping
     - Aborts, saturating at 0xFFFF

Every other register bit and port behaves as in release 1.1.

RTL change
----------

``rtl.patch`` changes ``rtl/cfg_regs.sv`` only. Each counter increments only while it is below 0xFFFF. The flag
is the register ``count_overflow`` in the same ``always_ff`` as the counters, so it has their clock
(``count_clk``, the local gate that opens on either event) and their asynchronous reset. ``STATUS[9]`` reads it.

The patch applies in a copy of the repository root that holds ``rtl/``::

   patch -p1 -d COPY < eco/drill/rtl.patch

Test
----

``tb/eco_drill_tb.sv`` checks the drill at the ports. Run it with::

   tests/eco_drill_sim.sh OUT_DIR DESIGN

where ``DESIGN`` is an RTL folder, from which the files that ``design.json`` lists are taken, or a netlist of the
whole block, which runs with the kit's cell models and the SRAM models in ``tb/models``. The script exits 1 on any
failure, and the log is ``OUT_DIR/eco_drill.log``.

Counting to 0xFFFF through real events would take far too long at gate level, so the testbench preloads both
counters while no event can arrive, and then reads the values back through the register port. On RTL it forces
the counter registers. On a netlist (define ``GATE_LEVEL``, which the script sets for a file) it forces D of each
counter flop and gives the flop's CLK pin one rising edge of its own, because a force on a cell's Q does not hold
against the flop. It finds the flops by the names that synthesis keeps from the RTL, such as
``u_cfg_regs.detect_count[5]$_DFFE_PP0P_``. A netlist without these names fails to elaborate.

The events come from the case ``tests/cases/threshold_edge``, whose packets are each detected and then abort on
plateau loss during the CFO estimate. After each detection and each abort, the testbench reads both counters and
``STATUS``. The first two packets of the case are played in three runs:

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - Run
     - Preload
     - Checks
   * - detect
     - ``DETECT_COUNT`` 0xFFFE, ``ABORT_COUNT`` 0x0010
     - The first detection reaches 0xFFFF with the flag clear, and the second leaves 0xFFFF and sets the flag.
       ``ABORT_COUNT`` counts on. A register reset and writes to ``STATUS`` and both counters change nothing, and
       a core reset then clears the flag and both counters.
   * - abort
     - ``DETECT_COUNT`` 0x7FFF, ``ABORT_COUNT`` 0xFFFE
     - The first abort reaches 0xFFFF with the flag clear. The next detection leaves the flag clear while
       ``ABORT_COUNT`` holds 0xFFFF, and the second abort leaves 0xFFFF and sets the flag. A core reset clears them.
   * - zero
     - none
     - Both counters count from zero with the flag clear.

The other ``STATUS`` bits are compared in every read with what release 1.1 gives: the state, the freeze bit and
the detecting subband, and bit 8 for the packet that passes its band decision before it aborts.

On release 1.1, as RTL or as a netlist, the test fails at the second detection of the detect run, where
``DETECT_COUNT`` wraps to 0x0000 and ``STATUS[9]`` reads 0.
