Whole sign-off of run m3
========================

Run ``m3`` rebuilt the block with ``make BUILD=build/m3 THREADS=8 eco`` from synthesis, at commit ead311d: the
lock-up latches joined to the supplies at placement, and the ECO extracting with the kit's maximum-RC rules and
repairing the ``test_mode`` net. The ECO found 19 slew misses on the extracted routes of the functional mode and
1 in shift, and inserted 33 buffers; it routed with 0 violations. The whole ``signoff run`` (``--record``, 8 cores,
47 minutes) used the testbench of commit b650fb6.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 558 s
   PASS  slack        48 of 48 items passed, 567 s
   PASS  mutants      2 of 2 items passed, 1578 s
   PASS  rtl          7 of 7 items passed, 2064 s
   PASS  drc          3 of 3 items passed, 2379 s
   figures: ... synth_cells=56529 die_area_um2=3.0559e+06 core_area_um2=2.9803e+06 cell_area_um2=7.2481e+05
            power_mw=68.717 period_ns=12.5 setup_slack_ns=0.94184 hold_slack_ns=0.134 corr_lane_cycles=124.1
   SIGNOFF PASS styrax_sync: 30 passed; not applicable: frozen, levels, faults, record

The project's own scripts on the same layout: ``make clock-report`` PASS (insertion 3.365 ns late-derated, skew
0.247 ns, west port registers 3.276 to 3.355 ns, 96.8% of ``core_clk`` flops gated), ``make check-floorplan`` PASS,
``tests/scan_sim.sh`` on the ECO netlist 4 passed (``reg_clk`` at 0, 1 ns early, 1 ns and 10 ns late), and
``make xprop-sim`` 12 passed with 0 unknown values.

The gate-enable loop, from the state register launched at full insertion delay to the four gates' enable pins,
holds in one cycle at ss: setup slack +1.210 ns to ``u_gate_search.u_cell/GATE`` and +2.08 to +2.10 ns to the
others, hold slack +4.37 ns (``timing/func/ss_100C_1v60/sta.tsv`` of the run).

Before and after, against run ``m1``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``m1``
     - ``m3``
   * - Electrical
     - 3 slew misses, worst 1.134 ns
     - 19 of 19 items pass
   * - Mutants caught
     - 22 of 30, 14 of 20
     - 26 of 30, 15 of 20
   * - Setup slack (ns)
     - +0.943
     - +0.942
   * - Hold slack (ns)
     - +0.138
     - +0.134
   * - Lines, branches covered
     - 99.5%, 98.7%
     - 99.8%, 99.3%

The SRAMs' timing and power figures rest on their typical-only views and are estimates.
