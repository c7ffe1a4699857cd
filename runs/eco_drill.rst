ECO drill on the release layouts (runs d1 to d4)
=================================================

The drill proves the metal-only ECO stage on a fix that is not released: ``DETECT_COUNT`` and ``ABORT_COUNT``
saturate at 0xFFFF and a sticky flag in ``STATUS[9]`` shows a lost count (``eco/drill/README.rst``). It ran with
the stage and patch of commit 60fb4ae, in a build folder of its own, from the signed layout:

* Run ``d1`` started from the layout of run ``m8``, whose DEF the release run ``r3`` rebuilt byte for byte. It ran
  the stage, its checks and sign-off's logic and timing groups; the machine stopped during its layout and decks
  groups.
* Run ``d2`` ran the whole drill again on a new machine, from commit 6db4016, whose flow and stage files are those
  of 60fb4ae. ``make eco THREADS=8`` first rebuilt the signed layout in ``build/styrax_sync``, in 16 minutes; its
  clock report equals ``m8``'s in every figure (insertion 3.457 ns, skew 0.319 ns, west port registers 3.298 to
  3.383 ns, 10,929 of 11,071 flops behind a gate), and the release run ``r4`` later rebuilt it byte for byte. The
  spares used, the rerouted nets, the slack and the check results of ``d2`` equal those of ``d1``; only the run
  times differ, and both are given. The clock report on the drill's layout ran through ``make eco-clock-report``,
  which the commit after 6db4016 added.

.. code-block:: shell

   make eco THREADS=8
   make metal-eco THREADS=4
   make eco-equivalence eco-drill-sim test-metal-eco THREADS=4
   make eco-signoff ECO_SIGNOFF_ONLY=GROUP THREADS=4      # logic, timing; layout at 6 threads, decks at 8

The released files were not touched: the RTL change went into a copy in the build folder.

Patch and spares
----------------

Synthesis put the patch module onto the spare masters in 35 cells, one of them the flag's flop (157.7 um2). The
mapper gave each its nearest free spare, seven of them stand-ins (an ``o21ai_1`` or ``a21oi_1`` for a
``nand2_1``), from six groups around the counters, 42 um on average and at most 104 um from the mean place of what
each connects to:

.. list-table::
   :header-rows: 1
   :widths: 30 14

   * - Spare master
     - Used
   * - ``nand2_1``
     - 11
   * - ``nor2_1``
     - 9
   * - ``a21oi_1``
     - 5
   * - ``o21ai_1``
     - 5
   * - ``inv_1``
     - 4
   * - ``dfrtp_1``
     - 1
   * - ``buf_4``, ``buf_2`` (mending)
     - 2

The flag's flop (``spare_g020_dfrtp_1_0``) takes its clock from the counters' leaf net and its reset from theirs.
The first attempt on this layout tapped all 32 counter outputs, and six pins stayed over the 1.0 ns slew limit
after mending, four of them on ``abort_count[10]``, whose register drives four cells of its own. The patch now takes
bits 3:0 and 11:8 of ``ABORT_COUNT`` from the ``and4`` and ``nand4`` that the netlist already had on them, and a
mend buffer may stand farther from the driver. From ``metal_eco.rpt``:

.. code-block:: text

   mend  spare_g036_buf_4_0  sky130_fd_sc_hd__buf_4  eco_drill_021  1  slew
   mend  spare_g082_buf_2_0  sky130_fd_sc_hd__buf_2  eco_drill_026  2  slew

   Nets rerouted: 76 (35 new)

   Worst slack, ns, functional constraints, maximum-RC extraction
   check  corner             start       eco
   setup  ss_100C_1v60       0.271     0.271
   setup  ff_n40C_1v95       2.960     2.960
   hold   ss_100C_1v60       0.543     0.543
   hold   ff_n40C_1v95       0.158     0.158
   Through the patch (82 pins): worst setup 1.022 ns, worst hold 0.562 ns, at both corners

   Pin edits 199, mends 2, router violations 0, antenna violations 0
   Cells added, removed, moved or resized: 0
   Patch pins still missing setup, hold or slew: 0
   Run time 37 s

The slack is the flow's own, at the slow and fast corners with the maximum-RC extraction; the whole layout's worst
paths lie outside the patch and did not move. In the shift mode the worst setup slack moved from 8.613 to 8.611 ns
at ss, and hold stayed at 0.543 ns (ss) and 0.158 ns (ff). The layout step took 37 s in ``d2`` (42 s in ``d1``);
``make metal-eco`` as a whole, with the start's dump, the patch's synthesis and mapping, the netlist and the GDS,
took 176 s in ``d2``.

Checks
------

Equivalence of the ECO netlist with the drill's RTL (``make eco-equivalence``, 99 s in ``d2``, 209 s in ``d1``):

.. code-block:: text

   equivalence: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with
   registers free (not paired one to one), ...; instances dropped: 0 in the golden, 99900 in the candidate (96 s)
   equivalence: PASS

The gate-level test ``tb/eco_drill_tb.sv`` on the ECO netlist (``make eco-drill-sim``) preloads the counters
through each flop's D and CLK pins, reads them back through the register port, and plays two detected and aborted
packets in three runs:

.. code-block:: text

   [318] preload 0xfffe, 0x0010: DETECT_COUNT 0xfffe, ABORT_COUNT 0x0010, STATUS 0x0001 (expected 0xfffe, 0x0010, 0x0001)
   [25294] detect, after detection 2: DETECT_COUNT 0xffff, ABORT_COUNT 0x0011, STATUS 0x0242 (expected 0xffff, 0x0011, 0x0242)
   DRILL PASS

On the released RTL, which is release 1.1's, the same test fails at the second detection, where ``DETECT_COUNT``
wraps to 0x0000 and ``STATUS[9]`` reads 0 (``tests/eco_drill_sim.sh OUT rtl`` in ``d2``; ``d1`` saw the same on
the release netlist); on the drill's RTL copy it passes:

.. code-block:: text

   [25294] detect, after detection 2: DETECT_COUNT 0x0000, ABORT_COUNT 0x0011, STATUS 0x0042 (expected 0xffff, 0x0011, 0x0242)
   ERROR: tb/eco_drill_tb.sv:146: DRILL ERROR at 316178.1 ns, cycle 25294: detect, after detection 2: DETECT_COUNT reads 0x0000, expected 0xffff

The project's clock report on the ECO layout (``make eco-clock-report``) passes with the figures of the signed
layout: insertion 3.457 ns, skew 0.319 ns, west port registers 3.298 to 3.383 ns. The flag's flop hangs on the
counters' local gate, so the root region has 378 pins, 3,217 flops sit behind a local gate, and 10,930 of 11,072
``core_clk`` flops behind a gate (98.7%).

The mapper's check fails on a bad patch, as it must (``make test-metal-eco``):

.. code-block:: text

   MISS patch cell u_low_ones: and4_1 is not in the spare mix (a21oi_1, buf_2, buf_4, conb_1, dfrtp_1, inv_1, ...)
   test-metal-eco: the mapper refused the cell outside the spare mix, as it must
   MISS tests/cases/eco_bad_register/bindings.txt:3: no register u_cfg_regs.detect_total[3] in the database
   test-metal-eco: the mapper refused the binding to a missing register, as it must

Sign-off
--------

``signoff/styrax_sync_drill.toml`` takes the project's limits and shared settings, the drill's RTL copy as the
design, its synthesis as ``files.synth``, and a ``[frozen]`` table against the signed DEF: the cells and their
places (``base_layers``, ``placement``), the ports, pins, pin order and outline, and the wires and vias of
``via4`` and ``met5``.

Each group ran with its own output folder (``make eco-signoff ECO_SIGNOFF_ONLY=GROUP``), so each ends in
``SIGNOFF PARTIAL``, which names the groups left out; no check of the four groups failed. The drill is not
released, so the function group (the locked bench, coverage and mutants) was not run on it: the drill's own bench
above stands for its function.

Logic (1,224 s in ``d2``; ``d1`` passed it too, in 1,272 s):

.. code-block:: text

   PASS  size         2 of 2 items passed, 17 s
   PASS  structure    7 of 7 items passed, 53 s
   PASS  crossings    9 of 9 items passed, 109 s
   PASS  equiv        6 of 6 items passed, 187 s
   PASS  frozen       8 of 8 items passed, 261 s
   PASS  rtl          7 of 7 items passed, 1211 s
   SIGNOFF PARTIAL styrax_sync_drill (not signed off): 6 passed; not run: lock, design, bench, ...

The frozen check's items and figures, from its ``report.json``:

.. code-block:: text

   base_layers  pass  0 changes        cells_added     0
   placement    pass  0 changes        cells_removed   0
   ports        pass  0 changes        cells_resized   0
   pins         pass  0 changes        cells_moved     0
   pin_order    pass  0 changes        nets_rerouted   285
   outline      pass  0 changes
   layer/via4   pass  0 changes
   layer/met5   pass  0 changes

Sign-off counts 285 nets whose wires differ from the start, against the 76 that the stage rerouted on purpose:
the router also moved wires of neighbouring nets where it made room for the new ones, all on met1 to met4. The
``rtl`` check left 725 of its 34,256 compare points to 20,000 random cycles, as it does on the release layout.

Timing (its checks took 533 s; the group's wall time was not logged in ``d2``; ``d1`` took 428 s):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 321 s
   PASS  electrical   19 of 19 items passed, 321 s
   PASS  slack        48 of 48 items passed, 323 s
   PASS  corners      12 of 12 items passed, 325 s
   PASS  exceptions   3 of 3 items passed, 532 s
   PASS  constrained  19 of 19 items passed, 532 s
   PASS  clocks       13 of 13 items passed, 533 s
   PASS  sdc          21 of 21 items passed, 533 s
   figures: period_ns=12.5 setup_slack_ns=0.51997 hold_slack_ns=0.14593 timed_endpoints=56216 exceptions=10
            excepted_endpoints=270 max_delays_ns=12.5

Setup (+0.520 ns, func, ss) and hold (+0.146 ns, func, ff) equal the signed layout's; shift hold is +0.154 ns at
ff. The drill's layout has four more timed endpoints than the signed one (56,216 against 56,212).

Layout (926 s):

.. code-block:: text

   PASS  grid         7 of 7 items passed, 66 s
   PASS  macros       11 of 11 items passed, 94 s
   PASS  placement    4 of 4 items passed, 103 s
   PASS  antenna      1 of 1 items passed, 198 s
   PASS  routing      6 of 6 items passed, 720 s
   PASS  power        4 of 4 items passed, 866 s
   PASS  ir           2 of 2 items passed, 919 s
   figures: die_area_um2=3.0559e+06 core_area_um2=2.9803e+06 cell_area_um2=7.4624e+05 wire_length_um=2.9931e+06
            power_mw=45.714

Routing: 0 opens of 68,727 signal nets, 0 shorts, 0 rule violations, nothing above met4. IR drop 0.128% on VDD
and 0.127% on VSS, and workload power 45.71 mW, as on the signed layout; the wire length grew by about 4,600 um
(2.9931e6 against 2.9885e6 um).

Decks (2,470 s at 8 threads, after the other groups):

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1236 s
         note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8, sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
   PASS  drc          3 of 3 items passed, 2457 s
         note: density was not checked
   SIGNOFF PARTIAL styrax_sync_drill (not signed off): 2 passed; not run: lock, design, bench, ...

The GDS that the stage streamed holds every shape and cell of its database; the kit's deck ran 236 rules with 0
markers, and LVS compared 166,774 instances, 70,610 nets and 252 ports with no open, short or port fault. Sign-off
did not check density, as in the release run ``r4``, and says so in a note.

Together, the four groups show what the stage is for: the patched layout keeps every cell, place, port and grid
shape of the signed one, is equivalent to the drill's RTL, meets timing at the same slack, and is clean in DRC and
LVS. Run ``d2`` took 176 s for the stage, 99 s for equivalence, 10 s for the drill's bench, and 1,224 + about 540
+ 926 + 2,470 s for the four sign-off groups, which ran two at a time.

Drill on the layout of release 2.0 (run d3)
-------------------------------------------

Run ``d3`` derived the drill's bindings and patch again for release 2.0's netlist and ran the stage on the layout
of run ``n9``. The drill does not close there, so release 2.0 has no drill record that passes. The files in
``eco/drill`` stay those of release 1.2, and the attempt is recorded here.

Release 2.0's netlist is built differently around the counters: no gate ANDs abort bits without the event, the
eleven-to-eight ``nand4`` is gone, and the detection event reaches bits 5 and up inverted through an inverter
that the state machine also reads. The patch therefore took all 16 abort registers, a second output for the
inverted detection event, and moved bit 0 of the abort count instead of gating the late abort event (gating it
cost 0.114 ns of setup). Checked exhaustively over all 2^16 counts and the event, the rewired counter cones of
the netlist gave 0 wrong bits patched and 16 a counter unpatched.

.. list-table::
   :header-rows: 1
   :widths: 44 10 46

   * - Step
     - Time
     - Result
   * - ``make metal-eco`` at the stage's reach of 200 um
     - 3 s
     - FAIL: ``no free spare of nand2_1 or its stand-ins within 200 um of (787.5, 948.4); 207 free in the whole
       layout``
   * - the same at a reach of 250 um
     - 40 s
     - FAIL: 36 spares in 6 groups (farthest 112.5 um), 208 pin edits, 84 nets rerouted, 0 cells added, moved or
       resized, slack unchanged (setup +0.063 ns at ss, hold +0.160 ns at ff), but ``7 patch pins still miss
       setup, hold or slew after mending``, the worst a slew miss of 0.99 ns on the ``nand4_1`` partial's net
       to a group 150 um away
   * - the drill's bench on the released RTL, and on the drill's RTL
     - 3 s each
     - fails on the released RTL (``DRILL FAIL: 10 errors``), as it must; passes on the drill's RTL
   * - ``make test-metal-eco``
     - 4 s
     - FAIL: its cases bound a gate of release 1.2's netlist (``no cell or register _077671_ in the database``);
       the cases now bind registers only
   * - equivalence, the drill's bench on the ECO netlist, the clock report, sign-off's groups
     - 
     - not run, since the stage wrote no layout

Release 2.0's spare groups hold six gates each that the patch can use, against eight in release 1.2, and the
patch needs 35. It fills every gate of the six groups nearest the counters, and the mapper's first pass, which
takes the nearest free spare for each gate in turn, runs out within 200 um even though the final assignment lies
within 113 um. The slew misses come from the ``_1`` spare drivers on nets of 100 to 150 um, which two rounds of
mend buffers did not cure. A larger reach is not taken as the fix: the mix of the spare groups, or a mapper that
assigns the whole patch at once, is the next step, and the drill stays open for release 2.0.

Drill on the layout of release 2.1 (run d4)
-------------------------------------------

Run ``d4`` ran the drill of ``eco/drill`` (bound to release 2.0's netlist, which release 2.1 keeps byte for byte)
on run ``n13``, the layout of release 2.1, with its control spare groups and the mapper that assigns the whole
patch at once. The mix was sized from this drill.

.. code-block:: shell

   make metal-eco ECO_START=build/n13 ECO_BUILD=build/eco_drill_n13 THREADS=4
   make eco-equivalence eco-drill-sim test-eco-sim test-metal-eco eco-clock-report ECO_START=build/n13 ECO_BUILD=build/eco_drill_n13 THREADS=4
   make eco-signoff ECO_START=build/n13 ECO_BUILD=build/eco_drill_n13 ECO_SIGNOFF_ONLY=GROUP THREADS=4

Synthesis put the patch on 20 cells of the new mix. The mapper added three buffers ahead of nets that their
drivers could not carry at ss (the ``nor2_1`` that drives ``detect_increment``, a ``nand3_1``, and the layout's
``nand4_1`` on bits 5:0 of ``DETECT_COUNT``), and placed all 23 on spares of three control groups, 49.5 um at most
from what each connects to. From ``metal_eco.rpt``:

.. code-block:: text

   eco map: 23 spares in 3 groups, 1 a21o_1, 1 a21oi_1, 3 and4_1, 1 buf_4, 2 buf_8, 1 dfrtp_1, 4 nand2_1,
            2 nand3_1, 3 nand4_1, 3 nor2_1, 1 nor3_1, 1 o21ai_1; 4 as stand-ins; farthest 49.5 um of 200

   Worst slack, ns, functional constraints, maximum-RC extraction
   check  corner             start       eco
   setup  ss_100C_1v60       0.554     0.554
   setup  ff_n40C_1v95       3.032     3.032
   hold   ss_100C_1v60       0.572     0.572
   hold   ff_n40C_1v95       0.129     0.129
   Through the patch (67 pins): worst setup 1.227 ns, worst hold 0.325 ns, at both corners

   Pin edits 161, mends 0, router violations 0, antenna violations 0
   Cells added, removed, moved or resized: 0
   Patch pins still missing setup, hold or slew: 0

.. list-table::
   :header-rows: 1
   :widths: 44 10 46

   * - Step
     - Time
     - Result
   * - ``make metal-eco`` at the stage's reach of 200 um
     - 32 s
     - pass, as above; 60 nets rerouted (23 new)
   * - ``make eco-equivalence``
     - 152 s
     - pass: the ECO netlist is equivalent to the drill's RTL
   * - ``make eco-drill-sim``, ``make test-eco-sim``
     - 7 s, 10 s
     - ``DRILL PASS`` on the ECO netlist and the drill's RTL; ``DRILL FAIL: 10 errors`` on the released RTL and on
       run ``n13``'s netlist, as the rule requires
   * - ``make test-metal-eco``
     - 9 s
     - both bad patches refused
   * - ``make eco-clock-report``
     - 16 s
     - pass: insertion 3.472 ns, skew 0.450 ns, west port registers 3.332 to 3.409 ns, 10,160 of 10,302 flops behind
       a gate (the drill's flag flop is the new one)
   * - sign-off, logic group (frozen check included)
     - 1,176 s
     - pass, 6 checks: the frozen check finds 0 changes in all eight items; equivalence with the synthesized
       RTL of the fix in every output, register, clock and reset; the RTL check
   * - sign-off, timing group
     - 585 s
     - pass, 8 checks: setup +0.690 ns at ss, hold +0.102 ns at ff, as signed on run ``n13``
   * - sign-off, layout group
     - 1,319 s
     - pass, 7 checks: 0 opens, shorts or router violations, no signal above met4, IR drop 0.124% as signed
   * - sign-off, decks group
     - 1,927 s
     - pass: LVS clean, DRC 0 markers in the 236 rules (density not checked, as on the released layout)

The flag flop joins the counters' leaf net, and the router moved clock wires near the patch, so the latest
``core_clk`` pin went from 3.459 ns on run ``n13`` to 3.472 ns: 28 ps inside the 3.5 ns limit, 2 ps short of the
30 ps that the released layout keeps. The drill is not released, and the stage does not hold clock nets; the
integration notes tell you to check the clock report of every fix.
