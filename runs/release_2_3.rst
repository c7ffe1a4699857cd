Release 2.3, four functional mends on a new layout (runs t1, b1, s1, l1, l2, n14, r9 and r10)
=============================================================================================

Release 2.3 mends four functional defects of release 2.2 and one false statement in the constraints, and lays the
result out anew (run ``n14``). Its function is ``rtl/`` with the confirmation floor's source patch
(``eco/xcorr_floor/source.patch``) applied, as release 2.2's was, but the floor is now in the netlist of a full
layout and not a metal-only fix. ``make signoff RELEASE=1`` writes that patched copy of the project, lays it out and
signs it off in ``build/release``, and checks the lock from the repository's root. Every figure below names the run
that made it.

The defects and the mends
-------------------------

Detection replayed after ``CONTROL.enable``. The search region's gate is open only while the state or the next state
is not ``IDLE``, so in ``IDLE`` it stops ``fe_capture``, the four ``stf_autocorr`` and ``stf_detect`` with any
sample in flight. When the enable is cleared at edges 0 to 5 of a sample that completes a plateau, that sample
completes at the return to ``SEARCH`` and the packet runs on a detection that the clear had dropped (at edge 6 the
flag clears at the return). ``sync_fsm`` now ignores completions for ``RESUME_EDGES`` = 6 edges after every
return from ``IDLE``. Only samples captured before ``IDLE`` can complete in those edges, since a sample captured at
the return edge completes at its edge 6. The sample still enters the sums and the plateau count.

Samples close together on a stopped clock. The same stop showed a second defect. ``stf_autocorr`` fetched the four
lagged words for the next sample one a cycle in the four edges of its clock after each sample, and two samples can
follow each other 1 to 4 edges apart on that clock when it stops between them (the strobes at the edges that enter
and leave ``IDLE`` are both captured). The second sample then took stale words, and the sliding sums, running
totals, stayed wrong until the core reset; some runs started a packet on all-zero input. The products now take the
lagged words straight from the shift register's taps, which hold still between samples. The fetch, its 32 lagged
flops an instance and its gate are gone, and the sums sit behind a gate of their own on the product strobe.

Catch-up figures published late. ``xcorr_array`` published a completed catch-up pass one edge after the pass closed.
A deadline abort at that edge stopped the correlator's clock first, and ``CATCHUP_CYCLES`` and ``CATCHUP_RESULTS``
then held older figures until the next packet's search. The pass is now published at the edge that closes it.
Every other regional and local gate was read for the same pattern, and the cfo, correlator and averaging units all
see their start low at the first edge after their clock restarts, so they flush. 10 of the 12 top-level runs with
a monitor on every restart (51 of the CFO clock, 40 of the correlator's, 51 of the averaging clock) confirmed it.
An abort into ``IDLE`` from ``CFO``, ``CORRECT``, ``XCORR_BW1`` or ``AVERAGE`` was argued from the RTL only.

The CFO loop. With gains of 1/4 (integral) and 1/2 (proportional), and the proportional term added to
f\ :sub:`0` + I rather than to the previous estimate, the error followed d(m) = d(m-1)/4 + d(m-2)/2: the second
period undid most of the first's correction, and at the reset ``LOOP_PERIODS`` of 2 the word was worse than the
coarse estimate. The loop keeps its form and takes I(m) = I(m-1) + (e >>> 2) + (e >>> 3) and f(m) = f\ :sub:`0` +
I(m) + (e >>> 4): poles 0.66 and -0.09, a noiseless error of 0.56, 0.38, 0.25 and 0.16 of the coarse error after 1
to 4 periods, and no negative weight on any measured period. The update keeps its two cycles, so the word's timing
and the rotator's schedule are unchanged. The gains were chosen from a linearized model of the periods'
measurements, in which the noise of a period's samples enters two neighbouring measurements with opposite signs;
of the power-of-two sums with a positive proportional gain, 3/8 and 1/16 gave the lowest error at ``LOOP_PERIODS``
2 while falling at every period.

The register port's crossings. The access registers load at the ``reg_clk`` edge at which the request rises, and the
read data at the ``core_clk`` edge at which the acknowledge rises, not before them. The SDC comments and the
crossing reasons now state the condition that holds: each path is bounded to 12.5 ns, below the receiver's latency
of two of its own edges after the control's first synchronizer stage (25 ns in ``cfg_regs``, 100 ns in
``cfg_port``). The timing is unchanged.

Tests, failing on release 2.2 and passing now (runs t1 and b1)
---------------------------------------------------------------

Run ``b1`` (commit 223ef83) ran the three new top-level benches on release 2.2's RTL and on ``rtl/``:

.. code-block:: shell

   make test-release-benches THREADS=4
   make enable-return-sim idle-spacing-sim loop-refine-sim THREADS=4

.. code-block:: text

   enable return: FAIL: 30 errors on .../release_2_2/rtl (20.2 s, exit 1)
   spacing 1: 4 of 8 runs failed
   spacing 2: 14 of 16 runs failed
   spacing 3: 21 of 24 runs failed
   spacing 4: 0 of 32 runs failed
   idle spacing: FAIL: 90 errors on .../release_2_2/rtl (52.8 s, exit 1)
   [7579] LOOP_PERIODS 2: word 179 loaded at edge E = 7578, 38 cycles after the last sample it needs was captured
   test-release-benches: the three benches failed on release 2.2's RTL, as they must
   enable return: PASS on /work/main/rtl (17.8 s)
   idle spacing: PASS on /work/main/rtl (47.0 s)
   loop refine: PASS on /work/main/rtl (14.8 s)

``tb/enable_return_tb.sv`` clears the enable at each of edges 0 to 6 of the completing sample and returns 7,700
cycles later, and in its second half returns 0 to 6 edges before a completing capture and expects the detection at
capture + 7. With the window set to 7 edges the second half fails, and with 5 edges the first. ``tb/idle_spacing_tb.sv``
enters and leaves ``IDLE`` on edges that capture a strobe of each subband, with noise before and zeros after; at a
spacing of 4 the stale word meets a zero sample at the ports, so only the ``stf_autocorr`` unit bench, which stops
its clock between samples 1 to 4 edges apart (1,956 failed checks on release 2.2's unit), sees that spacing.
``tb/loop_refine_tb.sv`` turns loop period 1 by 20 degrees at a CFO of 300 units: the word is 300 at
``LOOP_PERIODS`` 0 in both releases, and 271 (the model's) at 2, where release 2.2 loads 179. The ``xcorr_array``
unit bench stops its clock at the edge after a catch-up pass closes (4 failures a configuration on release 2.2),
the ``sync_fsm`` unit bench checks the window's last ignored and first taken edge, and the ``cfo_loop`` unit bench
takes the new gains.

Run ``t1`` is the model's check of the loop, ``tests/test_model.py``: 3,000 preambles periodic in 32 samples, QPSK of
+-500 a component, 120 rms of noise (12.4 dB a sample), a CFO uniform in +-400 units, each at every
``LOOP_PERIODS`` on the same samples. It asserts that ``LOOP_PERIODS`` 2 beats the coarse estimate and that no step
rises, each by three standard errors of the per-pattern differences:

.. code-block:: text

   RMS word error by LOOP_PERIODS: 0: 10.11, 1: 5.14, 2: 4.79, 3: 4.24, 4: 3.80, 5: 3.71, 6: 3.67, 7: 3.66
   1 passed                                                                  (the current model)
   RMS word error by LOOP_PERIODS: 0: 10.11, 1: 6.60, 2: 11.87, 3: 10.64, 4: 11.17, 5: 10.54, 6: 10.79, 7: 10.54
   AssertionError: LOOP_PERIODS 2 is not better than the coarse estimate       (release 2.2's model)

The 26 cases whose expected packets depend on the loop were written anew by ``model/make_cases.py`` and
``model/bench_cases.py``. 25 changed; ``tilt_10db``'s word is -120 under both loops and its files are unchanged.
Every locked case is unchanged (``signoff lock``: 0 of 100 locked files missing or changed).

Sign-off's mutant check, on the first layout of this RTL (run ``l1``), drew a ``cfo_loop`` mutant that takes the
take-over index two edges early, and no run caught it. ``takeover_phase`` had been crafted for a word load one edge
after a 1 MHz capture, but the RTL loads it 38 or 39 edges after. Its 1 MHz strobes now come 14 cycles after the
2 MHz ones, which puts a 2 MHz capture at E + 7 (E = 10,813), and ``+test=straddle`` fails with either mutant
(one or two edges early, 19 errors each). An index taken one edge late changes n1 only with a capture at E + 8,
which no offset of this case gives, and that mutant passes every top-level run.

The dual packet's latest end (run s1)
-------------------------------------

``runs/dual_latest_end.rst`` records run ``s1``: 13,200 dual packets with both searches unconfirmed, at 24, 32 and 48
lanes, end at the latest 24,618, 24,879 and 24,911 cycles after the freeze edge, and ``model/schedule.py`` now follows
that path to the cycle. The specification's table gives these figures.

The layouts (runs l1, l2 and n14)
---------------------------------

Each layout was built from the patched copy with ``make eco views`` at 8 threads, 12 minutes from synthesis.

Run ``l1`` laid out the RTL of commit 4d56e84, with the loop and the return from ``IDLE`` mended but not yet the
autocorrelator or the catch-up figures. Its whole sign-off passed (``SIGNOFF PASS styrax_sync: 30 passed``, not
applicable: lock, frozen, levels, faults; setup +0.646 ns, hold +0.100 ns), and its clock report too (latest
``core_clk`` pin 3.455 ns, skew 0.423 ns).

Run ``l2`` laid out the mended autocorrelator and catch-up figures (46,484 cells, 480 fewer). Sign-off's slack
passed (setup +0.673 ns, hold +0.143 ns), but the clock report missed:

.. code-block:: text

   clock report: core_clk insertion, latest pin (<= 3.5 ns)   3.515 ns                     MISS
   clock report:   at                                         u_stf_autocorr_c1_bw2.segment2[11][1]$_DFF_P_/CLK
   clock: stf_autocorr_c1_bw2_bank2 ends at 3.589 ns unpadded, given a spoke of its own
   clock: stf_autocorr_c1_bw2_bank2 ended at 3.556 ns late, gate now sky130_fd_sc_hd__sdlclkp_4

The tree below that bank's gate had six levels of buffers, against three for its sibling banks of the same 128 flops
and spread. Its 129th sink was a scan lockup latch, which the tree builder had put on two or three levels of its
own. Release 2.1's layout shows the same: ``u_stf_autocorr_c0_bw1``'s bank 1, the one with its lockup latch, had two
levels more than its siblings. Upsizing the late tree's inverters made it later, and the ECO stage restored them
(3.504 ns). The clock step now takes each lockup latch off its clock while the trees are built and hangs it on the
leaf of the nearest flop of the same clock afterwards. The bank's tree then ended at 3.280 ns before its spoke
against 3.600, and the latest pin at 3.418 ns.

That layout's full sign-off failed only its antenna check, on three nets into SRAM data pins and their load gates:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
         fail nets: 3 nets break an antenna rule: _001263_ on met4 at antload29/A (ratio 1787.22, at most 400.00),
         _001294_ on met4 at antload71/A (ratio 1027.87, at most 400.00), net7368 on met4 at
         u_hist_c0_bw1.u_macro/din0[19] (ratio 3086.67, at most 400.00)

The place-and-route tool's own check passed them, since it counts the driver's diffusion for a met4 wire that only
met4 joins to its gate (it gave 2,969.6 as the allowed side-area ratio of ``_001263_``). The ECO stage now ends with
the open tool's antenna check, routes each net that it finds over a ratio anew on met1 to met3 with only the ways into
pins reaching met4, and fails unless the check then finds none. The three nets routed clean, with 0 router
violations, and the check found none. That is run ``n14``, the layout of release 2.3.

Sign-off of the layout (run r9)
-------------------------------

Sign-off records no figures under the release bars ("CI and releases compare figures with the record; write it in
a run of your own"), so run ``r9`` recorded them without the bars on commit d807218, the layout of run ``n14``, in 57
minutes at 8 threads:

.. code-block:: shell

   make record-release THREADS=8

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 132 s
   PASS  slack        48 of 48 items passed, 230 s
   PASS  mutants      2 of 2 items passed, 1413 s
   PASS  drc          3 of 3 items passed, 2049 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=46478 ... cell_area_um2=6.6675e+05 wire_length_um=2.7417e+06 power_mw=44.596
            period_ns=12.5 setup_slack_ns=0.38502 hold_slack_ns=0.14755 ...
   SIGNOFF PASS styrax_sync: 29 passed; not applicable: lock, frozen, levels, faults, record
   clock report: core_clk insertion, latest pin (<= 3.5 ns)   3.418 ns                     PASS
   clock report: core_clk skew, all pins (<= 0.6 ns)          0.373 ns                     PASS
   clock report: west port registers, 117 (3.2 to 3.5 ns late) 3.262 to 3.357 ns            PASS
   check: PASS                                                            (placed and signed layouts)
   PASS reg_clk 10 ns from core_clk (2.7 s): 8 chains

The mutants that survive are rows M1 to M3 of the design review, as on release 2.1's layout. The worst setup path
runs from the coefficient ring (``u_reference.g_segment[16].entry_q[0][2]``) to lane 16's ``product_q[14]``.

Release run r10 and CI
----------------------

Run ``r10`` cloned commit 7317dd0 afresh beside the locked copies and ran ``make signoff RELEASE=1 THREADS=8`` with an
empty build folder, in 68 minutes. It rebuilt the layout (``eco.def`` sha256 203340ff06f0ef7d..., byte for byte run
``r9``'s) and signed it off with the release bars:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS styrax_sync: 30 passed; not applicable: lock, frozen, levels, faults
   clock report: core_clk insertion, latest pin (<= 3.5 ns)   3.418 ns                     PASS
   clock report: PASS
   check: PASS
   PASS  lock         3 of 3 items passed, 0 s                               (repository root, --only lock)

CI (``.ci/run`` with an empty ``HOME``, in a clone of commit 7317dd0) passed all 12 steps in 1,666 s, the three new
top-level benches among them. Run ``a1`` ran the hand-off analyses on the same layout (``doc/integration.rst``).

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.2 (``r7``)
     - Release 2.3 (``r9``)
   * - Synthesized cells
     - 46,656
     - 46,478
   * - Cell area entering placement
     - 570,269 um2
     - 565,709 um2
   * - Setup slack, func, ss / tt / ff
     - +0.690 / +2.622 / +3.133 ns
     - +0.385 / +2.820 / +3.253 ns
   * - Hold slack, func, ss / tt / ff
     - +0.572 / +0.235 / +0.102 ns
     - +0.550 / +0.280 / +0.148 ns
   * - Setup slack, shift, ss
     - +7.940 ns
     - +7.405 ns
   * - ``core_clk`` insertion, latest pin, late-derated
     - 3.466 ns (34 ps inside)
     - 3.418 ns (82 ps inside)
   * - Skew, all pins (project's report)
     - 0.445 ns
     - 0.373 ns
   * - West port registers
     - 3.332 to 3.409 ns
     - 3.262 to 3.357 ns
   * - Port skew (sign-off)
     - 0.211 ns
     - 0.189 ns
   * - Wire length
     - 2,608,434 um
     - 2,741,674 um
   * - Sign-off power, workload
     - 44.963 mW
     - 44.596 mW
   * - Spare groups, cells
     - 97, 1,378 (13 in use)
     - 102, 1,440 (none in use)
   * - IR drop, both ends fed
     - 0.124%
     - 0.124% (VDD), 0.121% (VSS)
   * - DRC, LVS, antenna
     - 0 markers, clean, met
     - 0 markers, clean, met

What is open
------------

* Setup slack is +0.385 ns at ss, 0.305 ns less than on release 2.2's layout; no limit binds above 0.
* A take-over index taken one edge late passes every top-level run (review row I5).
* The confirmed path's latest end of a dual packet is the model's step bound and was not simulated (run ``s1``
  covers the unconfirmed path, which ends later).
* At a spacing of 4 edges only the unit bench shows the stale lagged word of release 2.2.
* Aborts into ``IDLE`` from ``CFO``, ``CORRECT``, ``XCORR_BW1`` or ``AVERAGE`` were argued from the RTL for the
  return's window, not simulated.
* The top-level benches of this release read the state inside the design, so they run on the RTL only.
