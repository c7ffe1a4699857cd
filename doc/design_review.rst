Design review
=============

The plan was reviewed against the requirements before design work began, and again later by a second reading. Each
row gives a failing case that the reviewers worked through, its severity, the change made to the plan, and the test
or run that covers it. Rows C1 to C8 are faults found after the RTL freeze by the reference model, its schedule
model and the layout runs, each fixed with the reason given. Rows M1 to M3 are the mutants that sign-off's
mutant check leaves alive, with the reason that no further test at the ports catches them. Rows P1 to P7 are the
findings of the review of release 1.0 and the faults found while release 1.1 added the local clock gates. Rows
E1 to E7 are the findings of the review of release 1.1 and the faults found while release 1.2 added the spare cells,
the decaps and the metal-only ECO stage. Rows F1 to F18 are the findings of the review of release 1.2 and what the
area recovery and the derivative outline of release 2.0 found. Rows G1 to G8 are what release 2.1 found, and
rows H1 to H6 the findings of the review of release 2.1 and what release 2.2's metal-only fix found. Rows I1 to I8
are the faults of release 2.2 that release 2.3 mends, and what its layout found. Corrections
to earlier rows are added below them, with the run that shows each. Bench runs are the
``+test=`` runs of the top-level testbench; the other entries are flow or sign-off runs recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - CFO removed twice. Once the word is driven, the front end corrects what it delivers, and correcting live
       samples again leaves -18 kHz on the LTF for +18 kHz of CFO: the 128-tap peak drops 5.4 dB and the average
       keeps 0.24 of its amplitude.
     - high
     - One owner per sample. The front end corrects from n1 on, with phase zero at n1; the rotator corrects only
       stored samples before n1, continuous at n1; the word returns to zero at rearm.
     - bench ``bw2_cfo``, ``bw1_cfo``, ``straddle`` (LTF starting before n1), averaged LTF against the model
   * - R2
     - Bandwidth taken from the first plateau. A 1 MHz packet at 6 dB completes the short 2 MHz plateau first and
       is searched with the 2 MHz reference.
     - high
     - The first plateau only starts the packet. The bandwidth is decided in the CFO window from the two subbands'
       autocorrelation magnitudes (see S2).
     - bench ``bw1_6db``, ``bw2_cfo``; header bandwidth checked
   * - R3
     - A tone or DC offset meets the plateau test on every sample, freezes the AGC and leaves the block waiting for
       an LTF that never comes.
     - high
     - Deadline after detection (12,800 cycles at 2 MHz, 25,600 at 1 MHz) and abort on plateau loss in the CFO
       window; the abort drops the freeze, clears the word, closes the gates and counts the event.
     - bench ``aborts`` (noise, tone, truncated STF, STF without LTF, each followed by a packet)
   * - R4
     - The band between the macro rows would start at 66% if every cell stood there and end near 74%, where
       met1 to met4 routing failed before.
     - high
     - Channels and gaps hold planned logic (port 1 capture, SRAM drivers, ``history_ctrl``, ``cfg_port``,
       ``cfg_regs``), about 55,000 um2.
     - floorplan check at placement: band 56%, channels 16 to 19%, gaps 32 to 46% (run ``m1``)
   * - R5
     - Throughput figure not producible: a saturated pass over 1,024 positions needs eight history rings, with a
       seam between rings.
     - medium
     - corr_cycles is measured over one catch-up pass of one history ring, 128/LANES with evenly spread starts.
     - bench ``workload`` (FIGURE lanes, FIGURE corr_cycles), sign-off goal corr_lane_cycles
   * - R6
     - A static half of a 24-lane array cannot carry two live 2 MHz chains.
     - medium
     - Live and catch-up passes share the whole array in time, live first.
     - ``model/schedule.py`` at LANES 24, 32 and 48 (live share 63%, 50%, 36% at 2 MHz); every packet run
   * - R7
     - A crossing bound from the clocked ``cfg_*`` pins fails by about 8 ns and removes the pins' hold check.
     - medium
     - Every ``cfg_*`` input is registered on ``reg_clk`` beside its pin; crossings start at those flops.
     - sign-off sdc, constrained and crossings checks; early run in CI
   * - R8
     - One-domain reset during an access: a core reset after the core raised ack returns cleared read data; a
       register reset after the core sampled the request writes 0x0000 to address 0x00.
     - medium
     - Held data unreset; each side sees the other's reset state through a synchronizer; ack held low while the
       core is in reset; requests ignored while the register side is in reset.
     - bench ``reset_core``, ``reset_reg`` (each reset in each handshake phase, then an access in the first cycle)
   * - R9
     - In shift, ``scan_clk`` on both pins holds every port register to one mean, and an early ``reg_clk`` tree sits
       1.8 to 2.5 ns off it.
     - medium
     - The ``reg_clk`` tree is padded to the ``core_clk`` latency target.
     - sign-off clocks check in shift; ``make clock-report``: ``reg_clk`` 3.20 ns, ``core_clk`` 3.37 ns at most
   * - R10
     - Insertion read without OCV: 3.45 ns reads 3.62 ns late-derated.
     - medium
     - Insertion and the port window are read late-derated: sinks at most 3.33 ns underated, west port registers
       3.05 to 3.33 ns.
     - ``make clock-report`` on the routed layout: west port registers 3.28 to 3.36 ns late-derated (run ``m1``)
   * - R11
     - No spare stage in the freeze latency: a freeze register at edge 8 already takes 10 cycles.
     - medium
     - The bound is counted at the pins; the freeze register loads at edge 7; no stage is spare.
     - bench freeze count at the ports for both bandwidths (every packet run)
   * - S1
     - A lasting tone or DC offset retriggers detection after every abort, so a packet that starts during the wait
       is lost, and the other regions hardly ever sleep.
     - high
     - Each autocorrelator also forms the lag-W/2 correlation; a plateau sample is rejected when it is as large as
       the lag-W one, which holds for a tone or DC and not for either STF.
     - bench ``tone_packet`` (a 2 MHz packet during a lasting tone, and during a DC offset)
   * - S2
     - The power ratio cannot separate a low-SNR 1 MHz packet (ratio 0.67 at 0 dB) from a 2 MHz packet whose
       primary half is 3 dB stronger (also 0.67). The first fix, a ratio of autocorrelation magnitudes, still
       decided a 2 MHz packet tilted more than about 4.7 dB as 1 MHz.
     - high
     - No outright 1 MHz decision. A packet whose ratio is 5/8 or more, or whose 2 MHz subband is weak at
       detection, is searched in both bandwidths, 2 MHz first, and the larger confirmed peak decides.
     - bench ``selective`` (tilts of 3, 6 and 10 dB, and a flat 6 dB packet, all handed over as 2 MHz),
       ``bw1_6db`` (1 MHz at 6, 0 and -3 dB SNR); model sweep: tilts up to 20 dB decided 2 MHz
   * - S3
     - Evenly spread lane starts cannot serve the live streams: at 32 lanes, 32 new positions cost 1,272 cycles of
       the 640 that their samples take to arrive.
     - high
     - Two tap spacings in the coefficient ring: live passes start lanes one sample apart, catch-up passes keep
       128/LANES.
     - ``model/schedule.py`` at 24, 32 and 48 lanes; every packet run
   * - S4
     - A reset flag crossing with asynchronous assertion drops a write enable while 16 flops sample it, leaving a
       mixed value; ``cfg_ack`` can change at any phase of ``reg_clk``.
     - medium
     - Each domain's reset state crosses as a level through a two-flop synchronizer; held address and data stay
       unchanged until the core has used them; ``cfg_ack`` is a ``reg_clk`` flop.
     - bench ``reset_core``, ``reset_reg``; sign-off crossings check
   * - S5
     - The scan hop from ``core_clk`` to ``reg_clk`` flops relies on zero skew between two chip pins in shift; 1 ns
       of skew makes the chain shift one bit short.
     - medium
     - A lock-up latch, transparent while the ``core_clk`` side is low, at the hop.
     - scan shift simulation with ``reg_clk`` 1 ns early and 1 ns and 10 ns late (``make scan-sim``); with the latch
       bypassed it fails at both late offsets
   * - C1
     - The quantizer floors ``x[11:8]``, so every quantized sample carries half a step of bias. Noise of RMS 40
       passes the plateau test on 23% of its samples, and a truncated STF on weak noise ends in plateau loss in only
       59% of seeds (model).
     - medium
     - Round to nearest with symmetric saturation at +-7, registered at edge 1 from the port register. The pass
       rate falls to 0.04%, and every seed aborts.
     - bench ``aborts`` (``truncated_weak_bw2``, ``truncated_weak_bw1``); ``tests/test_model.py``
   * - C2
     - With the ratio test alone, 15.9% of the CFO windows of a 1 MHz packet at -3 dB SNR fall below 5/8, and the
       packet is decided 2 MHz and lost.
     - high
     - The outright 2 MHz decision also needs the 2 MHz subband's plateau quantities to pass a test at a fixed
       shift of 1 at detection. No 1 MHz packet of 400 seeds at -3 to 20 dB is then decided 2 MHz.
     - bench ``bw1_6db``, ``selective`` (``bw2_snr6``: ratio 0.52 but weak, so searched in both);
       ``python3 model/styrax_model.py --decision-rates 400``
   * - C3
     - The search offset bound of 224 samples ignored the correction time. At 24 lanes a search that starts 175
       samples back already overruns the history ring.
     - medium
     - Bounds of 160 samples for a 2 MHz packet and 96 for a dual packet, derived by the schedule model at 24, 32
       and 48 lanes.
     - ``python3 model/schedule.py``
   * - C4
     - A 2 MHz peak within the first 49 positions of a 384-position search is averaged from history samples that
       the ring has already overwritten.
     - medium
     - ``SEARCH_LENGTH`` clamps at 320, the largest multiple of 16 that leaves every average in the ring at 24, 32
       and 48 lanes.
     - ``python3 model/schedule.py`` (fails at a clamp of 336); ``tests/test_model.py``
   * - C5
     - A confirmation that starts 497 to 510 samples behind the newest sample still runs, and its average then
       reads overwritten samples.
     - medium
     - The confirmation is skipped beyond 496 samples. A confirmation that runs then leaves its average at most 509
       samples behind.
     - ``python3 model/schedule.py`` (fails at 510); bench ``straddle`` (``confirm_skip`` reaches the skip)
   * - C6
     - The confirmation skip was in the RTL but not in the model, and no test reached it.
     - low
     - Modelled with the schedule's distance; reachable for peaks within the first 94 positions of a 320-position
       search.
     - bench ``straddle`` (``confirm_skip``)
   * - C7
     - The clock report read the routed database while the ECO's is signed, and there it missed a west port
       register behind hold buffers. The floorplan check's met5 test called a method that does not exist and had
       never run.
     - low
     - The clock report, the floorplan check and the scan simulation read the signed stage.
     - ``make signoff``; ``make test-check-floorplan`` (a met5 signal wire must fail)
   * - C8
     - A net that the ECO repaired for slew was rerouted with a 966 um detour, 1.7 ns of slew that only sign-off
       saw.
     - medium
     - The ECO extracts after each route and repairs again while a net is over a slew or load limit.
     - run ``m4`` (three rounds in the functional ECO), sign-off electrical check
   * - M1
     - Mutant: the correlator's clock gate held open in functional mode (its test enable inverted). Nothing at the
       ports changes, only the clock activity.
     - low
     - None needed. The regional clock check that ``tests/sim.sh`` binds into the testbench counts each region's
       edges against the state sequence and fails on it; sign-off's bench runs without that check, because the
       check reads inside the design and the same bench runs on netlists, so sign-off lists the mutant as a
       survivor.
     - ``make bench`` (regional clock check, every run)
   * - M2
     - Mutant: the register side's reset flag, synchronized into ``cfg_regs``, stuck at 1.
     - low
     - None. ``cfg_port`` clears the registered request with the same reset that feeds the flag's synchronizer, so
       the synchronized request falls on the same edge as the flag, and after the reset a request takes at least
       two ``reg_clk`` cycles to rise, by when the flag is set. No reset timing at the ports makes the flag decide
       an access. It guards only against the two synchronizers resolving a cycle apart, which simulation does not
       model. The survivor stays listed.
     - bench ``reset_reg`` (register reset in each handshake phase, then an access in the first cycle)
   * - M3
     - Mutants: bit 4 of the correlator's flush count inverted, and a lane's shift taken as its live condition.
     - low
     - None. The flush count is loaded only with 16 and read only as non-zero, and the mutated count also reaches
       zero after 16 steps. A lane's start is only ever raised with its shift. Both are equivalent by reading.
     - reading of ``rtl/xcorr_array.sv`` and ``rtl/xcorr_reference.sv``
   * - P1
     - The latest ``core_clk`` insertion of release 1.0, 3.492 ns late-derated, is 8 ps inside its limit, and a
       local gate adds a stage to the tree.
     - medium
     - Trees that clock no west port register are padded to 3.02 ns (3.07 ns before) within 20 ps (50 ps), the
       trees use inverters below their root buffer, and the local gates are fed in groups from beside the regional
       gate (row P7).
     - ``make clock-report`` on the layout of run ``m6``: latest pin 3.466 ns, 34 ps inside the limit
   * - P2
     - Global routing of release 1.0 left 1,207 congested gcell edges, against 583 before, around the state machine
       beside the gate cluster.
     - medium
     - The congestion report put the hot spots at x 200 to 400 um, y 600 to 800 um, on the state machine's
       packet registers, all of which were held in the region beside the gate cluster with its 228 registers. Only
       the registers that form the regional gates' enables (10) stay there now.
     - global routing of run ``m6``: 583 congested gcell edges in the report (1,207 in ``m5``), 736 edges over the adjusted capacity by 1,042 tracks (1,596 by 1,746), all with free tracks
   * - P3
     - The correlator's gate held open (row M1) is caught only by ``make bench``'s regional clock check, which
       sign-off's bench does not run.
     - low
     - None. Sign-off's bench may not reach inside the design, because the same bench also runs on the netlists,
       whose names differ, and the check reads the gated clocks and the state inside it. Row M1 stays.
     - ``make bench`` (regional clock check, every run)
   * - P4
     - The README said that release 1.0 was tagged, but the repository as it lands holds no tags.
     - low
     - Releases are named by commit alone.
     - README
   * - P5
     - A reset held from power-up has no falling edge in simulation, so a register with an asynchronous reset
       behind a closed local gate never cleared, and ten of thirteen bench runs failed.
     - high
     - Gates whose registers have an asynchronous reset also open while the synchronized reset is asserted.
     - bench, all runs; four-state simulation
   * - P6
     - One gate for registers at both ends of the band (the read data of the four history SRAMs, the captured
       samples of both chains) gave trees 0.2 to 0.35 ns later than the rest, over the insertion limit once
       routed.
     - medium
     - One gate per SRAM for the read data and one per stream for the captured samples, each beside its
       registers, and one gate per bank of each STF sample buffer, whose flops the placer spreads along the
       macro channels.
     - ``make clock-report``, local gate rows
   * - P7
     - A clock tree built to all the local gates of the search region was balanced to the farthest, beside the
       SRAMs at the die's ends, which made every local gate's tree as late.
     - medium
     - The gates are fed in groups of about five, each from a driver at its middle, which a buffer beside the
       regional gate reaches over one double-width wire. A tree still late after padding gets such a wire of its
       own, and the ECO gives a gate whose routed tree ends above 3.46 ns the stronger sdlclkp_4.
     - ``make clock-report``, local gate rows
   * - E1
     - The block had no decoupling capacitance: the rows held plain fill only, while the supply current steps from
       search to a packet (6.52 to 48.66 mW) each time a regional gate opens beside the trunk's root.
     - medium
     - Decap cells fill every gap of three sites or more before detailed routing, largest first, and the ECO puts
       them back before it routes.
     - ``make decap-report`` on run ``m7``; sign-off drc, lvs and power
   * - E2
     - The block had no spare cells, so a logic fix found after the masks are made would need every layer again.
     - medium
     - 115 spare groups of 15 cells within 100 um of every row, and a metal-only ECO stage that maps a synthesized
       patch onto them.
     - ``make check-floorplan`` (spare groups and reach), the ECO drill (``runs/eco_drill.rst``)
   * - E3
     - The insertion margin of release 1.1 (34 ps) rested on where the placer put the local trees; only the local
       trees had a guard after routing. With the spares and decaps in, the far ``xcorr`` tree, which has no pad,
       ended at 3.484 ns.
     - medium
     - The ECO stage hastens every tree, local or regional, whose routed latest pin passes 3.46 ns: a pad takes a
       faster cell or comes off, a local gate takes sdlclkp_4, a regional tree gets its small inverters on the way
       to the late pins upsized. This step holds the margin at 40 ps or more.
     - ``make clock-report`` on runs ``m7`` (three inverters upsized, latest pin 3.447 ns) and ``m8`` (two local
       gates at sdlclkp_4, latest pin 3.457 ns)
   * - E4
     - The search region's 100 west port registers, on one tree with 38 other registers, ended 0.1 ns under the
       front end's window once routed, and the smallest delay cell that the ECO could add lifted them 0.24 ns, over
       the window's ceiling. The match of port pins against tree pins compared escaped with plain names, so no tree
       had been padded to the port target, only to the common 3.02 ns. A tree of their own (run ``m7``) put them
       in the window but cost 0.29 mW of clock power in search and raised the workload's power over release 1.1's.
     - medium
     - The names are compared plain, so the two trees that clock west port registers (the root's and the search
       region's own) are padded to the port target, now 3.12 ns, and the west port registers stay on them.
     - ``make clock-report`` on run ``m8``: west port registers 3.298 to 3.383 ns
   * - E5
     - A decap that abuts a tie cell sits in the padding that the flow keeps beside tie cells for the kit's npc.2
       rule, and the ECO's placement check failed on 59 of them.
     - low
     - Decaps that abut a tie cell are replaced by fill.
     - ECO placement check, sign-off drc on run ``m7``
   * - E6
     - Branch coverage fell to 97.4% in release 1.1, because each register behind a local gate keeps its own load
       condition, which its gate's enable already gives.
     - low
     - None in this release: the RTL is that of 1.1. The README keeps it as the first item of a later area
       recovery.
     - sign-off coverage
   * - E7
     - The README's targets paragraph had a doubled comma.
     - low
     - Corrected.
     - README
   * - F1
     - Release 1.2's registers behind local gates keep their own load condition, which their gate's enable already
       gives, and branch coverage fell to 97.4% (row E6).
     - low
     - Where a gate's enable is exactly the condition outside reset, the registers load on every edge that the gate
       passes. The equivalence tool cannot pair these registers with release 1.2's, because it reads the old
       condition as part of the data and not as the gate's enable, so four bench files (``tb/gate_enable_check.sv``,
       ``tb/detect_gate_check.sv``, ``tb/ring_gate_check.sv``, ``tb/unit_gate_check.sv``) check at every edge of
       every run that each gate's enable implies the condition that its registers dropped. Each was seen to fail on
       an RTL copy with one enable widened.
     - ``make bench`` (all 13 runs, 0 faults); sign-off coverage on run ``n12``: branches 99.34%, lines 99.73%
   * - F2
     - Registers with an asynchronous reset behind a gate that is also open during reset (the sample indices of
       ``fe_capture``) now take new data at the edge on which the reset is released, where they took their own value
       before. The value they keep then rests on the reset's removal timing.
     - low
     - None: the removal check at every corner holds the reset release to the edge after it.
     - sign-off slack (removal, both modes, ss and ff)
   * - F3
     - The rotator was pipelined for one operation a cycle (576 iteration flops) while the schedule issues at most
       10 operations in 20 cycles, sample correction included.
     - medium
     - The CORDIC is folded: four stages of two iterations, two passes an operation, one operation every two cycles
       on average and at most 12 in 20 cycles. ``cfo_loop`` never asks for a read four cycles after one was taken,
       and writes only in cycles with no read. ``tb/rotator_check.sv`` fails a run that loses an operation at the
       loop entry or whose correction takes longer than the schedule allows.
     - unit benches ``rotator_tb``, ``cfo_loop_tb``; ``make bench``
   * - F4
     - The correlator's coefficient ring carried start and end markers for every lane (244 flops) and a head
       register, and its 976 segment flops each kept an enable.
     - low
     - The markers come from a pair count at each of the six broadcast leaves, and the segments sit behind one local
       gate a leaf. ``tb/ring_gate_check.sv`` checks each ring gate against its leaf's shift.
     - unit bench ``xcorr_reference_tb`` (every lane, tap, bandwidth and pass kind); ``make bench``
   * - F5
     - ``stf_detect``'s squarers were to be shared across the streams, since each sum changes once a sample.
     - low
     - Not taken. The two subbands can strobe on the same edge and the AGC freeze is fixed at 9 cycles, so only two
       cycles are free for each subband's five squares. The one sharing that fits (three squarers a subband)
       measured 331 um2 smaller but 610 cells and 60 flops larger. The thresholds are held instead as one energy
       square and two shift amounts (68 flops fewer).
     - unit bench ``stf_detect_tb``; ``make bench``
   * - F6
     - ``cfo_autocorr`` registered the absolute values of both subbands' sums and five times a magnitude, which the
       decision can form within its step.
     - low
     - The absolute values are formed unregistered from the inverted bits and the sign, and the last decision step
       takes one three-input sum (102 flops fewer). Every estimate comes on the same cycle as in release 1.2.
     - unit bench ``cfo_autocorr_tb``; ``tests/cfo_autocorr_cycles.sh`` against commit 6db4016
   * - F7
     - Each ``stf_autocorr`` wrote its circular buffer through a decode into every bit and read its four lagged
       words through a multiplexer over the whole buffer, about 1,200 gates an instance.
     - medium
     - The buffer is a shift register that moves once a sample, so the four lags sit at fixed taps and the fetch
       picks one of four. Every buffer flop now toggles once a sample, which costs clock power in search.
     - unit bench ``stf_autocorr_tb``; ``make bench``; search power in ``runs/release_2_0.rst``
   * - F8
     - Removing each lane's product register would take 768 flops out of the correlator.
     - low
     - Not taken. With the multiply and the 22-bit accumulate in one cycle, the lane path arrives at 13.29 ns in
       synthesis's estimate, over the 12.5 ns period.
     - synthesis timing report of the trial, ``runs/release_2_0.rst``
   * - F9
     - The coefficient ring's segments behind six local gates (4,773 flops behind local gates, 10,224 um2 less)
       put gates 1.8 to 2.3 mm east of the correlator's regional gate, and the latest of their trees ended 3.51 to
       4.34 ns late-derated on runs ``n1``, ``n2``, ``n3``, ``n5`` and ``n6`` of the derivative outline, whatever their
       feed.
     - high
     - Reverted: the segments are back on the regional clock with their own enable, and the cells entering
       placement are 14.0% below release 1.2's instead of 15.4%.
     - ``make clock-report`` on runs ``n1`` to ``n7``
   * - F10
     - On the derivative outline the correlator's regional gate drove five tree starts and six spokes and took
       0.73 ns, its far tree of 3,592 sinks ended 0.13 ns over the insertion ceiling, and the repair after global
       routing buffered a 2.3 mm spoke as a signal net (0.8 ns late).
     - medium
     - A tree of more than 1,000 sinks is split from south to north, each part with its own start; a regional gate
       with more than four loads drives them through a ``clkbuf_16``; a spoke longer than 1,500 um is repeated
       halfway; and every spoke is held from repair.
     - ``make clock-report`` on run ``n12``
   * - F11
     - The spare groups of release 1.2 (15 cells, 112.6 um2 a group) came to 2.3% of the smaller cell area.
     - low
     - The mix drops one ``nor2_1``, one ``inv_1`` and the ``mux2_1`` (12 cells, 93.8 um2 a group).
     - ``make check-floorplan`` on runs ``n1`` and ``n12``
   * - F12
     - With each write-queue entry of ``cfo_loop`` behind a gate of its own, the queue was an unpacked array, which
       sign-off's RTL reader took for a memory that maps to no cell (``$mem_v2``), and the ``rtl`` check stopped.
     - medium
     - The queue stays one packed array, a gated block for each 32-bit slice, as release 1.2's register names were.
     - sign-off rtl on run ``n12``
   * - F13
     - A clock pad named after a gate inside a generate block carried brackets that sign-off's parasitics file could
       not take back (``exceptions`` stopped on a syntax error), and the reset synchronizer's second stage ended a
       scan chain (``crossings`` failed).
     - medium
     - Clock cells are named without brackets, and no chain ends on any synchronizer stage.
     - sign-off exceptions and crossings on run ``n12``
   * - F14
     - Setup slack fell from +0.831 ns (run ``m6``) to +0.520 ns (run ``m8``) on ``stf_detect``'s squarer between
       two local gates' trees, and the record did not trace the path further.
     - medium
     - Traced on both layouts from sign-off's reports (``make path-excerpts`` now gives each worst path's clock
       arrival at its start and end). On ``m8`` the squarer path launched at 3.237 ns and was captured 2.863 ns
       after its edge, so 0.374 ns of skew between the two gates' trees took the slack. On release 2.0's layout
       the worst path is the ring's live select into lane 18's product (+0.213 ns), launched at 3.197 ns and
       captured at 2.826 ns: 0.371 ns between two parts of the correlator's far tree, which are balanced only to
       the common target and not to each other. Not fixed in this release: a trim of those parts against each
       other needs a layout run and a sign-off that did not fit, so the slack is met with 0.213 ns.
       Correction (release 2.1, ``make clock-loss`` on run ``n12`` with its sign-off's parasitics): both
       arrivals are derated. Underated, the two parts differ by 0.071 ns; the other 0.301 ns is the 5% derate,
       of which the timer's reconvergence credit gives back 0.095 ns for the 0.95 ns of clock path shared down to
       the regional drive buffer. The path is charged 0.276 ns, 0.206 ns of it the derate on the unshared part,
       and balancing the parts could have recovered 0.071 ns at most. See row G2.
     - sign-off slack, ``make path-excerpts`` on runs ``r4`` and ``n12``; ``make clock-loss`` on run ``n12``
   * - F15
     - The droop estimate for a cycle with a gate open was 160 to 165 mV for ``cfo`` and ``xcorr`` on release 1.2,
       and the smaller outline leaves less free area for decap.
     - medium
     - Estimated again on run ``n12``: 134 mV for ``xcorr``, 28 mV for ``cfo`` and 13 mV for ``avg``, by charge
       over the decap in each region's box. The decap is 1,551.5 pF against 180.7 pF switched a cycle over a
       packet, 8.6 times, below the 10 times aimed at; every row gap of three sites or more already holds a decap,
       so only more free area (a lower starting utilization) would raise it. The droop fell, so no staging of the
       gate enables is needed.
     - ``make decap-report`` on run ``n12``
   * - F16
     - Search power could rise with the shift-register buffer, whose 1,536 flops each take a clock edge once a
       sample instead of one word a sample.
     - low
     - Measured on run ``n12``: 6.67 mW, 0.02 mW over release 1.2's 6.65 mW, while the packet (46.85 mW) and the
       workload (21.27 mW) fell. The search figure is listed as a miss in the README.
     - ``make power-activity`` on run ``n12``
   * - F17
     - CI took 1,558 to 1,775 s on release 1.2.
     - low
     - The cycle comparison of the CFO autocorrelator against release 1.2 (3.5 minutes) runs on demand, outside CI.
       CI passed all 8 steps on commit 118e563 in 1,606 s, with the release run sharing the machine.
     - ``.ci/run``
   * - F18
     - Every figure of release 1.2's record named the run that made it.
     - low
     - Kept for release 2.0: the README, ``runs/release_2_0.rst``, the specification and the integration notes
       name the run of each figure. Correction (release 2.1): the README's targets table of release 2.0 named
       run ``n12`` but gave run ``n10``'s insertion (3.435 ns with 65 ps), skew (0.332 ns) and west port
       registers (3.343 to 3.427 ns); run ``n12``'s clock report gave 3.444 ns with 56 ps, 0.425 ns and 3.323 to
       3.415 ns. See row G1.
     - review of the documents
   * - G1
     - A figure under one run's name came from another run (row F18's correction).
     - medium
     - The README's rows were set to run ``n12``'s clock report in commit 96ca6a5. For release 2.1 each figure of
       the README, the specification and the integration notes was taken from the report of the run it names.
     - review of the documents against ``clock_report.rpt`` of runs ``n12`` and ``n13``
   * - G2
     - The worst setup paths of release 2.0 were put down to 0.37 ns of skew between two parts of the correlator's
       far tree (row F14), and the setup slack at ss was +0.213 ns against release 1.2's +0.520 ns.
     - medium
     - ``make clock-loss`` splits each worst path's clock charge into underated skew, derate on the unshared
       clock path and the timer's credit. On release 2.0's ten worst paths the derate is 0.12 to 0.27 ns and the
       skew small or in the path's favour; with no clock loss at all, the worst path would still have 0.25 ns. A
       far tree split by coefficient leaf cut the live-select paths' loss from 0.276 to 0.083 ns but raised the
       packet power by 0.94 mW, over the 1% allowed, and was reverted (runs ``p1``, ``p3``). The data paths, which
       synthesis without its 1.5 ns setup margin had left long, are repaired 0.55 ns past the limit in the layout
       (commit 57d8c7b): +0.690 ns at ss on run ``n13``, with 46.66 mW over a packet.
     - ``make clock-loss`` on runs ``n12``, ``p1``, ``p4`` and ``n13``; sign-off slack
   * - G3
     - Release 2.0's spare groups (six usable two-input gates with ``_1`` outputs) did not take the metal-only
       drill within the 200 um reach, and the mapper, which took the nearest spare for each gate in turn, ran out
       where a whole assignment fitted (run ``d3``).
     - high
     - Control groups of 22 cells (four-input gates, ``a21o_1``, two flops, a clock gate, ``inv_2`` and a
       ``buf_8``) within 75 um of every control register, and common groups of 10 cells for the 100 um cover,
       1.86% of the cell area. The mapper assigns the whole patch at once and buffers any net that its driver
       can't carry. The drill maps onto 23 spares within 49.5 um on run ``n13``.
     - runs ``d4``, ``make test-metal-eco``, ``make test-check-floorplan`` (control groups without their strong
       buffer)
   * - G4
     - A mix sized from one patch may serve only that patch.
     - medium
     - A second drill of another kind in another region (``eco/xcorr_floor``, the peak logic's threshold) maps onto
       12 spares within 69.1 um and passes the stage, equivalence and its testbench on run ``n13``. On release
       2.0's layout the new mapper mapped it but left a slew miss, since those groups hold no strong buffer (run
       ``x2``).
     - runs ``x1`` to ``x3``
   * - G5
     - A metal-only fix moves clock wires: the router reroutes around the patch, and a new flop joins a leaf net.
     - low
     - On run ``d4`` the latest ``core_clk`` pin went from 3.459 to 3.472 ns (28 ps inside the limit). The drills
       are not released; the integration notes tell you to check the clock report of every fix.
     - ``make eco-clock-report`` on runs ``d4`` and ``x3``
   * - G6
     - The decap could fall below 8.5 times the switched capacitance once the spares grew.
     - medium
     - The new spares take 73 um2 more than release 2.0's; the repairs' larger cells took most of the 11.3 pF of
       decap lost. Run ``n13`` has 1,540.2 pF against 180.0 pF, 8.6 times.
     - ``make decap-report`` on runs ``n12`` and ``n13``
   * - G7
     - The IR drop fed at the west ends only was not run on release 2.0.
     - low
     - Run on release 2.1's layout beside the both-ends figure (``doc/integration.rst``).
     - ``make ir-feed`` on run ``n13``
   * - G8
     - A make target that reads a layout (``make clock-loss``, ``make power-activity``) rebuilds that layout first
       when the flow files' content has changed since it was built, so an analysis of an older trial folder
       replaces it. Run ``p3``'s layout was rebuilt this way before it was split, and run ``p4``'s placement
       after its layout was signed (``runs/p4_n13_paths.rst``).
     - low
     - Analyse a trial folder before the flow changes, or name its database as up to date (``make -o``). The
       signed folders are rebuilt from their own commit. ``make gate-enables`` and ``make path-places`` read the
       layout that ``CHECK_DATABASE`` names and never rebuild it.
     - runs ``p3`` and ``p4``, ``make gate-enables`` on run ``n13`` and ``make path-places`` on runs ``p4`` and ``n13``
   * - H1
     - ``XCORR_THRESHOLD`` = 0 confirms a search over samples of exact zero; the confirmation pass ties as well, and
       the block hands over the samples 128 positions before the searched range as the averaged LTF
       (``zero_search``).
     - medium
     - Released as a metal-only fix, ``eco/xcorr_floor``: a threshold of 0 acts as 1. The RTL, model and case change
       is a patch that make applies to a copy, so that release 2.1's layout still builds from ``rtl/``.
     - ``make eco-case`` (fails on release 2.1's RTL, passes on the copy, runs ``c1`` and ``r7``), ``make
       test-eco-sim-rtl`` in CI, ``make eco-sim test-eco-sim``, sign-off of ``styrax_sync_xcorr_floor`` (run ``r7``)
   * - H2
     - The gate-enable loops are the first known risk, and their own figures were not drawn out.
     - medium
     - ``make gate-enables`` on release 2.2's layout gives each regional gate's enable at ss and ff, with its
       launching register and the gate's clock arrival, and the worst local gate's: +0.991 ns setup and +0.623 ns
       hold at the least.
     - ``make gate-enables`` on run ``r7``'s ECO layout, ``make test-gate-enables``
   * - H3
     - The metal-only stage moved clock wires near its patch, and the clock report moved with them (run ``x3``).
     - medium
     - The stage routes the patch in a scratch session in which every other wire is held and each clock wire has a
       copy widened by two tracks; no clock wire changes. The report still moves by 7 ps: a net that gave way ran
       241 um beside a met4 trunk where the widened copy was left out for a nearby pin, adding 12.7 fF. Holes
       around the pins instead did not route (run ``x5``). The limit holds with 34 ps.
     - runs ``x4`` to ``x6``, ``make clock-parasitics``, ``scripts/clock_compare.py``, ``scripts/wire_neighbours.py``
   * - H4
     - The setup slack of runs ``p4`` and ``n13`` differs by 0.145 ns though only the spare plan differs.
     - low
     - Placement variation carried by the repairs: no spare cell lies on the worst paths, and the cells moved about a
       micron (``runs/p4_n13_paths.rst``).
     - ``make path-places`` on runs ``p4`` and ``n13``, ``scripts/path_moves.py``
   * - H5
     - A metal-only fix must leave the base layers, ``via4`` and ``met5`` as signed, and the chip needs to know
       which masks change.
     - medium
     - Sign-off's frozen check keeps base layers, placement, clock tree, ports, pins, pin order, outline and the
       layers ``via4`` and ``met5`` against release 2.1's signed layout. ``make eco-masks`` compares the GDS files:
       ``mcon`` to ``met4`` change, ``li1`` only inside the cells' pins.
     - sign-off ``frozen`` (run ``r7``), ``make eco-masks``, ``make test-eco-masks`` (a moved cell)
   * - H6
     - A make target run with the fix's build folder as ``BUILD`` remade the stage's copy of the SRAM views, and the
       next ECO target then remade the stage (row G8 again).
     - low
     - The remade ``metal_eco.def`` was byte for byte the signed one. Run analyses of a fix with the signed
       layout's ``BUILD`` and name the fix's database with ``CHECK_DATABASE``.
     - run ``r7``'s folder, ``make eco-patch-timing``
   * - I1
     - Clearing ``CONTROL.enable`` at edges 0 to 5 of a sample that completes a plateau stops the search region's
       clock with the sample in the detection pipeline. At the return to ``SEARCH`` it completes, and the packet
       runs on a detection that the clear had dropped.
     - high
     - ``sync_fsm`` does not act on a completion in the 6 edges after a return from ``IDLE``, in which only samples
       captured before ``IDLE`` can complete. The sample still enters the sums and the count.
     - ``make enable-return-sim`` (30 errors on release 2.2's RTL), the ``sync_fsm`` unit bench, ``make
       test-release-benches``
   * - I2
     - With the search region's clock stopped between them, two samples can follow 1 to 4 edges apart on the
       autocorrelators' clock, and the lagged words, fetched one a cycle after each sample, were stale for the
       second. The sliding sums stayed wrong until the core reset.
     - high
     - The products take the lagged words straight from the buffer's taps; the fetch and its registers go.
     - ``make idle-spacing-sim`` (90 errors on release 2.2's RTL), the ``stf_autocorr`` unit bench at spacings 1 to
       4 (only the unit bench sees spacing 4)
   * - I3
     - A catch-up pass closing one edge before a deadline abort in ``XCORR`` was published only at the next
       packet's search, since the correlator's clock stopped first.
     - low
     - The pass is published at the edge that closes it.
     - the ``xcorr_array`` unit bench with its clock stopped after the close
   * - I4
     - The CFO loop's proportional term was added to f\ :sub:`0` + I and not to the previous estimate, so the
       second period undid most of the first's correction and ``LOOP_PERIODS`` 2 was worse than the coarse
       estimate.
     - high
     - Gains of 3/8 (integral) and 1/16 (proportional): the error falls at every period, and no measured period
       has a negative weight.
     - ``tests/test_model.py`` (run ``t1``), ``make loop-refine-sim`` (word 179 on release 2.2, 271 now), the
       ``cfo_loop`` unit bench
   * - I5
     - Sign-off's mutant check drew a ``cfo_loop`` mutant that takes the take-over index two edges early, and no
       run caught it: ``takeover_phase`` had been crafted for a word load one edge after a 1 MHz capture.
     - medium
     - ``takeover_phase`` places a 2 MHz capture at E + 7, so an index taken one or two edges early fails
       ``+test=straddle``. An index taken one edge late changes n1 only with a capture at E + 8, which the case
       cannot give, so no top-level run catches that mutant.
     - ``+test=straddle`` against both early mutants (19 errors each)
   * - I6
     - The latest end of a dual packet was derived only for a confirmed 2 MHz search; an unconfirmed one ends later.
     - medium
     - Run ``s1`` simulated 13,200 dual packets and the schedule model follows the unconfirmed path to the cycle;
       the specification gives the latest end over both outcomes.
     - ``make dual-end-sim`` (run ``s1``), ``python3 model/schedule.py``
   * - I7
     - A scan lockup latch among a local gate's flops made the tree builder give that tree two or three more
       levels. On the first layout of release 2.3's RTL the latest ``core_clk`` pin was 3.515 ns.
     - medium
     - The clock step takes each lockup latch off its clock while the trees are built and hangs it on the leaf of
       the nearest flop of that clock afterwards (3.418 ns).
     - ``make clock-report`` on runs ``l2`` and ``n14`` (``runs/release_2_3.rst``)
   * - I8
     - The data crossings of the register port were given a reason (data loaded before the control rises) that
       the RTL does not have.
     - low
     - The SDC comments and the crossing reasons state the real condition: each path is bounded to 12.5 ns, below
       the receiver's latency of two of its own edges after the control's first synchronizer stage.
     - sign-off ``crossings`` and ``exceptions``
