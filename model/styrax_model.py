#!/usr/bin/env python3
# Styrax-SYNC reference model

"""Bit-accurate model of the synchronizer's outputs, and a simple front-end model.

Time is counted in core_clk edges. Sample n of the 2 MHz subband is captured at
edge 20 n and sample n of the 1 MHz subband at edge offset + 40 n, so edge 0 is
the capture of the first 2 MHz sample.
"""

from dataclasses import dataclass, field

import numpy as np

import ltf_reference as reference

# Subband constants, index 2 for the 2 MHz subband and 1 for the 1 MHz subband
PERIOD = {2: 32, 1: 16}
CYCLES_PER_SAMPLE = {2: 20, 1: 40}
DEADLINE = {2: 12800, 1: 25600}
HISTORY_DEPTH = 512
PLATEAU_LOSS_COUNT = 8
FREEZE_EDGE = 7

# Conservative bounds on what the pipeline may take, in cycles
WORD_LOAD_MIN = 1
WORD_LOAD_MAX = 66
TAKE_OVER = 8
XCORR_FINISH_MIN = 2
XCORR_FINISH_MAX = 1500
HANDOVER_BEATS_MIN = {2: 129, 1: 65}
RETURN_MARGIN = 4000
ABORT_RETURN_MAX = 16

OUTCOME_DELIVERED = 0
OUTCOME_PLATEAU_LOSS = 1
OUTCOME_UNCONFIRMED = 2
OUTCOME_DEADLINE = 3
OUTCOME_NAMES = {0: "delivered", 1: "plateau loss", 2: "unconfirmed", 3: "deadline"}

CORDIC_ITERATIONS = 16
CORDIC_WIDTH = 24
CORDIC_ALPHA = [int(np.floor(65536 * np.arctan(2.0 ** -i) / (2 * np.pi) + 0.5)) for i in range(CORDIC_ITERATIONS)]


class Ambiguous(Exception):
    """The specification does not fix the outcome of this stimulus to one cycle."""


def wrap(value, bits):
    """Wrap an integer to a signed two's complement value of the given width."""
    mask = (1 << bits) - 1
    value &= mask
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    """Saturate an integer to a signed value of the given width."""
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def magnitude(re, im):
    """Return max(|re|, |im|) + (min(|re|, |im|) >> 1)."""
    a = abs(int(re))
    b = abs(int(im))
    return max(a, b) + (min(a, b) >> 1)


@dataclass
class Registers:
    """Configuration registers, at their reset values."""

    control: int = 0x0001
    threshold: int = 0x0122
    plateau_bw2: int = 64
    plateau_bw1: int = 96
    loop_periods: int = 2
    search_offset: int = 16
    search_length: int = 288
    xcorr_threshold: int = 0x0040

    ADDRESSES = {0x01: "control", 0x03: "threshold", 0x04: "plateau_bw2", 0x05: "plateau_bw1",
                 0x06: "loop_periods", 0x07: "search_offset", 0x08: "search_length", 0x09: "xcorr_threshold"}

    def write(self, address, data):
        """Apply a register write."""
        name = self.ADDRESSES.get(address)
        if name is not None:
            setattr(self, name, data & 0xFFFF)

    @property
    def full_shift(self):
        return self.threshold & 0xF

    @property
    def half_shift(self):
        return (self.threshold >> 4) & 0xF

    @property
    def reject_enable(self):
        return (self.threshold >> 8) & 1

    def plateau(self, subband):
        value = (self.plateau_bw2 if subband == 2 else self.plateau_bw1) & 0x3FF
        return max(value, 1)

    @property
    def periods(self):
        return self.loop_periods & 0x7

    @property
    def offset(self):
        return wrap(self.search_offset, 16)

    @property
    def length(self):
        value = self.search_length & 0x3FF
        return min(max(value, 1), 384)

    @property
    def auto_rearm(self):
        return (self.control >> 1) & 1


# Detection
def quantize(samples):
    """Return the 4-bit quantized I and Q (x[11:8]) of 12-bit samples, as int arrays."""
    return samples.real.astype(np.int64) >> 8, samples.imag.astype(np.int64) >> 8


def window_sum(values, length):
    """Return the sum over the last length entries at every index, entries before the first taken as zero."""
    total = np.cumsum(values)
    shifted = np.concatenate([np.zeros(length, dtype=values.dtype), total[:-length]])
    return total - shifted


def delayed(values, lag):
    """Return values delayed by lag samples, zero before the first."""
    return np.concatenate([np.zeros(lag, dtype=values.dtype), values[:-lag]])


def autocorrelation(samples, period):
    """Return P (I, Q), H (I, Q) and R of one stream at every sample, from the window sums."""
    qi, qq = quantize(samples)
    lag_i = delayed(qi, period)
    lag_q = delayed(qq, period)
    half_i = delayed(qi, period // 2)
    half_q = delayed(qq, period // 2)
    p_i = window_sum(qi * lag_i + qq * lag_q, period)
    p_q = window_sum(qq * lag_i - qi * lag_q, period)
    h_i = window_sum(qi * half_i + qq * half_q, period)
    h_q = window_sum(qq * half_i - qi * half_q, period)
    r = window_sum(qi * qi + qq * qq, period)
    return p_i, p_q, h_i, h_q, r


def autocorrelation_recursive(samples, period):
    """Return P, H and R by the recursion of the specification, with the paired P multipliers."""
    qi, qq = quantize(samples)
    count = len(samples)
    out = np.zeros((5, count), dtype=np.int64)
    p_i = p_q = h_i = h_q = r = 0

    def q_at(n):
        return (int(qi[n]), int(qq[n])) if n >= 0 else (0, 0)

    for n in range(count):
        a = q_at(n)
        b = q_at(n - period)
        c = q_at(n - 2 * period)
        d = q_at(n - period // 2)
        e = q_at(n - 3 * period // 2)

        # Update P with the shared operand b
        p_i += b[0] * (a[0] - c[0]) + b[1] * (a[1] - c[1])
        p_q += b[0] * (a[1] + c[1]) - b[1] * (a[0] + c[0])

        # Update H and R
        h_i += a[0] * d[0] + a[1] * d[1] - (b[0] * e[0] + b[1] * e[1])
        h_q += a[1] * d[0] - a[0] * d[1] - (b[1] * e[0] - b[0] * e[1])
        r += a[0] * a[0] + a[1] * a[1] - (b[0] * b[0] + b[1] * b[1])

        # Check the declared widths
        assert -(1 << 14) <= p_i < (1 << 14) and -(1 << 14) <= p_q < (1 << 14)
        assert -(1 << 14) <= h_i < (1 << 14) and -(1 << 14) <= h_q < (1 << 14)
        assert 0 <= r < (1 << 14)
        out[:, n] = (p_i, p_q, h_i, h_q, r)
    return out


def plateau_test(chains, subband, registers):
    """Return the pass flag of every sample of a subband, given the samples of both chains."""
    terms = [autocorrelation(chain, PERIOD[subband]) for chain in chains]
    p_i, p_q, h_i, h_q, r = [terms[0][j] + terms[1][j] for j in range(5)]
    full_power = p_i * p_i + p_q * p_q
    half_power = h_i * h_i + h_q * h_q
    energy = r * r
    full = full_power > (energy >> registers.full_shift)
    tone = (registers.reject_enable == 1) & (half_power > (energy >> registers.half_shift))
    return full & ~tone


def completions(passes, plateau):
    """Return the indices of the samples that bring the consecutive pass count to the plateau length."""
    found = []
    count = 0
    for n, ok in enumerate(passes):
        if ok:
            count = min(count + 1, 1023)
            if count == plateau:
                found.append(n)
        else:
            count = 0
    return found


# Rotator
def cordic_vector(x, y):
    """Vector (x, y) with the iterations of the specification and return the 16-bit angle."""
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = 0x8000
    for i in range(CORDIC_ITERATIONS):
        x_old = x
        if y >= 0:
            x = wrap(x + (y >> i), CORDIC_WIDTH)
            y = wrap(y - (x_old >> i), CORDIC_WIDTH)
            z = (z + CORDIC_ALPHA[i]) & 0xFFFF
        else:
            x = wrap(x - (y >> i), CORDIC_WIDTH)
            y = wrap(y + (x_old >> i), CORDIC_WIDTH)
            z = (z - CORDIC_ALPHA[i]) & 0xFFFF
    return wrap(z, 16)


def cordic_rotate(x, y, angle):
    """Rotate (x, y) by a 16-bit angle with the iterations of the specification, without gain correction."""
    angle &= 0xFFFF
    if ((angle >> 15) & 1) != ((angle >> 14) & 1):
        x = wrap(-x, CORDIC_WIDTH)
        y = wrap(-y, CORDIC_WIDTH)
        angle = (angle - 0x8000) & 0xFFFF
    z = wrap(angle, 16)
    for i in range(CORDIC_ITERATIONS):
        x_old = x
        if z >= 0:
            x = wrap(x - (y >> i), CORDIC_WIDTH)
            y = wrap(y + (x_old >> i), CORDIC_WIDTH)
            z = wrap(z - CORDIC_ALPHA[i], 16)
        else:
            x = wrap(x + (y >> i), CORDIC_WIDTH)
            y = wrap(y - (x_old >> i), CORDIC_WIDTH)
            z = wrap(z + CORDIC_ALPHA[i], 16)
    return x, y


def normalize(x, y):
    """Shift (x, y) right by the smallest s in 0..12 that brings both into [-2^21, 2^21)."""
    for shift in range(13):
        a = x >> shift
        b = y >> shift
        if -(1 << 21) <= a < (1 << 21) and -(1 << 21) <= b < (1 << 21):
            return a, b
    raise ValueError("value beyond the rotator range")


def gain_correct(value):
    """Return g(v) = (v >>> 1) + (v >>> 3) - (v >>> 6) - (v >>> 9)."""
    return (value >> 1) + (value >> 3) - (value >> 6) - (value >> 9)


def rotate_stored(i_value, q_value, angle):
    """Rotate a stored 16-bit sample by an angle and return the stored 16-bit result."""
    x, y = cordic_rotate(i_value << 4, q_value << 4, angle)
    return saturate((gain_correct(x) + 8) >> 4, 16), saturate((gain_correct(y) + 8) >> 4, 16)


def vector_angle(l_value):
    """Return the angle of a complex 32-bit sum L."""
    x, y = normalize(int(l_value[0]), int(l_value[1]))
    return cordic_vector(x, y)


def loop_error(l_value, estimate):
    """Turn L_m by -estimate[15:0] and return the angle of the result."""
    x, y = normalize(int(l_value[0]), int(l_value[1]))
    x, y = cordic_rotate(x, y, -estimate)
    return cordic_vector(x, y)


# CFO estimate
def lag_sum(chains, first, count, period):
    """Return L = sum over chains and n = first .. first + count - 1 of x[n] conj(x[n - period])."""
    total_i = 0
    total_q = 0
    for chain in chains:
        x = chain[first:first + count]
        lag = chain[first - period:first - period + count]
        xi = x.real.astype(np.int64)
        xq = x.imag.astype(np.int64)
        li = lag.real.astype(np.int64)
        lq = lag.imag.astype(np.int64)
        total_i += int(np.sum(xi * li + xq * lq))
        total_q += int(np.sum(xq * li - xi * lq))
    assert -(1 << 31) <= total_i < (1 << 31) and -(1 << 31) <= total_q < (1 << 31)
    return total_i, total_q


def decide_bandwidth(l_bw2, l_bw1):
    """Return 1 for a 1 MHz decision (8 mag(L1) >= 3 mag(L2)), else 2."""
    return 1 if 8 * magnitude(*l_bw1) >= 3 * magnitude(*l_bw2) else 2


def cfo_word(l_coarse, l_loop):
    """Return the final estimate f and the word w from the coarse L and the loop's L_m."""
    f0 = wrap(vector_angle(l_coarse), 20)
    integral = 0
    estimate = f0
    for l_value in l_loop:
        error = loop_error(l_value, estimate)
        integral = wrap(integral + (error >> 2), 20)
        estimate = wrap(f0 + integral + (error >> 1), 20)
    word = saturate((estimate + 16) >> 5, 16)
    return estimate, word


# Front-end correction
def phase_table():
    """Return the front end's cos and sin table, 65536 entries rounded to 2^-15."""
    phase = np.arange(65536) * (2 * np.pi / 65536)
    return np.floor(np.cos(phase) * 32768 + 0.5).astype(np.int64), np.floor(np.sin(phase) * 32768 + 0.5).astype(np.int64)


COS_TABLE, SIN_TABLE = phase_table()


def front_end_correct(samples, first, step):
    """Return a copy of 12-bit samples with sample first + k multiplied by exp(-j 2 pi k step / 65536).

    The product is formed with a 2^-15 table, rounded by adding 2^14 and shifting, and saturated to 12 bits.
    """
    out = samples.copy()
    if first >= len(samples):
        return out
    k = np.arange(len(samples) - first, dtype=np.int64)
    index = (k * (step & 0xFFFF)) & 0xFFFF
    c = COS_TABLE[index]
    s = SIN_TABLE[index]
    xi = samples.real[first:].astype(np.int64)
    xq = samples.imag[first:].astype(np.int64)
    yi = (xi * c + xq * s + (1 << 14)) >> 15
    yq = (xq * c - xi * s + (1 << 14)) >> 15
    yi = np.clip(yi, -2048, 2047)
    yq = np.clip(yq, -2048, 2047)
    out[first:] = yi + 1j * yq
    return out


# Timing search and averaging
def rom_complex(bandwidth):
    """Return the correlator reference as a complex integer array."""
    rom_i, rom_q = reference.reference_rom(bandwidth)
    return rom_i.astype(np.int64), rom_q.astype(np.int64)


def correlate(history_i, history_q, rom, position):
    """Return C(p) (I, Q) of one chain for position p, from 16-bit stored samples."""
    y_i = history_i[position:position + 128] >> 6
    y_q = history_q[position:position + 128] >> 6
    r_i, r_q = rom
    c_i = int(np.sum(y_i * r_i + y_q * r_q))
    c_q = int(np.sum(y_q * r_i - y_i * r_q))
    assert -(1 << 21) <= c_i < (1 << 21) and -(1 << 21) <= c_q < (1 << 21)
    return c_i, c_q


def metric(histories, rom, position):
    """Return M(p) = mag(C0(p)) + mag(C1(p))."""
    return sum(magnitude(*correlate(h_i, h_q, rom, position)) for h_i, h_q in histories)


def average_ltf(histories, timing, bandwidth):
    """Return the averaged LTF of each chain as lists of (I, Q) 16-bit values."""
    result = []
    for h_i, h_q in histories:
        chain = []
        if bandwidth == 2:
            for k in range(128):
                a_i = (int(h_i[timing + k]) >> 1) + (int(h_i[timing + 128 + k]) >> 1)
                a_q = (int(h_q[timing + k]) >> 1) + (int(h_q[timing + 128 + k]) >> 1)
                chain.append((a_i, a_q))
        else:
            for k in range(64):
                a_i = sum(int(h_i[timing + d + k]) >> 2 for d in (0, 64, 144, 224))
                a_q = sum(int(h_q[timing + d + k]) >> 2 for d in (0, 64, 144, 224))
                chain.append((a_i, a_q))
        result.append(chain)
    return result


def header_beat(timing, word, detect_index, bandwidth):
    """Return the 64-bit header beat."""
    beats = 127 if bandwidth == 2 else 63
    bw_bit = 0 if bandwidth == 2 else 1
    return ((timing & 0xFFFF) << 48) | ((word & 0xFFFF) << 32) | ((detect_index & 0xFFFF) << 16) | (beats << 8) | bw_bit


def ltf_beats(averaged):
    """Return the 64-bit LTF beats {c1 I, c1 Q, c0 I, c0 Q}."""
    beats = []
    for (c0_i, c0_q), (c1_i, c1_q) in zip(averaged[0], averaged[1]):
        beats.append(((c1_i & 0xFFFF) << 48) | ((c1_q & 0xFFFF) << 32) | ((c0_i & 0xFFFF) << 16) | (c0_q & 0xFFFF))
    return beats


# Packet sequence
@dataclass
class Candidate:
    """The results that depend on the take-over index n1."""

    n1: dict
    corrected: dict
    confirmed: bool = False
    peak_position: int = 0
    peak_metric: int = 0
    timing: int = 0
    beats: list = field(default_factory=list)
    outcome: int = OUTCOME_DELIVERED
    ready_min: int = 0
    ready_max: int = 0


@dataclass
class Packet:
    """One detection and what follows it."""

    detect_subband: int
    detect_sample: int
    detect_edge: int
    reference: dict
    outcome: int = OUTCOME_DELIVERED
    bandwidth: int = 0
    word: int = 0
    estimate: int = 0
    search_first: int = 0
    search_last: int = 0
    abort_sample: int = -1
    ready_min: int = 0
    ready_max: int = 0
    candidates: list = field(default_factory=list)
    lag_sums: dict = field(default_factory=dict)


class Model:
    """Run the synchronizer over four recorded streams."""

    def __init__(self, streams, offset, registers):
        self.streams = streams
        self.offset = offset
        self.registers = registers
        self.passes = {b: plateau_test(streams[b], b, registers) for b in (2, 1)}

    def edge(self, subband, n):
        """Return the capture edge of sample n of a subband."""
        return CYCLES_PER_SAMPLE[subband] * n + (self.offset if subband == 1 else 0)

    def latest_at(self, subband, edge):
        """Return the index of the latest sample of a subband captured at or before an edge."""
        base = edge - (self.offset if subband == 1 else 0)
        return base // CYCLES_PER_SAMPLE[subband]

    def first_from(self, subband, edge):
        """Return the index of the first sample of a subband captured at or after an edge."""
        base = edge - (self.offset if subband == 1 else 0)
        return -((-base) // CYCLES_PER_SAMPLE[subband])

    def all_completions(self):
        """Return (edge, subband, index) of every plateau completion, in time order, 2 MHz first on a tie."""
        events = []
        for b in (2, 1):
            for n in completions(self.passes[b], self.registers.plateau(b)):
                events.append((self.edge(b, n), 0 if b == 2 else 1, b, n))
        events.sort()
        return [(e, b, n) for e, _, b, n in events]

    def run(self):
        """Return the packets started in the stream."""
        packets = []
        ready_min = 0
        ready_max = 0
        for edge, subband, n in self.all_completions():
            if edge < ready_min:
                continue
            if edge <= ready_max:
                raise Ambiguous("completion at edge %d falls between %d and %d, while the block may still be busy"
                                % (edge, ready_min, ready_max))
            packet = self.packet(subband, n, edge)
            packets.append(packet)
            ready_min = packet.ready_min
            ready_max = packet.ready_max
        return packets

    def packet(self, subband, n, edge):
        """Follow one detection through the packet sequence."""
        regs = self.registers
        reference_index = {b: self.latest_at(b, edge) for b in (2, 1)}
        packet = Packet(subband, n, edge, reference_index)
        freeze = edge + FREEZE_EDGE

        # Find where both CFO windows and the loop periods end
        window_end = max(self.edge(b, reference_index[b] + PERIOD[b]) for b in (2, 1))
        l_sums = {b: lag_sum(self.streams[b], reference_index[b] + 1, PERIOD[b], PERIOD[b]) for b in (2, 1)}
        packet.lag_sums = l_sums
        bandwidth = decide_bandwidth(l_sums[2], l_sums[1])
        b = bandwidth
        m = reference_index[b]
        loop = [lag_sum(self.streams[b], m + 1 + k * PERIOD[b], PERIOD[b], PERIOD[b])
                for k in range(1, regs.periods + 1)]
        last_edge = max(window_end, self.edge(b, m + (regs.periods + 1) * PERIOD[b]))
        word_min = last_edge + WORD_LOAD_MIN
        word_max = last_edge + WORD_LOAD_MAX

        # Check plateau loss on the detecting subband while in CFO
        failures = 0
        d = subband
        k = n + 1
        while self.edge(d, k) + 6 <= word_max + 1 and k < len(self.passes[d]):
            failures = 0 if self.passes[d][k] else failures + 1
            if failures == PLATEAU_LOSS_COUNT:
                result_edge = self.edge(d, k) + 6
                if result_edge + 2 >= word_min:
                    raise Ambiguous("plateau loss at edge %d is too close to the word load (%d..%d)"
                                    % (result_edge, word_min, word_max))
                packet.outcome = OUTCOME_PLATEAU_LOSS
                packet.abort_sample = k
                packet.bandwidth = bandwidth if result_edge > window_end + WORD_LOAD_MAX else None
                packet.ready_min = result_edge
                packet.ready_max = result_edge + ABORT_RETURN_MAX
                return packet
            k += 1

        # Estimate the CFO
        packet.bandwidth = bandwidth
        packet.estimate, packet.word = cfo_word(l_sums[b], loop)
        if packet.word == 0:
            raise Ambiguous("a zero word leaves the take-over edge unseen at the ports")
        p_lo = m + regs.offset
        p_hi = p_lo + regs.length - 1
        packet.search_first = p_lo
        packet.search_last = p_hi

        # Check the deadline against the last sample the search needs
        deadline = freeze + DEADLINE[b]
        search_edge = self.edge(b, p_hi + 127)
        if search_edge + XCORR_FINISH_MIN > deadline:
            packet.outcome = OUTCOME_DEADLINE
            packet.abort_sample = deadline
            packet.ready_min = deadline
            packet.ready_max = deadline + ABORT_RETURN_MAX
        elif search_edge + XCORR_FINISH_MAX >= deadline:
            raise Ambiguous("search end near edge %d is too close to the deadline %d" % (search_edge, deadline))

        # Enumerate the take-over indices
        seen = {}
        for load in range(word_min, word_max + 1):
            key = tuple(self.first_from(s, load + TAKE_OVER) for s in (2, 1))
            seen.setdefault(key, load)
        for key in sorted(seen):
            n1 = {2: key[0], 1: key[1]}
            packet.candidates.append(self.candidate(packet, n1))
        if packet.outcome == OUTCOME_DEADLINE:
            return packet

        # Merge the candidates' outcomes
        outcomes = {c.outcome for c in packet.candidates}
        if len(outcomes) != 1:
            raise Ambiguous("the outcome depends on n1")
        packet.outcome = outcomes.pop()
        packet.ready_min = min(c.ready_min for c in packet.candidates)
        packet.ready_max = max(c.ready_max for c in packet.candidates)
        return packet

    def candidate(self, packet, n1):
        """Compute the results for one take-over index."""
        regs = self.registers
        b = packet.bandwidth
        step = {2: packet.word, 1: (2 * packet.word) & 0xFFFF}
        corrected = {s: [front_end_correct(chain, n1[s], step[s]) for chain in self.streams[s]] for s in (2, 1)}
        result = Candidate(n1, corrected)
        if packet.outcome == OUTCOME_DEADLINE:
            return result

        # Build the history of the decided subband
        p_lo = packet.search_first
        p_hi = packet.search_last
        histories = []
        for chain in corrected[b]:
            h_i = chain.real.astype(np.int64) << 4
            h_q = chain.imag.astype(np.int64) << 4
            for k in range(max(p_lo, 0), n1[b]):
                angle = ((n1[b] - k) * step[b]) & 0xFFFF
                h_i[k], h_q[k] = rotate_stored(int(h_i[k]), int(h_q[k]), angle)
            histories.append((h_i, h_q))
        if p_lo < 0 or p_hi + 128 > len(histories[0][0]):
            raise Ambiguous("search range %d..%d runs off the recorded samples" % (p_lo, p_hi))

        # Search the peak
        rom = rom_complex(b)
        best = -1
        best_position = p_lo
        for p in range(p_lo, p_hi + 1):
            value = metric(histories, rom, p)
            if value > best:
                best = value
                best_position = p
        result.peak_position = best_position
        result.peak_metric = best
        timing = best_position
        if b == 2:
            earlier = best_position - 128
            oldest = p_hi + 127 + XCORR_FINISH_MAX // CYCLES_PER_SAMPLE[b] - (HISTORY_DEPTH - 1)
            if earlier < oldest:
                raise Ambiguous("confirmation position %d may be overwritten" % earlier)
            if metric(histories, rom, earlier) >= best - (best >> 2):
                timing = earlier
        result.timing = timing
        result.confirmed = best >= 128 * regs.xcorr_threshold
        search_edge = self.edge(b, p_hi + 127)
        if not result.confirmed:
            result.outcome = OUTCOME_UNCONFIRMED
            result.ready_min = search_edge + XCORR_FINISH_MIN
            result.ready_max = search_edge + XCORR_FINISH_MAX + ABORT_RETURN_MAX
            return result

        # Average and hand over
        span = 255 if b == 2 else 287
        if timing + span >= len(histories[0][0]):
            raise Ambiguous("averaging runs off the recorded samples")
        averaged = average_ltf(histories, timing, b)
        header = header_beat(timing, packet.word, packet.reference[b], b)
        result.beats = [header] + ltf_beats(averaged)
        result.outcome = OUTCOME_DELIVERED
        last = max(search_edge, self.edge(b, timing + span))
        result.ready_min = last + HANDOVER_BEATS_MIN[b]
        result.ready_max = last + RETURN_MARGIN
        return result


# Front end and channel
@dataclass
class Channel:
    """Per-chain gain and phase, noise (SNR over band_mhz), CFO, and an optional DC offset or tone."""

    gains: tuple = (1.0, 0.7)
    phases_deg: tuple = (0.0, 110.0)
    snr_db: float = 30.0
    band_mhz: float = 2.0
    cfo_hz: float = 0.0
    dc: complex = 0.0
    tone_hz: float = 0.0
    tone_db: float = -200.0


def ofdm_symbol(tones, bandwidth, size=128):
    """Return one 4 Msps symbol of a packet of the given bandwidth (its tones placed in the 2 MHz channel)."""
    offset = 0 if bandwidth == 2 else reference.PRIMARY_OFFSET_TONES
    return reference.tone_waveform(tones, size, offset)


def packet_waveform(bandwidth, rng, stf_periods=None, ltf=True, data_symbols=4, tilt_db=0.0):
    """Return a 4 Msps S1G packet (STF, LTF1, random QPSK symbols) of either bandwidth, unit power per tone set."""
    tilt = 10 ** (tilt_db / 20.0)

    def tilted(tones):
        offset = 0 if bandwidth == 2 else reference.PRIMARY_OFFSET_TONES
        return {k: v * (tilt if k + offset > 0 else 1.0) for k, v in tones.items()}

    stf = reference.stf_tones(bandwidth)
    ltf_tones = reference.ltf_tones(bandwidth)
    if stf_periods is None:
        stf_periods = 10 if bandwidth == 2 else 20
    # Scale the STF to the LTF's power per tone ratio of the standard (same mean power)
    stf_wave = reference.tone_waveform(tilted(stf), 128, 0 if bandwidth == 2 else 16, 32 * stf_periods)
    stf_wave *= np.sqrt(len(ltf_tones) / sum(abs(v) ** 2 for v in stf.values()))
    lts = ofdm_symbol(tilted(ltf_tones), bandwidth)
    parts = [stf_wave]
    if ltf:
        if bandwidth == 2:
            parts += [lts[64:], lts, lts]
        else:
            parts += [lts[64:], lts, lts, lts[96:], lts, lts[96:], lts]
    used = [k for k in ltf_tones]
    for _ in range(data_symbols):
        values = (rng.choice([-1.0, 1.0], len(used)) + 1j * rng.choice([-1.0, 1.0], len(used))) / np.sqrt(2)
        symbol = ofdm_symbol(tilted(dict(zip(used, values))), bandwidth)
        parts += [symbol[96:], symbol]
    wave = np.concatenate(parts)
    return wave / np.sqrt(len(ltf_tones))


def lowpass(cutoff_hz, taps, rate):
    """Return a Hamming-windowed sinc lowpass with unit gain at DC."""
    n = np.arange(taps) - (taps - 1) / 2
    h = np.sinc(2 * cutoff_hz / rate * n) * np.hamming(taps)
    return h / np.sum(h)


FILTER_BW2 = lowpass(1.0e6, 63, 4.0e6)
FILTER_BW1 = lowpass(0.5e6, 127, 4.0e6)


def subbands(wave):
    """Return the 2 MHz subband (4 Msps) and the primary 1 MHz subband (2 Msps) of a 4 Msps channel signal."""
    count = len(wave)
    delay2 = (len(FILTER_BW2) - 1) // 2
    delay1 = (len(FILTER_BW1) - 1) // 2
    padded = np.concatenate([wave, np.zeros(len(FILTER_BW1))])
    bw2 = np.convolve(padded, FILTER_BW2)[delay2:delay2 + count]
    shift = np.exp(-2j * np.pi * reference.PRIMARY_OFFSET_TONES * np.arange(len(padded)) / 128)
    bw1 = np.convolve(padded * shift, FILTER_BW1)[delay1:delay1 + count:2]
    return bw2, bw1


def to_12bit(values):
    """Round to 12-bit two's complement I and Q, saturating."""
    i = np.clip(np.floor(values.real + 0.5), -2048, 2047)
    q = np.clip(np.floor(values.imag + 0.5), -2048, 2047)
    return i + 1j * q


def front_end(segments, rng):
    """Deliver the four streams for a list of (4 Msps signal, channel, level) segments.

    Each segment has its own AGC gain, chosen so that the 2 MHz subband of chain 0 has an RMS of level per
    component over the segment's packet (or over the whole segment if it has none, or a DC offset or tone),
    and chain 1 keeps its gain ratio. Both subbands of a chain share the gain.
    Returns {2: [c0, c1], 1: [c0, c1]} as complex arrays of 12-bit integers.
    """
    out = {2: [[], []], 1: [[], []]}
    for wave, channel, level in segments:
        count = len(wave)
        t = np.arange(count) / 4.0e6
        noise_power = 10 ** (-channel.snr_db / 10) * 4.0 / channel.band_mhz
        delivered = {2: [], 1: []}
        for chain in range(2):
            gain = channel.gains[chain] * np.exp(1j * np.deg2rad(channel.phases_deg[chain]))
            signal = wave * np.exp(2j * np.pi * channel.cfo_hz * t) * gain
            signal = signal + channel.dc * gain
            if channel.tone_db > -100:
                signal = signal + gain * 10 ** (channel.tone_db / 20) * np.exp(2j * np.pi * channel.tone_hz * t)
            noise = rng.normal(size=count) + 1j * rng.normal(size=count)
            signal = signal + noise * np.sqrt(noise_power / 2) * channel.gains[0]
            bw2, bw1 = subbands(signal)
            delivered[2].append(bw2)
            delivered[1].append(bw1)
        # Set the gain on the part that carries a signal, if any
        active = np.abs(wave) > 0
        if channel.dc or channel.tone_db > -100 or not np.any(active):
            active = np.ones(count, dtype=bool)
        rms = np.sqrt(np.mean(np.abs(delivered[2][0][active]) ** 2) / 2)
        scale = level / rms if rms > 0 else 1.0
        for b in (2, 1):
            for chain in range(2):
                out[b][chain].append(to_12bit(delivered[b][chain] * scale))
    return {b: [np.concatenate(out[b][chain]) for chain in range(2)] for b in (2, 1)}
