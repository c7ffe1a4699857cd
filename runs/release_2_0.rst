Release 2.0 (runs u12, n0 to n12, and r5)
=========================================

Release 2.0 takes out logic that the block does not need, with the function unchanged, and lays the block out
again on the smaller outline that the recovered cell area gives at 45% starting utilization. The RTL is that of
commit 0988629; the layout is that of run ``n12`` (the flow of commit 886ce31). Release 2.0 is commit 118e563, signed off
by run ``r5``. Release 1.2 stays the release for its own footprint.

Area by candidate
-----------------

Run ``u12`` synthesized release 1.2's RTL (commit 6db4016) with release 1.2's flow, and run ``n7`` the final RTL
with this release's flow, each counted by ``make unit-sizes`` (slow-corner Liberty areas, before the scan flops
are swapped in). A unit whose RTL did not change can come out differently from one synthesis run to the next (the
24 lanes have 1,274 fewer cells in ``n7`` than in ``u12``, for 1.6% less area), so the smaller differences below
are not all the candidate's own.

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - Candidate
     - Units
     - Release 1.2 (``u12``): cells, flops, um2
     - Release 2.0 (``n7``): cells, flops, um2
   * - a. Load conditions that the local gates give
     - ``fe_capture``, ``history_ctrl``, ``sync_fsm``
     - 1,746; 660; 23,866
     - 1,408; 660; 19,993
   * - b. Rotator folded (four stages, two passes an operation), scaling and the quadrant fold merged
     - ``rotator``, ``cfo_loop``
     - 11,798; 1,256; 95,091
     - 7,682; 886; 62,198
   * - c. Ring markers from a pair count at each leaf
     - ``xcorr_array`` outside the lanes
     - 5,292; 2,144; 80,003
     - 4,851; 1,914; 72,264
   * - d. Thresholds held as an energy square and two shifts (squarers not shared, see below)
     - ``stf_detect``
     - 4,974; 481; 48,086
     - 4,384; 413; 40,390
   * - e. Band decision without registered absolute values; operand and sum registers behind gates
     - ``cfo_autocorr``
     - 3,035; 516; 31,470
     - 2,710; 414; 24,779
   * - Circular buffer as a shift register with four fixed taps
     - ``stf_autocorr`` x4
     - 9,503; 2,206; 105,340
     - 5,691; 2,206; 81,041
   * - Write data and read capture behind gates
     - ``ltf_average``
     - 1,039; 252; 12,150
     - 959; 252; 10,503
   * - f. Synthesis without the extra setup margin
     - all
     - 
     - 4,632 um2 less on the same RTL
   * - Unchanged units (lanes, ``xcorr_peak``, ``dm_port``, ``cfg_*``, gates, shared)
     - 
     - 20,293; 3,606; 196,915
     - 18,971; 3,606; 193,950
   * - Total, less the six macros
     - 
     - 57,680; 11,121; 592,921
     - 46,656; 10,351; 505,119

The cells entering placement, with every flop as its scan twin, fell from 662,832 um2 (run ``m8``) to
569,943 um2 at the floorplan (570,269 um2 as the floorplan check counts them on the placed layout of run
``n12``), 14.0% less. Without candidate c's second step, which put the ring's segments behind six
local gates and was taken back (below), the figure was 560,789 um2 (15.4%).

Candidates measured and not taken:

* ``stf_detect``'s squarers shared across the streams. The subbands can strobe on the same edge and the AGC freeze
  is fixed at 9 cycles, so each subband has two cycles for its five squares. The one sharing that fits, three
  squarers a subband, synthesized 331 um2 smaller but 610 cells and 60 flops larger, so it was left out.
* The lanes' product register (768 flops). With the multiply and the 22-bit accumulate in one cycle, synthesis's
  estimate put the lane path at 13.29 ns, over the 12.5 ns period.
* The coefficient ring's 976 segment flops behind one local gate a leaf (10,224 um2 less). The six gates stand at
  the east end of the band, 1.8 to 2.3 mm from the correlator's regional gate, and the latest of their trees
  ended over the 3.5 ns insertion limit on runs ``n1``, ``n2``, ``n3``, ``n5`` and ``n6`` (3.51 to 4.34 ns
  late-derated; on ``n4`` a far tree part was later still). Commit a69920a puts the segments back on the regional
  clock.
* Power recovery in the layout (``repair_timing -recover_power``) on the tree stage of run ``n0m`` changed no
  cell, because the setup slack of +0.274 ns sits below the 0.3 ns margin it keeps.

Each change was shown exact by the locked testbench (13 runs, the same outputs as release 1.2 bit for bit), the
unit benches against their models, and, where the registers still pair, the equivalence tool. The registers pair
only for candidate a, and there the tool finds the registers different, because it reads a dropped condition as
data and not as the gate's enable; bench files then check at every edge of every run that each gate's enable
implies the condition its registers dropped (``tb/gate_enable_check.sv``, ``tb/detect_gate_check.sv``,
``tb/unit_gate_check.sv``), and each was seen to fail on a copy of the RTL with one enable widened. Sign-off's
coverage and mutants ran on the merged RTL before the ring segments went back (run ``so_cov``): lines 99.73%,
branches 99.35%, mutants 28 of 30 and 19 of 20.

Outline
-------

At RTL freeze (commit 0988629, whose synthesis has the cells of a69920a) the floorplan stage reported 569,943 um2 of cells entering placement, which at 45%
and 1.6:1 gives a core of 2,107.72 x 1,321.92 um (1.594:1). The die is 2,127.96 x 1,343.68 um (2,859,255 um2,
6.4% less than release 1.2's 3,055,918 um2), with the core 10.12 um and 10.88 um inside it as before. The six
SRAMs keep their rows: the history SRAMs in the west and middle columns nearest the front end, the averaging
SRAMs in the east column nearest the demodulator. The band between the rows is 408.9 um, the channels 40 um and
the gaps between the columns 66 um. The first global route of the derivative outline (run ``n1``) left 489 gcell
edges over the adjusted capacity, all with free tracks, against 480 on release 1.2, and the router none; run
``n12`` left 524, so the channels stay as they are.

Layout runs
-----------

Every run below started from the same synthesized netlist, except ``n0`` and ``n0m`` (on release 1.2's outline,
before the last RTL changes), ``n7`` to ``n9`` (after the ring segments went back) and ``n10`` and ``n11`` (the
write queue as one packed array, commit 0988629, which sign-off's RTL read needs). Slack is the flow's own at
ss; insertion is the clock report's latest pin, late-derated, against 3.5 ns.

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 12 24

   * - Run
     - Change
     - Tree WNS (ns)
     - Routed WNS (ns)
     - Insertion (ns), latest tree
   * - ``n0``
     - RTL of this release, release 1.2's outline and synthesis margin (placed WNS -2.406)
     - +0.480
     - 
     - 
   * - ``n0m``
     - the same without the synthesis margin (placed WNS -1.630)
     - +0.274
     - 
     - 
   * - ``n1``
     - derivative outline, 2,101.28 x 1,316.48 um core
     - +0.374
     - +0.754
     - 4.343, ring gate 4: its 2.3 mm spoke buffered by the repair as a signal net
   * - ``n2``
     - no spoke beyond 1,000 um; spare groups of 12 cells
     - +0.235
     - +0.176
     - 3.596, the correlator's far tree of 3,592 sinks
   * - ``n3``
     - far tree in two parts
     - +0.295
     - +0.106
     - 3.581, ring gates without spokes
   * - ``n4``
     - spokes again, held from the repairs
     - +0.291
     - -0.005
     - 3.638, far tree parts
   * - ``n5``
     - far tree in four parts; upsizing restored where it makes a tree later
     - +0.316
     - +0.048
     - 3.693, ring gate 4 (its regional gate took 0.73 ns with eleven loads)
   * - ``n6``
     - regional gates drive through a ``clkbuf_16``; spokes over 1,000 um repeated
     - +0.203
     - -0.269
     - 3.751, ring gates; skew 0.700
   * - ``n7``
     - ring segments back on the regional clock (commit a69920a); outline re-derived, 2,107.72 x 1,321.92 um
     - +0.338
     - -0.044
     - 3.514, a history capture gate behind a repeated 1,043 um spoke
   * - ``n8``
     - spokes repeated only over 1,500 um
     - +0.202
     - -0.063
     - 3.508, the same gate with its pad taken off
   * - ``n9``
     - the ECO gives that gate the stronger cell as well
     - +0.202
     - -0.063
     - 3.477, a correlator capture register on the near tree
   * - ``n10``
     - write queue as one packed array (commit 0988629); the far tree in five parts
     - +0.215
     - +0.149
     - 3.435, a front-end index register
   * - ``n11``
     - no scan chain ends on a synchronizer stage; clock cells named without brackets
     - 
     - 
     - 3.510, a padded tree of the averaging region, after the ECO took its pad off
   * - ``n12``
     - every tree padded to 2.98 ns in place of 3.02 ns
     - +0.145
     - +0.109
     - 3.444, a history capture register

The routed WNS is the router's own extraction before the ECO; the ECO's repair closes it (run ``n12``: +0.049 ns
at ss on the router's extraction), and sign-off's figure is below.

Two whole sign-offs with ``RECORD=1`` stopped before the one that signed, each as soon as a check failed:

* On run ``n9``, the ``rtl`` check could not read the RTL: ``these cells are in no Liberty file and no [[macro]]:
  $mem_v2``. The write queue of ``cfo_loop``, with each entry behind a gate of its own, was an unpacked array,
  which the check's reader took for a memory. Commit 0988629 keeps it one packed array, as in release 1.2 (run
  ``n10``).
* On run ``n10``, the ``exceptions`` check stopped on a syntax error in sign-off's own parasitics file, at a clock
  pad named after a gate inside a generate block (``clock_pad_cfo_loop_g_entry\[0\]_entry``), and ``crossings``
  failed on ``u_reg_reset.stage2 reaches scan_out[2], which is no flip-flop``: the reset synchronizer's second
  stage ended a scan chain. The flow now names clock cells without brackets and keeps every synchronizer stage,
  not only the first, off the end of a chain (run ``n11``).

Sign-off of run n12
-------------------

One command signed the layout of run ``n12`` and wrote the record (``runs/signoff.csv``), in 38 minutes at 8
threads:

.. code-block:: text

   make signoff BUILD=build/n1 RECORD=1 THREADS=8

   PASS  crossings    9 of 9 items passed, 252 s
   PASS  slack        48 of 48 items passed, 378 s
   PASS  coverage     3 of 3 items passed, 681 s
   PASS  bench        16 of 16 items passed, 737 s
   PASS  lvs          11 of 11 items passed, 1216 s
   PASS  ir           2 of 2 items passed, 1354 s
   PASS  rtl          7 of 7 items passed, 1688 s
   PASS  mutants      2 of 2 items passed, 1780 s
   PASS  drc          3 of 3 items passed, 2211 s
           note: density was not checked
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_lanes=24 bench_corr_cycles=5.087 synth_cells=46656 die_area_um2=2.8593e+06 core_area_um2=2.7862e+06
            cell_area_um2=6.6754e+05 wire_length_um=2.625e+06 power_mw=45.046 period_ns=12.5 setup_slack_ns=0.2131
            hold_slack_ns=0.12083 timed_endpoints=49936 exceptions=10 excepted_endpoints=270 max_delays_ns=12.5
            corr_lane_cycles=122.09
   SIGNOFF PASS styrax_sync: 30 passed; not applicable: frozen, levels, faults, record

The other checks passed as well: rebuilt, lock, design, size, structure, placement, antenna, parasitics,
electrical, corners, grid, exceptions, clocks, constrained, sdc, equiv, routing, macros, power, gatesim and goals.
Coverage is 99.73% of lines and 99.34% of branches (903 of 909); the six branches left are the ones listed before
this release outside the gated registers. Mutants: 28 of 30 and 19 of 20, with the survivors of rows M1 to M3.
The RTL check proved every output and 9,855 of 10,537 registers' next states, and the rest held over 64 random
runs of 20,000 cycles. Static IR drop is 0.124% on VDD and 0.121% on VSS fed at both ends of the met5 straps.

The project's own scripts passed on the same layout in the same command: the clock report (insertion 3.444 ns,
skew 0.425 ns, west port registers 3.323 to 3.415 ns, 10,159 of 10,301 flops behind a gate), the floorplan, spare
and scan check on the placed layout (starting utilization 45.0%, 45.9% with the spares) and on the ECO layout
(chains of 1,294 and 1,293 flops holding all 10,351, 112 spare groups, farthest row point 103.3 um), the scan
shift simulation of the ECO netlist through every chain with ``reg_clk`` 1 ns early and 1 and 10 ns late, and the
four-state simulation of all twelve testbench runs with no unknown control output.

Worst paths and their clock arrivals
------------------------------------

``make path-excerpts`` on the sign-off's timing reports gives the clock arrival at each worst path's start and at
its end, after the capturing edge:

.. code-block:: text

   Setup, func, ss
     1. 0.2131 slack, u_xcorr_array.u_reference.live[4] -> u_xcorr_array.g_lane[18].u_lane.product_q[13]
        clock arrival at the start 3.1969 ns, at the end 2.8262 ns after its edge
     2. 0.2246 slack, u_xcorr_array.u_reference.live[5] -> u_xcorr_array.g_lane[20].u_lane.product_q[14]
        clock arrival at the start 3.2082 ns, at the end 2.9998 ns after its edge
     5. 0.2563 slack, u_stf_detect.reference_index_bw2[0] -> u_sync_fsm.search_start_bw2[14]
        clock arrival at the start 3.1518 ns, at the end 2.8993 ns after its edge
   Hold, func, ff
     1. 0.1208 slack, cfg_addr[0] -> u_cfg_port.access_address[0]
        clock arrival at the start none (a port), at the end 1.1626 ns after its edge

The worst setup paths run from the coefficient ring's live select into the lanes' products, and each loses about
0.37 ns to the clock: the ring registers sit on one part of the correlator's far tree and the lanes' products on
another, each padded to the common target but not to each other, so the capturing part ends 0.37 ns earlier. On
release 1.2 the squarer path of ``stf_detect`` lost 0.374 ns the same way, between two local gates' trees (run
``r4``: launched at 3.237 ns, captured at 2.863 ns). Balancing the far tree's parts against each other, or
hanging the ring's leaf registers on the same part as the lanes they feed, is the fix; it needs another layout and
sign-off, which did not fit in this release, so the setup slack is met with +0.213 ns.

Correction, from release 2.1 (``make clock-loss`` on run ``n12`` with this sign-off's parasitics,
``runs/release_2_1.rst``): the 0.37 ns above is between derated arrivals. With no derate the launch arrives at
3.046 ns and the capture at 2.976 ns, so the two parts of the far tree differ by 0.071 ns. The other 0.301 ns is
the 5% derate on both clock paths, of which the timer's reconvergence credit gives back 0.095 ns for the 0.95 ns
that both share down to the regional drive buffer. The path is charged 0.276 ns, 0.206 ns of it the derate on the
clock path below that buffer, so balancing the parts could have recovered 0.071 ns at most. Release 2.1 keeps this
tree and repairs the data paths instead (run ``n13``: +0.690 ns).

Power, decap and spares
-----------------------

``make power-activity`` and ``make decap-report`` on the views of run ``n12``, at tt:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``m8`` (1.2)
     - ``n12`` (2.0)
     - Change
   * - Search on noise
     - 6.65 mW
     - 6.67 mW
     - +0.02 mW
   * - One packet
     - 48.29 mW
     - 46.85 mW
     - -1.44 mW
   * - Workload
     - 21.95 mW
     - 21.27 mW
     - -0.68 mW
   * - Decap
     - 57,831 cells, 1,887.5 pF
     - 47,277 cells, 1,551.5 pF
     - 
   * - Switched capacitance a cycle over a packet, decap ratio
     - 186.3 pF, 10.1 times
     - 180.7 pF, 8.6 times
     - 
   * - Droop estimate with the gate open: ``xcorr``, ``cfo``, ``avg``
     - about 160 to 165 mV for ``cfo`` and ``xcorr``
     - 134, 28 and 13 mV
     - 
   * - Spares
     - 115 groups of 15 cells, 12,950 um2 (2.0%)
     - 112 groups of 12 cells, 10,510 um2 (1.8%)
     - 

Search power is 0.02 mW over release 1.2's: the shift-register buffer of ``stf_autocorr`` clocks its 1,536 flops
once a sample, where the circular buffer clocked one word. The packet and the workload fell. Every row gap of three
sites or more holds a decap, so the decap ratio of 8.6 is what the free area of the smaller outline allows; the
droop estimate, by charge over the decap in each region's box, fell for ``xcorr`` from release 1.2's, so no staging
of a gate's enable is needed. The figures are estimates: the decap rests on the device models' gate capacitance,
and the droop on charge alone, since no tool here computes dynamic drop.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``m8`` (1.2)
     - ``n12`` (2.0)
   * - Cells synthesized, less the macros
     - 57,680
     - 46,656
   * - Cells entering placement
     - 662,832 um2
     - 570,269 um2
   * - Die
     - 2,202.94 x 1,387.20 um, 3,055,918 um2
     - 2,127.96 x 1,343.68 um, 2,859,255 um2
   * - Setup (func, ss), hold (func, ff)
     - +0.520 ns, +0.146 ns
     - +0.213 ns, +0.121 ns
   * - Insertion, latest pin, late-derated; skew
     - 3.457 ns; 0.319 ns
     - 3.444 ns; 0.425 ns
   * - West port registers
     - 3.298 to 3.383 ns
     - 3.323 to 3.415 ns
   * - Flops behind a gate; local gates
     - 98.7% (10,929 of 11,071); 47
     - 98.6% (10,159 of 10,301); 65
   * - Branch coverage, mutants
     - 97.4%; 28 of 30, 19 of 20
     - 99.34%; 28 of 30, 19 of 20
   * - IR drop, both ends fed
     - 0.13%
     - 0.12%
   * - Sign-off power, workload
     - 45.71 mW
     - 45.05 mW
   * - Wire length
     - 2,988,500 um
     - 2,625,000 um
   * - Metal-only ECO drill
     - closes (run ``d2``)
     - does not close (run ``d3``)

Not run on release 2.0: the IR drop with the straps fed at the west end only (``make ir-feed``), and the sign-off
groups of the drill, whose stage wrote no layout.

Run r5
------

Commit 118e563, which holds the record of run ``n12``, was cloned afresh beside the development checkout, where
the locked copies of the limits and the testbench stand, with an empty ``build`` folder of its own, and one command
rebuilt and signed it:

.. code-block:: text

   make signoff RELEASE=1 THREADS=8

   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  lock         3 of 3 items passed, 4 s
   PASS  slack        48 of 48 items passed, 302 s
   PASS  bench        16 of 16 items passed, 1124 s
   PASS  lvs          11 of 11 items passed, 1229 s
   PASS  mutants      2 of 2 items passed, 1809 s
   PASS  rtl          7 of 7 items passed, 1944 s
   PASS  drc          3 of 3 items passed, 2246 s
           note: density was not checked
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS styrax_sync: 31 passed; not applicable: frozen, levels, faults
   exit 0 after 3050 s

The run took 51 minutes at 8 threads on a 15-core machine with 47 GB, with CI sharing the machine for its first
27. Its ECO layout (``eco.def``) is byte for byte that of run ``n12``, so every figure above holds for it. The
lock check compared the project with its locked copies, the record check compared the run's figures with
``runs/signoff.csv`` within 2%, and ``signoff/pending`` is empty. The project's own scripts passed on the same
layout: the clock report, the floorplan check on the placed and on the ECO layout, the scan shift simulation
(4 passed) and the four-state simulation (12 passed).

CI (``.ci/run`` from a fresh clone of the same commit, with an empty ``HOME``) passed all 8 steps in 1,606 s at 5
threads, while run ``r5`` shared the machine.
