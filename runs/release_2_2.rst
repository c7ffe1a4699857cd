Release 2.2, the correlator's confirmation floor in metal only (runs c1, x4 to x6, r7 and r8)
==============================================================================================

Release 2.2 is release 2.1's layout (run ``n13``) with the fix ``eco/xcorr_floor`` made on the metal masks alone.
Its function is ``rtl/`` with ``eco/xcorr_floor/source.patch`` applied. Release 2.2 is commit 6af7a61, and run
``r8`` signed it off from a clean clone: one ``make signoff RELEASE=1`` rebuilt release 2.1's layout and the fix,
and both sign-off configurations ended in ``SIGNOFF PASS`` with the release bars. Run ``r7`` had done the same on
commit 9b7ca9e, before this record and the documents were written, and most figures here are its. Every figure below
names the run that made it; runs ``x6`` and ``r7`` give the same ECO layout (``metal_eco.def`` byte for byte).

The defect and the fix
----------------------

``XCORR_THRESHOLD`` accepts 0, and with 0 a search over samples of exact zero is confirmed. The confirmation pass
ties at 0 as well, so the timing index lies 128 positions before the searched range (515 for a search that starts at
643), and the block hands over whatever samples lie there as the averaged LTF. The case ``tests/cases/zero_search``
shows it.

The fix makes a threshold of 0 act as 1, as a length of 0 already does in ``PLATEAU_BW2`` and ``SEARCH_LENGTH``.
Every threshold from 1 up behaves as before, and the register reads back what was written.
``eco/xcorr_floor/source.patch`` changes ``rtl/xcorr_peak.sv`` (and no other RTL file), the reference model in the
same way, and the case generator's description of ``zero_search``. ``eco/xcorr_floor/cases.txt`` names
``zero_search`` as the case that the patched model writes anew in the patched copy; its samples stay as they were,
and its expected packets become an abort after the search. The repository's ``rtl/``, model and ``tests/cases``
stay as release 2.1's, so make still rebuilds release 2.1's layout from them, and run ``r7`` did.

The case, failing on release 2.1 and passing on the patched copy (runs c1 and r7)
---------------------------------------------------------------------------------

Run ``c1`` (commit 234d382) wrote the patched copy and ran the locked testbench's ``+test=straddle``, which plays
``zero_search``, in it twice:

.. code-block:: shell

   make eco-case ECO_PATCH=eco/xcorr_floor ECO_START=build/n13

.. code-block:: text

   case zero_search
     detected on 2 MHz at sample 313 (edge 6260), unconfirmed, ... 2 MHz search: timing 515, metric 0 (not confirmed)
   PASS test=straddle (7.9 s)                                       patched copy
   FAIL test=straddle (3.1 s)                                       copy with release 2.1's RTL
   BENCH ERROR at 765037.5 ns, cycle 61203: detection 0: hand-over, the model expects an abort
   BENCH ERROR at 765037.5 ns, cycle 61203: detection 0: beat 0, the model has 0 beats
   eco-case: the rewritten cases passed on the patched copy and failed on the released RTL, as they must

Run ``r7`` ran the same target again inside the release command, with the same verdicts. This failing case is the
reason for the change after the freeze.

The ECO stage (runs x4 to x6)
-----------------------------

The stage reconnects spare cells by the mapper's edit list and routes the patch's nets in a scratch session from
the reconnected layout's DEF, in which every other net is special with its wire as special wiring, and takes only
the new wires back. Each clock wire also carries a copy widened by two tracks, so that new wires keep clear of it.
Run ``x6`` (commit 9b7ca9e, on run ``n13`` rebuilt from commit acf26cb) repeated run ``x4``
(commit 1acfcdc) line for line:

.. code-block:: shell

   make metal-eco eco-clock-report ECO_PATCH=eco/xcorr_floor ECO_START=build/n13 THREADS=8

.. code-block:: text

   metal eco: 76 pin edits, 12 new nets, 33 nets touched
   metal eco: 1317 clock nets, which no routing here may move or pass close by
   metal eco: patch, scratch routing 1, 33 nets routed with every other wire held, 6 router violations
   metal eco: patch, 23 nets within 1 um of the markers may give way
   metal eco: patch, scratch routing 2, 56 nets routed with every other wire held, 0 router violations
   metal eco: _075274_/B1 misses slew by -0.100 ns
   metal eco: spare_g017_buf_8_0 put on eco_xcorr_floor_found_confirmed_n ahead of 1 pins for slew
   metal eco: mend round 1, scratch routing 3, 3 nets routed with every other wire held, 0 router violations
   metal eco: through the patch's 33 pins, worst setup 7.927 ns, worst hold 0.490 ns
   Nets that gave way to the new wires: 22
   Wires changed on the 59844 other nets: 0, on the 1317 clock nets: 0
   Cells added, removed, moved or resized: 0

The patch took 12 spares in three groups (``g003``, ``g004``, ``g017``, farthest 69.1 um) and one ``buf_8`` of
group ``g017`` as a mend for slew, 194 s in all.

The clock report (runs x4, x5 and x6)
-------------------------------------

No clock wire changed, yet the project's clock report moved:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Line of ``flow/clock_report.tcl``'s report
     - ``n13`` (release 2.1)
     - ``x6`` and ``r7`` (release 2.2)
   * - ``core_clk`` insertion, latest pin (at most 3.5 ns)
     - 3.459 ns
     - 3.466 ns (34 ps inside)
   * - ``core_clk`` skew, all pins (at most 0.6 ns)
     - 0.438 ns
     - 0.445 ns
   * - Region ``root``, skew (range)
     - 0.169 ns (3.022 to 3.192)
     - 0.175 ns (3.022 to 3.197)
   * - Region ``search``, skew (range)
     - 0.438 ns (2.856 to 3.294)
     - 0.445 ns (2.856 to 3.301)
   * - Region ``cfo``, skew (range)
     - 0.192 ns (3.017 to 3.209)
     - 0.192 ns (3.017 to 3.209)
   * - Region ``xcorr``, skew (range)
     - 0.210 ns (2.944 to 3.154)
     - 0.206 ns (2.948 to 3.154)
   * - Region ``avg``, skew (range)
     - 0.233 ns (2.953 to 3.186)
     - 0.233 ns (2.953 to 3.186)
   * - West port registers (3.2 to 3.5 ns)
     - 3.332 to 3.409 ns
     - 3.332 to 3.409 ns
   * - Flops behind a gate (at least 85%)
     - 98.6% (10,159 of 10,301)
     - 98.6% (10,159 of 10,301)

Every target still holds. The cause is the extraction of unchanged clock wires beside new ones.
``make clock-parasitics`` extracts a layout as the clock report does and writes each clock net's capacitance and
its driver's arrival, and ``scripts/clock_compare.py`` sets two layouts side by side:

.. code-block:: shell

   make clock-parasitics BUILD=build/n13
   make clock-parasitics BUILD=build/n13 CLOCK_DATABASE=build/eco_xcorr_floor/metal_eco.odb \
     CLOCK_PARASITICS_OUT=build/eco_xcorr_floor/analysis/clock_parasitics
   python3 scripts/clock_compare.py build/n13/analysis/clock_parasitics build/eco_xcorr_floor/analysis/clock_parasitics
   python3 scripts/wire_neighbours.py build/n13/eco.def build/eco_xcorr_floor/metal_eco.def clknet_2_1_0_clock_xcorr_near2462

.. code-block:: text

   clock compare: 1234 and 1234 clock nets, 0 in one layout only
     net                                  cap fF   change  arrival change ps
     clknet_2_1_0_clock_xcorr_near2462    56.830  +12.743    2.316      15.1
     clknet_3_5__f_clock_root2431         22.858   +2.477        -         -
     clknet_0__000417_                    89.470   +2.425    3.100       5.8
     clknet_leaf_8_clock_root2431         51.531   +1.398    3.344       5.9
     clknet_leaf_3_clock_xcorr_near2462   29.100   -0.203    3.172      28.8
     clknet_leaf_2__000417_               23.573   +0.481    3.449       9.2
   wire neighbours: 59885 and 59898 nets, 56 with changed segments
     new net5029   parallel same layer   4 pieces  314.88 um  nearest 0.645 um
     new u_xcorr_peak.best_metric[8]   parallel layer above or below   2 pieces  270.69 um  nearest 0.645 um

``net5029``, one of the 22 nets that gave way, came back on met4 along 241 um of a met4 trunk of the correlator's
near tree, 0.645 um from it. That trunk gained 12.7 fF, and the leaves below it arrive up to 29 ps later; they are
not the latest pins of their region. The trunk lost its widened copy because the scratch session left out a
clock wire's whole copy wherever it would come within its reach of a pin to route, so that the router could still
reach that pin. The latest pin (3.459 to 3.466 ns) is a leaf of the local gate
``u_history_ctrl.u_clock_gate_capture_c1_bw1`` (net ``_000417_``). Its first branch gained 2.4 fF from rerouted
nets, the patch's ``best_metric[7]`` to ``[12]`` and ``net348``, which gave way: they run beside it 0.8 to 1.3 um
away, for up to 37.5 um, and cross it.

Run ``x5`` (``ECO_CLOCK_CLEAR=holes``, which the stage keeps as an option) kept every copy but for a hole around
each such pin. The router then could not close: after three scratch routings, with 54 nets giving way instead of
22, one short, two antenna violations and, since no mend runs on an unclean route, one slew miss remained, and the
stage failed. The stage therefore keeps the rule of run ``x4`` (``ECO_CLOCK_CLEAR=drop``). It holds every clock
wire's route as it was; it cannot keep every neighbour of every clock wire, so the clock report of release 2.2 is
not release 2.1's. It moves by 7 ps at the latest pin and by 7 ps in skew, and keeps 34 ps of the 3.5 ns limit.
Sign-off's frozen check with ``clock_tree`` kept passed on this layout (it compares the tree, not its arrivals).

Checks of the fix (run r7)
--------------------------

Run ``r7`` cloned commit 9b7ca9e afresh beside the locked copies, linked an empty build folder, and ran one
command, with the analyses of run ``x6`` sharing the machine:

.. code-block:: shell

   make signoff RELEASE=1 THREADS=8

It rebuilt release 2.1's layout (``eco.def`` byte for byte that of the rebuilt run ``n13``, sha256
4d5acf161a91ca26...), signed it off, ran the project's scripts on it, then built the fix on it
(``metal_eco.def`` byte for byte that of run ``x6``) and signed that off in the patched copy, 99 minutes in all:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS styrax_sync: 31 passed; not applicable: frozen, levels, faults
   clock report: PASS
   ...
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  frozen       9 of 9 items passed, 423 s
   PASS  equiv        6 of 6 items passed, 451 s
   PASS  bench        16 of 16 items passed, 814 s
   PASS  coverage     3 of 3 items passed, 1005 s
   PASS  rtl          7 of 7 items passed, 1476 s
   PASS  mutants      2 of 2 items passed, 1592 s
   PASS  drc          3 of 3 items passed, 2116 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=46875 ... power_mw=44.963 period_ns=12.5 setup_slack_ns=0.68975 hold_slack_ns=0.10167 ...
   SIGNOFF PASS styrax_sync_xcorr_floor: 31 passed; not applicable: lock, levels, faults
   PASS  lock         2 of 2 items passed, 0 s                                    (repository root, --only lock)

The record check compared the ECO's figures with its own rows in ``runs/signoff.csv``, which run ``x4``'s whole
``RECORD=1`` sign-off wrote (commit 4296ec1), on the layout whose stage report and clock report run ``x6``
repeated line for line. The lock check was not applicable in the patched copy (the line is left out above), since
no locked files lie beside the copy, and the copy's ``zero_search`` is the patch's, which differs from the locked
case by design. The same configuration's lock check, run from the repository's root, passed. Every other group passed
(design, size, structure, grid, antenna, crossings, placement, parasitics, electrical, slack, corners, exceptions,
constrained, clocks, sdc, routing, macros, power, lvs, gatesim, ir).

Each check that the release asked of the fix, and where it ran:

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Check
     - Result (run ``r7`` unless named)
   * - Sign-off's ``rtl``, ``equiv`` and ``frozen`` on the ECO netlist against the patched RTL
     - pass: 7, 6 and 9 items; ``frozen`` against release 2.1's signed ``eco.def`` with base layers, placement
       (fill included), ``clock_tree``, ports, pins, pin order, outline and the layers ``via4`` and ``met5``
   * - The fix's testbench on the ECO netlist, and on release 2.1's netlist and RTL
     - passes on the ECO netlist (4.0 s) and the patched RTL (3.0 s); fails, by its own verdict, on release 2.1's
       RTL and netlist (``make eco-sim test-eco-sim``)
   * - The locked testbench on the patched copy with its new ``zero_search``
     - sign-off ``bench`` 16 of 16 in the copy; ``make eco-case`` passes there and fails on release 2.1's RTL
   * - Coverage and mutants on the patched copy
     - 99.73% of lines, 99.34% of branches; 93.3% of 30 and 95.0% of 20 mutants caught
   * - ``make test-metal-eco``
     - the mapper refused the cell outside the spare mix and the binding to a missing register
   * - The clock report of the ECO layout
     - pass, the figures above
   * - Floorplan, spare and scan check of the ECO layout
     - pass (``check: PASS``)
   * - Scan shift through every chain on the ECO netlist
     - pass, 8 chains, ``reg_clk`` 0 ns, 1 ns early, 1 ns and 10 ns late
   * - Four-state simulation in the patched copy
     - pass, 12 runs, no unknown control output
   * - LEF and pin order against release 2.1's (sign-off ``rebuilt``)
     - equal
   * - Hand-off views from the ECO layout
     - netlist, GDS, LEF, pin order, both SDC files, and SPEF and Liberty for each corner, each corner's Liberty
       written in a session of its own (``make eco-views``, ``build/eco_xcorr_floor/views``)

Release run r8 and CI
---------------------

Commit 6af7a61 added this record, the change note, the review rows and the README; its code differs from
9b7ca9e's in the analysis targets and scripts alone (``make eco-masks``, ``make eco-patch-timing``) and its documents
in the threshold's statements. Run ``r8`` cloned it afresh beside the locked copies and ran the same command with
an empty build folder, with CI sharing the machine, in 106 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 3 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS styrax_sync: 31 passed; not applicable: frozen, levels, faults
   ...
   PASS  frozen       9 of 9 items passed, 513 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS styrax_sync_xcorr_floor: 31 passed; not applicable: lock, levels, faults
   PASS  lock         2 of 2 items passed, 0 s                                    (repository root, --only lock)
   eco-case: the rewritten cases passed on the patched copy and failed on the released RTL, as they must
   test-metal-eco: the mapper refused the binding to a missing register, as it must

Its ``eco.def`` and ``metal_eco.def`` are byte for byte run ``r7``'s, and so is the fix's clock report. The
project's scripts passed on both layouts as in run ``r7``.

CI (``.ci/run`` in a fresh clone, an empty ``HOME``, 4 threads) passed all 9 steps on commit b8f2180 in 1,714 s and
on commit 0648497, which adds only ``tools/README.rst`` to 6af7a61, in 1,746 s: model, schedule, sign-off's lock,
design, bench, coverage and mutants (929 s), the unit testbenches, the flow through global placement with its
checks, equivalence, scan shift, the four-state simulation, and ``eco_fix``, the fix's testbench on the patched
copy and on the released RTL (5 s).

Timing through the patch
------------------------

``make eco-patch-timing`` times the paths through the output of every spare cell that the fix uses (13 outputs), in
each mode at each corner in a session of its own, with the ECO sign-off's parasitics and effective constraints
(run ``r7``'s output):

.. code-block:: shell

   make eco-patch-timing ECO_PATCH=eco/xcorr_floor ECO_START=build/styrax_sync THREADS=4

.. code-block:: text

   patch timing: func  ss_100C_1v60  setup worst +8.008 ns through spare_g004_nand4_1_0 to u_xcorr_peak.xcorr_found$_DFFE_PP0P_/D
   patch timing: func  ss_100C_1v60  hold  worst +1.563 ns through spare_g017_o21ai_1_0 to u_xcorr_peak.xcorr_found$_DFFE_PP0P_/D
   patch timing: func  tt_025C_1v80  setup worst +10.116 ns through spare_g004_nand4_1_0 to u_xcorr_peak.xcorr_found$_DFFE_PP0P_/D
   patch timing: func  tt_025C_1v80  hold  worst +0.772 ns through spare_g017_o21ai_1_0 to u_xcorr_peak.xcorr_found$_DFFE_PP0P_/D
   patch timing: func  ff_n40C_1v95  setup worst +10.900 ns through spare_g004_nand4_1_0 to u_xcorr_peak.xcorr_found$_DFFE_PP0P_/D
   patch timing: func  ff_n40C_1v95  hold  worst +0.439 ns through spare_g017_o21ai_1_0 to u_xcorr_peak.xcorr_found$_DFFE_PP0P_/D
   patch timing: shift ss_100C_1v60  setup worst +35.508 ns through spare_g004_nand4_1_0 to u_xcorr_peak.xcorr_found$_DFFE_PP0P_/D
   patch timing: shift ss_100C_1v60  hold  worst +1.563 ns through spare_g017_o21ai_1_0 to u_xcorr_peak.xcorr_found$_DFFE_PP0P_/D
   patch timing: shift tt_025C_1v80  setup worst +37.616 ns through spare_g004_nand4_1_0 to u_xcorr_peak.xcorr_found$_DFFE_PP0P_/D
   patch timing: shift tt_025C_1v80  hold  worst +0.772 ns through spare_g017_o21ai_1_0 to u_xcorr_peak.xcorr_found$_DFFE_PP0P_/D
   patch timing: shift ff_n40C_1v95  setup worst +38.400 ns through spare_g004_nand4_1_0 to u_xcorr_peak.xcorr_found$_DFFE_PP0P_/D
   patch timing: shift ff_n40C_1v95  hold  worst +0.439 ns through spare_g017_o21ai_1_0 to u_xcorr_peak.xcorr_found$_DFFE_PP0P_/D

The worst path through the patch ends at the confirmation flag ``u_xcorr_peak.xcorr_found`` in each mode at
every corner. Setup has at least 8.0 ns
and hold at least 0.44 ns in hand, in both modes at every corner. The stage's own figures (7.927 and 0.490 ns, on
its own extraction and functional constraints at ss and ff) are close to these. The target first remade the stage
in run ``r7``'s folder, since an earlier ``make gate-enables BUILD=build/eco_xcorr_floor`` in that folder had remade
the stage's copy of the SRAM views and so its stamp (review row G8); the remade ``metal_eco.def`` is byte for byte
the one that was signed.

Masks
-----

``make eco-masks ECO_PATCH=eco/xcorr_floor ECO_START=build/styrax_sync`` compares release 2.1's GDS with the
fix's (run ``r7``; three layers that hold only markers or text are left out below). Every cell and macro is placed and
drawn as before; the routing differs on ``li1`` only inside the cells' own ``li1`` (the landing pads of the new
``mcon`` within the pins), so the ``li1`` mask stays as it was:

.. code-block:: text

   gds layer diff: 144472 and 144472 placed cells, 0 placements in one file only (via cells aside)
   gds layer diff: 237 placed cell and macro masters, 0 drawn differently
      layer name        shapes    shapes      xor um2  xor polygons
      67/20 li1         206324    206337        3.793           143
      67/44 mcon        206324    206337        3.793           143
      68/20 met1        745074    745119      322.060           520
      68/44 via         261788    261952       16.605           738
      69/5                  63        63        0.000             0
      69/16                 63        63        0.000             0
      69/20 met2        498152    498627      308.766           702
      69/44 via2         84968     85128       19.088           492
      70/5                 187       187        0.000             0
      70/16                187       187        0.000             0
      70/20 met3        163990    164835     1187.403           313
      70/44 via3         55209     55529       14.694           370
      71/20 met4         50373     50952      719.883           169
      71/44 via4          1988      1988        0.000             0
      72/5                   2         2        0.000             0
      72/16                291       291        0.000             0
      72/20 met5          2376      2376        0.000             0
   gds layer diff: the routing differs on 9 layers: li1, mcon, met1, via, met2, via2, met3, via3, met4
   gds layer diff: li1: 0 polygons of the difference, 0.000 um2, lie outside the placed cells' own li1
   gds layer diff: mcon: 143 polygons of the difference, 3.793 um2, lie outside the placed cells' own mcon
   gds layer diff: met1: 529 polygons of the difference, 321.427 um2, lie outside the placed cells' own met1
   gds layer diff: via: 738 polygons of the difference, 16.605 um2, lie outside the placed cells' own via
   gds layer diff: met2: 702 polygons of the difference, 308.766 um2, lie outside the placed cells' own met2
   gds layer diff: via2: 492 polygons of the difference, 19.088 um2, lie outside the placed cells' own via2
   gds layer diff: met3: 313 polygons of the difference, 1187.403 um2, lie outside the placed cells' own met3
   gds layer diff: via3: 370 polygons of the difference, 14.694 um2, lie outside the placed cells' own via3
   gds layer diff: met4: 170 polygons of the difference, 719.769 um2, lie outside the placed cells' own met4
   gds layer diff: masks that change: mcon, met1, via, met2, via2, met3, via3, met4
   done 0

``make test-eco-masks`` shows the comparison failing on a copy of the fix's GDS with one cell moved by one site.

Findings of the review of release 2.1
-------------------------------------

Gate-enable loops. ``make gate-enables`` on release 2.2's layout, with run ``r7``'s ECO sign-off output
(``make gate-enables BUILD=build/eco_xcorr_floor CHECK_DATABASE=build/eco_xcorr_floor/metal_eco.odb
SIGNOFF_OUT=build/signoff/styrax_sync_xcorr_floor``). Figures in ns; the launch clock is the arrival at the
launching register's clock pin and the gate clock the arrival at the gate's ``CLK``, each derated as the check takes
it:

.. list-table::
   :header-rows: 1
   :widths: 30 8 9 27 9 9 8

   * - Gate
     - Check
     - Slack
     - Launched by
     - Launch clock
     - Gate clock
     - Data path
   * - ``u_gate_search``
     - setup, ss
     - +0.991
     - ``u_sync_fsm.state[3]``
     - 3.364
     - 0.279
     - 7.604
   * - ``u_gate_cfo``
     - setup, ss
     - +1.031
     - ``u_sync_fsm.state[3]``
     - 3.364
     - 0.279
     - 7.688
   * - ``u_gate_xcorr``
     - setup, ss
     - +1.050
     - ``u_sync_fsm.state[3]``
     - 3.364
     - 0.279
     - 7.545
   * - ``u_gate_avg``
     - setup, ss
     - +1.122
     - ``u_sync_fsm.state[3]``
     - 3.364
     - 0.279
     - 7.618
   * - worst local, ``u_stf_autocorr_c0_bw2.u_clock_gate_fetch``
     - setup, ss
     - +2.086
     - ``u_core_reset.stage2``
     - 3.366
     - 1.858
     - 8.041
   * - ``u_gate_search``
     - hold, ff
     - +1.842
     - ``u_cfg_regs.auto_rearm``
     - 1.100
     - 0.120
     - 0.857
   * - ``u_gate_cfo``
     - hold, ff
     - +1.976
     - ``u_cfg_regs.auto_rearm``
     - 1.100
     - 0.120
     - 0.924
   * - ``u_gate_xcorr``
     - hold, ff
     - +1.947
     - ``u_cfg_regs.auto_rearm``
     - 1.100
     - 0.120
     - 0.963
   * - ``u_gate_avg``
     - hold, ff
     - +1.925
     - ``u_cfg_regs.auto_rearm``
     - 1.100
     - 0.120
     - 0.942
   * - worst local, ``u_stf_detect.u_clock_gate_square_bw2``
     - hold, ff
     - +0.623
     - ``u_stf_detect.sum_valid[0]``
     - 1.119
     - 0.753
     - 0.231

These are release 2.1's figures (``runs/release_2_1.rst``) to the last digit given; the patch lies on none of
these paths. All 65 local gates have a timed enable at both corners.

Runs ``p4`` and ``n13``. Their worst paths and the places of their endpoints are compared in
:doc:`p4_n13_paths`: both come from the same synthesized netlist, no spare cell lies on any of the worst paths,
the spares moved the placement by about a micron, and the repairs then landed differently. The 0.145 ns is that
placement variation, carried by the repairs.

Clock wires. Held (above); the report's change comes from a neighbour, and the option that would keep every
neighbour clear does not route.

Power, IR drop and decap
------------------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 2.1 (``n13``)
     - Release 2.2 (``x6``, ``r7``)
   * - Sign-off power on the workload, 4 mW in each SRAM (``r7``; 2.1 from ``n13``'s record)
     - 44.961 mW
     - 44.963 mW (+0.006%, the goal allows 45.41)
   * - Power at tt by testbench activity: search, packet, workload (``make power-activity``)
     - 6.67, 46.66, 21.18 mW
     - 6.67, 46.66, 21.18 mW (run ``x6``)
   * - Static IR drop fed at both ends of the straps (sign-off ``ir``)
     - 0.124% (2.24 mV)
     - 0.124% (2.24 mV)
   * - Decap, and its ratio to the switched capacitance of a cycle over a packet (``make decap-report``)
     - 1,540.2 pF, 8.6 times 180.0 pF
     - 1,540.2 pF, 8.6 times 180.0 pF (run ``x6``)

The fix adds no cell, and its 12 new nets and 22 rerouted ones add 2,174 um of wire (2,606,259 to 2,608,434 um).

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.1 (``n13``, ``r7``)
     - Release 2.2 (``r7``)
   * - Setup slack, func, ss / tt / ff
     - +0.6897 / +2.6222 / +3.1335 ns
     - +0.6897 / +2.6217 / +3.1332 ns
   * - Hold slack, func, ss / tt / ff
     - +0.5716 / +0.2348 / +0.1017 ns
     - +0.5716 / +0.2348 / +0.1017 ns
   * - Setup slack, shift, ss
     - +7.941 ns
     - +7.940 ns
   * - Hold slack, shift, ff
     - +0.128 ns
     - +0.128 ns
   * - ``core_clk`` insertion, latest pin, late-derated
     - 3.459 ns (41 ps inside)
     - 3.466 ns (34 ps inside)
   * - Skew, all pins (project's report)
     - 0.438 ns
     - 0.445 ns
   * - West port registers
     - 3.332 to 3.409 ns
     - 3.332 to 3.409 ns
   * - Flops behind a gate
     - 98.6%
     - 98.6%
   * - Port skew (sign-off)
     - 0.210 ns
     - 0.211 ns
   * - Cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
   * - Wire length
     - 2,606,259 um
     - 2,608,434 um
   * - Sign-off power, workload
     - 44.961 mW
     - 44.963 mW
   * - Free spare cells
     - 1,281
     - 1,268
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers, clean

What is open
------------

* The clock report is not release 2.1's: +7 ps at the latest pin and in skew, from a net that gave way running
  beside a clock trunk. The stage holds every clock wire; keeping every neighbour clear too did not route (run
  ``x5``).
* The ECO's lock check is not applicable inside the patched copy, whose ``zero_search`` is the patch's; it passes
  from the repository's root.
