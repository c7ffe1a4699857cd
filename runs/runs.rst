Run table
=========

Every layout run that decided something, in order. Slack is at ss (setup, ``scan_en`` held low) and ff (hold), on
the flow's own extraction unless the stage is ``sign-off``. Overflow is global routing's count of gcell edges over
the adjusted capacity (all of them had free tracks, so no real overflow). Area is the cell area entering placement,
scan flops included. Figures through the SRAMs rest on their typical-only views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 10 9 12 8 13 16

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - ``lanes``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 585,326 at 24 lanes
     - :doc:`synth_lanes`
   * - ``flow2``
     - final
     - +0.538
     - 0
     - +0.059
     - not kept
     - 0
     - 775,673
     - :doc:`clock_trunk` (clock report missed insertion and the west window)
   * - ``flow3`` place
     - place
     - -1.236
     - -26.42
     - +0.052
     - 
     - 
     - 648,921
     - :doc:`synthesis_margin`
   * - ``flow3``
     - sign-off
     - +0.328
     - 0
     - +0.089
     - 801 to 949 edges
     - 0
     - 648,921
     - :doc:`signoff_flow3`
   * - ``m1`` place
     - place
     - -0.451
     - -2.04
     - +0.048
     - 
     - 
     - 655,603
     - :doc:`synthesis_margin`
   * - ``m1`` route
     - ECO
     - +0.837
     - 0
     - +0.121
     - 637 edges, 695 tracks
     - 0
     - 655,603
     - :doc:`signoff_m1`
   * - ``m3``
     - sign-off
     - +0.943
     - 0
     - +0.138
     - 637 edges
     - 0
     - 655,603
     - :doc:`signoff_m3`
   * - ``m4`` place
     - place
     - +0.310
     - 0
     - +0.048
     - 
     - 
     - 661,917
     - :doc:`signoff_m5` (RTL after the closure changes, frozen outline)
   * - ``m4``
     - ECO, sign-off electrical and slack
     - +1.154
     - 0
     - +0.110
     - 1,207 edges
     - 0
     - 661,917
     - :doc:`signoff_m5` (slew misses on a detoured net, then ECO rounds)
   * - ``m5``
     - sign-off
     - +1.154
     - 0
     - +0.110
     - 1,207 edges
     - 0
     - 661,917
     - :doc:`signoff_m5`
   * - ``r1``
     - release sign-off
     - +1.154
     - 0
     - +0.110
     - 1,207 edges
     - 0
     - 661,917
     - :doc:`release_1_0`
   * - ``t1``
     - ECO, clock report
     - +0.062
     - 0
     - +0.125
     - 869 edges
     - 0
     - 
     - :doc:`signoff_m6` (first local gates; insertion 3.580 ns, over the limit)
   * - ``m6``
     - sign-off
     - +0.831
     - 0
     - +0.156
     - 583 edges
     - 0
     - 662,832
     - :doc:`signoff_m6`
   * - ``r2``
     - release sign-off
     - +0.831
     - 0
     - +0.156
     - 583 edges
     - 0
     - 662,832
     - :doc:`release_1_1`

   * - ``m7``
     - ECO
     - +0.788
     - 0
     - +0.086
     - 
     - 0
     - 662,832
     - :doc:`signoff_m8` (spares and decaps; west port registers under their window, far ``xcorr`` tree at 3.484 ns, workload 22.04 mW)
   * - ``m8``
     - sign-off
     - +0.520
     - 0
     - +0.146
     - 480 edges
     - 0
     - 662,832
     - :doc:`signoff_m8`
   * - ``r3``
     - release sign-off
     - +0.520
     - 0
     - +0.146
     - 480 edges
     - 0
     - 662,832
     - :doc:`release_1_2` (commit 0d2a884)
   * - ``r4``
     - release sign-off
     - +0.520
     - 0
     - +0.146
     - 480 edges
     - 0
     - 662,832
     - :doc:`release_1_2` (commit 6db4016, release 1.2)
   * - ``d1``
     - metal-only ECO (drill), logic and timing sign-off
     - +0.520
     - 0
     - +0.146
     - 
     - 0
     - 662,832
     - :doc:`eco_drill`
   * - ``d2``
     - metal-only ECO (drill), logic, timing, layout and decks sign-off
     - +0.520
     - 0
     - +0.146
     - 
     - 0
     - 662,832
     - :doc:`eco_drill`
   * - ``u12``
     - synthesis of release 1.2's RTL with its flow
     - 
     - 
     - 
     - 
     - 
     - 592,921 before scan
     - :doc:`release_2_0`
   * - ``n0``
     - tree (release 1.2's outline, RTL before its last changes)
     - +0.480
     - 0
     - +0.100
     - 
     - 
     - 606,774
     - :doc:`release_2_0`
   * - ``n0m``
     - tree, without the synthesis margin
     - +0.274
     - 0
     - 
     - 
     - 
     - 592,133
     - :doc:`release_2_0`
   * - ``n1``
     - routed, derivative outline, ring gates
     - +0.754
     - 0
     - +0.097
     - 489 edges
     - 0
     - 560,789
     - :doc:`release_2_0`
   * - ``n2``
     - routed, no long spokes, 12-cell spare groups
     - +0.176
     - 0
     - 
     - 
     - 0
     - 560,789
     - :doc:`release_2_0`
   * - ``n3``
     - routed, far tree in two
     - +0.106
     - 0
     - 
     - 
     - 0
     - 560,789
     - :doc:`release_2_0`
   * - ``n4``
     - routed, spokes held from repair
     - -0.005
     - 
     - 
     - 
     - 0
     - 560,789
     - :doc:`release_2_0`
   * - ``n5``
     - routed, far tree in four
     - +0.048
     - 0
     - 
     - 
     - 0
     - 560,789
     - :doc:`release_2_0`
   * - ``n6``
     - routed, gate drivers, repeated spokes
     - -0.269
     - 
     - 
     - 
     - 0
     - 560,789
     - :doc:`release_2_0`
   * - ``n7``
     - routed, ring segments back on the regional clock
     - -0.044
     - 
     - 
     - 
     - 0
     - 569,943
     - :doc:`release_2_0`
   * - ``n8``
     - routed, spokes repeated over 1,500 um
     - -0.063
     - 
     - 
     - 
     - 0
     - 569,943
     - :doc:`release_2_0`
   * - ``n9``
     - ECO, stronger gate after a pad comes off
     - +0.063
     - 0
     - +0.160
     - 417 edges
     - 0
     - 569,943
     - :doc:`release_2_0`
   * - ``n10``
     - ECO, write queue packed; sign-off stopped on its SPEF and crossings
     - +0.099
     - 0
     - +0.128
     - 451 edges
     - 0
     - 569,943
     - :doc:`release_2_0`
   * - ``n11``
     - ECO, no chain ends on a synchronizer stage; insertion 3.510 ns
     - 
     - 
     - 
     - 
     - 0
     - 569,943
     - :doc:`release_2_0`
   * - ``n12``
     - sign-off with ``RECORD=1``; trees padded to 2.98 ns; the release 2.0 layout
     - +0.213
     - 0
     - +0.121
     - 524 edges
     - 0
     - 570,269
     - :doc:`release_2_0`
   * - ``r5``
     - release sign-off of commit 118e563
     - +0.213
     - 0
     - +0.121
     - 524 edges
     - 0
     - 570,269
     - :doc:`release_2_0` (commit 118e563, release 2.0)
   * - ``d3``
     - metal-only ECO (drill) on run n9, stopped at mapping
     - +0.063
     - 0
     - +0.160
     - 
     - 
     - 569,943
     - :doc:`eco_drill`
   * - ``x1``
     - metal-only ECO (``xcorr_floor``) on run n12, old mapper; its sign-off groups
     - +0.215
     - 0
     - +0.121
     - 
     - 0
     - 570,269
     - :doc:`eco_xcorr_floor`
   * - ``x2``
     - metal-only ECO (``xcorr_floor``) on run n12, new mapper, stopped on a slew miss
     - 
     - 
     - 
     - 
     - 
     - 570,269
     - :doc:`eco_xcorr_floor`
   * - ``p1``
     - sign-off slack only; far tree split by coefficient leaf
     - +0.182
     - 0
     - +0.105
     - 
     - 
     - 570,269
     - :doc:`release_2_1`
   * - ``p2``
     - sign-off slack only; ``p1`` with setup repairs 0.4 ns past the limit
     - +0.409
     - 0
     - +0.105
     - 
     - 
     - 570,269
     - :doc:`release_2_1`
   * - ``p3``
     - sign-off slack only; ``p1`` with setup repairs 0.55 ns past the limit
     - +0.552
     - 0
     - +0.109
     - 
     - 
     - 570,269
     - :doc:`release_2_1`
   * - ``p4``
     - sign-off slack only; release 2.0's tree, setup repairs 0.55 ns past the limit
     - +0.545
     - 0
     - +0.119
     - 
     - 
     - 570,269
     - :doc:`release_2_1`
   * - ``n13``
     - sign-off with ``RECORD=1``; the new spare plan; the release 2.1 layout
     - +0.690
     - 0
     - +0.102
     - 416 edges
     - 0
     - 570,269
     - :doc:`release_2_1`
   * - ``r6``
     - release sign-off of commit e2003cc
     - +0.690
     - 0
     - +0.102
     - 416 edges
     - 0
     - 570,269
     - :doc:`release_2_1` (release 2.1)
   * - ``d4``
     - metal-only ECO (drill) on run n13, stage and sign-off groups
     - +0.554
     - 0
     - +0.129
     - 
     - 0
     - 570,269
     - :doc:`eco_drill`
   * - ``x3``
     - metal-only ECO (``xcorr_floor``) on run n13, stage and sign-off groups
     - +0.554
     - 0
     - +0.129
     - 
     - 0
     - 570,269
     - :doc:`eco_xcorr_floor`
   * - ``c1``
     - the case ``zero_search`` on the patched copy and on release 2.1's RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_2_2`
   * - ``x4``
     - metal-only fix ``xcorr_floor`` on run n13 with every other wire held; whole sign-off with ``RECORD=1``
     - +0.690
     - 0
     - +0.102
     - 
     - 0
     - 570,269
     - :doc:`release_2_2`
   * - ``x5``
     - ``x4`` with holes in the clock wires' widened copies (``ECO_CLOCK_CLEAR=holes``); the stage failed
     - 
     - 
     - 
     - 
     - 1 short
     - 570,269
     - :doc:`release_2_2`
   * - ``x6``
     - ``x4`` repeated on commit 9b7ca9e; clock nets compared, power, decap and spare pool
     - +0.557 (stage)
     - 0
     - +0.129 (stage)
     - 
     - 0
     - 570,269
     - :doc:`release_2_2`
   * - ``r7``
     - release sign-off of commit 9b7ca9e: release 2.1's layout and the fix (same layouts as ``r8``)
     - +0.690
     - 0
     - +0.102
     - 
     - 0
     - 570,269
     - :doc:`release_2_2`
   * - ``r8``
     - release sign-off of commit 6af7a61 (release 2.2): release 2.1's layout and the fix
     - +0.690
     - 0
     - +0.102
     - 
     - 0
     - 570,269
     - :doc:`release_2_2` (release 2.2)
   * - ``l1``
     - sign-off of release 2.3's function with the loop and the return mended (commit 4d56e84, patched copy)
     - +0.646
     - 0
     - +0.100
     - 
     - 0
     - not kept
     - :doc:`release_2_3`
   * - ``l2``
     - the same with the autocorrelator and catch-up mends; sign-off slack only, the clock report missed (3.515 ns)
     - +0.673
     - 0
     - +0.143
     - 
     - 0
     - 565,709
     - :doc:`release_2_3`
   * - ``n14``
     - ``l2`` with lockup latches hung after the trees and the antenna ECO stage: the layout of release 2.3
     - +0.385 (``r9``)
     - 0
     - +0.148 (``r9``)
     - 
     - 0
     - 565,709
     - :doc:`release_2_3`
   * - ``r9``
     - ``make record-release`` on commit d807218: sign-off of ``n14`` without the release bars, rows recorded
     - +0.385
     - 0
     - +0.148
     - 
     - 0
     - 565,709
     - :doc:`release_2_3`
   * - ``r10``
     - release sign-off of commit 7317dd0 (release 2.3) from a clean clone, the same layout as ``r9``
     - +0.385
     - 0
     - +0.148
     - 
     - 0
     - 565,709
     - :doc:`release_2_3` (release 2.3)

``flow2`` ran on RTL whose top level was not yet fully connected, so its figures only judged the flow.
