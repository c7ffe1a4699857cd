Re-signed layout after the closure changes (runs m4 and m5)
===========================================================

Run ``m4`` built the RTL of commit ba20b91 (the unbiased quantizer, the search of both bandwidths, the search
length clamp of 320 and the confirmation reach of 496) from synthesis to the ECO with ``make BUILD=build/m4
THREADS=8 eco views``, on the outline frozen at the RTL freeze. Synthesis gave 57,118 cells, 589 more than at the
freeze, and the starting utilization rose from 44.9% to 45.3% (661,917 um2 of cells over 1,460,767 um2 of core less
macros). Placement met the bar for judging the changes: WNS +0.310 ns at ss after the synthesis margin, TNS 0, hold
+0.048 ns. The routed layout had WNS +1.138 ns.

First ECO. The sign-off electrical check failed on five pins and one load, which the flow's own report had not
judged after its last route:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed, 364 s
         fail slew/func/ss_100C_1v60: 5 pins over; worst load_slew8568/A 1.667 ns (at most 1), load_slew7565/X 1.632 ns
         fail capacitance/func/ss_100C_1v60: 1 pins over; worst load_slew7565/X 214.3 fF (at most 198.7)

``load_slew7565`` is a buffer that the functional ECO added for slew. The router then joined it to the next buffer,
70 um away, with 966 um of wire, a detour through the hold buffers beside the west ports. The ECO now extracts after
each route, drops the wires of every net still over a slew or load limit and repairs again, up to three rounds
(commit 736e206). On this layout the functional ECO took three rounds (4, then 1, then 0 nets over a limit) and the
shift ECO one. The electrical check then passed, with setup +1.154 ns and hold +0.110 ns.

Clock report. On the ECO's database ``make clock-report`` reported the west port registers at 3.153 to 3.351 ns
late-derated, under the 3.2 ns edge of their window, while sign-off's own timing put the mean of the same registers
at 3.192 ns underated. The report extracted with the platform's rules, which read less wire capacitance than the
kit's maximum-RC rules that sign-off uses at ss. It now uses the maximum rules (commit 7aafc43), and reads the west
port registers at 3.267 to 3.421 ns and the latest insertion at 3.492 ns, against 3.403 ns before. The functional
ECO also raises any west port register that its tree clocks under 3.10 ns underated, with a delay cell read from the
routed arrivals; on this layout none was that early.

Run ``m5`` rebuilt everything with the scripts of commit 7aafc43. Its ECO layout (``eco.def``) and netlist are
byte for byte those of ``m4``, so every figure of either run holds for both.

Global routing reported 1,207 congested gcell edges, against 583 on ``m3``, nearly all around the state machine's
placement beside the gate cluster, whose registers grew with the second search. Detailed routing ended with 0
violations.

Sign-off
--------

``make signoff BUILD=build/m5 THREADS=8 RECORD=1`` ran the whole command (41 minutes) and then the project's own
scripts:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 465 s
   PASS  slack        48 of 48 items passed, 469 s
   PASS  bench        16 of 16 items passed, 1366 s
   PASS  power        4 of 4 items passed, 1418 s
   PASS  ir           2 of 2 items passed, 1503 s
   PASS  mutants      2 of 2 items passed, 1772 s
   PASS  drc          3 of 3 items passed, 2336 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_lanes=24 bench_corr_cycles=5.087 synth_cells=57118 die_area_um2=3.0559e+06
            core_area_um2=2.9803e+06 cell_area_um2=7.3463e+05 power_mw=69.434 setup_slack_ns=1.1541
            hold_slack_ns=0.10981
   SIGNOFF PASS styrax_sync: 30 passed; not applicable: frozen, levels, faults, record

The run wrote ``runs/signoff.csv``. The project's own scripts passed on the same layout: the clock report
(insertion 3.492 ns, skew 0.312 ns, west port registers 3.267 to 3.421 ns, trunk 0.291 ns to each gate, 96.6% of
``core_clk`` flops gated), the floorplan check on the placed layout (starting utilization 45.3%) and on the ECO
layout (8 chains of 1,384 to 1,391 flops, all 11,121 scan flops), the scan shift simulation of the ECO netlist (4
passed) and the four-state simulation (12 passed). The mutant check caught 28 of 30 (93.3%) and 18 of 20 control
mutants; the survivors are rows M1 to M3 of the design review. Coverage was 99.73% of lines and 99.25% of branches.
The die is 2,202.94 x 1,387.20 um (3,055,918 um2), inside the outline goal.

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
     - +1.154
     - ``fe_c1_bw1_q[2]`` (input port)
     - ``u_fe_capture.port_q[3][2]``
     - port budget: 8.1 ns of input delay on a clock 3.5 ns late
   * - Setup, func, ss
     - +1.219
     - ``u_stf_autocorr_c0_bw1.lagged[3][0]``
     - ``u_stf_autocorr_c0_bw1.product_h_i[8]``
     - cell chain: the lag-W/2 product at edge 2
   * - Setup, func, ss
     - +1.236
     - ``u_stf_autocorr_c0_bw2.lagged[2][5]``
     - ``u_stf_autocorr_c0_bw2.product_h_q[8]``
     - cell chain: the same product
   * - Setup, func, ss
     - +1.246
     - ``u_stf_autocorr_c1_bw2.lagged[2][5]``
     - ``u_stf_autocorr_c1_bw2.product_h_q[8]``
     - cell chain: the same product
   * - Setup, func, ss
     - +1.269
     - ``u_sync_fsm.state[2]``
     - ``u_xcorr_array.state[3]``
     - cell chain and wire: the state decode across the band to the correlator's sequencer
   * - Hold, func, ff
     - +0.110
     - ``u_fe_capture.port_i[2][1]``
     - ``u_sync_fsm.detect_index[0]``
     - a short path between registers of one region, held to the 0.1 ns repair margin
   * - Hold, func, ff
     - +0.148
     - ``fe_c1_bw1_q[5]`` (input port)
     - ``u_fe_capture.port_q[3][5]``
     - port budget: no minimum input delay
   * - Hold, shift, ff
     - +0.110
     - ``u_fe_capture.port_i[2][1]``
     - ``u_sync_fsm.detect_index[0]``
     - as in the functional mode
   * - Hold, shift, ff
     - +0.148
     - ``core_rst_n`` (input port)
     - ``u_core_reset.stage1`` (removal)
     - the reset bypass in shift

The gate-enable loop holds in one cycle at ss: setup slack +1.870 ns to ``u_gate_search.u_cell/GATE`` and +1.98 to
+2.54 ns to the others, hold +4.90 ns (``timing/func/ss_100C_1v60/sta.tsv``). The freeze is 9 cycles after the
completing sample in every packet of every testbench run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``m3``
     - ``m5``
   * - Cells synthesized
     - 56,529
     - 57,118
   * - Starting utilization
     - 44.9%
     - 45.3%
   * - Setup slack, func, ss (ns)
     - +0.942
     - +1.154
   * - Hold slack, ff (ns)
     - +0.134
     - +0.110
   * - Gate-enable setup slack (ns)
     - +1.210
     - +1.870
   * - Latest ``core_clk`` insertion (ns)
     - 3.365 (platform rules)
     - 3.492 (maximum rules)
   * - West port registers (ns)
     - 3.276 to 3.355 (platform rules)
     - 3.267 to 3.421 (maximum rules)
   * - Power on the workload, tt (mW)
     - 68.7
     - 69.4
   * - Mutants caught, all and control
     - 26 of 30, 15 of 20
     - 28 of 30, 18 of 20
   * - Lines and branches covered
     - 99.8%, 99.3%
     - 99.7%, 99.3%

The SRAMs' timing and power figures rest on their typical-only views and are estimates.
