Release 1.1 (run r2)
====================

Run ``r2`` is the release run of commit 32f77c9. The commit was cloned afresh beside the development checkout, its
``build`` linked to an empty folder, and one command rebuilt and signed it:

.. code-block:: text

   make signoff RELEASE=1 THREADS=8

The run took 48 minutes (2,869 s) at 8 threads on a 15-core machine with 47 GB, while CI and the IR-drop analysis of
run ``m6`` shared the machine for most of it. Synthesis, the layout and the ECO took 16 minutes, and the ECO layout (``eco.def``) is byte for byte
that of run ``m6``.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  slack        48 of 48 items passed, 591 s
   PASS  bench        16 of 16 items passed, 801 s
   PASS  clocks       13 of 13 items passed, 1229 s
   PASS  mutants      2 of 2 items passed, 1751 s
   PASS  drc          3 of 3 items passed, 2240 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_lanes=24 bench_corr_cycles=5.087 synth_cells=57680 die_area_um2=3.0559e+06 core_area_um2=2.9803e+06
            cell_area_um2=7.3784e+05 wire_length_um=2.9818e+06 power_mw=45.79 period_ns=12.5 setup_slack_ns=0.83083
            hold_slack_ns=0.15644 timed_endpoints=56212 exceptions=10 excepted_endpoints=270 max_delays_ns=12.5
            corr_lane_cycles=122.09
   SIGNOFF PASS styrax_sync: 31 passed; not applicable: frozen, levels, faults
   release run: exit 0, 2869 s

The release bars add the record check, which compares the run's main figures with ``runs/signoff.csv`` (written by
run ``m6``) within 2%, and allow nothing open: ``signoff/pending`` is empty. The project's own scripts passed on the same
layout: the clock report (insertion 3.466 ns, west port registers 3.271 to 3.286 ns), the floorplan and scan check
on the placed layout (starting utilization 45.4%) and on the ECO layout (8 chains, all 11,121 scan flops), the scan
shift simulation of the ECO netlist (4 passed) and the four-state simulation (12 passed). Every figure equals that
of run ``m6``. The testbench of release 1.0 ran unchanged: the lock check compared ``tb/`` and ``tests/cases/``
with the locked copies.

CI (``.ci/run`` from a fresh clone of the same commit, with an empty ``HOME``) passed all 8 steps in 1,432 s at 6
threads while the release run shared the machine; its sign-off step took 801 s of that.
