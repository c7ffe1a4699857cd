Decaps and spare cells (runs m7 and m8)
=======================================

Release 1.2 fills the rows with decap cells and adds spare cell groups for metal-only fixes. The RTL and the
testbench are those of release 1.1. Every run used 8 threads and rebuilt the layout from synthesis.

What the layout gained
----------------------

Spares. ``flow/spares.tcl`` adds the groups after global placement, once the tie cells have been spread, and the
legalizer places them with the rest. The cover of ``flow/spare_cover.py`` took 115 sites at a reach of 100 um over
13,104 points sampled on the rows, three of them fixed beside the register port's ``reg_clk`` logic and the west
and east port registers. The floorplan check on ``m8``:

.. code-block:: text

   check: starting utilization 45.4% (662832 um2 of cells over 1460767 um2 of core less macros), now 47.4%
   check: starting utilization with the spares 46.3% (12950 um2 of spares)
   check: 115 spare groups, 0 cells in use, farthest row point (1125, 904) 102.1 um from a group

The farthest point is measured to a group's centre after legalization, which moved spare cells by up to 16 um;
on the signed layout it is 103.2 um. The 1,725 spare cells take 12,950 um2, 2.0% of the cells entering
placement.

Decaps. Before detailed routing every gap of three sites or more takes a decap, the largest first. ``make
decap-report`` on ``m8``, with each cell's capacitance from the kit's device models (``runs/decap/``):

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 18

   * - Cell
     - Count
     - Area (um2)
     - Capacitance (pF)
   * - ``decap_12``
     - 24,958
     - 374,729
     - 1,290.2
   * - ``decap_8``
     - 9,984
     - 99,936
     - 316.7
   * - ``decap_6``
     - 5,668
     - 42,551
     - 123.2
   * - ``decap_4``
     - 8,161
     - 40,844
     - 96.1
   * - ``decap_3``
     - 9,060
     - 34,008
     - 61.3
   * - Decap total
     - 57,831
     - 592,068
     - 1,887.5
   * - Plain fill (``fill_1`` to ``fill_8``)
     - 23,259
     - 39,259
     -

.. code-block:: text

   packet power 48.29 mW, switched capacitance 186.3 pF a cycle, decap 1887.5 pF, ratio 10.1
   step from search (6.65 mW) to packet: 160.6 pF a cycle more, 289 pC a cycle at 1.80 V

The rows have no more free area: what is left is gaps of one or two sites (plain fill, 39,259 um2), so the ratio
of 10.1 is what the outline allows at this utilization. Near the gate cluster the cells stand close, and the
decap within 100 um of each regional gate is 16 to 20 pF, and within 200 um 76 to 82 pF.
The Liberty leakage of the decaps is 0.00324 nW a cell at tt (0.19 uW in all), and the device models give no DC
current at all.

Droop. No tool on this machine computes dynamic drop, so the report gives a first estimate by charge: one cycle's
charge of a region's clock tree, gates, registers and SRAMs over the packet window, drawn from the decap inside the
box of the region's clock pins, with no help from the supply or the idle logic:

.. code-block:: text

   region,box_um,packet_mw,charge_pc_per_cycle,decap_in_box_pf,droop_mv
   avg,1020 55 2109 1327,1.07,7.5,645.1,12
   xcorr,94 30 2193 1349,24.50,170.2,1465.4,116
   cfo,477 22 1240 911,2.22,15.4,436.5,35

At detection only the ``cfo`` gate opens (35 mV, 1.9% of 1.80 V by this estimate). The largest step is the
``xcorr`` gate's, at the start of the cross-correlation (116 mV, 6.5%). The packet window averages the region's
power over states in which its gate is closed: by the clock toggles of ``power_groups_packet.csv`` the gates are
open for 21% (``cfo``), 73% (``xcorr``) and 18% (``avg``) of the window, and scaled to a cycle with the gate open the
estimate becomes about 165, 160 and 65 mV. The supply's own help and the idle logic's capacitance make the drop
lower. The figures set an order of size, not a limit.

Runs
----

``m7`` was the first layout with spares and decaps. Four faults showed:

* The ECO's placement check failed on 59 decaps that abutted tie cells, inside the padding that the flow keeps
  beside them for the kit's npc.2 rule. Such decaps are now replaced by fill (review row E5).
* The west port registers ended 2.997 to 3.175 ns underated, under the front end's window, and the ECO raised 30 of
  the 100 early ones at best: the smallest cell that it could put ahead of a leaf added 0.24 ns. The match of port pins against tree
  pins compared escaped with plain names, so no tree had been padded to the port target (row E4).
* The far ``xcorr`` tree, which has no pad, ended at 3.484 ns late-derated. The ECO hastened only local trees; it
  now hastens every tree above 3.46 ns (row E3): three ``clkinv_8`` on the way to its late pins became
  ``clkinv_16``, and the latest pin came to 3.447 ns.
* The port registers on a tree of their own met the window (3.237 to 3.296 ns), but that tree cost 0.29 mW of
  clock power in search, and the workload drew 22.04 mW against 21.99 mW in release 1.1.

``m8`` keeps the port registers on their trees and pads the two trees that clock them (the root's and the search
region's own) to 3.12 ns, now that the names match. The ECO then gave two local gates the stronger sdlclkp_4:

.. code-block:: text

   clock: west port registers, 0 of 0 early on 0 nets raised, now 3.142 to 3.218 ns
   clock: history_ctrl_capture_c0_bw1 ended at 3.471 ns late, gate now sky130_fd_sc_hd__sdlclkp_4
   clock: history_ctrl_stored ended at 3.494 ns late, gate now sky130_fd_sc_hd__sdlclkp_4

The clock report on the ECO layout:

.. code-block:: text

   core_clk insertion, latest pin (<= 3.5 ns)   3.457 ns                     PASS
     at                                         u_xcorr_array.g_lane[16].u_lane.product_i[0]$_DFF_P_/CLK
   core_clk skew, all pins (<= 0.6 ns)          0.319 ns                     PASS
   west port registers, 117 (3.2 to 3.5 ns late) 3.298 to 3.383 ns            PASS
   core_clk flops behind a clock gate (>= 85%)  98.7% (10929 of 11071)       PASS

Global routing reported 480 congested gcell edges, all with free tracks (583 on ``m6``), and detailed routing and
both ECO passes ended with 0 violations.

Sign-off
--------

``make signoff BUILD=build/m8 THREADS=8 RECORD=1`` built the layout and the views and ran the project's own
scripts, which all passed: the clock report above, the floorplan and spare check on the placed and on the ECO
layout (8 chains of 1,384 to 1,391 flops, all 11,121 scan flops), the scan shift simulation of the ECO netlist (4
runs) and the four-state simulation (12 runs). Its sign-off command stopped at once, because the output folder was
still held by a run of ``m7`` that had been stopped, so the command was run again on the same layout with the same
options (``signoff run signoff/styrax_sync.toml -D build=build/m8 -D stage=eco -j 8 --record``):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 228 s
   PASS  slack        48 of 48 items passed, 520 s
   PASS  clocks       13 of 13 items passed, 1072 s
   PASS  lvs          11 of 11 items passed, 1528 s
   PASS  power        4 of 4 items passed, 1708 s
   PASS  ir           2 of 2 items passed, 1882 s
   PASS  mutants      2 of 2 items passed, 2164 s
   PASS  drc          3 of 3 items passed, 2742 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_lanes=24 bench_corr_cycles=5.087 synth_cells=57680 die_area_um2=3.0559e+06 core_area_um2=2.9803e+06
            cell_area_um2=7.4624e+05 wire_length_um=2.9885e+06 power_mw=45.712 period_ns=12.5 setup_slack_ns=0.51997
            hold_slack_ns=0.1459 timed_endpoints=56212 exceptions=10 excepted_endpoints=270 max_delays_ns=12.5
            corr_lane_cycles=122.09
   SIGNOFF PASS styrax_sync: 30 passed; not applicable: frozen, levels, faults, record

The run wrote ``runs/signoff.csv``. The decaps passed LVS and DRC with the rest (236 KLayout rules, 0 markers). The
mutant check caught 28 of 30 and 19 of 20, coverage was 99.74% of lines and 97.39% of branches, the IR drop 0.13%
on each rail fed at both ends, and sign-off's power 45.71 mW on the workload.

Worst paths
-----------

From the sign-off timing reports (``make path-excerpts``), slack in ns:

.. list-table::
   :header-rows: 1
   :widths: 16 8 30 30 16

   * - Check
     - Slack
     - Startpoint
     - Endpoint
     - Limited by
   * - Setup, func, ss
     - +0.520
     - ``u_stf_detect.g_sum[0].p_i[4]``
     - ``u_stf_detect.g_square[0].p[25]``
     - the squarer, between two local gates' trees
   * - Setup, func, ss
     - +0.567
     - ``u_stf_autocorr_c0_bw2.corr_p_i[1]``
     - ``u_stf_detect.g_sum[0].p_i[13]``
     - the autocorrelation into the detector's sum
   * - Hold, func, ff
     - +0.146
     - ``cfg_wdata[1]``
     - ``u_cfg_port.access_wdata[1]``
     - a register port input, held to the repair margin
   * - Hold, shift, ff
     - +0.154
     - ``u_stf_autocorr_c0_bw1.product_p_q[2]``
     - ``u_fe_capture.quant_q_c0_bw1[0]``
     - a scan path between two trees

The setup slack fell from +0.831 ns on ``m6`` to +0.520 ns, on the squarer between two local gates' trees, whose
latencies moved with the new placement; the path was not traced further. The gating check gives the regional gates a worst setup slack of +0.884 ns
(``u_gate_search``; +1.265 ns on ``m6``, since the root tree that launches the enables is now padded to 3.12 ns),
the local gates +1.644 ns, and the gates a worst hold slack of +0.768 ns at ff.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - ``m6`` (1.1)
     - ``m8`` (1.2)
   * - Decap
     - none
     - 57,831 cells, 1,887.5 pF
   * - Spare cells
     - none
     - 115 groups, 1,725 cells
   * - Search, packet, workload power at tt
     - 6.52, 48.66, 21.99 mW
     - 6.65, 48.29, 21.95 mW
   * - Insertion, latest pin
     - 3.466 ns
     - 3.457 ns
   * - Skew
     - 0.323 ns
     - 0.319 ns
   * - West port registers
     - 3.271 to 3.286 ns
     - 3.298 to 3.383 ns
   * - Congested gcell edges
     - 583
     - 480
   * - Setup slack, sign-off
     - +0.831 ns
     - +0.520 ns
   * - Hold slack, sign-off
     - +0.156 ns
     - +0.146 ns
   * - Cell area after routing (sign-off)
     - 737,840 um2
     - 746,239 um2

