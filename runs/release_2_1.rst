Release 2.1 (runs p1 to p4, n13 and r6; drills d4 and x3)
=========================================================

Release 2.1 is a revision of release 2.0 on the same outline, pins and RTL (commit 0988629, whose synthesis gives
the same netlist byte for byte). It carries a spare plan with which a metal-only fix maps and closes, a mapper that
assigns a whole patch at once, the worst paths' clock loss traced to its parts, and a layout whose setup repairs
aim 0.55 ns past the limit. The layout is that of run ``n13``. Release 2.0 stays the release for its own layout
(commit 118e563, run ``r5``).

The limits first took the locked die-area goal of 2,852,000 to 2,866,000 um2 around the outline of the RTL
freeze; release 2.0's records stay as they were signed, under the limits of that time.

Worst paths and their clock loss
--------------------------------

``make clock-loss`` reads a signed layout with its sign-off's slow-corner parasitics and effective functional
constraints, with one corner loaded, as sign-off times it, and writes the worst register-to-register setup paths
of ``core_clk`` in full with their clock paths expanded, once derated and once with the derates taken off
(``analysis/clock_loss`` in the build folder). For each path it finds the pin where the launch and capture clock
paths part and splits the clock's charge against the path into three figures:

* skew, the launch arrival less the capture arrival with no derate;
* the derate on the unshared part, what the 5% late derate on the launch side and the 5% early derate on the
  capture side add below the parting pin;
* the credit, the clock reconvergence pessimism that the timer gives back for the shared part above it.

The loss is the skew plus the derate on the unshared part. The script checks on every path that the timer's credit
equals the spread of early and late arrival at the parting pin it found, and fails otherwise.

Release 2.0's worst ten paths (run ``n12``, sign-off parasitics of its record run):

.. list-table::
   :header-rows: 1
   :widths: 4 38 10 16 8 8 8 8

   * - #
     - Launch and capture
     - Slack, ns
     - Paths part at
     - Skew
     - Derate
     - Credit
     - Loss
   * - 1
     - ``u_reference.live[4]`` to lane 18 ``product_q[13]``
     - +0.210
     - ``clock_drive_xcorr``
     - +0.071
     - 0.206
     - 0.095
     - 0.276
   * - 2
     - ``u_reference.live[5]`` to lane 20 ``product_q[14]``
     - +0.221
     - ``clock_drive_xcorr``
     - -0.102
     - 0.216
     - 0.095
     - 0.114
   * - 3
     - ``u_reference.live[4]`` to lane 18 ``product_q[12]``
     - +0.234
     - ``clock_drive_xcorr``
     - +0.066
     - 0.206
     - 0.095
     - 0.272
   * - 4
     - ``u_reference.live[4]`` to lane 18 ``product_q[14]``
     - +0.247
     - ``clock_drive_xcorr``
     - -0.091
     - 0.214
     - 0.095
     - 0.123
   * - 5
     - ``u_stf_detect.reference_index_bw2[0]`` to ``u_sync_fsm.search_start_bw2[14]``
     - +0.256
     - ``clock_trunk``
     - -0.050
     - 0.274
     - 0.029
     - 0.223
   * - 6
     - ``u_fe_capture.quant_i_c0_bw1[2]`` to ``u_stf_autocorr_c0_bw1.product_h_i[8]``
     - +0.256
     - ``clock_drive_search``
     - -0.206
     - 0.202
     - 0.105
     - -0.003
   * - 7
     - ``u_stf_autocorr_c0_bw1.corr_p_q[0]`` to ``u_stf_detect.g_sum[1].p_q[14]``
     - +0.264
     - ``clock_drive_search``
     - -0.094
     - 0.209
     - 0.105
     - 0.115
   * - 8
     - lane 3 ``product_first`` to lane 3 ``result_q[18]``
     - +0.270
     - ``clock_drive_xcorr``
     - +0.083
     - 0.206
     - 0.095
     - 0.290
   * - 9
     - ``u_stf_autocorr_c0_bw2.lagged[3][4]`` to ``product_h_i[8]`` of the same unit
     - +0.285
     - ``clock_feed_search_2``
     - -0.073
     - 0.125
     - 0.170
     - 0.052
   * - 10
     - ``u_stf_detect.reference_index_bw2[0]`` to ``u_sync_fsm.search_start_bw2[15]``
     - +0.287
     - ``clock_trunk``
     - -0.048
     - 0.274
     - 0.029
     - 0.225

The figures in ns are run ``n12``'s (``make clock-loss BUILD=build/n1``). On the worst path the launch clock
arrives at 3.199 ns late-derated and 3.046 ns with no derate, and the capture clock at 2.827 ns early-derated and
2.976 ns with no derate. The two parts of the correlator's far tree therefore differ by 71 ps. The rest of the
0.372 ns between the derated arrivals is the derate: 0.301 ns in all, of which the timer gives back 0.095 ns for
the 0.95 ns of clock path that both ends share, down to the regional drive buffer. The path is charged 0.276 ns,
and 0.206 ns of that is the derate on the 2.25 and 2.07 ns of clock path that the ends do not share. Balancing
the tree's parts against each other could have recovered the 71 ps at most.

The derate dominates on every one of the ten paths. The skew is small or in the path's favour, and on paths 6
and 9 the clock costs nothing at all. Adding the loss back to the slack gives what each path would have with no
clock loss: 0.49 ns for the live select into lane 18, but 0.25 ns for path 6 and 0.34 ns for path 9. The data
paths alone are short of release 1.2's +0.520 ns, so no change to the tree can bring the slack back to it. Release
1.2's synthesis ran with 1.5 ns of extra setup margin, and release 2.0 dropped it for 4,632 um2 of area
(``runs/release_2_0.rst``), so its adder chains (``stf_detect``'s sums, the ``stf_autocorr`` products, the lanes'
products) came out longer. Release 1.2's record gave its worst path as 0.374 ns between derated arrivals, about
what release 2.0's lost (0.372 ns), so the clock charge did not grow from 1.2 to 2.0 and the lost slack came
from the data side. Release 1.2's layout was not split with the script: its sign-off constraints hold multicycle
paths through the folded rotator that the script's session did not take, and gave negative slack there.

Fixes tried
-----------

Each layout run below started from the same synthesized netlist as release 2.0 and was timed by
``signoff run --only slack`` with its own output folder, then split by ``make clock-loss`` and measured by ``make
power-activity`` at tt.

.. list-table::
   :header-rows: 1
   :widths: 8 40 12 12 14 14

   * - Run
     - Change against release 2.0's flow
     - Setup, ss
     - Hold, ff
     - Worst path's loss
     - Packet power
   * - ``n12``
     - none (release 2.0)
     - +0.213
     - +0.121
     - 0.276
     - 46.85 mW
   * - ``p1``
     - far tree split by coefficient leaf (commit 24b1625)
     - +0.182
     - +0.105
     - 0.109
     - 47.79 mW
   * - ``p2``
     - ``p1`` with the setup repairs aimed 0.4 ns past the limit
     - +0.409
     - +0.105
     - 0.085
     - 48.05 mW
   * - ``p3``
     - ``p1`` with the setup repairs aimed 0.55 ns past the limit
     - +0.552
     - +0.109
     - not split
     - 48.09 mW
   * - ``p4``
     - release 2.0's tree, setup repairs aimed 0.55 ns past the limit (commit 57d8c7b)
     - +0.545
     - +0.119
     - 0.122
     - 46.74 mW
   * - ``n13``
     - ``p4`` with the new spare plan (release 2.1)
     - +0.690
     - +0.102
     - 0.162
     - 46.66 mW

Splitting the far tree by leaf did what the loss figures asked. The ring's pass flag of each leaf and the four
lanes it steers then share a tree down to its first or second level, and the derate on the unshared part of the
live-select paths fell from 0.206 to 0.064 ns (``p1``). Lane 3's ``product_first`` to ``result_q`` path, which the
south-to-north split had cut in two, went from 0.290 to 0.071 ns of loss. But the leaves' registers are
interleaved over the far half of the band, so the seven trees overlap: 8% more clock wire (211,634 against
195,365 um), 570 more clock cells and 1.09 mW more clock power in a packet. The release allows 1% over release
2.0's power, so the split was reverted (commit d4686ea), and the new worst path on ``p1`` was a search path with
no gain from the tree.

The repair margin acts on the data paths. With release 2.0's tree and the setup repairs aimed 0.55 ns past the
limit, the repairs size up and buffer the adder chains: setup went to +0.545 ns at ss, hold stayed at +0.119 ns,
the packet power fell to 46.74 mW, and only two endpoints stayed under +0.520 ns. Run ``n13`` is that flow with
the new spare plan. Its 0.145 ns more setup slack than ``p4`` came from the repairs landing
differently on a placement that the spares nudged, not from the spares themselves (:doc:`p4_n13_paths`).

Spare plan
----------

Release 2.0's groups held one 12-cell mix of two-input gates with ``_1`` outputs, and the drill of the metal-only
stage did not close on them (run ``d3``, ``runs/eco_drill.rst``). The plan of release 2.1 is sized from that drill,
the saturating counters of the register block, and from the cell types of the control logic (the specification,
section "Spare cells and decoupling", gives the counts and the drive of each spare output). It has two mixes:

* control groups of 22 cells (181.2 um2), with ``nand3_1``, ``nand4_1``, ``and4_1``, ``nor3_1`` and ``a21o_1`` for
  wide terms and read-back flags, two ``dfrtp_1``, a clock gate, an ``inv_2`` in place of ``inv_1`` and a
  ``buf_8`` for a net of 100 to 150 um, placed until every register of the state machine, the history control,
  the register block and port, the peak logic and the demodulator port lies within 75 um of one;
* common groups of 10 cells (70.1 um2), which fill in the 100 um cover of every row point.

The drill's patch takes 35 cells on release 2.0's mix and 20 on the new one. The mapper now assigns the whole
patch at once within the 200 um reach, as a minimum-cost assignment refined with a fixed seed, and puts a spare
``buf_4`` or ``buf_8`` ahead of any net that its driver can't carry at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0 (``n12``)
     - Release 2.1 (``n13``)
   * - Groups
     - 112
     - 97 (34 control, 63 common)
   * - Spare cells, area
     - 1,344, 10,510 um2
     - 1,378, 10,583 um2
   * - Share of the 570,269 um2 of cells entering placement
     - 1.84%
     - 1.86%
   * - Farthest row point from a group, placed and signed
     - 103.3 and 103.3 um
     - 103.8 and 103.9 um
   * - Farthest control register from a control group, placed and signed
     - 
     - 77.5 and 77.4 um
   * - Decap, switched capacitance a cycle over a packet, ratio
     - 1,551.5 pF, 180.7 pF, 8.6
     - 1,540.2 pF, 180.0 pF, 8.6

The spares take 73 um2 more than release 2.0's, about 0.23 pF of decap at the mean 3.18 fF per um2 of run ``n13``'s
decap cells. The decap fell by 11.3 pF in all, mostly because the repairs that now aim 0.55 ns past the setup limit
put larger cells and buffers into the rows and leave more gaps of one or two sites for plain fill (38,366 um2
against 32,836 um2).

Drills
------

Both drills ran through the stage on run ``n13``'s layout, each in its own build folder, and neither is released.
The mix was sized from the first. The second, ``eco/xcorr_floor``, is of another kind and in another region: it
makes ``XCORR_THRESHOLD`` = 0 act as 1 in the correlator's peak logic, about 240 um east of the counters, with no
new register (``runs/eco_xcorr_floor.rst``).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - ``eco/drill``, run ``d4``
     - ``eco/xcorr_floor``, run ``x3``
   * - ``make metal-eco`` at the 200 um reach
     - pass, 23 spares in 3 groups (3 of them mapper buffers), farthest 49.5 um, 161 pin edits, 60 nets
       rerouted, no mend
     - pass, 12 spares in 3 groups (1 mapper buffer), farthest 69.1 um, 76 pin edits, no mend
   * - Through the patch, by the stage's extraction
     - setup +1.227 ns, hold +0.325 ns; the layout's slack unchanged
     - setup +7.656 ns, hold +0.474 ns; the layout's slack unchanged
   * - Equivalence of the ECO netlist with the fix's RTL
     - pass
     - pass
   * - The fix's testbench on the ECO netlist; on the released RTL and netlist
     - passes; fails on both (``DRILL FAIL: 10 errors``)
     - passes; fails on both
   * - ``make test-metal-eco``
     - both bad patches refused
     - (the same cases)
   * - ``make eco-clock-report``
     - pass; insertion 3.472 ns (28 ps inside the limit), skew 0.450 ns
     - pass; insertion 3.461 ns, skew 0.440 ns
   * - Sign-off's logic group (frozen check included)
     - pass (frozen: 0 changes in all 8 items)
     - pass (frozen: 0 changes in all 8 items)
   * - Sign-off's timing group
     - pass, setup +0.690 ns, hold +0.102 ns
     - pass, setup +0.690 ns, hold +0.102 ns
   * - Sign-off's layout group
     - pass: 0 opens or shorts, IR 0.124%
     - pass: 0 opens or shorts, IR 0.124%
   * - Sign-off's decks group
     - pass: LVS clean, DRC 0
     - pass: LVS clean, DRC 0

On the first drill the new flag flop joins the counters' leaf net, and the router moved the clock wires near the
patch: the latest ``core_clk`` pin went from 3.459 to 3.472 ns, 28 ps inside the limit, 2 ps short of the 30 ps
that the released layout keeps. The drill is not released, so this is listed and not mended.

Clock gate enables
------------------

The enables of the regional gates are the state machine's next state, so they launch at full insertion delay into
gates that see the clock about 3 ns earlier, within one cycle. ``make gate-enables`` times the enable pin
(``GATE``) of each of the four regional gates and the worst of the 65 local gates' enables on a signed layout, with
sign-off's parasitics and effective functional constraints: setup at ss, then hold at ff in a session of its own.
It fails when a regional gate is missing or has no timed enable path, when two corners are loaded, or when a
report does not read as expected (``make test-gate-enables`` shows it refusing two corners). It reads the layout
that ``CHECK_DATABASE`` names and never rebuilds it. On run ``n13`` with its whole sign-off's output:

.. code-block:: text

   make gate-enables BUILD=build/n13 CHECK_DATABASE=build/n13/eco.odb SIGNOFF_OUT=build/signoff_n13_whole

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
     - +1.030
     - ``u_sync_fsm.state[3]``
     - 3.364
     - 0.279
     - 7.688
   * - ``u_gate_xcorr``
     - setup, ss
     - +1.049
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

Figures are in ns. The launch clock is the arrival at the launching register's clock pin and the gate clock the
arrival at the gate's ``CLK`` pin, each derated as the check takes it (late launch and early gate for setup, the
other way for hold). The data path runs from that clock pin to ``GATE``, clock-to-output included.

The state register launches 3.08 ns after the regional gates see the clock, as the specification's budget has it.
From launch to the gates' setup there are 8.60 ns (12.5 + 0.279 - 3.364 - 0.375 uncertainty + 0.029 credit - 0.474
setup of the gate cell), 0.31 ns less than the budget's 8.9 ns, mostly because the budget takes the launch at 3.1 ns
without the late derate. The 7.55 to 7.69 ns of clock-to-output and next-state logic leave +0.99 ns or more. Hold at
the regional gates is set by the configuration bit ``auto_rearm``, whose local gate's tree is early, and has more
than 1.8 ns in hand. The worst local enables are the reset term of a buffer fetch gate for setup and
``stf_detect``'s sum strobe into its square gate for hold. All 65 local gates have a timed enable at both corners.
Sign-off's own slack at the same four regional pins (``sta.tsv`` of each corner's timing folder) differs from these
by at most 2.5 ps.

Sign-off of run n13
-------------------

One command signed the layout of run ``n13`` and wrote the record (``runs/signoff.csv``), in 45 minutes at 8
threads, with CI and the first drill's stage sharing the machine:

.. code-block:: text

   make signoff BUILD=build/n13 RECORD=1 THREADS=8

   PASS  slack        48 of 48 items passed, 1008 s
   PASS  coverage     3 of 3 items passed, 1436 s
   PASS  lvs          11 of 11 items passed, 1741 s
   PASS  ir           2 of 2 items passed, 1943 s
   PASS  mutants      2 of 2 items passed, 2176 s
   PASS  drc          3 of 3 items passed, 2599 s
   PASS  rtl          7 of 7 items passed, 2614 s
   SIGNOFF PASS styrax_sync: 30 passed; not applicable: frozen, levels, faults, record

The other checks passed as well. The project's own scripts passed on the same layout in the same command: the
clock report, the floorplan, spare and scan check on the placed and on the signed layout, the scan shift through
all eight chains with ``reg_clk`` 1 ns early and 1 ns and 10 ns late, and the four-state simulation of all twelve
testbench runs. Sign-off's DRC notes that density was not checked, as on release 2.0.

Release run and CI
------------------

Release 2.1 is commit e2003cc, the commit that added run ``n13``'s record. Run ``r6`` cloned it afresh beside the
locked copies and, with an empty build folder, ran one command:

.. code-block:: text

   make signoff RELEASE=1 THREADS=8

It rebuilt the block to a layout whose ``eco.def`` is byte for byte that of run ``n13``, and ended in 4,074 s, with
CI and both drills' sign-off groups sharing the machine:

.. code-block:: text

   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  lock         3 of 3 items passed, 4 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... setup_slack_ns=0.68967 hold_slack_ns=0.10167 ...
   SIGNOFF PASS styrax_sync: 31 passed; not applicable: frozen, levels, faults

The project's own scripts passed on the same layout in the same command (the clock report, the floorplan checks,
the scan shift and the four-state simulation), and ``signoff/pending`` is empty.

CI (``.ci/run`` in a fresh clone of commit e2003cc, with an empty ``HOME`` and 4 threads) passed all 8 steps in
2,443 s, with the release run and both drills' sign-off groups sharing the machine: model 26 s, schedule 77 s,
sign-off's lock, design, bench, coverage and mutants 1,450 s, unit testbenches 620 s, the flow through global
placement with its floorplan and scan checks 173 s, equivalence of the placed netlist with the RTL 41 s, scan shift
16 s and the four-state simulation 32 s. CI passed all 8 steps again on commit a2727f0, after the documents of the
release, in 1,396 s at 8 threads.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0 (``n12``)
     - Release 2.1 (``n13``)
   * - Setup slack, func, ss
     - +0.213 ns
     - +0.690 ns
   * - Hold slack, func, ff
     - +0.121 ns
     - +0.102 ns
   * - ``core_clk`` insertion, latest pin, late-derated
     - 3.444 ns (56 ps inside)
     - 3.459 ns (41 ps inside)
   * - Skew, all pins
     - 0.425 ns
     - 0.438 ns
   * - West port registers
     - 3.323 to 3.415 ns
     - 3.332 to 3.409 ns
   * - Flops behind a gate
     - 98.6% (10,159 of 10,301)
     - 98.6% (10,159 of 10,301)
   * - Power at tt: search, packet, workload
     - 6.67, 46.85, 21.27 mW
     - 6.67, 46.66, 21.18 mW
   * - Sign-off power, workload, 4 mW in each SRAM
     - 45.05 mW
     - 44.96 mW
   * - IR drop fed at both ends of the straps
     - 0.124% ``VDD``, 0.121% ``VSS``
     - 0.124% ``VDD``, 0.121% ``VSS``
   * - IR drop fed at the west ends only
     - not run
     - 0.390% ``VDD`` (7.02 mV), 0.382% ``VSS`` (6.88 mV), at the east end
   * - Decap against the switched capacitance
     - 8.6 times
     - 8.6 times
   * - Droop estimate, ``xcorr`` gate, by charge
     - 134 mV
     - 139 mV
   * - Spares
     - 112 groups, 1.84%
     - 97 groups, 1.86%
   * - Coverage, lines and branches
     - 99.73%, 99.34%
     - 99.73%, 99.34%
   * - Mutants caught
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - DRC, LVS
     - 0, clean
     - 0, clean
   * - Metal-only drill at 200 um
     - does not map (``d3``)
     - closes (``d4``), and a second patch closes (``x3``)
