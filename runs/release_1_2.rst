Release 1.2 (runs r3 and r4)
============================

Release 1.2 is commit 6db4016, signed off by run ``r4``. A first release run, ``r3``, signed commit 0d2a884 the
same way, but CI on that commit's test files fails its flow step: the floorplan check's case with the west spare
groups taken out stopped on the spares' dont-touch mark, before the check could run (seen on commit 60fb4ae,
whose flow and test files are those of 0d2a884). Commit 6db4016 mends that case, and makes the content stamps safe
for make calls side by side; it changes nothing that the layout or sign-off reads, so the release moved to it.

Run r4
------

Commit 6db4016 was cloned afresh into a folder beside the development checkout, where the locked copies of the
limits and the testbench stand, with an empty ``build`` folder of its own (a link to an empty cache folder), and
one command rebuilt and signed it:

.. code-block:: text

   make signoff RELEASE=1 THREADS=8

The run took 60 minutes (3,628 s) at 8 threads on a 15-core machine with 47 GB; the decks group of the ECO drill
(run ``d2``) shared the machine for its first 35 minutes. Synthesis, the layout and the ECO took 11 minutes. The
ECO layout (``eco.def``) is byte for byte the one that the drill started from, rebuilt in the development
checkout from the same commit, and its figures equal those of run ``m8``.

.. code-block:: text

   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  lock         3 of 3 items passed, 4 s
   PASS  slack        48 of 48 items passed, 346 s
   PASS  bench        16 of 16 items passed, 1212 s
   PASS  lvs          11 of 11 items passed, 1380 s
   PASS  mutants      2 of 2 items passed, 1929 s
   PASS  drc          3 of 3 items passed, 2782 s
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_lanes=24 bench_corr_cycles=5.087 synth_cells=57680 die_area_um2=3.0559e+06 core_area_um2=2.9803e+06
            cell_area_um2=7.4624e+05 wire_length_um=2.9885e+06 power_mw=45.712 period_ns=12.5 setup_slack_ns=0.51997
            hold_slack_ns=0.1459 timed_endpoints=56212 exceptions=10 excepted_endpoints=270 max_delays_ns=12.5
            corr_lane_cycles=122.09
   SIGNOFF PASS styrax_sync: 31 passed; not applicable: frozen, levels, faults
   exit 0 after 3628 s

The lock check compared the project with its locked copies and passed. The release bars add the record check,
which compares the run's main figures with ``runs/signoff.csv`` (written by run ``m8``) within 2%, and allow
nothing open: ``signoff/pending`` is empty. Sign-off did not check density, and says so in a note.

The project's own scripts passed on the same layout, with the figures of run ``m8``: the clock report (insertion
3.457 ns, skew 0.319 ns, west port registers 3.298 to 3.383 ns, 10,929 of 11,071 flops behind a gate), the
floorplan, spare and scan check on the placed layout (starting utilization 45.4%, 46.3% with the spares, farthest
row point 102.1 um from a spare group) and on the ECO layout (8 chains, all 11,121 scan flops, farthest row point
103.2 um), the scan shift simulation of the ECO netlist (4 passed) and the four-state simulation (12 passed). The
testbench of release 1.0 ran unchanged.

CI (``.ci/run`` from a fresh clone of the same commit, with an empty ``HOME``) passed all 8 steps in 1,775 s at 5
threads, while the drill's sign-off groups shared the machine.

Run r3
------

Run ``r3`` is the release run of commit 0d2a884. The commit was cloned afresh beside the development checkout,
with an empty ``build`` folder of its own, and one command rebuilt and signed it:

.. code-block:: text

   make signoff RELEASE=1 THREADS=8

The run took 58 minutes (3,461 s) at 8 threads on a 15-core machine with 47 GB, while the ECO drill and the
IR-drop analysis of run ``m8`` shared the machine. Synthesis, the layout and the ECO took 9 minutes, and the ECO
layout (``eco.def``) is byte for byte that of run ``m8``.

.. code-block:: text

   N/A   lock         [reason cut: no locked copy beside the clone, so nothing was compared]
   PASS  slack        48 of 48 items passed
   PASS  bench        16 of 16 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 2712 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_lanes=24 bench_corr_cycles=5.087 synth_cells=57680 die_area_um2=3.0559e+06 core_area_um2=2.9803e+06
            cell_area_um2=7.4624e+05 wire_length_um=2.9885e+06 power_mw=45.712 period_ns=12.5 setup_slack_ns=0.51997
            hold_slack_ns=0.1459 timed_endpoints=56212 exceptions=10 excepted_endpoints=270 max_delays_ns=12.5
            corr_lane_cycles=122.09
   SIGNOFF PASS styrax_sync: 30 passed; not applicable: lock, frozen, levels, faults
   exit 0 after 3461 s

The clone stood where the locked copies of the limits and the testbench are not beside it, so the lock check had
nothing to compare. It was run again in the same clone with them beside it (``signoff run signoff/styrax_sync.toml
--only lock``) and passed, 3 of 3 items; in the development checkout it passed in the whole sign-off of ``m8``
too. The release bars add the record check, which compares the run's main figures with ``runs/signoff.csv``
(written by run ``m8``) within 2%, and allow nothing open: ``signoff/pending`` is empty.

The project's own scripts passed on the same layout: the clock report (insertion 3.457 ns, skew 0.319 ns, west
port registers 3.298 to 3.383 ns), the floorplan, spare and scan check on the placed layout (starting utilization
45.4%, 46.3% with the spares, farthest row point 102.1 um from a spare group) and on the ECO layout (8 chains, all
11,121 scan flops), the scan shift simulation of the ECO netlist (4 passed) and the four-state simulation (12
passed). Every figure equals that of run ``m8``. The testbench of release 1.0 ran unchanged.

