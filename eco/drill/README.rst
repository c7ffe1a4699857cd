ECO drill: saturating event counters
====================================

The drill is a small functional change that proves the metal-only ECO stage on the signed layout. It is not
released. The released RTL in ``rtl/`` never changes: the ECO stage applies ``rtl.patch`` to a copy of the RTL in
its own build folder, and that copy is the reference for the changed layout.

The patch and its bindings in this folder are made for the netlist of release 2.0 (run ``n12``, whose signed
layout is ``eco.odb`` with the netlist ``eco.v``). Release 2.1 keeps the RTL and synthesis of release 2.0, and its
synthesized netlist is the same byte for byte, so its gates carry the same names. Every cell that the bindings name is a register or a gate of the synthesized
netlist, never a buffer that the layout added, and ``check_cones.py --synth`` tells you whether each of them is
still there.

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
     - Released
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

Every other register bit and port behaves as in the released RTL.

RTL change
----------

``rtl.patch`` changes ``rtl/cfg_regs.sv`` only, and applies to release 2.0's file as it did to release 1.2's.
Each counter increments only while it is below 0xFFFF. The flag is the register ``count_overflow`` in the same
``always_ff`` as the counters, so it has their clock (``count_clk``, the local gate that opens on either event)
and their asynchronous reset. ``STATUS[9]`` reads it.

The patch applies in a copy of the repository root that holds ``rtl/``::

   patch -p1 -d COPY < eco/drill/rtl.patch

Patch on the netlist
--------------------

``patch.sv`` stops each counter ahead of its incrementer and leaves the incrementer as synthesis built it:

* The detection event is held back while ``DETECT_COUNT`` is full. The netlist's incrementer reads the event
  twice, as it is for bits 5:0 and inverted (through a buffer that the state machine also reads) for bits 15:6,
  so the patch has an output for each.
* The abort incrementer is given a bit 0 that is cleared when ``ABORT_COUNT`` is full and an abort arrives. The
  incrementer then adds the event to 0xFFFE and gives 0xFFFF again. The late abort event is only read by the
  patch, not taken over, because gating it cost 0.114 ns of setup in run ``d3``.
* The flag is a spare ``dfrtp`` on the counters' gated clock (the leaf of ``detect_count[0]``) and core reset.
* ``STATUS[9]`` is ORed into the input of the read-back ``o21ai`` that carries a part of bit 9 of the register
  value. No other address drives bit 9, and the ``o21ai`` already gates the value with the performed access.

.. list-table::
   :header-rows: 1
   :widths: 26 36 38

   * - Patch port
     - Binding in release 2.0's netlist
     - Note
   * - ``detect_count_15_6``
     - registers ``detect_count[15:6]``
     -
   * - ``detect_count_5_0_full_n``
     - ``_053555_/Y``
     - ``nand4_1`` on bits 5:0, without the event
   * - ``abort_count_15_14``, ``abort_count_12_0``
     - registers ``abort_count[15:14]``, ``abort_count[12:0]``
     -
   * - ``abort_count_13_n``
     - ``_053432_/Y``
     - the incrementer's own inverter, which saves one in the patch
   * - ``count_clk``, ``rst_n``
     - ``detect_count[0]/CLK``, ``detect_count[0]/RESET_B``
     -
   * - ``detect_event``, ``detect_event_n``
     - ``_041878_/Y``, ``_041553_/X``
     - the event and the ``or3`` that gives it inverted
   * - ``abort_event``
     - ``_041704_/X``
     - ``a221o``
   * - ``detect_increment``
     - loads of ``_041878_/Y`` in the cones of ``detect_count[*]``
     - three pins at the foot of the incrementer
   * - ``detect_increment_n``
     - ``_053556_/B``
     - the ``nor2`` that carries into bits 15:6
   * - ``abort_count_0_patched``
     - loads of ``abort_count[0]/Q`` in the cones of ``abort_count[*]``
     - the ``xor2`` and ``nand2`` at the foot of the incrementer
   * - ``status_select``
     - ``_053289_/Y``
     - address 0x02 decoded
   * - ``status_bit_9``, ``status_bit_9_patched``
     - ``_053399_/A2``, read and taken over
     - driven by the ``nand3`` ``_053398_``

Synthesized onto release 2.0's spare masters, the patch takes 35 cells: 16 ``nand2_1``, 10 ``nor2_1``, 4
``inv_1``, 3 ``a21oi_1``, 1 ``o21ai_1`` and the ``dfrtp_1``. The two all-ones detectors take 24 of its gates,
because the spare groups hold two-input gates only.

Changes against release 1.2's netlist
-------------------------------------

The drill's function and ``rtl.patch`` are those of release 1.2. The bindings changed because release 2.0's
synthesis built the counters differently:

* Release 1.2's netlist had an ``and4`` on abort bits 3:0 and a ``nand4`` on bits 11:8 without the event, and
  the patch read them. Release 2.0's has no gate on abort bits that leaves out the event, so the patch reads
  fifteen abort registers and the inverter on bit 13.
* Release 2.0's netlist has a ``nand4`` on detection bits 5:0 without the event, which saves the patch four
  cells against reading those six registers.
* Release 1.2's patch gated both events. The abort event of release 2.0 enters only the ``xor2`` and ``nand2`` of
  bit 0, so the patch moves bit 0 instead (see above). The detection event reaches bits 15:6 inverted, which the
  second detection output serves. That output is bound to the pin of the ``nor2`` that reads it, not to the
  ``buf_4`` (``load_slew1226``) in front of it, because the layout named that buffer and may name it otherwise.
* The STATUS select and the read-back gate of bit 9 have new names. The patch takes input ``A2`` of
  ``_053399_``, driven by a ``nand3_2``, and not ``A1``, driven by an ``o2111ai_1``. The ``o2111ai_1`` missed
  the slew limit by 0.41 ns after a mend buffer on the longer net to its spare, in the trial below.

Note that the ``nand4_1`` on detection bits 5:0 is a weak driver as well. A trial variant of the patch with 37
cells, which read abort bit 13 from its register and the detection event only as it is, mapped within 200 um on
release 2.0's layout. Its layout step then failed on two pins of the ``nand4_1``'s net, 0.14 ns over the slew
limit after a mend buffer, and on nothing else once the read-back took ``A2``. If the patch lands farther from
the counters than that, read bits 5:0 from their registers instead, which takes 39 cells on today's spare
masters.

Cone check
----------

``check_cones.py`` proves the rewired counters exhaustively on the layout's own netlist. It reads the stage's dump
of the start database, the patch netlist that the stage synthesized, ``bindings.txt`` and the slow cell library
for the cells' functions::

   make build/eco_drill/patch/patch.v ECO_START=START_BUILD
   eco/drill/check_cones.py build/eco_drill/start.dump build/eco_drill/patch/patch.v eco/drill/bindings.txt \
     $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib --synth START_BUILD/synth/synth.v

It splices the patch into the netlist at the bound pins, and evaluates the D pins of both counters for every one
of the 2^16 counts with and without the event, each cut at the event net that the patch binds. It checks:

* each counter unpatched gives exactly the wrapping count (so the evaluation is right), and differs from the
  saturating count,
* each counter patched gives the saturating count, with no wrong bit,
* the flag's D pin is the flag ORed with a lost event of either counter, for every count of one counter while the
  other holds 0x0000, 0xFFFE or 0xFFFF, with every combination of the two events and the flag,
* ``read_data[9]`` takes the flag exactly when an access to address 0x02 is performed, over 65,536 random draws
  of the 26 registers and ports in its cone,
* with ``--synth``, every bound gate has the same name and function in the synthesized netlist.

The check does not follow the connections of a bound gate back into the synthesized netlist, and it does not
time anything. It prints its progress and ends with ``check cones: PASS``, or exits 1 with ``check cones:
FAIL``. On release 2.0's layout (``build/n1``) it gives:

.. code-block:: text

   check cones: 34 input bits bound, 7 layout pins taken over
   check cones: detect counter unpatched: 131072 cases, 16 wrong bits against the saturating count in 1 cases, 0 against the wrapping count
   check cones: detect counter patched: 131072 cases, 0 wrong bits against the saturating count in 0 cases, 16 against the wrapping count
   check cones: abort counter unpatched: 131072 cases, 16 wrong bits against the saturating count in 1 cases, 0 against the wrapping count
   check cones: abort counter patched: 131072 cases, 0 wrong bits against the saturating count in 0 cases, 16 against the wrapping count
   check cones: flag register, detect count swept: 1572864 cases, 0 wrong
   check cones: flag register, abort count swept: 1572864 cases, 0 wrong
   check cones: STATUS bit 9, 65536 draws over 26 register and port values, 7121 reads of a set flag: 0 wrong patched, 7121 wrong unpatched
   check cones: PASS

The check was seen to fail on a patch whose detection full term leaves out bit 15 (the counter held at 0x7FFF,
and the flag's D wrong in 5 cases), on bindings that put the inverted detection output on the other pin of the
``nor2``, and with ``--synth`` on a synthesized netlist in which ``_053555_`` had another name.

Stage on the layouts of releases 2.0 and 2.1
--------------------------------------------

On release 2.0's layout (run ``n12``), with that release's mapper and spare mix, the stage does not close. The
spare groups hold six gates each that the patch can use, and the nearest groups lie 53, 114, 117 and 131 um from
the patch's centre. At the stage's reach of 200 um the mapper stops:

.. code-block:: text

   MISS patch cell _051_ (nor2_1): no free spare of nor2_1 or its stand-ins within 200 um of (803.4, 906.2); 106 free in the whole layout

On release 2.1's layout (run ``n13``), with its control spare groups and the mapper that assigns the whole patch at
once, the patch takes 20 cells, and the stage closes at the 200 um reach (run ``d4``): 23 spares in three groups,
three of them buffers that the mapper put ahead of long nets, the farthest 49.5 um from what it connects to, and
no patch pin missing setup, hold or slew (``runs/eco_drill.rst``).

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
``u_cfg_regs.detect_count[5]$_DFFE_PP0P_``, which release 2.0's netlist keeps. A netlist without these names
fails to elaborate.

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

The other ``STATUS`` bits are compared in every read with what the released RTL gives: the state, the freeze bit
and the detecting subband, and bit 8 for the packet that passes its band decision before it aborts.

On the released RTL of release 2.0, and on its netlist ``eco.v``, the test fails with 10 errors, the first at the
second detection of the detect run, where ``DETECT_COUNT`` wraps to 0x0000 and ``STATUS[9]`` reads 0. On the
drill's RTL copy it passes. On the ECO netlist of run ``d4`` (release 2.1's layout) it passes.
