Confirmation floor ECO on the layouts of releases 2.0 and 2.1 (runs x1 to x3)
=============================================================================

The second patch of the metal-only ECO stage makes an ``XCORR_THRESHOLD`` of 0 act as 1 in the correlator's peak
logic (``eco/xcorr_floor/README.rst``). It differs from the drill in kind and in place: a decision qualified by a
16-input OR, with no register and no clock, in the correlator region, about 240 um east of the counters of the
register block, where the drill's patch of about 35 cells sits. Run ``x1`` ran it with the stage and mapper of
commit 9e168b1, whose spare mix is the 12-cell group of release 2.0, from the signed layout of release 2.0 (run
``n12``), in a build folder of its own. ``START`` below is the build folder of that layout.

.. code-block:: shell

   make metal-eco ECO_PATCH=eco/xcorr_floor ECO_START=START ECO_BUILD=build/eco_xcorr_floor THREADS=4
   make eco-equivalence eco-sim test-eco-sim eco-clock-report ECO_PATCH=eco/xcorr_floor ECO_START=START \
     ECO_BUILD=build/eco_xcorr_floor THREADS=4
   make eco-signoff ECO_SIGNOFF_ONLY=GROUP ECO_PATCH=eco/xcorr_floor ECO_START=START \
     ECO_BUILD=build/eco_xcorr_floor THREADS=4     # logic, timing, layout, decks

The released files were not touched: the RTL change went into a copy in the build folder.

Patch and spares
----------------

Synthesis put the patch on 16 cells, 10 ``nor2_1`` and 6 ``nand2_1`` (60.1 um2), with no register. Only 5 spare
groups lie within 200 um of the patch's centre (1076, 837), against 7 within 200 um of the counters. The mapper
placed the patch on 16 spares in 6 groups, seven of them stand-ins, at most 144.2 um from the mean place of what
each connects to. The longest patch net is the output of
``best_metric[22]``, 247 um by its bounding box, because the ``nor2_1`` of bits 22 and 21 went to group g012, about
180 um west of that register.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Spare master
     - Used
     - Groups
   * - ``a21oi_1`` (five for a ``nor2_1``, one for a ``nand2_1``)
     - 6
     - g012, g013, g020, g039, g074, g095
   * - ``nor2_1``
     - 5
     - g012, g013, g039, g074, g095
   * - ``nand2_1``
     - 4
     - g012, g039 (both), g074
   * - ``o21ai_1`` (for a ``nand2_1``)
     - 1
     - g074
   * - ``buf_2``, ``buf_4`` (mending)
     - 4, 1
     - g012, g020, g039, g074; g039

Before mending, six spare inputs missed the 1.0 ns slew limit, by up to 0.50 ns on the ``o21ai_1`` in g074, whose
driver is the ``a21oi_1`` of g020, 130 um away. One round of mend buffers from the same groups cleared all six. From
``metal_eco.rpt``:

.. code-block:: text

   mend  spare_g020_buf_2_0  sky130_fd_sc_hd__buf_2  eco_xcorr_floor_04  2  slew
   mend  spare_g039_buf_4_0  sky130_fd_sc_hd__buf_4  eco_xcorr_floor_06  1  slew
   ...
   Nets rerouted: 45 (16 new)

   Worst slack, ns, functional constraints, maximum-RC extraction
   check  corner             start       eco
   setup  ss_100C_1v60       0.048     0.048
   setup  ff_n40C_1v95       3.035     3.035
   hold   ss_100C_1v60       0.539     0.539
   hold   ff_n40C_1v95       0.145     0.145
   Through the patch (44 pins): worst setup 7.572 ns, worst hold 0.378 ns, at both corners

   Pin edits 94, mends 5, router violations 0, antenna violations 0
   Cells added, removed, moved or resized: 0
   Patch pins still missing setup, hold or slew: 0
   Run time 25 s

In the shift mode the slack stayed as it was (setup 7.704 ns at ss, hold 0.539 ns at ss and 0.159 ns at ff).
``make metal-eco`` took 115 s, with the start's dump, the patch's synthesis and the mapping, the netlist and the GDS.

Checks
------

Equivalence of the ECO netlist with the patch's RTL (``make eco-equivalence``, 64 s with the synthesis of the RTL
copy) passes: the proof closed in 42 s with exit 0, with ``scan_en`` and ``test_mode`` held at 0 and the six SRAMs
compared at their pins, and the script ends in ``equivalence: PASS``.

The same script with the released RTL as the reference does not pass the ECO netlist: the proof ends undecided
(exit 2) after 166 s without a trace that tells the designs apart, and the script fails on any exit but 0.

The patch's testbench ran on four designs with ``tests/eco_xcorr_floor_sim.sh`` (``make eco-sim`` and ``make
test-eco-sim``):

.. list-table::
   :header-rows: 1
   :widths: 36 12 52

   * - Design
     - Time
     - Result
   * - the patch's RTL copy
     - 3.0 s
     - PASS
   * - the ECO netlist ``metal_eco.v``
     - 6.0 s
     - PASS, with the same cycles as on RTL
   * - the released RTL
     - 1.0 s
     - FAIL: 2 errors, the hand-over of the packet of zeros and the freeze held in ``DONE``
   * - the signed netlist ``eco.v`` of run ``n12``
     - 3.0 s
     - FAIL: the same 2 errors at the same cycles

.. code-block:: text

   [6595] detection 1: fe_agc_freeze rises
   [7287] front end: take-over at n1 348 (2 MHz) and 173 (1 MHz), candidate 3
   [18232] abort 1: fe_agc_freeze falls after 11637 cycles high
   [61156] abort 1: fe_agc_freeze falls after 11637 cycles high
   [102776] header: timing 584, word 0x009e, bandwidth 0
   [103714] run packet: 129 beats handed over, 0 errors so far
   ECO PASS

and on release 2.0:

.. code-block:: text

   ECO ERROR at 234400.0 ns, cycle 18752: dm_valid high with dm_data 0x0203ff7601397f00: the packet was to abort
   after its search
   ECO ERROR at 243712.5 ns, cycle 19497: zero: fe_agc_freeze still high 12901 cycles after the detection

A copy of the patch's RTL with ``xcorr_found`` tied low fails the packet run (``0 of the packet's beats, 1 aborts``).
The testbench cannot tell which metric bits the OR takes, since every metric it plays is 0 or far above 128. The
equivalence check covers that.

The project's clock report on the ECO layout (``make eco-clock-report``, 17 s) passes, but its figures are not
exactly the signed layout's, although the patch has no clock pin:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Limit
     - Run ``n12``
     - Run ``x1``
   * - ``core_clk`` insertion, latest pin
     - 3.5 ns
     - 3.444 ns
     - 3.450 ns
   * - ``core_clk`` skew, all pins
     - 0.6 ns
     - 0.425 ns
     - 0.430 ns
   * - skew, search region (latest pin)
     - 0.6 ns
     - 0.425 ns (3.280 ns)
     - 0.430 ns (3.285 ns)
   * - skew, ``xcorr`` region
     - 0.6 ns
     - 0.225 ns
     - 0.224 ns
   * - west port registers
     - 3.2 to 3.5 ns
     - 3.323 to 3.415 ns
     - 3.323 to 3.415 ns
   * - ``core_clk`` flops behind a clock gate
     - 85%
     - 98.6%
     - 98.6%

The router moved three clock nets where it made room for the new wires: ``clock_feed_search_72449``, which
feeds the search region and passes the spare group g039 on met3, took a short piece on met4 instead, and
``clknet_leaf_31_clock_xcorr_near2462`` and ``clknet_leaf_46_clock_cfo2453`` took short detours near g039 and g012.
The stage does not hold clock nets, and run ``d2`` of the drill did not meet this case.

Sign-off
--------

``signoff/styrax_sync_xcorr_floor.toml`` is the drill's configuration for this patch: the project's limits and
shared settings, the patch's RTL copy as the design, its synthesis as ``files.synth``, and the same ``[frozen]``
table against the signed DEF. Each group ran with its own output folder, so each ends in ``SIGNOFF PARTIAL``,
which names the groups left out. No check of the four groups failed. The patch is not released, so the function
group (the locked bench, coverage and mutants) was not run. The patch's own testbench above stands for its function.

Logic (923 s):

.. code-block:: text

   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  crossings    9 of 9 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 128 s
   PASS  frozen       8 of 8 items passed, 182 s
   PASS  rtl          7 of 7 items passed, 915 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=85

The frozen check found 0 changes in each of its eight items (base layers, placement, ports, pins, pin order,
outline, ``via4``, ``met5``). Sign-off counts 85 nets whose wires differ from the start, against the 45 that the
stage rerouted on purpose, the three clock nets above among them, all on met1 to met4. The ``rtl`` check left 681 of
its 32,048 compare points to random cycles, against 682 on the signed layout, and ``u_xcorr_peak.xcorr_found`` is
among those it proved.

Timing (403 s):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 233 s
   PASS  electrical   19 of 19 items passed, 233 s
   PASS  slack        48 of 48 items passed, 235 s
   PASS  corners      12 of 12 items passed, 236 s
   PASS  constrained  19 of 19 items passed, 401 s
   PASS  exceptions   3 of 3 items passed, 401 s
   PASS  clocks       13 of 13 items passed, 402 s
   PASS  sdc          21 of 21 items passed, 402 s
   figures: period_ns=12.5 setup_slack_ns=0.21481 hold_slack_ns=0.12083 timed_endpoints=49936 exceptions=10
            excepted_endpoints=270 max_delays_ns=12.5

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Sign-off figure
     - Signed layout (``r5``)
     - Run ``x1``
   * - Setup slack, func, ss
     - +0.2131 ns
     - +0.2148 ns
   * - Hold slack, func, ff
     - +0.1208 ns
     - +0.1208 ns
   * - Hold slack, shift, ff
     - +0.1420 ns
     - +0.1421 ns
   * - ``core_clk`` skew
     - 0.5024 ns
     - 0.5083 ns
   * - Wire capacitance, ss
     - 519.77 pF
     - 520.59 pF
   * - Timed endpoints
     - 49,936
     - 49,936

The worst setup path (``u_xcorr_array.u_reference.live[4]`` to lane 18) is the signed layout's and lies outside the
patch. Its slack is 1.7 ps larger than on the signed layout.

Layout (989 s):

.. code-block:: text

   PASS  grid         7 of 7 items passed, 45 s
   PASS  placement    4 of 4 items passed, 69 s
   PASS  macros       11 of 11 items passed, 72 s
   PASS  antenna      1 of 1 items passed, 135 s
   PASS  routing      6 of 6 items passed, 752 s
   PASS  power        4 of 4 items passed, 913 s
   PASS  ir           2 of 2 items passed, 987 s
   figures: die_area_um2=2.8593e+06 core_area_um2=2.7862e+06 cell_area_um2=6.6754e+05 wire_length_um=2.628e+06
            power_mw=45.047

Routing: 0 opens of 59,767 signal nets, 0 shorts, 0 rule violations, nothing above met4. The wire length grew by
3,000 um (2,628,040 against 2,625,039 um) and the vias by 299. IR drop 0.124% on VDD and 0.121% on VSS, as on the
signed layout, and workload power 45.047 mW against 45.046 mW.

Decks (2,334 s at 4 threads, beside the layout group):

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1020 s
         note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8, sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
   PASS  drc          3 of 3 items passed, 2330 s
         note: density was not checked
   SIGNOFF PARTIAL styrax_sync_xcorr_floor (not signed off): 2 passed; not run: lock, design, bench, ...

The GDS that the stage streamed holds every shape and cell of its database. The kit's deck ran 236 rules with 0
markers, and LVS compared 140,359 instances, 61,320 nets and 252 ports with no open, short or port fault, the same
counts as on the signed layout. Sign-off did not check density, as in the release run ``r5``, and says so in a note.

With the whole-patch mapper (run x2)
------------------------------------

The mapper that assigns the whole patch at once, with spare buffers on nets past their driver's load, reached
``main`` in commit 179b351 after run ``x1``. Run ``x2`` ran the stage of that commit (its ``eco_map.py`` and
``metal_eco.tcl``) on the same patch and start, from an exported copy of the commit in a build folder of its own.
It mapped the patch but failed in the layout step, after 100 s:

.. code-block:: text

   eco map: 16 cells assigned at once: cost 3234 um after the assignment rounds, 3118 um after annealing
   eco map: drive: spare buf_2 on best_metric_high[10] (tapped, 85 fF against 73 fF of sdfrtp_1)
   ...
   eco map: 21 spares in 5 groups, 5 a21oi_1, 3 buf_2, 2 buf_4, 6 nand2_1, 5 nor2_1; 5 as stand-ins; farthest 118.2 um of 200
   metal eco: patch, 44 nets routed, 0 router violations
   metal eco: _073164_/B misses slew by -0.110 ns
   metal eco: no free spare of sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_2 within 124 um for spare_g095_buf_2_0/A
   metal eco: FAIL, 6 patch pins still miss setup, hold or slew after mending, first _073164_/B slew -0.11

The mapper put four tap buffers on the outputs of ``best_metric[15]`` to ``best_metric[18]`` and one on a patch net,
so it took 5 of the 10 spare buffers within reach before the stage could mend. The taps on ``best_metric[15]`` and
``best_metric[18]`` stand in g039, within 62 um of their registers, but those on ``best_metric[16]`` and
``best_metric[17]`` stand in g095, 173 and 176 um from theirs. The net of ``best_metric[17]``, whose register is an
``sdfrtp_1``, now misses the slew limit by 0.11 ns at the register's own five loads and at the tap's input, and no
free buffer was left within 124 um of it. Run ``x1``'s
mapper put the ``nor2_1`` gates straight on these nets, and the stage mended the patch's own nets with the same
groups' buffers. The whole-patch mapper therefore does not serve this patch on release 2.0's layout as it stands.

What the second patch shows
---------------------------

The 12-cell mix of release 2.0 serves a fix of 16 two-input gates in the correlator region within the stage's
reach of 200 um, with the slack, the frozen layers and the decks as signed. It does not show that the mix serves a
larger fix there: the 5 groups within 200 um of this patch's centre hold 30 gates that a patch can use, and it took
15 of them and one gate of a sixth group. A fix of the drill's size (35 gates) would have to reach beyond them around
the peak logic as well. Every slew miss came again from a ``_1`` spare driving a net of more than 100 um to another
group. Unlike the drill's misses in run ``d3``, these were all mended in one round. The same patch does not close
with the whole-patch mapper (run ``x2``), so the result holds for the mapper of commit 9e168b1 only.

Open items of runs ``x1`` and ``x2``, as they stood before run ``x3``:

* The stage lets the router move clock wires near the patch. The clock figures above stay within their limits, but
  the stage's report does not show these moves.
* The whole-patch mapper fails on this patch on release 2.0's layout (run ``x2``): a tap buffer far from its
  register makes the register's net miss slew, and its taps leave no buffer to mend it.

Patch on the layout of release 2.1 (run x3)
-------------------------------------------

Run ``x3`` ran the same patch on run ``n13``, the layout of release 2.1, whose control spare groups stand around
the peak logic as well as the register block, with the whole-patch mapper:

.. code-block:: shell

   make metal-eco ECO_PATCH=eco/xcorr_floor ECO_START=build/n13 ECO_BUILD=build/eco_xcorr_floor_n13 THREADS=4

Synthesis put the patch on 11 gates of the new mix (the four-input gates take the 16-input OR in fewer cells). The
mapper added a ``buf_4`` ahead of a ``nand4_1``'s net of 134 um, which that output could not carry at ss, and
placed all 12 on spares of three groups, 69.1 um at most from what each connects to:

.. code-block:: text

   eco map: 12 spares in 3 groups, 2 a21oi_1, 1 buf_4, 2 nand4_1, 5 nor2_1, 1 nor3_1, 1 o21ai_1; 3 as stand-ins;
            farthest 69.1 um of 200

   setup  ss_100C_1v60       0.554     0.554
   hold   ff_n40C_1v95       0.129     0.129
   Through the patch (32 pins): worst setup 7.656 ns, worst hold 0.474 ns, at both corners
   Pin edits 76, mends 0, router violations 0, antenna violations 0
   Cells added, removed, moved or resized: 0
   Patch pins still missing setup, hold or slew: 0

.. list-table::
   :header-rows: 1
   :widths: 44 10 46

   * - Step
     - Time
     - Result
   * - ``make metal-eco`` at the stage's reach of 200 um
     - 165 s
     - pass, as above
   * - ``make eco-equivalence``
     - 76 s
     - pass: the ECO netlist is equivalent to the patch's RTL
   * - ``make eco-sim``, ``make test-eco-sim``
     - 6 s, 11 s
     - passes on the ECO netlist and the patch's RTL; fails on the released RTL and on run ``n13``'s netlist, as the
       rule requires
   * - ``make eco-clock-report``
     - 16 s
     - pass: insertion 3.461 ns, skew 0.440 ns, west port registers 3.332 to 3.409 ns
   * - sign-off, logic group (frozen check included)
     - 1,180 s
     - pass, 6 checks: the frozen check finds 0 changes in all eight items; equivalence with the synthesized
       RTL of the fix in every output, register, clock and reset; the RTL check
   * - sign-off, timing group
     - 593 s
     - pass, 8 checks: setup +0.690 ns at ss, hold +0.102 ns at ff, as signed on run ``n13``
   * - sign-off, layout group
     - 1,307 s
     - pass, 7 checks: 0 opens, shorts or router violations, no signal above met4, IR drop 0.124% as signed
   * - sign-off, decks group
     - 1,906 s
     - pass: LVS clean, DRC 0 markers in the 236 rules (density not checked, as on the released layout)

On release 2.1's layout the patch maps within the reach onto groups that hold four-input gates and a strong
buffer, with no mend, so the mix serves a patch of another kind, in another region, than the drill that it was
sized from. The router again moved clock wires near the patch: the latest ``core_clk`` pin went from 3.459 to
3.461 ns.
