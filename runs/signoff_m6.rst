Local clock gates (runs t1 and m6)
==================================

Release 1.1 puts local clock gates below the regional ones, to cut the block's power while it searches. The RTL
of commit 2a0ea7f has 47 of them, each an sdlclkp_1 whose enable is its registers' own load condition (the
specification lists them), and the flow of commit 7e153e3 builds their trees. Every run used 8 threads.

Where the power went
--------------------

``make power-groups`` on the signed layout of release 1.0 (run ``m5``) split the 30.45 mW of search on noise by
register bank and unit. Nearly all of it was clock: the register banks that load once per sample had a clock
toggle rate of 2 per cycle against a data rate of 0.0001 to 0.02, and the history SRAMs' ``clk0`` ran every cycle
for one write in 20 or 40.

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 14 14

   * - Unit (search on noise, tt, mW)
     - Region
     - Flops
     - ``m5``
     - ``m6``
   * - ``u_hist_*`` (four SRAMs, ``clk0``)
     - search
     - (macros)
     - 8.91
     - 0.40
   * - ``u_stf_autocorr_*`` (four)
     - search
     - 2,206
     - 7.50
     - 0.48
   * - ``u_stf_detect``
     - search
     - 481
     - 1.91
     - 0.18
   * - ``u_fe_capture``
     - search
     - 266
     - 1.28
     - 0.73
   * - ``u_history_ctrl``
     - search
     - 166
     - 0.65
     - 0.03
   * - ``u_sync_fsm``
     - root
     - 228
     - 0.86
     - 0.50
   * - ``u_cfg_regs``
     - root
     - 147
     - 0.54
     - 0.04
   * - Clock tree, search and root
     -
     -
     - 7.24
     - 2.87
   * - Logic
     -
     -
     - 1.41
     - 1.01

The registers figures include the internal power of their clock pins. The largest banks were the STF sample
buffers (512 and 256 flops, 1.63 and 0.81 mW each) and the sums, squares and thresholds of ``stf_detect`` (0.11 to
0.24 mW each). ``fe_capture``'s port registers (96 flops, 0.58 mW) load every cycle and stay ungated, and so does
the state machine's packet bank, which loads under a dozen packet conditions (about 0.5 mW in search); the detection
bank of ``sync_fsm`` has a gate. ``make power-groups`` (``flow/power_groups.tcl``) wrote the tables, one row per register
bank with its flops, power, clock and data toggle rates and the net that loads it, and one row per unit; the search
tables of both runs are kept in ``runs/power_groups/``.

Trees below the local gates
---------------------------

The first trial (``t1``, 24 gates) hung the local gates from one tree built on the regional gate's output. The
local trees ended 2.9 to 3.45 ns at placement, and the routed clock report missed the limit:

.. code-block:: text

   core_clk insertion, latest pin (<= 3.5 ns)   3.580 ns                     MISS
     at                                         u_history_ctrl.capture[73]$_DFFE_PP_/CLK

The tree builder balanced the gates to the farthest, beside the SRAMs at the die's ends, and one gate clocked the
read data beside all four SRAMs. The read data now have a gate per SRAM, the captured samples one per stream, and
each STF buffer one per bank of half a period, since the placer spreads those flops along the macro channels.
Feeding each gate from its own buffer beside the regional gate loaded the gate's output with 24 buffer inputs (1.0
ns of slew); moving late feeds onto the gate's output made every other tree later. The flow now groups the gates
by place, about five to a group, drives each group from its middle, and reaches each middle over one double-width
wire from beside the regional gate. The trees use inverters below their root buffer, and padded trees aim at 3.02
ns (3.07 ns with west port registers) within 20 ps. A tree still late after padding gets a wire of its own, and
the ECO gives a gate whose routed tree ends above 3.46 ns late-derated the stronger sdlclkp_4:

.. code-block:: text

   clock: history_ctrl_capture_c1_bw1 ends at 3.052 ns unpadded, given a spoke of its own
   clock: stf_detect_detect ends at 3.116 ns unpadded, given a spoke of its own
   clock: history_ctrl_stored ended at 3.478 ns late, gate now sky130_fd_sc_hd__sdlclkp_4

Placement moves some local trees by 0.1 to 0.3 ns between runs, so these steps are a guard rather than a margin.
The attempts in between ran in the folder of ``m6`` and are not kept.

Congestion. The 1.0 congestion report put its hot spots at x 200 to 400 um, y 600 to 800 um, on the state
machine's packet registers, which the placement region beside the gate cluster held with the rest of its 228
registers. The region now holds only the 10 registers that form the regional gates' enables. Global routing of
``m6`` reported 583 congested gcell edges (1,207 on ``m5``), 736 edges over the adjusted capacity by 1,042 tracks
(1,596 by 1,746), all with free tracks, and detailed routing ended with 0 violations.

Sign-off
--------

``make signoff BUILD=build/m6 THREADS=8 RECORD=1`` rebuilt the layout from the floorplan, ran the whole command and
then the project's own scripts:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 324 s
   PASS  slack        48 of 48 items passed, 329 s
   PASS  bench        16 of 16 items passed, 663 s
   PASS  clocks       13 of 13 items passed, 697 s
   PASS  power        4 of 4 items passed, 1407 s
   PASS  ir           2 of 2 items passed, 1539 s
   PASS  gatesim      24 of 24 items passed, 1566 s
   PASS  mutants      2 of 2 items passed, 1809 s
   PASS  rtl          7 of 7 items passed, 1993 s
   PASS  drc          3 of 3 items passed, 2219 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_lanes=24 bench_corr_cycles=5.087 synth_cells=57680 die_area_um2=3.0559e+06 core_area_um2=2.9803e+06
            cell_area_um2=7.3784e+05 wire_length_um=2.9818e+06 power_mw=45.79 period_ns=12.5 setup_slack_ns=0.83083
            hold_slack_ns=0.15644 timed_endpoints=56212 exceptions=10 excepted_endpoints=270 max_delays_ns=12.5
            corr_lane_cycles=122.09
   SIGNOFF PASS styrax_sync: 30 passed; not applicable: frozen, levels, faults, record

The run wrote ``runs/signoff.csv``. The clock report on the ECO layout:

.. code-block:: text

   core_clk insertion, latest pin (<= 3.5 ns)   3.466 ns                     PASS
   core_clk skew, all pins (<= 0.6 ns)          0.323 ns                     PASS
   west port registers, 117 (3.2 to 3.5 ns late) 3.271 to 3.286 ns            PASS
   core_clk flops behind a local gate           3216, on 47 local gates
   core_clk flops behind a clock gate (>= 85%)  98.7% (10929 of 11071)       PASS

The floorplan check passed on the placed layout (starting utilization 45.4%, 662,832 um2 of cells over 1,460,767
um2) and on the ECO layout (8 chains of 1,384 to 1,391 flops, all 11,121 scan flops), the scan shift simulation of
the ECO netlist passed 4 runs and the four-state simulation 12. The mutant check caught 28 of 30 (93.3%) and 19 of
20 control mutants; the survivors are the correlator gate's test enable (row M1), the register side's reset flag
(M2) and the flush count (M3), none in a local gate's enable. Coverage was 99.74% of lines and 97.38% of branches:
a local gate's register keeps its own load condition, whose other arm no run reaches while the gate is closed.
Equivalence of the placed netlist with the RTL (``make equivalence``) passed in 44 s. The die is 2,202.94 x
1,387.20 um (3,055,918 um2), inside the outline goal.

Worst paths
-----------

From the sign-off timing reports of the layout (``make path-excerpts``), slack in ns:

.. list-table::
   :header-rows: 1
   :widths: 16 8 30 30 16

   * - Check
     - Slack
     - Startpoint
     - Endpoint
     - Limited by
   * - Setup, func, ss
     - +0.831
     - ``u_fe_capture.quant_i_c0_bw1[0]``
     - ``u_stf_autocorr_c0_bw1.product_h_i[8]``
     - cell chain: the lag-W/2 product at edge 2, launched from a stream gate's tree
   * - Setup, func, ss
     - +0.836
     - ``u_xcorr_array.leaf[4][14]``
     - ``u_xcorr_array.g_lane[17].u_lane.product_i[14]``
     - cell chain and wire: a reference leaf across the band to a lane's multiplier
   * - Setup, func, ss
     - +0.869
     - ``u_stf_detect.g_sum[0].h_q[2]``
     - ``u_stf_detect.g_square[0].h[22]``
     - cell chain: the squarer, between two local gates' trees
   * - Hold, func, ff
     - +0.156
     - ``u_xcorr_array.g_lane[8].u_lane.result_q[7]``
     - ``u_xcorr_array.g_lane[8].u_lane.other_q[7]``
     - a short path inside a lane, held to the 0.1 ns repair margin
   * - Hold, func, ff
     - +0.157
     - ``u_stf_autocorr_c0_bw2.bank2[14][2]``
     - ``u_stf_autocorr_c0_bw2.bank3[11][4]``
     - a scan path between two banks' trees
   * - Hold, shift, ff
     - +0.156
     - ``u_xcorr_array.g_lane[8].u_lane.result_q[7]``
     - ``u_xcorr_array.g_lane[8].u_lane.other_q[7]``
     - as in the functional mode

Gate enables. Every enable of a local gate launches from registers at full insertion and reaches a gate that sees
the clock 0.6 to 1.3 ns earlier, one cycle later. Sign-off's gating check (``timing/func/ss_100C_1v60/sta.tsv``)
gives the 47 local gates a worst setup slack of +1.976 ns
(``u_core_reset.stage2`` to ``u_stf_autocorr_c1_bw2.u_clock_gate_sample.u_cell/GATE``, the reset term of the
enable) and a worst hold slack of +2.123 ns (``u_fe_capture.port_valid[2]`` to
``u_fe_capture.u_clock_gate_c0_bw1.u_cell/GATE``). The regional gates hold at +1.265 ns (``u_gate_search``, from
``u_sync_fsm.state[2]``) to +2.026 ns. The freeze is 9 cycles after the completing sample in every packet of every
testbench run.

Power
-----

``make power-activity`` on the same three windows as 1.0, at tt, in mW:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Activity
     - ``m5``
     - ``m6``
     - Clock tree
     - Registers
     - SRAMs
     - Local gates open
   * - Search on noise
     - 30.45
     - 6.52
     - 7.31 to 3.07
     - 12.81 to 2.01
     - 8.93 to 0.42
     - 34.43
   * - One packet
     - 72.14
     - 48.66
     - 15.72 to 11.74
     - 31.76 to 21.01
     - 15.92 to 7.56
     - 76.39
   * - Workload
     - 45.76
     - 21.99
     - 10.25 to 6.10
     - 19.60 to 8.83
     - 11.24 to 2.81
     - 49.82

Search meets its target of 12 mW with 5.5 mW to spare. The local gates save 27.9 mW in search on top of the
regional ones (the last column opens every local gate with the same data), and the 47 gates take 0.16 mW of it
themselves. What remains in search is the clock tree to the local gates and to the ungated registers (3.07 mW),
the logic (1.01 mW), the registers that load every cycle (port, strobe and valid registers and the state
machine's packet bank) and the SRAMs' clocks at the sample rate.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``m5`` (release 1.0)
     - ``m6``
   * - Cells synthesized (sign-off's count)
     - 57,118
     - 57,680
   * - Starting utilization
     - 45.3%
     - 45.4%
   * - Setup slack, func, ss (ns)
     - +1.154
     - +0.831
   * - Hold slack, ff (ns)
     - +0.110
     - +0.156
   * - Gate-enable setup slack, regional and local (ns)
     - +1.870
     - +1.265, +1.976
   * - Latest ``core_clk`` insertion, late-derated (ns)
     - 3.492
     - 3.466
   * - ``core_clk`` skew, all pins (ns)
     - 0.312
     - 0.323
   * - West port registers (ns)
     - 3.267 to 3.421
     - 3.271 to 3.286
   * - ``core_clk`` flops behind a clock gate
     - 96.6%
     - 98.7%
   * - Congested gcell edges in global routing
     - 1,207
     - 583
   * - Search on noise, tt (mW)
     - 30.45
     - 6.52
   * - One packet, tt (mW)
     - 72.14
     - 48.66
   * - Workload, tt (mW)
     - 45.76
     - 21.99
   * - Sign-off power on the workload, 4 mW assumed in each SRAM (mW)
     - 69.4
     - 45.8
   * - Static IR drop, fed at both ends
     - 0.19%
     - 0.13%
   * - Mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
   * - Lines and branches covered
     - 99.7%, 99.3%
     - 99.7%, 97.4%

The SRAMs' timing and power figures rest on their typical-only views and are estimates.

What was not run or not met
---------------------------

* The trial ``t1`` and the attempts between it and ``m6`` were not signed; only their clock reports and power
  (``t1``) were read.
* The state machine's packet registers stay on the root clock (about 0.5 mW in search).
* The SRAMs' timing and power figures rest on their typical-only views and are estimates.
