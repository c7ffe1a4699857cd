Styrax-SYNC specification
=========================

Styrax-SYNC is the preamble synchronizer of the 802.11ah station chip. It is one flat block, ``styrax_sync``, on
sky130hd at 80 MHz with six SRAM macros. It watches four sample streams (two receive chains, each with the primary
2 MHz subband at 4 Msps and the primary 1 MHz subband at 2 Msps), detects the short training field (STF), freezes
the front end's AGC, estimates and refines the carrier frequency offset (CFO), finds the LTF timing with a
cross-correlator, averages the repeated long training symbols (LTS), and hands start, bandwidth, timing index, CFO
and the averaged LTF to the demodulator. The ports, registers and the behaviour seen at them are in
:doc:`interface`. This page gives the arithmetic, the units, the pipeline, the clocks and the floorplan.

The detection and CFO method follows "Two-Step Approach for Coarse Time Synchronization and Frequency Offset
Estimation for IEEE 802.16d Systems" (Kim and Park), sections 3.2 to 3.4: a 4-bit sliding autocorrelator with a
circular delay buffer and a division-free compare against a power-of-two threshold, then a separate full-precision
autocorrelator over the window after detection only.

Preamble facts
--------------

Both 802.11ah preambles repeat the STF every 8 us. That is W = 32 samples in the 2 MHz subband and W = 16 samples
in the 1 MHz subband. The 2 MHz STF lasts 80 us (10 periods) and its LTF is a 16 us double guard interval followed by
two 32 us LTS (128 samples each at 4 Msps). The 1 MHz STF lasts 160 us (20 periods) and its LTF is a double guard
interval, two LTS (64 samples each at 2 Msps), then a guard interval and an LTS twice. The STF and LTF sequences are
those of IEEE Std 802.11ah-2016, clause 24.3.8 (S1G preamble). Figures used by the tests are typed into the
reference model with that citation.

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Quantity
     - Format
   * - Front-end sample
     - 12-bit two's complement I and Q
   * - Stored sample
     - 32-bit word {I[15:0], Q[15:0]}, each the 12-bit value times 16 (``{x, 4'b0}``); I in bits 31:16
   * - Quantized sample q
     - 4-bit two's complement, q = clamp((x + 128) >>> 8, -7, +7) per component: the 12-bit value divided by 256,
       rounded to nearest with halves up, and saturated symmetrically. In bits, q = x[11:8] + x[7], with +8
       (x >= 1920) held at +7 and -8 (x < -1920) held at -7
   * - Angle
     - 16-bit two's complement, in units of 2\ :sup:`-16` turns, wrapping
   * - Internal frequency f
     - 20-bit two's complement, in units of 2\ :sup:`-21` turns per 2 MHz sample
   * - CFO word
     - 16-bit two's complement, in units of 2\ :sup:`-16` turns per 2 MHz sample

Shifts written ``>>>`` are arithmetic (floor). Sums never overflow at the widths given.

Detection
---------

Sliding autocorrelation. Each stream has its own autocorrelator, which keeps the last 2W quantized samples in
flip-flops. The circular delay buffer of the method is built as a shift register in four segments of W/2 words,
which gives the same delayed words. It shifts one place on each sample, and the only words read, q[n-W/2], q[n-W],
q[n-3W/2] and q[n-2W], come from four fixed taps at the ends of the segments. For the newest quantized sample q[n]:

* P[n] = P[n-1] + q[n] conj(q[n-W]) - q[n-W] conj(q[n-2W]), the lag-W correlation of the last W samples
* R[n] = R[n-1] + \|q[n]\|\ :sup:`2` - \|q[n-W]\|\ :sup:`2`, the energy of the last W samples
* H[n] = H[n-1] + q[n] conj(q[n-W/2]) - q[n-W] conj(q[n-3W/2]), the lag-W/2 correlation of the last W samples

P, R and H start at zero after reset. The shift register has no reset, so a sample count and a wrap flag mark which
taps already hold samples, and a tap older than the first sample after reset is read as zero. Each sum therefore
equals its defining sum over the last W samples with samples before the first taken as zero. P and H are 15-bit
signed per component and R is 14-bit unsigned. The two P products share the operand q[n-W] and are formed with four
4 x 5 multipliers as in section 3.3 of Kim and Park: Re = Re(b)(Re(a) - Re(c)) + Im(b)(Im(a) - Im(c)) and Im =
Re(b)(Im(a) + Im(c)) - Im(b)(Re(a) + Re(c)), with a = q[n], b = q[n-W], c = q[n-2W].

Quantizer. Rounding instead of taking ``x[11:8]`` removes a bias of half a step from every quantized sample.
With the top bits alone, weak noise (\|x\| well under 256) quantizes to 0 and -1 with a DC component, whose lag-W
correlation passes the plateau test on about a quarter of the samples, and a truncated STF on weak noise does not
reliably end in plateau loss. The scale is unchanged (q is about x / 256), so the thresholds below keep their
derivation. The table gives the share of noise samples that pass the plateau test, both chains summed and
``THRESHOLD`` at reset, over 1,048,576 samples of front-end noise per level (``python3 model/styrax_model.py
--pass-rate``). The level is the RMS per component in the 2 MHz subband. The 1 MHz subband carries about 0.7 of it.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Noise RMS
     - ``x[11:8]``, 2 MHz
     - ``x[11:8]``, 1 MHz
     - Rounded, 2 MHz
     - Rounded, 1 MHz
   * - 40
     - 23.4%
     - 23.8%
     - 0.04%
     - 0.00%
   * - 80
     - 23.3%
     - 23.8%
     - 0.14%
     - 1.50%
   * - 500
     - 0.09%
     - 2.73%
     - 0.05%
     - 1.79%

Chain sum and compare. For each subband, the chains are added: Ps = P\ :sub:`c0` + P\ :sub:`c1`,
Hs = H\ :sub:`c0` + H\ :sub:`c1`, Rs = R\ :sub:`c0` + R\ :sub:`c1`. The plateau test on a sample is

   full = \|Ps\|\ :sup:`2` > (Rs\ :sup:`2` >>> k)

   tone = reject_enable and \|Hs\|\ :sup:`2` > (Rs\ :sup:`2` >>> h)

   pass = full and not tone

with k and h from ``THRESHOLD`` (reset 2 and 2, so both thresholds are 1/4 on the squares, 1/2 on the magnitudes).
The half-lag test rejects a tone or DC offset: for those, the lag-W/2 correlation is as large as the lag-W one,
while for either STF it is small, because the STF tones alternate in sign at a lag of half the period. Each subband
registers Rs\ :sup:`2` once, together with k and h as they stand at that edge, and the compare shifts it, so no
shifted copy of the energy square is held.

Plateau. Each subband counts consecutive samples that pass, and resets the count on a sample that fails. The
count stops at 1023. The plateau completes on the sample that brings the count to ``PLATEAU_BW2`` (2 MHz) or
``PLATEAU_BW1`` (1 MHz), a length of 0 acting as 1, and does not complete again while samples keep passing. The
longer 1 MHz plateau serves low-SNR 1 MHz reception. The thresholds and plateau lengths act on every sample as they
stand in the registers. The first plateau to complete, on either subband, is the
detection; if both complete in the same cycle the 2 MHz subband is the detecting one. In the ``SEARCH`` state a
completion starts a packet. The counters run in every state but ``IDLE``, in which the search region's clock stops,
and a completion at the return from ``IDLE`` or at the 5 edges after it comes from a sample captured before ``IDLE``
and starts no packet.

Detection pipeline
~~~~~~~~~~~~~~~~~~

Edge 0 is the ``core_clk`` edge that captures the completing sample in its west port register. The products take
the lagged words straight from the buffer's fixed taps, which hold still between samples, so they are right however
closely two samples follow each other on the search region's clock.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Registered result
   * - 0
     - Port register (sample and strobe)
   * - 1
     - Sample register, and beside it the quantized sample, rounded from the port register
   * - 2
     - Products, buffer shift
   * - 3
     - P, H and R updated
   * - 4
     - Chain sums
   * - 5
     - Squares, energy squares with k and h
   * - 6
     - Compares against the shifted energy squares, plateau count and the completion flag
   * - 7
     - State register, regional gate enables, ``fe_agc_freeze``

The front end launched the sample at edge -1 and captures ``fe_agc_freeze`` at edge 8, 9 cycles later, which is the
bound. No stage is spare.

Packet sequence
---------------

The state machine runs on the ungated root clock. Its states are ``IDLE``, ``SEARCH``, ``CFO``, ``CORRECT``,
``XCORR``, ``XCORR_BW1``, ``AVERAGE``, ``HANDOVER`` and ``DONE``.

The band decision after the CFO window either decides 2 MHz, or leaves the packet to be searched in both bandwidths
(a dual packet), which is decided by its two searches. The two paths run these states:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Packet
     - States after ``SEARCH``
   * - 2 MHz
     - ``CFO``, ``CORRECT``, ``XCORR`` (2 MHz), ``AVERAGE``, ``HANDOVER``, ``DONE``
   * - Dual
     - ``CFO`` (1 MHz loop), ``CORRECT`` (both subbands), ``XCORR`` (2 MHz), ``AVERAGE`` (2 MHz, only if that search
       is confirmed), ``XCORR_BW1`` (1 MHz), then ``AVERAGE`` (1 MHz) and ``HANDOVER`` for a 1 MHz outcome, or
       ``HANDOVER`` alone for a 2 MHz outcome, then ``DONE``

Detection reference. At detection, the block records for each subband b the index m\ :sub:`b` of its latest sample
captured at or before edge 0. The detecting subband's m is the completing sample's index.

CFO window (``CFO``). For each subband b, the window holds the W\ :sub:`b` samples m\ :sub:`b` + 1 to
m\ :sub:`b` + W\ :sub:`b` of both chains. The full-precision autocorrelator forms

   L\ :sub:`b` = sum over c and n in the window of x\ :sub:`c`\ [n] conj(x\ :sub:`c`\ [n - W\ :sub:`b`])

with x the 12-bit front-end value. Both the sample and its lagged partner are read back from the history SRAM. One
complex multiplier is shared by the four streams. L is 32-bit signed per component.

Band decision. Once both windows are complete, with mag(z) = max(\|Re z\|, \|Im z\|) + (min(\|Re z\|,
\|Im z\|) >> 1), the packet is decided 2 MHz if 16 mag(L\ :sub:`1`) < 5 mag(L\ :sub:`2`) and ``strong_bw2`` is
set, and is otherwise a dual packet. The 1 MHz sum has half the products of the 2 MHz sum, so the first term compares
the per-product ratio 2 mag(L\ :sub:`1`) / mag(L\ :sub:`2`) with 5/8. A 1 MHz packet gives a ratio near 1 and a flat
2 MHz packet near 1/2. A 2 MHz packet whose primary 1 MHz half has P\ :sub:`1` of the power and the other half
P\ :sub:`2` gives about P\ :sub:`1` / (P\ :sub:`1` + P\ :sub:`2`), which passes 5/8 at a tilt of about 2.2 dB. The
ratio cannot tell a 1 MHz packet from a strongly tilted 2 MHz packet, so there is no outright 1 MHz decision, and a
tilted 2 MHz packet is decided by its searches. The decision uses shifts and adds only.

Strong test. ``strong_bw2`` is the full-lag test of the 2 MHz subband with a fixed shift of 1 and no tone term,
\|Ps\|\ :sup:`2` > (Rs\ :sup:`2` >>> 1), on the sample m\ :sub:`2`, with the same Ps and Rs as the plateau test. Its
window m\ :sub:`2` - 31 to m\ :sub:`2` lies on the STF plateau. The compare for sample m\ :sub:`2` is registered at
edge 6 of that sample or earlier, so the block holds it from detection with the detection reference.

The CFO sums hold only 32 (2 MHz) and 16 (1 MHz) products per chain, so at low SNR one STF period cannot separate
the two cases by the ratio alone. A 1 MHz packet decided 2 MHz outright is lost. The 2 MHz subband of a 1 MHz packet
carries the noise of both halves, so its normalized correlation is small at low SNR and such a packet fails the
strong test, takes the dual path and is decided by its searches. At high SNR the strong test passes and the ratio is
reliable. The table gives how the CFO windows of 1 MHz and of flat 2 MHz packets are decided, over 400 noise seeds
per SNR, with a window every 8 samples through the STF (``python3 model/styrax_model.py --decision-rates 400``). The
SNR is measured over the packet's own bandwidth.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - SNR
     - 1 MHz windows below 5/8
     - 1 MHz windows decided 2 MHz (lost), of 27,200
     - Flat 2 MHz windows taking the dual path, of 11,200
   * - -3 dB
     - 15.85%
     - 0
     - 99.98%
   * - 0 dB
     - 2.83%
     - 0
     - 99.36%
   * - 3 dB
     - 0.00%
     - 0
     - 87.35%
   * - 6 dB
     - 0.00%
     - 0
     - 30.27%
   * - 10 dB
     - 0.00%
     - 0
     - 0.16%
   * - 20 dB
     - 0.00%
     - 0
     - 0.00%

A flat 2 MHz packet on the dual path takes its CFO estimate from the 1 MHz subband and runs the second search, and
its larger 2 MHz metric then decides it 2 MHz (case ``bw2_snr6``). Tilted 2 MHz packets take the dual path by the
ratio. Over primary-half tilts of 0 to 20 dB in
2 dB steps, 20 noise seeds each, every packet is handed over as 2 MHz with the LTS timing, at 20 dB SNR
(``python3 model/styrax_model.py --tilt-sweep 20``) and at 10 dB SNR (``--tilt-sweep 20 --snr 10``), so the
largest tilt decided correctly is the largest swept, 20 dB. Tilts of 4 dB and more take the dual path.

CFO subband. The coarse estimate and the loop use the 2 MHz subband for a 2 MHz packet and the 1 MHz subband for a
dual packet. The 1 MHz subband holds all of a 1 MHz packet and at least 5/8 of a 2 MHz packet that reaches the dual
path, with half the noise bandwidth.

Coarse estimate. The rotator vectors L of the CFO subband. Its angle a\ :sub:`0` (16 bits) is the phase
advance over 8 us, which is 32 samples of the 2 MHz subband for either bandwidth, so f\ :sub:`0` = a\ :sub:`0`
sign-extended to 20 bits, in units of 2\ :sup:`-21` turns per 2 MHz sample.

Loop refinement. For each of the next ``LOOP_PERIODS`` periods m = 1, 2, ... of the CFO subband (samples
m\ :sub:`b` + 1 + m W\ :sub:`b` to m\ :sub:`b` + (m + 1) W\ :sub:`b`), the autocorrelator forms L\ :sub:`m` in the same
way. The rotator turns L\ :sub:`m` by the angle -f\ :sub:`m-1`\ [15:0], which removes the phase that the current
estimate predicts over one period, and vectors the result. Its angle is the error e\ :sub:`m`. The second-order loop
then updates

   I\ :sub:`m` = I\ :sub:`m-1` + (e\ :sub:`m` >>> 2) + (e\ :sub:`m` >>> 3), with I\ :sub:`0` = 0

   f\ :sub:`m` = f\ :sub:`0` + I\ :sub:`m` + (e\ :sub:`m` >>> 4)

which gives an integral gain of 3/8 and a proportional gain of 1/16. The final estimate is f = f\ :sub:`M`,
M = ``LOOP_PERIODS``, and the word is w = saturate16((f + 16) >>> 5). The loop's poles lie at 0.66 and -0.09, and
without noise the error after 1, 2, 3 and 4 periods is 0.56, 0.38, 0.25 and 0.16 of the coarse error, so it falls at
every period. Apart from the rounding of the shifts, the final estimate is a weighted mean of f\ :sub:`0` and the
periods' own measurements f\ :sub:`m-1` + e\ :sub:`m`, with no negative weight, so it never lies outside the values
measured. On 3,000 preambles periodic in 32 samples at 12.4 dB a sample, with a CFO uniform in
+-400 units, the model's RMS word error is 10.1 units with ``LOOP_PERIODS`` of 0, 5.1 with 1, 4.8 with 2, 4.2 with 3
and 3.7 with 7 (run ``t1``, ``tests/test_model.py``).

The word is loaded into the ``fe_cfo_word`` register at edge E, within 64 cycles of the edge that captures the last
sample of the last period. With ``LOOP_PERIODS`` of 0 the bound counts from the edge that captures the later of the
two CFO windows' last samples.

Plateau loss. While in ``CFO``, if 8 consecutive samples of the detecting subband fail the plateau test, the block
aborts. ``fe_agc_freeze`` falls at edge 7 of the eighth failing sample, with its edges counted as in the detection
pipeline.

Correction (``CORRECT``). The search of subband b covers positions p\ :sub:`lo` = m\ :sub:`b` + ``SEARCH_OFFSET``
to p\ :sub:`hi` = p\ :sub:`lo` + ``SEARCH_LENGTH`` - 1. The rotator corrects, in place in the history SRAMs of both
chains of subband b, every stored sample n with p\ :sub:`lo` <= n < n1\ :sub:`b`:

   x[n] <- rotate(x[n], ((n1\ :sub:`b` - n) v) mod 2\ :sup:`16`)

with v = w for 2 MHz and 2w for 1 MHz (16-bit, wrapping), so that the phase is continuous with the front end's at
n1\ :sub:`b`. Samples from n1\ :sub:`b` on are stored as delivered. A 2 MHz packet corrects the 2 MHz subband. A
dual packet corrects the 2 MHz subband first and then the 1 MHz subband, each with its own p\ :sub:`lo` and n1, and
each skipped on its own by the rule under sequencing details. ``SEARCH_OFFSET`` has a lower bound, given under
`Correlator schedule`_.

Timing search (``XCORR``, ``XCORR_BW1``). A 2 MHz packet, and the first search of a dual packet (``XCORR``), search
the 2 MHz subband with the 2 MHz reference. The second search of a dual packet (``XCORR_BW1``) searches the 1 MHz
subband with the 1 MHz reference. The correlator computes, for every position p from p\ :sub:`lo` to p\ :sub:`hi`
of the subband searched and each chain c,

   C\ :sub:`c`\ (p) = sum over k = 0..127 of y\ :sub:`c`\ [p + k] conj(r[k])

where y is the stored sample's top 10 bits per component (``I[15:6]``, ``Q[15:6]``), and r is the reference: the
LTS of the searched bandwidth at the subband's rate (128 samples for 2 MHz; for 1 MHz the 64-sample LTS twice),
scaled so that its largest component is 7, rounded to the nearest integer and held as 4-bit I and Q. C is 22-bit
signed per component. The metric is M(p) = mag(C\ :sub:`0`\ (p)) + mag(C\ :sub:`1`\ (p)), 23 bits unsigned. The
peak p\ :sub:`max` is the position of the largest metric. On a tie it is the one that comes first in the order
p\ :sub:`lo`, p\ :sub:`lo` + 1, ..., p\ :sub:`hi`, also where that range wraps the 16-bit index. A search, a
confirmation or an average that reaches samples not captured since the core reset reads whatever the history
holds, and its outcome is not specified.

Confirmation. In a 2 MHz search the two LTS give equal peaks 128 apart. The correlator then computes
M(p\ :sub:`max` - 128); if it is at least M\ :sub:`max` - (M\ :sub:`max` >> 2), the timing index is
t = p\ :sub:`max` - 128, otherwise t = p\ :sub:`max`. The confirmation is skipped, with t = p\ :sub:`max`, when
``stored_index`` - (p\ :sub:`max` - 128) > 496 (mod 2\ :sup:`16`) as the confirmation starts, ``stored_index`` being
the index of the next 2 MHz sample to be written. The limit keeps sample p\ :sub:`max` - 128 in the history
through the 128-sample confirmation pass and until the average that follows has read it (see `Correlator
schedule`_). The skip comes for a peak early in a long search, within the first 94 positions or more at the
``SEARCH_LENGTH`` clamp. The 1 MHz search has no confirmation, since its 128-tap reference spans both LTS, and
t = p\ :sub:`max`. A search is confirmed if M\ :sub:`max` >= 128 max(``XCORR_THRESHOLD``, 1), so a threshold of 0
acts as 1, as a length of 0 does in ``PLATEAU_BW2`` and ``SEARCH_LENGTH``.

Outcome. A 2 MHz packet is averaged and handed over after a confirmed search, and aborts at once after an
unconfirmed one. A dual packet takes confirmed\ :sub:`2`, M\ :sub:`2` and t\ :sub:`2` from its first search, averages
the 2 MHz LTS if confirmed\ :sub:`2`, then takes confirmed\ :sub:`1`, M\ :sub:`1` and t\ :sub:`1` from its second
search. At the end of the second search:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Condition
     - Outcome
   * - confirmed\ :sub:`1` and (not confirmed\ :sub:`2` or M\ :sub:`1` > M\ :sub:`2`)
     - 1 MHz: ``AVERAGE`` of the 1 MHz LTS at t\ :sub:`1`, then ``HANDOVER`` as 1 MHz
   * - otherwise, confirmed\ :sub:`2` (a tie M\ :sub:`1` = M\ :sub:`2` included)
     - 2 MHz: ``HANDOVER`` as 2 MHz at t\ :sub:`2`, from the average already made
   * - neither confirmed
     - Abort at once

Averaging (``AVERAGE``). For each chain, the LTS repetitions are averaged in place in that chain's 256 x 32 SRAM,
word k holding {I, Q} of sample k:

* 2 MHz, k = 0..127: A[k] = (x[t + k] >>> 1) + (x[t + 128 + k] >>> 1), per component
* 1 MHz, k = 0..63: A[k] = sum over d in {0, 64, 144, 224} of (x[t + d + k] >>> 2), per component

The first repetition is written and each later one is added by read-modify-write. Averaging waits until every
sample it reads is stored, which for the last repetition can be after the last searched position. A 1 MHz outcome
of a dual packet overwrites words 0 to 63 of the 2 MHz average made between the searches.

Hand-over (``HANDOVER``) sends the header and the averaged LTF on ``dm_*`` as :doc:`interface` gives, then enters
``DONE``.

Sequencing details. ``cfo_autocorr`` reads, for each sample of a window, x\ :sub:`c0`\ [n], x\ :sub:`c0`\ [n - W],
x\ :sub:`c1`\ [n], x\ :sub:`c1`\ [n - W], and reads a sample only once its index is below ``stored_index``. For the
loop's second step, "vectored without scaling" means the rotated X and Y enter the quadrant step with no
normalization shift and no g(v). ``correct_start`` is first seen high at edge E + 1; at edge E + 8, n1 is the capture
index of each subband held after edge E + 7, plus 1. The correction of a subband runs n upward from
p\ :sub:`lo`, chain 0 then chain 1, and is skipped when (n1 - p\ :sub:`lo`) mod 2\ :sup:`16` is 0 or at least
2\ :sup:`15`. It takes at least one cycle for each sample of each chain, so a ``SEARCH_OFFSET`` far outside its
bound ends in the deadline abort.

Deadline. The deadline is counted from the edge at which ``fe_agc_freeze`` loads. Until the band decision, and for a
2 MHz packet, the block aborts if the state is still ``CFO``, ``CORRECT`` or ``XCORR`` after 12,800 cycles. For a
dual packet the block aborts if the state is still ``CFO``, ``CORRECT``, ``XCORR``, the ``AVERAGE`` between the
searches or ``XCORR_BW1`` after 25,600 cycles. The averaging of a 1 MHz outcome and the hand-over are not timed.

Rotator
-------

One CORDIC serves vectoring and rotation for the CFO estimate, the loop and the correction. It has 16 iterations on
24-bit signed X and Y and a 16-bit angle Z, with the table
alpha\ :sub:`i` = round(2\ :sup:`16` atan(2\ :sup:`-i`) / (2 pi)) for i = 0..15.

Vectoring. The input (X, Y) is L shifted right arithmetically by the smallest s in 0..12 for which both components lie
in [-2\ :sup:`21`, 2\ :sup:`21`). If X < 0, then X, Y = -X, -Y and Z = 0x8000, else Z = 0. Each iteration i: if Y >= 0,
then X += Y >>> i, Y -= X\ :sub:`old` >>> i, Z += alpha\ :sub:`i`; else X -= Y >>> i, Y += X\ :sub:`old` >>> i,
Z -= alpha\ :sub:`i`. The result is Z.

Rotation by an angle A. If A[15] differs from A[14], then X, Y = -X, -Y and A = A - 0x8000 (wrapping). Then Z = A,
and each iteration i: if Z >= 0, then X -= Y >>> i, Y += X\ :sub:`old` >>> i, Z -= alpha\ :sub:`i`; else
X += Y >>> i, Y -= X\ :sub:`old` >>> i, Z += alpha\ :sub:`i`.

A stored sample enters as X = I << 4, Y = Q << 4 (24-bit). After the iterations each component is scaled by
g(v) = (v >>> 1) + (v >>> 3) - (v >>> 6) - (v >>> 9), close to the inverse CORDIC gain, and the result is
saturate16((g(v) + 8) >>> 4). For the loop, L\ :sub:`m` is normalized as for vectoring, rotated, and the rotated X
and Y are vectored without scaling.

Folding. The iterations run in a loop of four stages of two iterations each, and every operation goes round it twice,
through iterations 0 to 7 and then 8 to 15. A vectoring or rotation result is ready 9 cycles after its operation
enters, and a corrected sample 10 cycles after, with the normalization and quadrant fold in one stage before the loop
and the gain scaling and rounding in one stage after it. The rotator takes one operation every two cycles on average.
An operation on its first pass takes the loop's entry again four cycles after it entered, so no operation may enter
four cycles after another. The estimate and the loop issue one operation at a time. The correction needs one port 0
read and one port 0 write for each sample of each chain, so the port holds it to one operation every two cycles on
average. The testbench runs see at most 11 operations in any 20 cycles, and the rotator can take 12. ``cfo_loop``
reads first and writes in the cycles in which it asks for no read, keeps at most 8 samples between read and write, and
never asks for a read four cycles after one was taken, because each read's sample enters the rotator a fixed number of
cycles later. The unit and top-level testbenches measure 2.3 to 2.6 cycles for each sample of each chain, setup
included, within the bound of 3 that the schedule uses.

Correlator schedule
-------------------

The correlator has ``LANES`` lanes, each with one complex multiply-accumulate and an accumulator for each chain. A
pass streams samples of the searched subband from the history SRAMs' read ports, chain 0 and chain 1 alternately,
one per cycle, through a pipelined broadcast tree of equal depth to every lane. Lane l starts its window at an
offset from the pass start q and restarts every 128 samples, so each lane yields the positions q + offset + 128 j.

* Catch-up passes use the offsets floor(128 l / LANES), so the results of a pass are spread evenly, one every
  128/LANES sample pairs, and ceil(128/LANES) passes with starts q, q + 1, ... cover every position. A catch-up pass
  covers the positions whose samples are all stored when the pass starts.
* Live passes use the offsets l, one sample apart, so a pass of 127 + LANES sample pairs yields ``LANES``
  consecutive positions. A live pass starts once its last sample is stored.

The reference coefficients reach the lanes through a coefficient ring that shifts once per sample pair. Lane 0
reads the reference ROM directly, and each further lane takes its coefficient from a ring segment as long as the
catch-up spacing to the lane before (5 or 6 pairs at 24 lanes). A catch-up pass taps the last entry of each
segment and a live pass the first. Beside each leaf of the broadcast tree (four lanes) a 7-bit pair count and a
wrapped flag give the pair of the pass at the lanes. Lane 0 reads the ROM at the count of leaf 0, and each lane's
window start and end are decoded from the count of its leaf. The window starts when the count reaches the lane's
offset and ends 127 pairs later.

Live and catch-up passes share the whole array in time. At 2 MHz the live stream needs ``LANES`` positions per
20 ``LANES`` cycles, and a live pass takes 2 (127 + ``LANES``) cycles, so live work takes (127 + ``LANES``) /
(10 ``LANES``) of the array: 63% at 24 lanes, 50% at 32 and 36% at 48. At 1 MHz the share is half of that.

Search bounds. ``python3 model/schedule.py`` follows the search of a 2 MHz packet, and the dual sequence (the 2 MHz
search and its confirmation, the 2 MHz average, then the 1 MHz search with its catch-up and live passes), at 24, 32
and 48 lanes, over ``LOOP_PERIODS`` 0 to 7 and ``SEARCH_LENGTH`` up to its clamp. It bounds the correction
at 3 cycles for each sample of each chain, the average at 1,100 cycles and the drain after each search at 16
cycles. The testbench's workload run reads ``CATCHUP_CYCLES`` = 181 and ``CATCHUP_RESULTS`` = 36, which fit a
correction of about 2.6 cycles. A catch-up pass that reads a sample after the ring has overwritten it is an overrun.
The reach in the table is how far p\ :sub:`lo` may lie behind the newest 2 MHz sample when the correction starts with
every search of the packet free of overruns.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 28 26

   * - Lanes
     - Reach, 2 MHz packet
     - Reach, dual packet
     - Latest end of a dual packet (cycles after the edge at which ``fe_agc_freeze`` rises)
     - Largest ``SEARCH_OFFSET`` for a 2 MHz search within 12,800 cycles
   * - 24
     - 202
     - 166
     - 24,618
     - 157
   * - 32
     - 275
     - 225
     - 24,879
     - 162
   * - 48
     - 317
     - 260
     - 24,911
     - 162

``SEARCH_OFFSET`` must leave p\ :sub:`lo` within the last 160 samples of the 2 MHz subband when the correction
starts for a 2 MHz packet, and within the last 96 for a dual packet, at every lane count. The dual reach is the
shorter because the 1 MHz search starts its catch-up only after the 2 MHz search and average. The correction starts
32 (``LOOP_PERIODS`` + 1) + 3 samples after m\ :sub:`2`, so at the reset ``LOOP_PERIODS`` of 2 the dual bound is
``SEARCH_OFFSET`` >= 3. At the largest ``SEARCH_OFFSET`` in the table a 2 MHz search ends within 12,800 cycles for
every ``SEARCH_LENGTH`` up to the clamp and every ``LOOP_PERIODS``. Outside these bounds a search may read
overwritten samples or end on the deadline, and its outcome is not specified.

The latest end of a dual packet is taken over both outcomes of its 2 MHz search, within the bounds above and over
every ``LOOP_PERIODS`` and ``SEARCH_LENGTH``. It comes when the 2 MHz search is not confirmed. The 1 MHz search then
starts earlier, and its last live passes can run back to back, so bounds on its steps alone do not give its end.
``python3 model/schedule.py`` follows that path with the correlator's own latencies and every phase of the 1 MHz
reference against the 2 MHz one, and run ``s1`` (``runs/dual_latest_end.rst``) measured it in RTL simulation of
13,200 dual packets at the three lane counts, with both searches unconfirmed, ``LOOP_PERIODS`` 2 to 6,
``SEARCH_LENGTH`` 320 and the largest eight ``SEARCH_OFFSET`` values up to the table's. The model and the
simulation give the same latest end, which the table shows. After a confirmed 2 MHz search and its average the
model's bound ends 199 to 266 cycles earlier. Every end lies within the 25,600-cycle deadline.

Search length. The average reads samples t to t + 255 (2 MHz) or t to t + 287 (1 MHz) once the search, and for
2 MHz its confirmation, has ended, and sample t must still be in the history then. With t as early as
p\ :sub:`lo`, a longer search ends later behind t. ``python3 model/schedule.py`` takes every ``SEARCH_LENGTH`` that is a
multiple of 16, from 384 down, over the ``SEARCH_OFFSET`` values from the bounds above to the last that ends within
the deadline, and finds how far the newest sample lies behind t = p\ :sub:`lo` when each average starts (after a
2 MHz confirmation, the later case). An average is clear when that distance is at most 510. The largest length
that is clear at every lane count is 320, set by 24 lanes, and ``SEARCH_LENGTH`` is clamped to it.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Lanes
     - 2 MHz average, 320 / 336 positions
     - 1 MHz average, 320 / 336 positions
     - Confirmation skip at 320, peak within the first
   * - 24
     - 504 / 513
     - 484 / 495
     - 94 to 123 positions
   * - 32
     - 488 / 505
     - 459 / 475
     - 94 to 108 positions
   * - 48
     - 490 / 504
     - 460 / 476
     - 94 to 109 positions

No search overruns the history at any of these lengths. At 32 and 48 lanes 336 would be clear, and 352 is not.

A confirmation that runs can take t = p\ :sub:`max` - 128, and the average that follows starts after the confirmation
pass and its drain (272 cycles), by which time 13 or 14 more samples are stored. The skip limit comes from this.
``python3 model/schedule.py`` takes, for every ``SEARCH_OFFSET`` and ``LOOP_PERIODS`` value above and
``SEARCH_LENGTH`` of 96, 192, 288 and 320, the earliest peak whose confirmation runs, and finds its average starting
at most 509 samples behind t at 24, 32 and 48 lanes. Every average after a confirmation therefore reads stored samples
only, and the largest limit that keeps this is 497. The reference model allows up to 296 cycles from the search end to
the average start, 15 samples, for which the chosen limit is the largest that is clear, so its average check cannot
fire after a confirmation that runs. Where the skip falls within the model's timing uncertainty, it leaves the skip
open. A limit of 510 would let a confirmation run with the average starting up to 523 samples behind t
(``python3 model/schedule.py --confirm-reach 510`` fails), and no ``SEARCH_LENGTH`` clamp would remove that while the
skip can still occur.

Throughput figure. One catch-up pass over the stored samples gives the figure corr_cycles: the cycles from its first
to its last correlation result, divided by the number of results less one. Each chain's correlation of one position
counts as one result. With evenly spread lane starts it is 128/``LANES`` sample-pair cycles per position, or
corr_cycles x ``LANES`` of about 128. The correlator counts both figures for the last complete catch-up pass into
``CATCHUP_CYCLES`` and ``CATCHUP_RESULTS``, where the testbench reads them.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Instance
     - Macro
     - Port 0 (read-write)
     - Port 1 (read)
   * - ``u_hist_c0_bw2``, ``u_hist_c1_bw2``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - sample writes (address n mod 512), lagged reads, correction, on the search clock
     - correlator and averaging reads, on the correlator clock
   * - ``u_hist_c0_bw1``, ``u_hist_c1_bw1``
     - same
     - same
     - same
   * - ``u_avg_c0``, ``u_avg_c1``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - read-modify-write and read-out, on the averaging clock
     - tied off (``csb1`` high, clock and address low)

A read's data follow the falling edge and are captured at the next rising edge, beside the macro. Each history SRAM
holds the last 512 samples of its stream (128 us at 2 MHz, 256 us at 1 MHz).

Clocks and regions
------------------

``core_clk`` reaches four regional clock gates (sky130_fd_sc_hd__sdlclkp_4) placed together near its pin:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Region
     - Units
     - Enabled while the state or the next state is
   * - root (no regional gate)
     - ``sync_fsm``, ``cfg_regs``, reset synchronizers, ``fe_cfo_word`` and ``fe_agc_freeze`` registers
     - always
   * - ``search``
     - ``fe_capture``, ``stf_autocorr`` x4, ``stf_detect``, ``history_ctrl``, history port 0
     - any state but ``IDLE``
   * - ``cfo``
     - ``cfo_autocorr``, ``rotator``, ``cfo_loop``
     - ``CFO`` or ``CORRECT``
   * - ``xcorr``
     - ``xcorr_array``, ``xcorr_peak``, history port 1
     - ``XCORR``, ``XCORR_BW1`` or ``AVERAGE``
   * - ``avg``
     - ``ltf_average``, ``dm_port``, averaging SRAMs
     - ``AVERAGE`` or ``HANDOVER``

A gate is open while either the state or the next state is in its region, so the region's first edge is the one
that enters it and its last is the one that leaves it, with its start inputs still high. Every unit therefore
qualifies each request and result with its start input, and returns to idle at its next edge with the start low,
which can be the first edge of the next packet. The enables are the
state machine's next state, so they launch at full insertion delay into gates that see the clock about 3 ns earlier.
The state machine stands beside the gate cluster and its next-state logic is kept shallow. Every gate's test enable
is ``scan_en``.

Clock structure. One ``clkbuf_16`` in the gate cluster, a few microns from the ``core_clk`` pin, drives the four
gates and the start buffer of the root tree, on a double-width, double-spacing rule. Below each gate, a region whose
registers lie on both sides of the middle SRAM column gets a near tree and a far tree, each from its own start
buffer beside the gate, because the history capture registers of a region stand beside SRAMs at both ends of the
band. A tree of more than 1,000 sinks is cut into equal parts from south to north, each with a start buffer of its
own beside the gate. An earlier far tree of the correlator, with 3,592 sinks, ended 0.13 ns above the insertion
limit in one piece and 0.17 ns above in two. In run ``n7`` the correlator's far tree holds 4,492 sinks, the ring
segments included, and is built in five parts. A regional gate with more than four loads (tree starts and spokes to
local gates) drives them through a ``clkbuf_16`` beside it. The correlator's gate took 0.73 ns when it drove eleven
such loads itself, against 0.31 ns with three loads in release 1.2. In run ``n7`` the search, CFO and correlator
gates drive 14, 5 and 6 loads in this way, and the averaging gate drives its fewer loads itself. Trees use clock
inverters below their root buffer, 24 sinks a leaf, and are padded with delay cells ahead of their start buffers to
the common target.

Local clock gates. Below the regional gates, 65 more sdlclkp_1 cells gate the register groups that load only on a
strobe, and each history SRAM's ``clk0``, which is written once per sample. A search on noise would otherwise clock
the gated registers of the search region 20 to 40 times for each load. The local gates of the CFO and averaging
regions see no edge while searching, because their regional gates are closed. Every local gate's enable is its
registers' own load condition, or the union of them, formed from register outputs. Gates whose registers have an
asynchronous reset are also open while the synchronized reset is asserted, so that those registers see a clock edge
during a reset held from power-up. Every test enable is ``scan_en``, which opens the gates in shift. The west port
registers, the strobe and valid registers, which load every cycle, and the state machine's own registers stay on the
region's or the root's clock.

The 976 segment flops of the coefficient ring also stay on the correlator's regional clock, each loading on the shift
bit of its leaf. Gates of their own would stand at the east end of the band, 1.8 to 2.3 mm from the regional gate,
and in the layouts tried with such gates the latest of their trees ended 3.51 to 4.34 ns late-derated, above the
insertion limit, however the gates were fed.

Where the enable is exactly the registers' condition outside reset, the registers load on every edge that the gate
passes and test no condition of their own, which saves an enable flop or a multiplexer per bit. All the registers
behind 53 gates do so: the six of ``fe_capture``, the 16 buffer segment gates and the four sliding sum gates of the
autocorrelators, the chain sum and square gates of ``stf_detect``, the four read data captures of ``history_ctrl``,
the detection gate of ``sync_fsm``, the eight gates of ``cfo_autocorr``, the eight write queue entries of
``cfo_loop`` and the two gates of ``ltf_average``. The accumulators of ``cfo_autocorr`` load on every gated edge and take the clear as a data select.
Behind five more gates some registers keep a condition of their own:

* The products of each ``stf_autocorr`` keep ``quant_valid``, because their gate also opens during reset and they
  have no reset to hold them. The write pointer and wrap flag load on every edge.
* The pass flags, plateau counts and strong flag of ``stf_detect`` keep their own subband's square strobe, while
  the detection gate opens on either. The detection references load on every edge.

Behind the other seven gates every register keeps its condition, or the gate clocks a macro. Each stored index of
``history_ctrl`` loads on its own subband's write strobe, each counter of ``cfg_regs`` on its own event, and each
writable register of ``cfg_regs`` on a write to its address. The read data of ``cfg_regs`` keeps the performed
access, because its gate also opens during reset and it has no reset. The four history SRAM gates clock the macros,
which also take ``en0``.

The testbench checks the 58 gates whose registers dropped a condition at every edge of the gate's input clock,
outside reset and shift. ``tb/gate_enable_check.sv`` covers the 35 gates of ``fe_capture``, the autocorrelators,
the read data captures of ``history_ctrl`` and ``sync_fsm``, ``tb/detect_gate_check.sv`` the five of
``stf_detect`` and ``tb/unit_gate_check.sv`` the 18 of ``cfo_autocorr``, ``cfo_loop`` and ``ltf_average``. Each
check fails a run when a gate opens without the condition that its registers dropped. The unit check also fails it
when the gate stays closed with the condition.

The flop counts are those of the layout of run ``n7``, 3,796 flops behind the 65 gates. The tree of
``u_stf_autocorr_c1_bw1.u_clock_gate_bank1`` also clocks the scan lock-up latch of one chain, so the clock report
counts 65 pins there and 3,797 in all. The last column gives how often the gate opens during a search on noise, in
edges of ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 34 30 6 18 12

   * - Gate
     - Registers
     - Flops
     - Enable
     - Edges while searching
   * - ``u_fe_capture.u_clock_gate_bw2``
     - sample index (2 MHz)
     - 16
     - the subband's port strobe
     - 1 in 20
   * - ``u_fe_capture.u_clock_gate_bw1``
     - sample index (1 MHz)
     - 16
     - the subband's port strobe
     - 1 in 40
   * - ``u_fe_capture.u_clock_gate_c0_bw2``
     - captured and quantized sample of ``c0_bw2``
     - 32
     - the subband's port strobe
     - 1 in 20
   * - ``u_fe_capture.u_clock_gate_c1_bw2``
     - captured and quantized sample of ``c1_bw2``
     - 32
     - the subband's port strobe
     - 1 in 20
   * - ``u_fe_capture.u_clock_gate_c0_bw1``
     - captured and quantized sample of ``c0_bw1``
     - 32
     - the subband's port strobe
     - 1 in 40
   * - ``u_fe_capture.u_clock_gate_c1_bw1``
     - captured and quantized sample of ``c1_bw1``
     - 32
     - the subband's port strobe
     - 1 in 40
   * - ``u_stf_autocorr_c0_bw2.u_clock_gate_sample``
     - write pointer, wrap flag, products
     - 57
     - ``quant_valid``
     - 1 in 20
   * - ``u_stf_autocorr_c0_bw2.u_clock_gate_sums``
     - sliding sums
     - 74
     - product valid
     - 1 in 20
   * - ``u_stf_autocorr_c0_bw2.u_clock_gate_bank0`` to ``bank3`` (4 gates)
     - buffer segments 0 to 3, one each
     - 128 each
     - ``quant_valid``
     - 1 in 20
   * - ``u_stf_autocorr_c1_bw2.u_clock_gate_sample``
     - write pointer, wrap flag, products
     - 57
     - ``quant_valid``
     - 1 in 20
   * - ``u_stf_autocorr_c1_bw2.u_clock_gate_sums``
     - sliding sums
     - 74
     - product valid
     - 1 in 20
   * - ``u_stf_autocorr_c1_bw2.u_clock_gate_bank0`` to ``bank3`` (4 gates)
     - buffer segments 0 to 3, one each
     - 128 each
     - ``quant_valid``
     - 1 in 20
   * - ``u_stf_autocorr_c0_bw1.u_clock_gate_sample``
     - write pointer, wrap flag, products
     - 56
     - ``quant_valid``
     - 1 in 40
   * - ``u_stf_autocorr_c0_bw1.u_clock_gate_sums``
     - sliding sums
     - 74
     - product valid
     - 1 in 40
   * - ``u_stf_autocorr_c0_bw1.u_clock_gate_bank0`` to ``bank3`` (4 gates)
     - buffer segments 0 to 3, one each
     - 64 each
     - ``quant_valid``
     - 1 in 40
   * - ``u_stf_autocorr_c1_bw1.u_clock_gate_sample``
     - write pointer, wrap flag, products
     - 56
     - ``quant_valid``
     - 1 in 40
   * - ``u_stf_autocorr_c1_bw1.u_clock_gate_sums``
     - sliding sums
     - 74
     - product valid
     - 1 in 40
   * - ``u_stf_autocorr_c1_bw1.u_clock_gate_bank0`` to ``bank3`` (4 gates)
     - buffer segments 0 to 3, one each
     - 64 each
     - ``quant_valid``
     - 1 in 40
   * - ``u_stf_detect.u_clock_gate_sum_bw2``
     - chain sums
     - 74
     - either chain's ``corr_valid``
     - 1 in 20
   * - ``u_stf_detect.u_clock_gate_sum_bw1``
     - chain sums
     - 74
     - either chain's ``corr_valid``
     - 1 in 40
   * - ``u_stf_detect.u_clock_gate_square_bw2``
     - squared sums, energy square, shift amounts
     - 96
     - the subband's sum valid
     - 1 in 20
   * - ``u_stf_detect.u_clock_gate_square_bw1``
     - squared sums, energy square, shift amounts
     - 96
     - the subband's sum valid
     - 1 in 40
   * - ``u_stf_detect.u_clock_gate_detect``
     - detection references, plateau counts, pass and strong flags
     - 55
     - either subband's square valid
     - 3 in 40
   * - ``u_history_ctrl.u_clock_gate_stored``
     - stored sample indices
     - 32
     - either subband's write strobe
     - 3 in 40
   * - ``u_history_ctrl.u_clock_gate_capture_c0_bw2``
     - read data beside ``u_hist_c0_bw2``
     - 32
     - a port-0 read of that SRAM in flight
     - none
   * - ``u_history_ctrl.u_clock_gate_capture_c1_bw2``
     - read data beside ``u_hist_c1_bw2``
     - 32
     - a port-0 read of that SRAM in flight
     - none
   * - ``u_history_ctrl.u_clock_gate_capture_c0_bw1``
     - read data beside ``u_hist_c0_bw1``
     - 32
     - a port-0 read of that SRAM in flight
     - none
   * - ``u_history_ctrl.u_clock_gate_capture_c1_bw1``
     - read data beside ``u_hist_c1_bw1``
     - 32
     - a port-0 read of that SRAM in flight
     - none
   * - ``u_hist_gate_c0_bw2``
     - ``clk0`` of ``u_hist_c0_bw2``
     - (macro)
     - the SRAM's port-0 enable (``en0``)
     - 1 in 20
   * - ``u_hist_gate_c1_bw2``
     - ``clk0`` of ``u_hist_c1_bw2``
     - (macro)
     - the SRAM's port-0 enable (``en0``)
     - 1 in 20
   * - ``u_hist_gate_c0_bw1``
     - ``clk0`` of ``u_hist_c0_bw1``
     - (macro)
     - the SRAM's port-0 enable (``en0``)
     - 1 in 40
   * - ``u_hist_gate_c1_bw1``
     - ``clk0`` of ``u_hist_c1_bw1``
     - (macro)
     - the SRAM's port-0 enable (``en0``)
     - 1 in 40
   * - ``u_cfg_regs.u_clock_gate_config``
     - writable registers, read data
     - 108
     - a register access performed
     - none
   * - ``u_cfg_regs.u_clock_gate_count``
     - detection and abort counters
     - 32
     - a detection or an abort
     - none
   * - ``u_sync_fsm.u_clock_gate_detect``
     - packet values taken at detection
     - 95
     - a detection
     - none
   * - ``u_cfo_autocorr.u_clock_gate_held``
     - held word
     - 24
     - a read word with ``word_odd`` low
     - none
   * - ``u_cfo_autocorr.u_clock_gate_pair``
     - operand pair
     - 48
     - a read word with ``word_odd`` high
     - none
   * - ``u_cfo_autocorr.u_clock_gate_sum_bw2_i``
     - accumulator, 2 MHz I
     - 32
     - the clear, or a sum for that accumulator
     - none
   * - ``u_cfo_autocorr.u_clock_gate_sum_bw2_q``
     - accumulator, 2 MHz Q
     - 32
     - the clear, or a sum for that accumulator
     - none
   * - ``u_cfo_autocorr.u_clock_gate_sum_bw1_i``
     - accumulator, 1 MHz I
     - 32
     - the clear, or a sum for that accumulator
     - none
   * - ``u_cfo_autocorr.u_clock_gate_sum_bw1_q``
     - accumulator, 1 MHz Q
     - 32
     - the clear, or a sum for that accumulator
     - none
   * - ``u_cfo_autocorr.u_clock_gate_magnitude_bw1``
     - 1 MHz magnitude
     - 32
     - decision step 1
     - none
   * - ``u_cfo_autocorr.u_clock_gate_magnitude_bw2``
     - 2 MHz magnitude
     - 32
     - decision step 4
     - none
   * - ``u_cfo_loop.g_entry[0].u_clock_gate_entry`` to ``g_entry[7]`` (8 gates)
     - write queue entries 0 to 7, one each
     - 32 each
     - a corrected sample in ``CORRECT`` with the queue tail at the gate's entry
     - none
   * - ``u_ltf_average.u_clock_gate_write_data``
     - SRAM write data of both chains
     - 64
     - the valid bit of the element at the SRAM stage
     - none
   * - ``u_ltf_average.u_clock_gate_capture``
     - read data captured beside both macros
     - 64
     - ``capture_pending``
     - none

Each local gate is placed at the middle of the pins it clocks and drives a tree of its own, which is padded ahead of
the gate to the common latency. A region's local gates are fed in groups of about five. Each group has a driver at
its middle, which a spoke (a buffer beside the regional gate and its double-width wire) reaches. A gate whose tree
still ends late after padding gets a spoke of its own. Such a spoke longer than 1,500 um is repeated halfway by a
second ``clkbuf_16``, because one buffer took 1.03 ns to drive a spoke of 2 mm; in run ``n9`` no spoke is that
long. The spokes are kept from timing repair, which would otherwise buffer them as signal nets. The three gates of
the root hang from one more start buffer on the trunk. Where a routed tree still ends above 3.46 ns late-derated,
the ECO takes a pad off ahead of its gate and gives the gate the stronger sdlclkp_4, or upsizes the inverters on
the way to a region tree's late pins (run ``n9``: ``u_history_ctrl.u_clock_gate_capture_c1_bw1`` and the
correlator's near tree). A local gate's enable launches from
registers at full insertion delay into a gate that sees the clock 0.6 to 1.3 ns earlier than its registers, so its
loop is timed as the regional one is.

``reg_clk`` has its own tree on the north side, padded at its root to the same latency target as ``core_clk``, so that
in shift, where ``scan_clk`` drives both pins, all port registers share one arrival window.

Crossings. Every ``cfg_*`` input is registered on ``reg_clk`` beside its pin. The registered request and the
register side's reset state cross to ``core_clk`` through two-flop synchronizers; the acknowledge and the core's
reset state cross back the same way. The address, write data and read data are held stable by the handshake and
captured under the synchronized control. The reset state of each domain crosses as a plain synchronized level, never
as an asynchronous reset of the other domain's logic.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Unit
     - Region
     - Function
   * - ``fe_capture``
     - search
     - West port registers, subband sample indices, 4-bit quantizers, history write data
   * - ``stf_autocorr`` x4
     - search
     - Sliding lag-W and lag-W/2 autocorrelation and energy of one stream, shift-register buffer in flip-flops
   * - ``stf_detect``
     - search
     - Chain sums, squares, division-free compares, plateau counts, detection references
   * - ``history_ctrl``
     - search
     - Port 0 of the four history SRAMs: sample writes first, then reads and writes for the CFO unit
   * - ``sync_fsm``
     - root
     - Packet state machine, gate enables, deadline, plateau loss, ``fe_agc_freeze`` and ``fe_cfo_word`` registers
   * - ``cfo_autocorr``
     - cfo
     - Full-precision lag-W autocorrelation over the CFO window and loop periods, band decision
   * - ``rotator``
     - cfo
     - Folded CORDIC, vectoring and rotation
   * - ``cfo_loop``
     - cfo
     - Coarse estimate, second-order loop, word, correction sequencing
   * - ``xcorr_array``
     - xcorr
     - History port 1 reads, broadcast tree, coefficient ring and reference ROM, ``xcorr_lane`` x ``LANES``, pass
       scheduling
   * - ``xcorr_peak``
     - xcorr
     - Magnitudes, chain combining, peak search and confirmation
   * - ``ltf_average``
     - avg
     - In-place LTS averaging through the averaging SRAMs' port 0
   * - ``dm_port``
     - avg
     - Header and LTF read-out over valid/ready, east port registers
   * - ``cfg_port``
     - ``reg_clk``
     - Register port, pin registers, handshake and crossings on the register side
   * - ``cfg_regs``
     - root
     - Register file and the core side of the handshake

Unit sizes
~~~~~~~~~~

The table gives each unit's cells, flip-flops and cell area as ``make unit-sizes`` counts them in the synthesized
netlist, with ``LANES`` = 24, for release 1.2 (the RTL of commit 6db4016 synthesized with that release's flow, run
``u12``) and for release 2.0 (this RTL synthesized with its own flow, run ``n7``). Flip-flops and clock gates carry
their unit's instance path in the flat netlist. A gate goes to the one unit whose registers it feeds or, where it
feeds several, to the one among them that also feeds it, and the rest are counted as shared. Areas are slow-corner
Liberty areas before the scan flops are swapped in. A unit whose RTL did not change can come out differently from
one synthesis run to the next: the 24 lanes have 1,274 fewer cells in run ``n7`` than in ``u12``, for 1.6% less
area. The flow of release 2.0 synthesizes without the extra setup margin of release 1.2,
which on the same RTL gives 4,632 um2 less. Its adder chains came out long enough that the setup slack at ss fell
to +0.213 ns, so release 2.1 repairs setup in the layout 0.55 ns past the limit instead, which gives +0.690 ns on
the same netlist (run ``n13``). The plan columns hold the estimates from which the block was first
sized, with the correlator at 32 lanes.

.. list-table::
   :header-rows: 1
   :widths: 20 11 9 10 11 9 10 10 10

   * - Unit
     - 1.2 cells
     - 1.2 flops
     - 1.2 area (um2)
     - 2.0 cells
     - 2.0 flops
     - 2.0 area (um2)
     - Plan cells
     - Plan flops
   * - ``fe_capture``
     - 608
     - 266
     - 8,472
     - 515
     - 266
     - 6,955
     - 900
     - 220
   * - ``stf_autocorr`` x4
     - 9,503
     - 2,206
     - 105,340
     - 5,691
     - 2,206
     - 81,041
     - 7,200
     - 2,900
   * - ``stf_detect``
     - 4,974
     - 481
     - 48,086
     - 4,384
     - 413
     - 40,390
     - 2,000
     - 250
   * - ``sync_fsm``
     - 872
     - 228
     - 10,021
     - 672
     - 228
     - 9,027
     - 500
     - 80
   * - ``history_ctrl``
     - 266
     - 166
     - 5,373
     - 221
     - 166
     - 4,011
     - 900
     - 150
   * - ``cfo_autocorr``
     - 3,035
     - 516
     - 31,470
     - 2,710
     - 414
     - 24,779
     - 2,200
     - 150
   * - ``rotator`` + ``cfo_loop``
     - 9,747 + 2,051
     - 745 + 511
     - 95,091
     - 5,684 + 1,998
     - 372 + 514
     - 62,198
     - 3,800
     - 1,000
   * - ``xcorr_array``, of which 24 ``xcorr_lane``
     - 22,839, of which 17,547
     - 5,072, of which 2,928
     - 246,142, of which 166,139
     - 21,124, of which 16,273
     - 4,842, of which 2,928
     - 235,661, of which 163,397
     - 15,500 (32 lanes)
     - 1,900 (32 lanes)
   * - ``xcorr_peak``
     - 1,316
     - 334
     - 13,951
     - 1,259
     - 334
     - 13,828
     - 1,400
     - 200
   * - ``ltf_average`` + ``dm_port``
     - 1,039 + 284
     - 252 + 145
     - 17,286
     - 959 + 279
     - 252 + 145
     - 15,638
     - 1,100
     - 200
   * - ``cfg_port`` + ``cfg_regs``
     - 72 + 601
     - 48 + 147
     - 8,294
     - 71 + 566
     - 48 + 147
     - 8,015
     - 1,300
     - 420
   * - Clock gates, reset synchronizers
     - 43
     - 4
     - 423
     - 41
     - 4
     - 406
     -
     -
   * - Shared between units
     - 430
     - 0
     - 2,972
     - 482
     - 0
     - 3,169
     -
     -
   * - Total, less the six macros
     - 57,680
     - 11,121
     - 592,921
     - 46,656
     - 10,351
     - 505,119
     - 36,800
     - 7,470

The clock gates row holds the gate cells that stand at the top level (the four regional gates and the four history
SRAM gates) with the reset synchronizers. Every other local gate is counted in the unit whose registers it clocks.

Where a unit is larger than its plan, the netlist shows why (``make unit-sizes UNIT_DETAIL="UNIT ..."`` lists a
unit's gates by the registers they feed). Neither function was added nor taken away to reach a size.

* ``xcorr_array``: each lane registers a 15-bit complex product and keeps two 22-bit complex accumulators, 122 flops
  a lane and 2,928 in all, more than the plan gave the whole array at 32 lanes. The complex multiply of a 10-bit
  sample by a 4-bit coefficient takes about 350 gates a lane and the two accumulator adders about 200. Outside the
  lanes the coefficient ring holds 976 flops in its segments, and 54 in the pair counts and pass kinds beside the
  leaves. The segments stay on the correlator's regional clock as flops with an enable, the shift bit of their leaf
  (see `Clocks and regions`_). The broadcast tree holds 216 flops and the port 1 capture registers 120. In release
  1.2 the ring also carried a start and an end marker beside each entry, 1,243 flops in all. These marker rings are
  gone, because each lane's window start and end are decoded from the pair count of its leaf.
* ``rotator`` and ``cfo_loop``: the folded CORDIC registers 24-bit X and Y and a 16-bit angle after the
  normalization stage and after each of its four loop stages, and with the control bits and the rounded sample that
  makes 372 flops, where release 1.2's pipeline for one operation a cycle had 745. Its cells are the normalization
  shift, the adders of eight iterations, the choice between the two passes and the gain scaling. ``cfo_loop`` adds
  the correction write queue (eight 32-bit entries, each behind a local gate) and the 20-bit frequency and integral
  registers.
* ``stf_detect``: the squarers of the chain sums, four of 15 bits and one of 14 bits for each subband, took about
  2,600 gates in release 1.2, more than the plan gave the unit. The two subbands keep squarers of their own,
  because both can strobe in the same cycle, and a squarer shared between them measured larger. The 413 flops hold
  the chain sums, the squares with the energy square and the shift amounts, and the plateau state.
* ``cfo_autocorr``: the full-precision sums of both subbands are held in four 32-bit accumulators, with the
  operand, product and sum registers ahead of them and the two 32-bit magnitudes of the band decision, 414 flops
  against 150. Of these, 264 load behind eight local gates. Release 1.2 also registered the absolute values, with
  516 flops.
* ``sync_fsm``: it holds the packet's 16-bit results for the registers and the header, both subbands' search
  starts, the first search's metric for a dual packet and the ``fe_cfo_word`` port register.
* ``ltf_average``, ``dm_port``, ``xcorr_peak``, ``history_ctrl``, ``fe_capture``: more flops than planned
  (``dm_port`` registers the output word and the next one, ``xcorr_peak`` its 21- to 23-bit magnitudes and
  metrics), with cells near or below the plan.

The autocorrelators are now below their plan. Their buffer shifts and is read at four fixed taps, so release 1.2's
write decode on every bit and read multiplexer over the whole buffer are gone.

With the scan flops swapped in after the floorplan, release 2.0 enters placement with 569,943 um2 of cells, 14.0%
less than the 662,832 um2 of release 1.2, and the layout adds its buffers.

Unit boundaries
~~~~~~~~~~~~~~~

The signals below join the units. Widths are in brackets, and the clock in the last column. ``rst_n`` is the
synchronized core reset. Stream order is c0_bw2, c1_bw2, c0_bw1, c1_bw1 wherever a 4-bit vector holds one bit for
each stream.

.. list-table:: Detection front (``fe_capture``, ``stf_autocorr``, ``stf_detect``)
   :header-rows: 1
   :widths: 30 14 56

   * - Signal
     - From, to
     - Meaning
   * - ``capture_index_bw2`` [16], ``capture_index_bw1`` [16]
     - fe_capture, out
     - Index of the sample now in the subband's port register; 0xFFFF before the first
   * - ``quant_valid`` [4], ``quant_i_*``, ``quant_q_*`` [4]
     - fe_capture to stf_autocorr
     - Quantized sample at edge 1, one strobe per stream
   * - ``write_valid_bw2``, ``write_valid_bw1``, ``write_index_bw2`` [16], ``write_index_bw1`` [16],
       ``write_data_*`` [32]
     - fe_capture to history_ctrl
     - Stored-format sample of both chains of a subband at edge 1, with its index
   * - ``corr_p_i``, ``corr_p_q``, ``corr_h_i``, ``corr_h_q`` [15], ``corr_r`` [14], ``corr_valid``
     - stf_autocorr to stf_detect
     - P, H and R after the update at edge 3
   * - ``detect_bw2``, ``detect_bw1``
     - stf_detect to sync_fsm
     - One-cycle completion flags at edge 6
   * - ``pass_valid_bw2``, ``pass_bw2``, ``pass_valid_bw1``, ``pass_bw1``
     - stf_detect to sync_fsm
     - Plateau test result of each sample at edge 6
   * - ``reference_index_bw2`` [16], ``reference_index_bw1`` [16]
     - stf_detect to sync_fsm
     - m of each subband for the sample whose result is at edge 6 (capture indices sampled at edge 0)
   * - ``strong_bw2``
     - stf_detect to sync_fsm
     - Strong test of the 2 MHz sample m\ :sub:`2`, registered with its plateau test
   * - ``full_shift`` [4], ``half_shift`` [4], ``reject_enable``, ``plateau_bw2`` [10], ``plateau_bw1`` [10]
     - cfg_regs to stf_detect
     - Configuration, static between detections

.. list-table:: Control, history port 0 and the CFO unit
   :header-rows: 1
   :widths: 30 14 56

   * - Signal
     - From, to
     - Meaning
   * - ``cfo_start``, ``correct_start``
     - sync_fsm to cfo
     - High while the state is ``CFO`` or ``CORRECT``
   * - ``detect_subband``, ``reference_index_bw2`` [16], ``reference_index_bw1`` [16], ``strong_bw2``,
       ``loop_periods`` [3]
     - sync_fsm to cfo
     - Held from the detection edge
   * - ``bandwidth_valid``, ``dual``
     - cfo to sync_fsm
     - Band decision (1 = dual packet, 0 = 2 MHz), held until ``cfo_start`` falls
   * - ``cfo_done``, ``cfo_word`` [16]
     - cfo to sync_fsm
     - Final word ready; sync_fsm loads ``fe_cfo_word`` and enters ``CORRECT`` at edge E
   * - ``search_start`` [16]
     - sync_fsm to cfo, xcorr
     - p\ :sub:`lo`, valid from ``bandwidth_valid``
   * - ``correct_done``
     - cfo to sync_fsm
     - Correction finished
   * - ``stored_index_bw2`` [16], ``stored_index_bw1`` [16]
     - history_ctrl, out
     - Index of the next sample to be written; every lower index (within 512) is in the SRAM
   * - ``hist_read_req``, ``hist_read_stream`` [2], ``hist_read_addr`` [9], ``hist_read_ready``
     - cfo to history_ctrl
     - Port 0 read request, taken when ready
   * - ``hist_read_valid``, ``hist_read_data`` [32]
     - history_ctrl to cfo
     - Read data, in request order
   * - ``hist_write_req``, ``hist_write_stream`` [2], ``hist_write_addr`` [9], ``hist_write_data`` [32],
       ``hist_write_ready``
     - cfo to history_ctrl
     - Port 0 write request (correction), taken when ready

.. list-table:: Correlator, averaging and hand-over
   :header-rows: 1
   :widths: 30 14 56

   * - Signal
     - From, to
     - Meaning
   * - ``xcorr_start``, ``average_start``, ``handover_start``
     - sync_fsm to xcorr, avg
     - High while the state is ``XCORR``, ``AVERAGE`` or ``HANDOVER``
   * - ``bandwidth``, ``search_start`` [16], ``search_length`` [10], ``xcorr_threshold`` [16]
     - sync_fsm, cfg_regs
     - Held for the packet
   * - ``cfo_word`` [16], ``detect_index`` [16]
     - sync_fsm to dm_port
     - Header fields
   * - ``xcorr_done``, ``xcorr_found``, ``timing_index`` [16], ``peak_metric`` [23]
     - xcorr to sync_fsm
     - Search result, held until ``xcorr_start`` falls
   * - ``catchup_cycles`` [16], ``catchup_results`` [16]
     - xcorr to cfg_regs
     - Throughput counters of the last complete catch-up pass (registers 0x11 and 0x12)
   * - ``average_done``, ``handover_done``
     - avg to sync_fsm
     - Held until the start falls
   * - ``hist_port1_en_bw2``, ``hist_port1_en_bw1``, ``hist_port1_addr`` [9]
     - xcorr to history SRAMs
     - Port 1 reads of both chains of a subband
   * - ``hist_port1_data_*`` [32]
     - history SRAMs to xcorr
     - Port 1 read data, captured beside the macro at the next rising edge
   * - ``avg_en``, ``avg_we``, ``avg_addr`` [8], ``avg_wdata_c0``, ``avg_wdata_c1``, ``avg_rdata_c0``,
       ``avg_rdata_c1`` [32]
     - avg to averaging SRAMs
     - Both chains' averaging SRAMs, accessed together

Floorplan
---------

The outline is a rectangle of 1.6:1 along the west-east flow of the samples, sized from the starting utilization
of 45%: the cell area entering placement, scan flops included, over the core area less the macros. With the
synthesized 569,943 um2 of cells of release 2.0 (run ``n7``) the core less macros is 569,943 / 0.45 = 1,266,540 um2,
and with the 1,519,579 um2 of the six macros the core is 2,786,119 um2. At 1.6:1, rounded up to the row and site
grid, that gives a core of 2,107.72 x 1,321.92 um (1.594:1). The outline was frozen with the RTL of release 2.0: the
die is 2,127.96 x 1,343.68 um and the core 2,107.72 x 1,321.92 um, 10.12 um in from the west and east edges and
10.88 um from the south and north edges. The floorplan script takes these figures and reports the starting
utilization that results, 45.0% in run ``n7`` (569,943 um2 of cells over 1,266,658 um2). Release 1.2, with 662,832
um2 of cells, had a die of 2,202.94 x 1,387.20 um.

The six macros take more than half of the core, so they stand in two rows along the north and south edges, with the
logic band between them. Each row holds, west to east, the 2 MHz history SRAM, the 1 MHz history SRAM and the
averaging SRAM of one chain (chain 1 north, chain 0 south), so that both chains of one subband share a column and
the history port 1 data reach the correlator from both sides of the band. Port 0 faces the band (north row R0, south
row MX). The two rows are 683.1 + 683.1 + 479.8 = 1,846 um of macros; the remaining width goes to two gaps of about
66 um between the macros and to the row ends. A channel of about 40 um between each row and the core edge, and the
gaps, have rows and hold the port 1 capture registers, the SRAM address drivers and ties, and the register port
under the north pins. Soft blockages stand only at the gap mouths, where global routing would otherwise overflow.
The band is about 409 um tall and holds, west to east, the gate cluster and the state machine beside the
``core_clk`` pin with the west port registers, the search region, the CFO region, the correlator with its broadcast
tree along the band, and the averaging region with the east port registers. In release 1.2's placement the band
stood at 56% density, the channels at 16 to 19% and the gaps at 32 to 46% (run ``m1``).

Pins stay on their edges (front end west, demodulator east, register port north in the west gap, scan south in the
two gaps), in the data order of their buses. The floorplan script finds every macro and port by query and sets the
macro positions from these rules.

Power grid. The cell rows carry met1 rails, met4 straps of 1.6 um at a 54.4 um pitch run north-south over the band
and channels, and met5 straps of 1.6 um at a 27.2 um pitch run west-east over the whole block, macros included, to
meet the chip's straps. Each SRAM's met4 supply pins are joined from met5. Signals use met1 to met4 only. The drop
is computed with the met5 straps fed at both block edges, with 4 mW in each SRAM.

Spare cells and decoupling
--------------------------

A logic fix found after the masks are made must go into the metal layers alone, so the layout carries spare cells
in groups. Two mixes are used. Groups of the control mix stand where the control logic is placed, because that is
where fixes land: every register of the detection state machine (``u_sync_fsm``), the history control
(``u_history_ctrl``), the register block (``u_cfg_regs``, ``u_cfg_port``), the correlator's peak logic
(``u_xcorr_peak``) and the demodulator port (``u_dm_port``) lies within 75 um of one. Groups of the common mix fill
in until every row point in the band, the two gaps and the channels lies within 100 um of a group.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Cell (sky130_fd_sc_hd)
     - Common
     - Control
     - Use in a fix
   * - ``nand2_1``
     - 2
     - 3
     - Any two-input function, and the stand-in for most gates of a patch
   * - ``nor2_1``
     - 1
     - 2
     - Any two-input function
   * - ``and4_1``
     - 1
     - 2
     - All-ones and compare terms, with a second stage that drives a longer net
   * - ``nand3_1``, ``nand4_1``, ``nor3_1``
     - 0
     - 1 each
     - Wide ANDs and ORs in one level
   * - ``a21oi_1``, ``o21ai_1``
     - 1 each
     - 1 each
     - AND-OR and OR-AND with inversion, a gated enable in one cell
   * - ``a21o_1``
     - 0
     - 1
     - A flag ORed into a read-back bit
   * - ``xor2_1``
     - 0
     - 1
     - Compare and parity
   * - ``inv_2``
     - 1
     - 2
     - Polarity, and a driver for a long net
   * - ``buf_4``
     - 1
     - 1
     - Long nets, and delay for hold
   * - ``buf_8``
     - 0
     - 1
     - A net of 100 to 150 um with many loads
   * - ``dfrtp_1``
     - 1
     - 2
     - New state, with an asynchronous reset
   * - ``sdlclkp_1``
     - 0
     - 1
     - A clock gate with a test enable, as every gate of the design has
   * - ``conb_1``
     - 1
     - 1
     - Ties the group's inputs low, and is itself a spare tie
   * - Group
     - 10 cells, 70.1 um2
     - 22 cells, 181.2 um2
     -

Choice of the mix
~~~~~~~~~~~~~~~~~

The mix follows what fixes use. In release 2.0's netlist the six control units above hold 1,840 gates in the data
cones of their 1,068 registers (gates whose cone reaches only that unit's ``D``, ``DE`` or ``GATE`` pins, without
buffers and clock cells):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15

   * - Gate family
     - Gates
     - Share
   * - ``a22o``, ``a22oi`` (load enables and read multiplexers)
     - 402
     - 21.8%
   * - ``nand2``
     - 207
     - 11.2%
   * - ``inv``
     - 195
     - 10.6%
   * - ``o21ai``, ``a21oi``
     - 200
     - 10.9%
   * - ``o22ai``, ``o221ai``, ``a221oi``, ``a221o``
     - 199
     - 10.8%
   * - ``and2``, ``nor2``
     - 167
     - 9.1%
   * - ``xor2``, ``xnor2``
     - 101
     - 5.5%
   * - ``fa`` (counters)
     - 69
     - 3.8%
   * - ``nand3``, ``nand4``, ``and3``, ``nor3``
     - 62
     - 3.4%
   * - Other
     - 238
     - 12.9%

In release 2.0's layout (run ``n12``) the register block lies at x 784 to 980 um and y 787 to 1,318 um, with
the event counters about (830, 842) and the register port in the west gap above it, the state machine about
(872, 805), the peak logic at x 969 to 1,481 um and the demodulator port at x 1,326 to 1,908 um, all in the band.

A fix seldom adds a load enable or a read multiplexer of its own. It changes the term that drives one, as the
ECO drill does. What it adds are terms over a counter or a state: all-ones and compare terms, a flag ORed into a
read-back bit, inversions, and one flop per flag. On release 2.0's mix, the drill's patch (saturating
``DETECT_COUNT`` and ``ABORT_COUNT`` and a flag in ``STATUS[9]``) took 35 cells (16 ``nand2_1``, 10 ``nor2_1``,
4 ``inv_1``, 3 ``a21oi_1``, 1 ``o21ai_1``, 1 ``dfrtp_1``), because its two all-ones detectors (11 and 15 inputs)
take 24 of the 34 gates in two-input gates alone. With four-input gates the same patch takes 20 cells (3
``and4_1``, 3 ``nand4_1``, 4 ``nand2_1``, 3 ``nor2_1``, 2 ``inv_2``, 1 each of ``a21o_1``, ``a21oi_1``,
``nand3_1``, ``nor3_1`` and ``dfrtp_1``). No multiplexer, ``xor2`` or ``a22oi`` was used in either build, so the
control mix keeps one ``xor2_1`` and the common mix none. The counts of the control mix were sized from this
drill, the saturating counters of the register block: three control groups hold the gates of one such patch, and
every control register has at least one control group within 85 um.

The drive of each spare output follows from the slow library. The table gives the load at which the output
transition reaches 0.75 ns (of the 1.0 ns limit) from a 0.5 ns input at ss, 1.60 V, 100 C, and the routed
length that this load allows with 5 fF of pins and 0.21 fF per um (run ``n12``'s signal nets):

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 15

   * - Driver
     - Area, um2
     - Load, fF
     - Routed length, um
   * - ``a21oi_1``, ``o21ai_1``, ``nand4_1``
     - 5.0 to 6.3
     - 22 to 23
     - 80 to 87
   * - ``nor2_1``
     - 3.8
     - 25
     - 95
   * - ``nand2_1``
     - 3.8
     - 46
     - 197
   * - ``and4_1``
     - 8.8
     - 49
     - 211
   * - ``inv_2``
     - 3.8
     - 103
     - 467
   * - ``buf_4``
     - 7.5
     - 174
     - 802
   * - ``buf_8``
     - 15.0
     - 306
     - 1,432

A spare output that runs 100 to 150 um to another group or to the layout's loads is therefore too long for the
``_1`` AND-OR gates and for ``nor2_1``, which is what the drill's slew misses on release 2.0's layout came from.
``inv_2`` has the area of ``inv_1`` and 1.7 times its drive, so it replaces ``inv_1``. Every group keeps a
``buf_4``, and each control group adds a ``buf_8``. The mapper puts one of them ahead of any patch net that its
driver can't carry (see :doc:`integration`). ``buf_2`` is dropped, since a ``buf_4`` serves for hold as well.

Each group holds one ``dfrtp_1``, and a control group two, because a fix that adds state (a sticky flag, a
saturation bit) lands in the control logic and needs a flop within reach of the registers it works with. The
clock gate stays in the control groups alone.

Group plan
~~~~~~~~~~

The flow picks the sites after global placement from points sampled on the rows (every 10 um along every fourth
row). It first puts one group beside the register port's ``reg_clk`` logic, one beside the west port registers
and one beside the east port registers. It then takes, one at a time, the site that brings most control registers
within 75 um, until every one is, and drops each such site whose registers others also reach. These sites get the
control mix. It then adds common groups, one at a time, at the site that covers most row points still uncovered.
Last, it drops every common site whose points other sites cover, replaces two common sites by one wherever one
covers all that only those two cover, and moves each common site to where it overlaps the others least, six times
with a fixed seed. The three forced sites keep the common mix unless a control site falls on the same point.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Release 2.0 (run ``n12``)
     - Run ``n13``
   * - Groups
     - 112
     - 97 (34 control, 63 common)
   * - Spare cells
     - 1,344
     - 1,378
   * - Spare area
     - 10,510 um2
     - 10,583 um2
   * - Share of the 570,269 um2 of cells
     - 1.84%
     - 1.86%
   * - Farthest row point from a group, placed and signed layout
     - 103.3 um
     - 103.8 and 104.1 um
   * - Farthest control register from a control group
     -
     - 77.5 um
   * - Free logic gates within 200 um of the counters (830, 842)
     - 51 (15 ``nand2_1``, 8 ``o21ai_1``, 7 each of ``nor2_1``, ``a21oi_1``, ``xor2_1`` and ``inv_1``)
     - 134, 41 of them ``and4_1``, ``nand4_1``, ``nand3_1`` or ``nor3_1``
   * - Decap, against 8.5 times the packet's switched capacitance
     - 1,551.5 pF (8.6 times 180.7 pF)
     - 1,540.2 pF (8.6 times 180.0 pF)

The cover takes fewer groups than release 2.0's (97 against 112) because the merging and spreading of common sites
saves 21 of the greedy cover's 118 sites, so the richer groups fit in about the same area. Legalization moves a
group's cells away from its site, so the floorplan check allows 110 um to a row point and 85 um to a control
register. The starting utilization stays defined without the spares (45.0%), and is 45.9% with them.

Every free gap holds decap, so area that the spares or the repairs take comes out of the decap. Run ``n13`` has
11.3 pF less decap than run ``n12`` (``make decap-report``). The spares take 73 um2 more than release 2.0's. Most
of the rest went to the repairs of the layout, which aim 0.55 ns past the setup limit in release 2.1 and size up
and buffer the long adder chains, and to the gaps of one or two sites that those cells leave for plain fill. The
decap is 8.6 times the switched capacitance of the packet window (1,540.2 pF against 180.0 pF), above the 8.5
times that the release keeps.

Spares are added after global placement, once the tie cells have been spread, and are legalized with the rest.
Every input is tied to the group's tie cell and every output is open. They are created after the scan chains are
stitched and are plain cells, so no chain passes them, and the flop's and the clock gate's clock pins are tied
low, off every clock tree. The spare gates are kept from repair and resizing. The flops are left free, because
the tree builder stops on a fixed flop, and nothing connects to them.

A fix reaches a clock from a spare flop by joining its clock pin to the leaf net of the tree that clocks the
registers it works with (for a counter, the net of that counter's local gate), and a reset by joining
``RESET_B`` to the reset net of those registers. The clock report then gives the new pin's arrival with the rest.
A new clock gate takes its ``CLK`` from a leaf net in the same way and its ``SCE`` from ``scan_en``. The metal-only
ECO stage (:doc:`integration`) maps a synthesized patch onto free spares within its reach of 200 um, all cells at
once, and routes it on the metal layers alone.

Decoupling. After the last placement change and before detailed routing, every gap in the rows of three sites or
more takes a decap cell, the largest that fits first (``decap_12`` down to ``decap_3``), and only the gaps of one
or two sites take plain fill. The current steps hardest where the regional gates open, at detection and at each
step of a packet, and these gates stand beside the trunk's root. Because every gap takes a decap, these areas get
all the decap their free sites allow. An ECO takes the decaps out for its edits and puts them back before it
routes. The capacitance of each decap cell is taken from the kit's device models (``runs/decap/``).

Timing budgets
--------------

All figures are at the slow corner (ss, 1.60 V, 100 C) with 5% on-chip variation, 375 ps setup and 50 ps hold
uncertainty, and hold also at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Budget
   * - ``core_clk`` insertion
     - At most 3.5 ns late-derated to every flop and macro clock pin, so at most 3.33 ns underated. The trunk to the
       gates takes about 0.3 ns and every region, the root and the ``reg_clk`` tree are padded to a common target of
       2.98 ns underated. The two trees that clock west port registers (the root's and the search region's own)
       are padded to 3.12 ns, which centres those registers in their window once routed. After routing, the ECO
       hastens every tree whose latest pin passes 3.46 ns late-derated, which keeps 40 ps of margin.
   * - Skew
     - At most 0.6 ns, the spread of underated arrivals.
   * - West port registers
     - Within 0.3 ns of 3.5 ns late-derated, so 3.05 to 3.33 ns underated. The front end's clock also arrives 3.5 ns
       late, so its 8.1 ns input and output delays are counted against the block's mean arrival.
   * - ``fe_*`` outputs
     - 12.5 - 8.1 - 0.375 = 4.0 ns for clock-to-output and the output buffer, from a flop beside the pin.
   * - ``dm_*`` ports
     - 5.6 ns outside, so 6.5 ns inside for the input side and the output side.
   * - ``cfg_*`` ports
     - 20 ns of the 50 ns ``reg_clk`` period outside; every input is registered beside its pin.
   * - Gate enables
     - Launched at about 3.1 ns into gates that see the clock at about 0.3 ns: 12.5 + 0.3 - 3.1 - 0.375 - 0.42
       (latch setup) leaves about 8.9 ns for clock-to-output and the next-state logic. The state machine sits in a
       placement region beside the gates.
   * - History read data
     - The macro drives read data about 6.7 ns after the rising edge with the 10% derate of its typical-only view,
       leaving about 5 ns to a capture flop beside the macro.
   * - Crossings
     - Bounded by one ``core_clk`` period (12.5 ns) with the hold check removed, from the launching flop to the first
       synchronizer stage or the qualified capture flop.

Test
----

Flops are swapped for scan flops after the floorplan and stitched by location after a first global placement into 8
chains balanced to within 10%. The ``reg_clk`` flops end one chain. Because the two clock pins are separate chip
pins whose skew in shift is not bounded by this block, the hop from the last ``core_clk`` flop to the first
``reg_clk`` flop passes through a lock-up latch (sky130_fd_sc_hd__dlxtn) that is transparent while its clock is low,
which tolerates nearly half a shift period of skew. No chain ends on a synchronizer's first stage. ``test_mode``
bypasses the reset synchronizers, and ``scan_en`` opens every clock gate.

Verification
------------

The reference model (``model/``) implements this page bit for bit and writes the test cases in ``tests/cases/`` with
their expected results. The self-checking top-level testbench (``tb/``) replays them through a model of the front end,
checks every output at the ports, and measures the throughput figure in the workload run. The model's correlator
schedule shows real-time service, the search bounds, the dual sequence and the average after a confirmation at 24, 32
and 48 lanes. ``tests/test_model.py`` checks the model's arithmetic, the quantizer, the band decision with its strong
test, the outcome rule, the ``SEARCH_LENGTH`` clamp and the confirmation skip limit. For the limit it places a dual
packet's second LTS where ``stored_index`` - (p\ :sub:`max` - 128) lies between 498 and 509 at the confirmation start.
That confirmation is skipped, and at a limit of 510 it would run and average overwritten samples. The project's own
scripts add a scan shift simulation through every chain, a four-state simulation in which no control output is unknown
after reset, and each target that sign-off does not measure (utilization, gated-flop share, insertion delay, skew per
region, port-register latency).

.. list-table:: Cases for the quantizer, the band decision, the dual path and the confirmation skip
   :header-rows: 1
   :widths: 26 74

   * - Case
     - Expected outcome
   * - ``truncated_weak_bw2``, ``truncated_weak_bw1``
     - A truncated STF on weak noise ends in plateau loss before the word load. Over 200 noise seeds the rounded
       quantizer aborts in every run, and ``x[11:8]`` in 58.5% (2 MHz) and 59.5% (1 MHz)
       (``python3 model/make_cases.py --abort-rate NAME 200``).
   * - ``selective``, ``tilt_6db``, ``tilt_10db``
     - 2 MHz packets with primary-half tilts of 3, 6 and 10 dB take the dual path and are handed over as 2 MHz.
   * - ``bw2_snr6``
     - A flat 2 MHz packet at 6 dB SNR with a band ratio below 5/8 fails the strong test, takes the dual path and
       is handed over as 2 MHz.
   * - ``bw1_snr0``, ``bw1_snrm3``
     - 1 MHz packets at 0 dB and -3 dB SNR fail the strong test, take the dual path and are handed over as 1 MHz.
   * - ``confirm_skip``
     - A 2 MHz search at the ``SEARCH_LENGTH`` clamp with its peak 20 positions in: the confirmation is skipped
       (``stored_index`` - (p\ :sub:`max` - 128) lies between 569 and 580 over the model's schedule bounds), and
       t = p\ :sub:`max`.
   * - ``dual_deadline``
     - A dual packet whose 1 MHz search cannot end in time (``SEARCH_OFFSET`` = 300) aborts in ``XCORR_BW1`` exactly
       25,600 cycles after the freeze edge. A 2 MHz packet with the same settings then aborts on its 12,800-cycle
       deadline.
