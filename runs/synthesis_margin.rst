Synthesis margin for placed timing
==================================

Run ``flow3`` (RTL as of the top-level integration, 24 lanes) placed with a setup WNS of -1.236 ns and a TNS of
-26.4 ns at ss, ideal clocks, with ``scan_en`` held low. The limit for a placed trial is 5% of the period
(-0.63 ns). Detailed routing later closed to +0.19 ns after repair, but the placed figure was out of bounds.

The worst paths at placement, from ``report_checks`` on ``place.odb``:

.. code-block:: text

   u_ltf_average.avg_wdata_c0[31]/D                  11.17   12.41   -1.24 (VIOLATED)
   u_xcorr_array.g_lane[3].u_lane.product_i[14]/D    11.69   12.83   -1.14 (VIOLATED)
   u_cfo_loop.state[2]/D                              11.42   12.38   -0.96 (VIOLATED)
   u_stf_autocorr_c1_bw1.product_p_q[8]/D            11.12   12.05   -0.92 (VIOLATED)

Each of these paths was a chain of ripple full adders (``fa_1``, ``fa_2``, 0.8 to 1.1 ns each at ss) behind a
select or a multiplier, with 3 to 4 ns of wire and fan-out ahead of it. Synthesis had met 12.5 ns by its own
estimate with 0.4 ns to spare, and had traded the rest of the slack for area; the placed wires took more than that.
The logic depth of each stage is within the specification's budget, so the RTL was left as it is, and synthesis was
given 1.5 ns more setup uncertainty on ``core_clk`` (``SYNTH_SETUP_MARGIN`` in the synthesis settings).

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Cell area (um2)
     - Core (um)
     - Placed WNS (ns)
     - Placed TNS (ns)
     - Hold (ns)
   * - ``flow3``, no margin
     - 54,159 (synthesis)
     - 648,921
     - 2177.2 x 1362.7
     - -1.236
     - -26.42
     - +0.052
   * - ``m1``, 1.5 ns margin
     - 56,535 (synthesis)
     - 655,603
     - 2182.7 x 1365.4
     - -0.451
     - -2.04
     - +0.048

The margin costs 1% of cell area and brings the placed design within the trial bound.
