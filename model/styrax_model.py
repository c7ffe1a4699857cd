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
import schedule

# Subband constants, index 2 for the 2 MHz subband and 1 for the 1 MHz subband
PERIOD = {2: 32, 1: 16}
CYCLES_PER_SAMPLE = {2: 20, 1: 40}
DEADLINE = {2: 12800, 1: 25600}
HISTORY_DEPTH = 512
PLATEAU_LOSS_COUNT = 8
STRONG_SHIFT = 1
SEARCH_LENGTH_MAX = schedule.SEARCH_LENGTH_MAX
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

# Dual search and confirmation timing
DUAL = "dual"
CONFIRM_REACH = schedule.CONFIRM_REACH
CONFIRM_SETUP = 4
CONFIRM_CYCLES_MIN = 2 * 128
CONFIRM_CYCLES_MAX = 2 * 128 + 40
CORRECT_SETUP = schedule.CORRECT_SETUP
CORRECT_CYCLES_MAX = schedule.CORRECT_CYCLES_PER_SAMPLE
AVERAGE_CYCLES_MIN = 256
AVERAGE_CYCLES_MAX = 1500
SCHEDULE_LANES = (24, 32, 48)
SCHEDULE_SLACK = 40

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
        return min(max(value, 1), SEARCH_LENGTH_MAX)

    @property
    def auto_rearm(self):
        return (self.control >> 1) & 1


# Detection
def quantize(samples):
    """Return the 4-bit quantized I and Q of 12-bit samples, clamp((x + 128) >>> 8, -7, 7), as int arrays."""
    def component(values):
        return np.clip((values.astype(np.int64) + 128) >> 8, -7, 7)
    return component(samples.real), component(samples.imag)


def quantize_floor(samples):
    """Return x[11:8], the quantizer of the frozen RTL, kept for the pass-rate comparison."""
    return samples.real.astype(np.int64) >> 8, samples.imag.astype(np.int64) >> 8


def window_sum(values, length):
    """Return the sum over the last length entries at every index, entries before the first taken as zero."""
    total = np.cumsum(values)
    shifted = np.concatenate([np.zeros(length, dtype=values.dtype), total[:-length]])
    return total - shifted


def delayed(values, lag):
    """Return values delayed by lag samples, zero before the first."""
    return np.concatenate([np.zeros(lag, dtype=values.dtype), values[:-lag]])


def autocorrelation(samples, period, quantizer=quantize):
    """Return P (I, Q), H (I, Q) and R of one stream at every sample, from the window sums."""
    qi, qq = quantizer(samples)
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


def chain_sums(chains, subband, quantizer=quantize):
    """Return Ps (I, Q), Hs (I, Q) and Rs, the sums over both chains, at every sample of a subband."""
    terms = [autocorrelation(chain, PERIOD[subband], quantizer) for chain in chains]
    return [terms[0][j] + terms[1][j] for j in range(5)]


def strong_test(chains, quantizer=quantize):
    """Return, at every 2 MHz sample, the full-lag test with a fixed shift of 1: |Ps|^2 > (Rs^2 >>> 1)."""
    p_i, p_q, _, _, r = chain_sums(chains, 2, quantizer)
    return p_i * p_i + p_q * p_q > ((r * r) >> STRONG_SHIFT)


def plateau_test(chains, subband, registers, quantizer=quantize):
    """Return the pass flag of every sample of a subband, given the samples of both chains."""
    p_i, p_q, h_i, h_q, r = chain_sums(chains, subband, quantizer)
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


def decide_bandwidth(l_bw2, l_bw1, strong_bw2):
    """Return 2 for a 2 MHz decision (16 mag(L1) < 5 mag(L2) and strong_bw2), else DUAL (searched in both)."""
    return 2 if 16 * magnitude(*l_bw1) < 5 * magnitude(*l_bw2) and strong_bw2 else DUAL


def band_ratio(l_bw2, l_bw1):
    """Return the per-product ratio 2 mag(L1) / mag(L2) that the band decision compares with 5/8."""
    return 2 * magnitude(*l_bw1) / max(magnitude(*l_bw2), 1)


def cfo_word(l_coarse, l_loop):
    """Return the final estimate f and the word w from the coarse L and the loop's L_m."""
    f0 = wrap(vector_angle(l_coarse), 20)
    integral = 0
    estimate = f0
    for l_value in l_loop:
        error = loop_error(l_value, estimate)
        integral = wrap(integral + (error >> 2) + (error >> 3), 20)
        estimate = wrap(f0 + integral + (error >> 4), 20)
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
class Search:
    """The result of one timing search."""

    first: int
    last: int
    peak_position: int = 0
    peak_metric: int = 0
    timing: int = 0
    confirmed: bool = False
    skipped: object = False
    reach: tuple = ()
    timings: list = field(default_factory=list)


@dataclass
class Candidate:
    """The results that depend on the take-over index n1."""

    n1: dict
    corrected: dict
    confirmed: bool = False
    bandwidth: int = 0
    peak_position: int = 0
    peak_metric: int = 0
    timing: int = 0
    searches: dict = field(default_factory=dict)
    deadline_state: str = ""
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
    decision: object = None
    strong: bool = False
    bandwidth: int = 0
    word: int = 0
    estimate: int = 0
    search_first: int = 0
    search_last: int = 0
    search_first_bw1: int = 0
    abort_sample: int = -1
    ready_min: int = 0
    ready_max: int = 0
    word_min: int = 0
    word_max: int = 0
    decided: object = True
    candidates: list = field(default_factory=list)
    lag_sums: dict = field(default_factory=dict)

    @property
    def dual(self):
        return self.decision == DUAL


def dual_outcome(confirmed_bw2, metric_bw2, confirmed_bw1, metric_bw1):
    """Return the bandwidth a dual packet is handed over in, or None for an abort; a tie goes to 2 MHz."""
    if confirmed_bw1 and (not confirmed_bw2 or metric_bw1 > metric_bw2):
        return 1
    if confirmed_bw2:
        return 2
    return None


def peak_search(histories, bandwidth, first, last):
    """Return (p_max, M_max) over positions first .. last, the lowest position on a tie."""
    rom = rom_complex(bandwidth)
    best = -1
    best_position = first
    for p in range(first, last + 1):
        value = metric(histories, rom, p)
        if value > best:
            best = value
            best_position = p
    return best_position, best


class Model:
    """Run the synchronizer over four recorded streams."""

    def __init__(self, streams, offset, registers, quantizer=quantize):
        self.streams = streams
        self.offset = offset
        self.registers = registers
        self.passes = {b: plateau_test(streams[b], b, registers, quantizer) for b in (2, 1)}
        self.strong = strong_test(streams[2], quantizer)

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

    def search_end(self, subband, start_min, start_max, first, length):
        """Bound the edge after the last result of a search that starts between two edges, over 24 to 48 lanes."""
        ends = []
        for lanes in SCHEDULE_LANES:
            for start in (start_min, start_max):
                backlog = self.latest_at(subband, start) - first
                order, errors, _, _ = schedule.schedule(subband, lanes, backlog, length)
                if errors:
                    raise Ambiguous("the %d MHz search at %d lanes may overrun the history: %s"
                                    % (subband, lanes, errors[0]))
                ends.append(start + schedule.search_cycles(order))
        slack = CYCLES_PER_SAMPLE[subband] + SCHEDULE_SLACK
        return min(ends) - slack, max(ends) + slack

    def packet(self, subband, n, edge):
        """Follow one detection through the packet sequence."""
        regs = self.registers
        reference_index = {b: self.latest_at(b, edge) for b in (2, 1)}
        packet = Packet(subband, n, edge, reference_index)
        freeze = edge + FREEZE_EDGE

        # Decide the band once both CFO windows are complete
        window_end = max(self.edge(b, reference_index[b] + PERIOD[b]) for b in (2, 1))
        for b in (2, 1):
            if reference_index[b] + (regs.periods + 2) * PERIOD[b] > len(self.streams[b][0]):
                raise Ambiguous("the CFO windows run off the recorded samples")
        l_sums = {b: lag_sum(self.streams[b], reference_index[b] + 1, PERIOD[b], PERIOD[b]) for b in (2, 1)}
        packet.lag_sums = l_sums
        packet.strong = bool(self.strong[reference_index[2]])
        packet.decision = decide_bandwidth(l_sums[2], l_sums[1], packet.strong)

        # Run the CFO loop on the 1 MHz subband for a dual packet
        b = 2 if packet.decision == 2 else 1
        m = reference_index[b]
        loop = [lag_sum(self.streams[b], m + 1 + k * PERIOD[b], PERIOD[b], PERIOD[b])
                for k in range(1, regs.periods + 1)]
        last_edge = max(window_end, self.edge(b, m + (regs.periods + 1) * PERIOD[b]))
        word_min = last_edge + WORD_LOAD_MIN
        word_max = last_edge + WORD_LOAD_MAX
        packet.word_min = word_min
        packet.word_max = word_max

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
                # Record whether the band decision has surely come (True), surely not (False) or may have
                packet.decided = None
                if result_edge > window_end + WORD_LOAD_MAX:
                    packet.decided = True
                elif result_edge + 2 < window_end:
                    packet.decided = False
                packet.bandwidth = 2 if packet.decided and packet.decision == 2 else None
                packet.ready_min = result_edge
                packet.ready_max = result_edge + ABORT_RETURN_MAX
                return packet
            k += 1

        # Estimate the CFO
        packet.bandwidth = 2 if packet.decision == 2 else None
        packet.estimate, packet.word = cfo_word(l_sums[b], loop)
        if packet.word == 0:
            raise Ambiguous("a zero word leaves the take-over edge unseen at the ports")
        packet.search_first = reference_index[2] + regs.offset
        packet.search_last = packet.search_first + regs.length - 1
        packet.search_first_bw1 = reference_index[1] + regs.offset

        # Check the 2 MHz deadline against the last sample the search needs
        if packet.decision == 2:
            deadline = freeze + DEADLINE[2]
            search_edge = self.edge(2, packet.search_last + 127)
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
        outcomes = {(c.outcome, c.bandwidth) for c in packet.candidates}
        if len(outcomes) != 1:
            raise Ambiguous("the outcome depends on n1")
        packet.outcome, bandwidth = outcomes.pop()
        if packet.dual:
            packet.bandwidth = bandwidth if packet.outcome == OUTCOME_DELIVERED else None
            if packet.outcome == OUTCOME_DEADLINE:
                packet.abort_sample = freeze + DEADLINE[1]
        packet.ready_min = min(c.ready_min for c in packet.candidates)
        packet.ready_max = max(c.ready_max for c in packet.candidates)
        return packet

    def history(self, corrected, subband, first, n1, step):
        """Return the stored samples of both chains of a subband, corrected in place from first to n1 - 1."""
        histories = []
        span = (n1 - first) & 0xFFFF
        for chain in corrected[subband]:
            h_i = chain.real.astype(np.int64) << 4
            h_q = chain.imag.astype(np.int64) << 4
            if 0 < span < 0x8000:
                for k in range(max(first, 0), n1):
                    angle = ((n1 - k) * step) & 0xFFFF
                    h_i[k], h_q[k] = rotate_stored(int(h_i[k]), int(h_q[k]), angle)
            histories.append((h_i, h_q))
        return histories

    def correction_bounds(self, packet, n1):
        """Bound the edges at which the first search starts, after the word load and the correction."""
        regs = self.registers
        subbands = (2,) if packet.decision == 2 else (2, 1)
        fastest = 0
        slowest = 0
        for s in subbands:
            span = (n1[s] - (packet.reference[s] + regs.offset)) & 0xFFFF
            if 0 < span < 0x8000:
                fastest += 2 * span
                slowest += CORRECT_SETUP + 2 * CORRECT_CYCLES_MAX * span
        return packet.word_min + TAKE_OVER + fastest, packet.word_max + TAKE_OVER + slowest + SCHEDULE_SLACK

    def confirm(self, histories, search, start_min, start_max):
        """Apply the 2 MHz confirmation, with its skip, given the edges between which the search may end."""
        rom = rom_complex(2)
        search.timing = search.peak_position
        earlier = search.peak_position - 128
        end_min, end_max = self.search_end(2, start_min, start_max, search.first, search.last - search.first + 1)
        reach = [self.latest_at(2, e + CONFIRM_SETUP) + 1 - earlier for e in (end_min, end_max)]
        search.reach = tuple(reach)
        search.timings = [search.peak_position]
        if min(reach) > CONFIRM_REACH:
            search.skipped = True
            return end_min, end_max

        # Leave the skip open when the schedule does not fix it, and keep both timings
        if max(reach) > CONFIRM_REACH:
            search.skipped = None
        confirmed_timing = search.peak_position
        if metric(histories, rom, earlier) >= search.peak_metric - (search.peak_metric >> 2):
            confirmed_timing = earlier
        if search.skipped is None:
            search.timings = sorted({search.peak_position, confirmed_timing})
            search.timing = search.peak_position if len(search.timings) == 1 else None
            return end_min, end_max + CONFIRM_CYCLES_MAX
        search.timing = confirmed_timing
        search.timings = [confirmed_timing]
        return end_min + CONFIRM_CYCLES_MIN, end_max + CONFIRM_CYCLES_MAX

    def candidate(self, packet, n1):
        """Compute the results for one take-over index."""
        regs = self.registers
        step = {2: packet.word, 1: (2 * packet.word) & 0xFFFF}
        corrected = {s: [front_end_correct(chain, n1[s], step[s]) for chain in self.streams[s]] for s in (2, 1)}
        result = Candidate(n1, corrected)
        if packet.outcome == OUTCOME_DEADLINE:
            return result

        # Build the histories, both subbands corrected for a dual packet
        first = {2: packet.search_first, 1: packet.search_first_bw1}
        subbands = (2,) if packet.decision == 2 else (2, 1)
        histories = {s: self.history(corrected, s, first[s], n1[s], step[s]) for s in subbands}
        for s in subbands:
            if first[s] < 0 or first[s] + regs.length + 127 > len(histories[s][0][0]):
                raise Ambiguous("search range from %d runs off the recorded samples" % first[s])

        # Search the 2 MHz subband and confirm
        search = Search(first[2], first[2] + regs.length - 1)
        search.peak_position, search.peak_metric = peak_search(histories[2], 2, search.first, search.last)
        search.confirmed = search.peak_metric >= 128 * regs.xcorr_threshold
        result.searches[2] = search
        start_min, start_max = self.correction_bounds(packet, n1)
        end_min, end_max = self.confirm(histories[2], search, start_min, start_max)

        if packet.decision == 2:
            if search.timing is None:
                raise Ambiguous("the confirmation skip at peak %d depends on the schedule" % search.peak_position)
            result.bandwidth = 2
            self.conclude(result, histories[2], search, 2, packet, (self.edge(2, search.last + 127),) * 2)
            return result

        # Average the 2 MHz LTS between the searches
        average_start = end_max
        first_end = end_max
        if search.confirmed:
            end_min = max(end_min, self.edge(2, min(search.timings) + 255)) + AVERAGE_CYCLES_MIN
            end_max = max(end_max, self.edge(2, max(search.timings) + 255)) + AVERAGE_CYCLES_MAX
        average_end = end_max

        # Search the 1 MHz subband, with no confirmation
        second = Search(first[1], first[1] + regs.length - 1)
        second.peak_position, second.peak_metric = peak_search(histories[1], 1, second.first, second.last)
        second.timing = second.peak_position
        second.confirmed = second.peak_metric >= 128 * regs.xcorr_threshold
        result.searches[1] = second
        end_min, _ = self.search_end(1, end_min, end_min, second.first, regs.length)
        _, end_max = self.search_end(1, end_max, end_max, second.first, regs.length)

        # Check the dual deadline
        deadline = packet.detect_edge + FREEZE_EDGE + DEADLINE[1]
        if end_min > deadline:
            # Keep the 2 MHz metric, which PEAK_METRIC holds only if that search ended before the deadline
            if first_end + 2 >= deadline:
                raise Ambiguous("the 2 MHz search may end after the deadline (%d, %d)" % (first_end, deadline))
            result.outcome = OUTCOME_DEADLINE
            result.deadline_state = "XCORR_BW1" if average_end + 2 < deadline else "AVERAGE or XCORR_BW1"
            result.peak_metric = search.peak_metric
            result.ready_min = deadline
            result.ready_max = deadline + ABORT_RETURN_MAX
            return result
        if end_max + 2 >= deadline:
            raise Ambiguous("the second search ends near the deadline (%d..%d, %d)" % (end_min, end_max, deadline))

        # Take the 1 MHz outcome only on a larger metric
        outcome = dual_outcome(search.confirmed, search.peak_metric, second.confirmed, second.peak_metric)
        if outcome == 1:
            result.bandwidth = 1
            self.conclude(result, histories[1], second, 1, packet, (end_min, end_max))
        elif outcome == 2:
            if search.timing is None:
                raise Ambiguous("the confirmation skip at peak %d depends on the schedule" % search.peak_position)
            self.check_average(2, search.timing, average_start)
            result.bandwidth = 2
            self.conclude(result, histories[2], search, 2, packet, (end_min, end_max), averaged=True)
        else:
            result.bandwidth = None
            self.conclude(result, histories[1], second, 1, packet, (end_min, end_max))
        result.peak_metric = second.peak_metric
        result.peak_position = second.peak_position
        return result

    def check_average(self, subband, timing, start_max):
        """Check that sample t is still in the history when an average that may start as late as start_max does.

        The skip limit keeps this true after every confirmation that runs, with t = p_max - 128 read at most 510
        samples behind, so the check cannot fire in that case.
        """
        if self.latest_at(subband, start_max) - timing >= HISTORY_DEPTH - 1:
            raise Ambiguous("the average from %d may read samples the history has overwritten" % timing)

    def conclude(self, result, histories, search, bandwidth, packet, ends, averaged=False):
        """Set the outcome, the beats and the return bounds from the deciding search."""
        result.peak_position = search.peak_position
        result.peak_metric = search.peak_metric
        result.timing = search.timing
        result.confirmed = search.confirmed
        end_min, end_max = ends
        if not search.confirmed:
            result.outcome = OUTCOME_UNCONFIRMED
            if packet.decision == 2:
                result.ready_min = end_min + XCORR_FINISH_MIN
                result.ready_max = end_max + XCORR_FINISH_MAX + ABORT_RETURN_MAX
            else:
                result.ready_min = end_min
                result.ready_max = end_max + ABORT_RETURN_MAX
            return

        # Average and hand over
        span = 255 if bandwidth == 2 else 287
        if search.timing + span >= len(histories[0][0]):
            raise Ambiguous("averaging runs off the recorded samples")
        if not averaged:
            self.check_average(bandwidth, search.timing, end_max)
        averaged_ltf = average_ltf(histories, search.timing, bandwidth)
        header = header_beat(search.timing, packet.word, packet.reference[bandwidth], bandwidth)
        result.beats = [header] + ltf_beats(averaged_ltf)
        result.outcome = OUTCOME_DELIVERED
        last = self.edge(bandwidth, search.timing + span)
        if averaged:
            result.ready_min = end_min + HANDOVER_BEATS_MIN[bandwidth]
            result.ready_max = end_max + RETURN_MARGIN
        else:
            result.ready_min = max(end_min, last) + HANDOVER_BEATS_MIN[bandwidth]
            result.ready_max = max(end_max, last) + RETURN_MARGIN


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


# Plateau pass rate on noise
def noise_streams(rms, count, seed):
    """Return the four streams of receiver noise alone, delivered by the front end at an RMS per component."""
    rng = np.random.default_rng(seed)
    channel = Channel(snr_db=-40.0)
    return front_end([(np.zeros(count, dtype=complex), channel, float(rms))], rng)


def pass_rates(rms, count=1 << 20, seed=1):
    """Return {(rule, subband): share of samples passing} for noise of an RMS, reset THRESHOLD."""
    streams = noise_streams(rms, count, seed)
    registers = Registers()
    rates = {}
    for rule, quantizer in (("floor", quantize_floor), ("round", quantize)):
        for b in (2, 1):
            passes = plateau_test(streams[b], b, registers, quantizer)
            # Skip the first windows, which start from zero
            rates[(rule, b)] = float(np.mean(passes[4 * PERIOD[b]:]))
    return rates


def print_pass_rates(levels):
    """Print the pass-rate table for the noise levels given."""
    print("noise rms | floor 2 MHz | floor 1 MHz | round 2 MHz | round 1 MHz")
    for rms in levels:
        rates = pass_rates(rms)
        print("%9d | %11.4f | %11.4f | %11.4f | %11.4f" % (
            rms, rates[("floor", 2)], rates[("floor", 1)], rates[("round", 2)], rates[("round", 1)]), flush=True)


# Band decision figures
def packet_streams(bandwidth, seed, snr_db, tilt_db=0.0, cfo_hz=3000.0):
    """Return the streams of one packet of a bandwidth after 50 us of noise, and the index where it starts."""
    rng = np.random.default_rng(seed)
    wave = packet_waveform(bandwidth, rng, tilt_db=tilt_db)
    before = 200
    wave = np.concatenate([np.zeros(before, dtype=complex), wave, np.zeros(800, dtype=complex)])
    phase = float(rng.uniform(0.0, 360.0))
    channel = Channel(gains=(1.0, 0.8), phases_deg=(0.0, phase), snr_db=snr_db, cfo_hz=cfo_hz, band_mhz=bandwidth)
    return front_end([(wave, channel, 400.0)], rng), before


def tilt_sweep(tilts, seeds, snr_db):
    """Print, for 2 MHz packets of each primary-half tilt, the band ratio and how the packets are decided."""
    print("tilt dB | ratio min..max | 2 MHz decisions | dual | delivered as 2 MHz, LTS timing | other")
    largest = None
    for tilt in tilts:
        ratios = []
        counts = [0, 0, 0, 0]
        for seed in range(seeds):
            streams, start = packet_streams(2, seed, snr_db, tilt_db=tilt)
            packets = Model(streams, 7, Registers()).run()
            if not packets:
                counts[3] += 1
                continue
            packet = packets[0]
            ratios.append(band_ratio(packet.lag_sums[2], packet.lag_sums[1]))
            counts[0 if packet.decision == 2 else 1] += 1
            timings = {c.timing for c in packet.candidates}
            if packet.outcome == OUTCOME_DELIVERED and packet.bandwidth == 2 and timings == {start + 384}:
                counts[2] += 1
            else:
                counts[3] += 1
        if counts[2] == seeds and (largest is None or largest == tilts[tilts.index(tilt) - 1]):
            largest = tilt
        print("%7.1f | %5.3f..%5.3f | %15d | %4d | %31d | %5d" % (
            tilt, min(ratios, default=0), max(ratios, default=0), counts[0], counts[1], counts[2], counts[3]),
            flush=True)
    print("largest tilt with every packet delivered as 2 MHz, from 0 dB up: %s dB" % largest)


def decision_rates(seeds, snrs):
    """Print, per SNR, the share of CFO windows through the STF that the band decision takes 2 MHz outright, for
    1 MHz packets (lost) and for flat 2 MHz packets (the others take the dual path)."""
    print("SNR dB | bandwidth | windows | ratio below 5/8 | strong_bw2 | decided 2 MHz")
    stf_end = {2: 320, 1: 640}
    for snr_db in snrs:
        for bandwidth in (1, 2):
            counts = [0, 0, 0, 0]
            for seed in range(seeds):
                streams, start = packet_streams(bandwidth, seed, snr_db)
                strong = strong_test(streams[2])
                # Keep the lagged strong window and both CFO windows inside the STF
                for m2 in range(start + 2 * PERIOD[2], start + stf_end[bandwidth] - PERIOD[2], 8):
                    m1 = (CYCLES_PER_SAMPLE[2] * m2 - 7) // CYCLES_PER_SAMPLE[1]
                    l2 = lag_sum(streams[2], m2 + 1, PERIOD[2], PERIOD[2])
                    l1 = lag_sum(streams[1], m1 + 1, PERIOD[1], PERIOD[1])
                    below = 16 * magnitude(*l1) < 5 * magnitude(*l2)
                    counts[0] += 1
                    counts[1] += below
                    counts[2] += bool(strong[m2])
                    counts[3] += decide_bandwidth(l2, l1, bool(strong[m2])) == 2
            total = counts[0]
            print("%6.1f | %5d MHz | %7d | %14.2f%% | %9.2f%% | %6d, %5.2f%%" % (
                snr_db, bandwidth, total, 100.0 * counts[1] / total, 100.0 * counts[2] / total,
                counts[3], 100.0 * counts[3] / total), flush=True)


def main():
    import argparse
    parser = argparse.ArgumentParser(description="Styrax-SYNC reference model figures")
    parser.add_argument("--pass-rate", type=int, nargs="*", metavar="RMS",
                        help="plateau pass rate on noise of these RMS levels (default 40 80 500)")
    parser.add_argument("--tilt-sweep", type=int, metavar="SEEDS",
                        help="band decision of tilted 2 MHz packets, 0 to 20 dB, over SEEDS noise seeds")
    parser.add_argument("--decision-rates", type=int, metavar="SEEDS",
                        help="band decision of 1 MHz and flat 2 MHz packets at -3 to 20 dB SNR over SEEDS seeds")
    parser.add_argument("--snr", type=float, help="SNR in dB for the sweeps (20 for the tilt, all six for the rates)")
    args = parser.parse_args()
    if args.pass_rate is not None:
        print_pass_rates(args.pass_rate or [40, 80, 500])
    if args.tilt_sweep:
        tilt_sweep(list(range(0, 21, 2)), args.tilt_sweep, 20.0 if args.snr is None else args.snr)
    if args.decision_rates:
        decision_rates(args.decision_rates, [-3.0, 0.0, 3.0, 6.0, 10.0, 20.0] if args.snr is None else [args.snr])
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
