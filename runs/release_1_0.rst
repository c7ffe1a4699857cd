Release 1.0 (run r1)
====================

Run ``r1`` is the release run of commit debd662. The commit was cloned afresh beside the
development checkout, its ``build`` linked to an empty folder, and one command rebuilt and signed it:

.. code-block:: text

   make signoff RELEASE=1 THREADS=8

The run took 48 minutes (2,870 s) at 8 threads on a 15-core machine with 47 GB, while CI ran beside it at 6 threads for its
first 20 minutes. Synthesis, the layout and the ECO took 7 minutes, and the ECO layout (``eco.def``) is byte for byte
that of run ``m5``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        48 of 48 items passed, 623 s
   PASS  bench        16 of 16 items passed, 1350 s
   PASS  mutants      2 of 2 items passed, 1823 s
   PASS  drc          3 of 3 items passed, 2284 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_lanes=24 bench_corr_cycles=5.087 synth_cells=57118 die_area_um2=3.0559e+06
            core_area_um2=2.9803e+06 cell_area_um2=7.3463e+05 power_mw=69.434 setup_slack_ns=1.1541
            hold_slack_ns=0.10981
   SIGNOFF PASS styrax_sync: 31 passed; not applicable: frozen, levels, faults
   release run: exit 0, 2870 s

The release bars add the record check, which compares the run's main figures with ``runs/signoff.csv`` (written by
run ``m5``) within 2%, and allow nothing open: ``signoff/pending`` is empty. The project's own scripts passed on the
same layout: the clock report (insertion 3.492 ns, west port registers 3.267
to 3.421 ns), the floorplan and scan check on the placed layout (starting utilization 45.3%) and on the ECO layout
(8 chains, all 11,121 scan flops), the scan shift simulation of the ECO netlist (4 passed) and the four-state
simulation (12 passed). Every figure equals that of run ``m5``.

CI (``.ci/run`` from a fresh clone of the same commit, with an empty ``HOME``) passed all 8 steps in 1,478 s at 6
threads, while the release run shared the machine; its sign-off step, with the mutant check on the longer testbench,
took 850 s of that.
