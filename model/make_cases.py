#!/usr/bin/env python3
# Test case generator

"""Write the test cases in tests/cases/NAME/ from the reference model.

Usage: python3 model/make_cases.py [NAME ...]   (all cases when no name is given)
       python3 model/make_cases.py --abort-rate NAME SEEDS   (plateau-loss share of a case's first packet over
       noise seeds, with the rounding and the x[11:8] quantizer)

Files of a case, all read with $readmemh:

samples_bw2.hex, samples_bw1.hex
    One line per sample index n, 48 bits {c0_i, c0_q, c1_i, c1_q}, 12 bits each, as the front end
    delivers them before any CFO correction.
params.hex
    256 words of 32 bits at fixed slots, listed in PARAM_SLOTS, PACKET_SLOTS and DUAL_SLOTS below.
corrected_bw2_K.hex, corrected_bw1_K.hex
    For take-over candidate K, the samples the front end delivers from n1 of that subband on, one line per
    sample starting at n1, for as many lines as expected_K.hex gives.
expected_K.hex
    64-bit lines listed in EXPECTED_SLOTS, then the dm beats (header first).

The packet record's bandwidth slot holds 0 (2 MHz) or 1 (1 MHz) once the bandwidth is decided, and 2 for a
packet that ends with no decided bandwidth (a dual packet that aborts, or an abort before the band decision).
The dual record (DUAL_BASE + DUAL_WORDS * packet) holds whether the packet was searched in both bandwidths
(STATUS[8] after the packet) and the first position of its 1 MHz search. In expected_K.hex, confirmed, timing
and peak_metric are the packet's outcome, its timing index and the metric of its last search (the one that
PEAK_METRIC reports); the per-search slots give both searches of a dual packet, and the 2 MHz search alone
otherwise, with the 1 MHz slots zero. confirm_skipped is 1 when the 2 MHz confirmation is skipped.

Edges in params.hex count core_clk edges from the one that captures 2 MHz sample 0, so 2 MHz sample n is
captured at edge 20 n and 1 MHz sample n at edge offset_bw1 + 40 n. Slots that the model cannot fix hold
0xFFFFFFFF (all ones in expected_K.hex). ready_min and ready_max bound the edge at which the block is back in
search after a packet, and detect_index_register is what DETECT_INDEX reads once the packet has ended.
"""

import dataclasses
import os
import sys
import zlib

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import styrax_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
COMMAND = "python3 model/make_cases.py"
FORMAT_ID = 0x53590001
UNKNOWN = 0xFFFFFFFF
UNKNOWN64 = 0xFFFFFFFFFFFFFFFF

# params.hex slots
PARAM_SLOTS = {
    "format": 0,
    "samples_bw2": 1,
    "samples_bw1": 2,
    "offset_bw1": 3,
    "write_count": 4,
    "packet_count": 5,
    "candidate_count": 6,
    "detect_count": 7,
    "abort_count": 8,
    "cfo_word": 9,
    "timing_index": 10,
    "detect_index": 11,
    "peak_metric": 12,
}
WRITE_BASE = 16
WRITE_MAX = 16
PACKET_BASE = 32
PACKET_WORDS = 16
PACKET_MAX = 12
PARAM_WORDS = 256

# Packet record, relative to PACKET_BASE + PACKET_WORDS * packet
PACKET_SLOTS = {
    "outcome": 0,
    "detect_subband": 1,
    "detect_sample": 2,
    "detect_edge": 3,
    "reference_bw2": 4,
    "reference_bw1": 5,
    "bandwidth": 6,
    "word": 7,
    "first_candidate": 8,
    "candidates": 9,
    "search_first": 10,
    "search_last": 11,
    "abort_at": 12,
    "ready_min": 13,
    "ready_max": 14,
    "detect_index_register": 15,
}

# Dual record, relative to DUAL_BASE + DUAL_WORDS * packet
DUAL_BASE = PACKET_BASE + PACKET_WORDS * PACKET_MAX
DUAL_WORDS = 2
DUAL_SLOTS = {
    "dual": 0,
    "search_first_bw1": 1,
}

# expected_K.hex lines
EXPECTED_SLOTS = {
    "packet": 0,
    "n1_bw2": 1,
    "n1_bw1": 2,
    "lines_bw2": 3,
    "lines_bw1": 4,
    "confirmed": 5,
    "timing": 6,
    "peak_metric": 7,
    "beats": 8,
    "confirmed_bw2": 9,
    "timing_bw2": 10,
    "peak_metric_bw2": 11,
    "confirmed_bw1": 12,
    "timing_bw1": 13,
    "peak_metric_bw1": 14,
    "confirm_skipped": 15,
}
EXPECTED_HEADER = 16


def seed_of(name):
    """Return the fixed seed of a case."""
    return zlib.crc32(name.encode())


def sample_lines(chains, first=0, count=None):
    """Format 48-bit sample lines {c0_i, c0_q, c1_i, c1_q}."""
    c0, c1 = chains
    if count is None:
        count = len(c0) - first
    lines = []
    for n in range(first, first + count):
        values = [c0[n].real, c0[n].imag, c1[n].real, c1[n].imag]
        word = 0
        for v in values:
            word = (word << 12) | (int(v) & 0xFFF)
        lines.append("%012x" % word)
    return lines


def write_lines(path, lines):
    """Write hex lines."""
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def encode(value):
    """Encode a value for a 32-bit slot, None as unknown."""
    return UNKNOWN if value is None else value & 0xFFFFFFFF


class Case:
    """One test case: stimulus segments, register writes and a description."""

    def __init__(self, name, description, offset=7, seed=None):
        self.name = name
        self.description = description
        self.offset = offset
        self.writes = []
        self.segments = []
        self.notes = []
        self.rng = np.random.default_rng(seed_of(name) if seed is None else seed)

    def write(self, address, data):
        self.writes.append((address, data))

    def silence(self, microseconds, snr_db=30.0, band_mhz=2.0, level=400.0, channel=None):
        """Append a stretch with no packet (receiver noise only, or a channel's DC or tone)."""
        count = int(microseconds * 4)
        if channel is None:
            channel = model.Channel(snr_db=snr_db, band_mhz=band_mhz)
        self.segments.append((np.zeros(count, dtype=complex), channel, level))

    def packet(self, bandwidth, channel, before_us=50.0, after_us=150.0, level=400.0, **options):
        """Append a packet with some quiet time before and after, at one AGC gain."""
        wave = model.packet_waveform(bandwidth, self.rng, **options)
        before = np.zeros(int(before_us * 4), dtype=complex)
        after = np.zeros(int(after_us * 4), dtype=complex)
        self.segments.append((np.concatenate([before, wave, after]), channel, level))

    def raw(self, bw2_chains, bw1_chains):
        """Append samples as the front end delivers them, 12-bit complex, two per 2 MHz sample pair of 1 MHz."""
        assert len(bw2_chains[0]) == 2 * len(bw1_chains[0])
        self.segments.append(RawSegment(bw2_chains, bw1_chains))

    def quiet(self, microseconds):
        """Append samples whose quantized value is zero, with random low bits."""
        count = int(microseconds * 4)
        self.raw(*[[self.low_bits(size) for _ in range(2)] for size in (count, count // 2)])

    def low_bits(self, count):
        """Return samples that quantize to zero, with random values from -128 to 127."""
        return self.rng.integers(-128, 128, count) + 1j * self.rng.integers(-128, 128, count)


class RawSegment:
    """Samples that bypass the channel and front-end models."""

    def __init__(self, bw2_chains, bw1_chains):
        self.streams = {2: [np.asarray(c, dtype=complex) for c in bw2_chains],
                        1: [np.asarray(c, dtype=complex) for c in bw1_chains]}


def deliver(case):
    """Run the front end over each channel segment in turn and splice in the raw ones."""
    parts = []
    for segment in case.segments:
        if isinstance(segment, RawSegment):
            parts.append(segment.streams)
        else:
            parts.append(model.front_end([segment], case.rng))
    return {b: [np.concatenate([part[b][chain] for part in parts]) for chain in range(2)] for b in (2, 1)}


class CorrectionModel(model.Model):
    """The model, with a bound on the time the correction takes.

    The correction reads and writes every sample from p_lo to n1 - 1 of both chains through one SRAM port, so it
    takes at least 2 (n1 - p_lo) cycles. A SEARCH_OFFSET far behind the detection makes that span longer than
    the deadline, and the block then aborts in CORRECT. The model proper takes the search range as given.
    """

    MARGIN = 2000

    def packet(self, subband, n, edge):
        registers = self.registers
        if registers.offset >= -model.HISTORY_DEPTH:
            return super().packet(subband, n, edge)

        # Find the word and the take-over candidates with a search range that the model takes
        self.registers = dataclasses.replace(registers, search_offset=16)
        try:
            packet = super().packet(subband, n, edge)
        finally:
            self.registers = registers
        if packet.outcome == model.OUTCOME_PLATEAU_LOSS:
            return super().packet(subband, n, edge)
        # Bound the 2 MHz correction alone, which comes first on either path
        b = 2
        p_lo = (packet.reference[b] + registers.offset) & 0xFFFF
        spans = [(c.n1[b] - p_lo) & 0xFFFF for c in packet.candidates]
        correcting = [0 < span < 0x8000 for span in spans]
        if not any(correcting) or max(spans) <= model.HISTORY_DEPTH:
            return super().packet(subband, n, edge)
        limit = model.DEADLINE[1] if packet.dual else model.DEADLINE[2]
        if not all(correcting) or 2 * min(spans) < limit + self.MARGIN:
            raise model.Ambiguous("a correction of %s samples may or may not end before the deadline" % spans)
        deadline = edge + model.FREEZE_EDGE + limit
        packet.outcome = model.OUTCOME_DEADLINE
        packet.search_first = p_lo
        packet.search_last = (p_lo + registers.length - 1) & 0xFFFF
        packet.search_first_bw1 = (packet.reference[1] + registers.offset) & 0xFFFF
        packet.abort_sample = deadline
        packet.ready_min = deadline
        packet.ready_max = deadline + model.ABORT_RETURN_MAX
        packet.candidates = [model.Candidate(c.n1, c.corrected) for c in packet.candidates]
        return packet


def build(case):
    """Run the front end and the model over a case and return (streams, registers, packets)."""
    streams = deliver(case)
    registers = model.Registers()
    for address, data in case.writes:
        registers.write(address, data)
    packets = CorrectionModel(streams, case.offset, registers).run()
    return streams, registers, packets


def corrected_span(case_model, packet, candidate, subband, count, auto_return):
    """Return the number of corrected lines to write for a subband from its n1."""
    first = candidate.n1[subband]
    if not auto_return:
        return max(count - first, 0)
    last = case_model.latest_at(subband, packet.ready_max + model.TAKE_OVER) + 2
    return max(min(count, last) - first, 0)


def emit(case, streams, registers, packets):
    """Write the files of a case and return a summary."""
    folder = os.path.join(CASES, case.name)
    os.makedirs(folder, exist_ok=True)
    for old in os.listdir(folder):
        os.remove(os.path.join(folder, old))

    # Samples
    write_lines(os.path.join(folder, "samples_bw2.hex"), sample_lines(streams[2]))
    write_lines(os.path.join(folder, "samples_bw1.hex"), sample_lines(streams[1]))

    # Parameters
    params = [0] * PARAM_WORDS
    count2 = len(streams[2][0])
    count1 = len(streams[1][0])
    params[PARAM_SLOTS["format"]] = FORMAT_ID
    params[PARAM_SLOTS["samples_bw2"]] = count2
    params[PARAM_SLOTS["samples_bw1"]] = count1
    params[PARAM_SLOTS["offset_bw1"]] = case.offset
    assert len(case.writes) <= WRITE_MAX and len(packets) <= PACKET_MAX
    assert DUAL_BASE + DUAL_WORDS * PACKET_MAX <= PARAM_WORDS
    params[PARAM_SLOTS["write_count"]] = len(case.writes)
    for index, (address, data) in enumerate(case.writes):
        params[WRITE_BASE + index] = (address << 16) | (data & 0xFFFF)
    params[PARAM_SLOTS["packet_count"]] = len(packets)

    # Summarize the registers after the last packet
    aborts = sum(1 for p in packets if p.outcome != model.OUTCOME_DELIVERED)
    params[PARAM_SLOTS["detect_count"]] = len(packets)
    params[PARAM_SLOTS["abort_count"]] = aborts
    for key in ("cfo_word", "timing_index", "detect_index", "peak_metric"):
        params[PARAM_SLOTS[key]] = UNKNOWN
    final_words = [p for p in packets if p.candidates]
    if final_words and len(final_words[-1].candidates) > 0:
        params[PARAM_SLOTS["cfo_word"]] = final_words[-1].word & 0xFFFF
    delivered = [p for p in packets if p.outcome == model.OUTCOME_DELIVERED]
    if delivered and delivered[-1] is packets[-1]:
        last = delivered[-1]
        timings = {c.timing for c in last.candidates}
        metrics = {min(c.peak_metric >> 7, 0xFFFF) for c in last.candidates}
        if len(timings) == 1:
            params[PARAM_SLOTS["timing_index"]] = timings.pop()
        if len(metrics) == 1:
            params[PARAM_SLOTS["peak_metric"]] = metrics.pop()
        params[PARAM_SLOTS["detect_index"]] = last.reference[last.bandwidth]

    # Packets and their candidates
    case_model = model.Model.__new__(model.Model)
    case_model.offset = case.offset
    auto_return = bool(registers.auto_rearm)
    summary = []
    candidate_index = 0
    case_model.streams = streams
    for number, packet in enumerate(packets):
        base = PACKET_BASE + PACKET_WORDS * number
        record = {
            "outcome": packet.outcome,
            "detect_subband": 0 if packet.detect_subband == 2 else 1,
            "detect_sample": packet.detect_sample,
            "detect_edge": packet.detect_edge,
            "reference_bw2": packet.reference[2],
            "reference_bw1": packet.reference[1],
            "bandwidth": bandwidth_code(packet),
            "word": packet.word & 0xFFFF if packet.candidates else None,
            "first_candidate": candidate_index,
            "candidates": len(packet.candidates),
            "search_first": packet.search_first if packet.candidates else None,
            "search_last": packet.search_last if packet.candidates else None,
            "abort_at": packet.abort_sample if packet.outcome != model.OUTCOME_DELIVERED else None,
            "ready_min": packet.ready_min,
            "ready_max": packet.ready_max,
            "detect_index_register": detect_index_register(case_model, packet),
        }
        for key, value in record.items():
            params[base + PACKET_SLOTS[key]] = encode(value)
        dual_record = {
            "dual": None if packet.decided is None else int(bool(packet.decided) and packet.dual),
            "search_first_bw1": packet.search_first_bw1 if packet.candidates and packet.dual else None,
        }
        for key, value in dual_record.items():
            params[DUAL_BASE + DUAL_WORDS * number + DUAL_SLOTS[key]] = encode(value)
        returns = auto_return or packet.outcome != model.OUTCOME_DELIVERED
        for candidate in packet.candidates:
            lines2 = corrected_span(case_model, packet, candidate, 2, count2, returns)
            lines1 = corrected_span(case_model, packet, candidate, 1, count1, returns)
            write_lines(os.path.join(folder, "corrected_bw2_%d.hex" % candidate_index),
                        sample_lines(candidate.corrected[2], candidate.n1[2], lines2) or ["000000000000"])
            write_lines(os.path.join(folder, "corrected_bw1_%d.hex" % candidate_index),
                        sample_lines(candidate.corrected[1], candidate.n1[1], lines1) or ["000000000000"])
            expected = [0] * EXPECTED_HEADER
            expected[EXPECTED_SLOTS["packet"]] = number
            expected[EXPECTED_SLOTS["n1_bw2"]] = candidate.n1[2]
            expected[EXPECTED_SLOTS["n1_bw1"]] = candidate.n1[1]
            expected[EXPECTED_SLOTS["lines_bw2"]] = lines2
            expected[EXPECTED_SLOTS["lines_bw1"]] = lines1
            expected[EXPECTED_SLOTS["confirmed"]] = int(candidate.confirmed)
            expected[EXPECTED_SLOTS["timing"]] = candidate.timing
            expected[EXPECTED_SLOTS["peak_metric"]] = candidate.peak_metric
            expected[EXPECTED_SLOTS["beats"]] = len(candidate.beats)
            for subband, suffix in ((2, "_bw2"), (1, "_bw1")):
                search = candidate.searches.get(subband)
                if search is not None:
                    expected[EXPECTED_SLOTS["confirmed" + suffix]] = int(search.confirmed)
                    expected[EXPECTED_SLOTS["timing" + suffix]] = UNKNOWN64 if search.timing is None else search.timing
                    expected[EXPECTED_SLOTS["peak_metric" + suffix]] = search.peak_metric
            if 2 in candidate.searches:
                skipped = candidate.searches[2].skipped
                expected[EXPECTED_SLOTS["confirm_skipped"]] = UNKNOWN64 if skipped is None else int(skipped)
            write_lines(os.path.join(folder, "expected_%d.hex" % candidate_index),
                        ["%016x" % v for v in expected + candidate.beats])
            candidate_index += 1
        summary.append(describe(packet))
    params[PARAM_SLOTS["candidate_count"]] = candidate_index
    write_lines(os.path.join(folder, "params.hex"), ["%08x" % v for v in params])
    write_readme(folder, case, registers, packets, summary, count2, count1)
    return summary


def bandwidth_code(packet):
    """Return the bandwidth slot: 0 or 1 when decided, 2 when never decided, None when it depends on the cycle."""
    if packet.bandwidth is not None:
        return 0 if packet.bandwidth == 2 else 1
    if packet.decided is False or packet.dual:
        return 2
    return None


def detect_index_register(case_model, packet):
    """Return what DETECT_INDEX reads after a packet, or None if the bandwidth decision may or may not have come."""
    if packet.bandwidth is not None:
        return packet.reference[packet.bandwidth]
    if bandwidth_code(packet) == 2:
        return packet.detect_sample
    return None


def describe(packet):
    """Return a one-line summary of a packet."""
    text = "detected on %d MHz at sample %d (edge %d), %s" % (
        packet.detect_subband, packet.detect_sample, packet.detect_edge, model.OUTCOME_NAMES[packet.outcome])
    if packet.lag_sums:
        text += ", band ratio %.3f, strong_bw2 %d" % (model.band_ratio(packet.lag_sums[2], packet.lag_sums[1]),
                                                      packet.strong)
    if packet.candidates:
        n1 = sorted({c.n1[2] for c in packet.candidates})
        if packet.dual:
            text += ", searched in both bandwidths"
            if packet.bandwidth is not None:
                text += ", bandwidth %d MHz" % packet.bandwidth
        else:
            text += ", bandwidth 2 MHz"
        text += ", word %d, n1 (2 MHz) %d..%d" % (packet.word, n1[0], n1[-1])
        if packet.outcome == model.OUTCOME_DEADLINE:
            text += ", abort at edge %d" % packet.abort_sample
        states = {c.deadline_state for c in packet.candidates}
        if packet.outcome == model.OUTCOME_DEADLINE and states != {""}:
            text += ", deadline reached in %s" % "/".join(sorted(states))
        if packet.outcome != model.OUTCOME_DEADLINE:
            for subband in (2, 1):
                searches = [c.searches[subband] for c in packet.candidates if subband in c.searches]
                if not searches:
                    continue
                timings = sorted({"?" if s.timing is None else s.timing for s in searches}, key=str)
                metrics = sorted({s.peak_metric for s in searches})
                text += ", %d MHz search: timing %s, metric %s%s%s" % (
                    subband, "/".join(str(v) for v in timings), "/".join(str(v) for v in metrics),
                    "" if all(s.confirmed for s in searches) else " (not confirmed)",
                    ", confirmation skipped (stored_index - (p_max - 128) from %d to %d at its start)"
                    % (min(s.reach[0] for s in searches), max(s.reach[1] for s in searches))
                    if all(s.skipped for s in searches) else
                    ", confirmation skip open" if any(s.skipped is None for s in searches) else "")
    return text


def write_readme(folder, case, registers, packets, summary, count2, count1):
    """Write the case's README."""
    lines = [
        case.name,
        "=" * len(case.name),
        "",
        "Generated by ``%s %s``; do not edit." % (COMMAND, case.name),
        "",
        case.description,
        "",
        "Samples: %d at 4 Msps (2 MHz subband), %d at 2 Msps (1 MHz subband), 1 MHz strobes %d cycles after "
        "2 MHz strobes." % (count2, count1, case.offset),
        "",
    ]
    if case.writes:
        lines.append("Register writes before the stream starts: %s." % ", ".join(
            "0x%02x = 0x%04x" % w for w in case.writes))
        lines.append("")
    lines.append("Expected packets:")
    lines.append("")
    for number, text in enumerate(summary):
        lines.append("%d. %s" % (number + 1, text[0].upper() + text[1:]))
    if not summary:
        lines.append("None.")
    for note in case.notes:
        lines += ["", note]
    write_lines(os.path.join(folder, "README.rst"), lines)


# Cases
# Band decision of 1 MHz packets, from python3 model/styrax_model.py --decision-rates 400
BW1_RATIO_NOTE = ("At this SNR the band ratio alone is a noisy estimate. Over 400 noise seeds, 27,200 CFO windows "
                  "through the STF, it falls below 5/8 in 2.8% of the windows at 0 dB and 15.9% at -3 dB, but the "
                  "2 MHz subband's strong test fails in every one of those windows, so none is decided 2 MHz "
                  "outright (``python3 model/styrax_model.py --decision-rates 400``).")

# Plateau-loss shares (rounding, floor) from --abort-rate, quoted in the case descriptions
ABORT_RATES = {
    "truncated_weak_bw2": ("100%", "58.5%"),
    "truncated_weak_bw1": ("100%", "59.5%"),
}


def case_bw2_cfo():
    case = Case("bw2_cfo", "A 2 MHz packet with a CFO of +9.7 kHz, chain 1 at 0.6 of chain 0's gain and 110 degrees "
                           "of phase, 30 dB SNR.")
    channel = model.Channel(gains=(1.0, 0.6), phases_deg=(0.0, 110.0), snr_db=30.0, cfo_hz=9700.0, band_mhz=2)
    case.packet(2, channel)
    return case


def case_bw1_cfo():
    case = Case("bw1_cfo", "A 1 MHz packet with a CFO of -7.3 kHz, chain gains 0.8 and 1.0, phases 40 and -75 "
                           "degrees, 30 dB SNR.", offset=23)
    channel = model.Channel(gains=(0.8, 1.0), phases_deg=(40.0, -75.0), snr_db=30.0, cfo_hz=-7300.0, band_mhz=1)
    case.packet(1, channel, after_us=200.0)
    return case


def case_bw1_snr6():
    case = Case("bw1_snr6", "A 1 MHz packet at 6 dB SNR (noise over the 1 MHz channel), CFO +3.1 kHz. The "
                            "bandwidth decision must give 1 MHz.", offset=0)
    channel = model.Channel(gains=(1.0, 0.9), phases_deg=(0.0, -150.0), snr_db=6.0, cfo_hz=3100.0, band_mhz=1)
    case.packet(1, channel, after_us=200.0)
    return case


def case_bw1_detect():
    case = Case("bw1_detect", "A 1 MHz packet with the 2 MHz plateau set out of reach (PLATEAU_BW2 = 1023), so the "
                              "1 MHz subband detects, for the freeze latency on a 1 MHz strobe. CFO -4.4 kHz.",
                offset=31)
    case.write(0x04, 1023)
    channel = model.Channel(gains=(0.9, 0.75), phases_deg=(-20.0, 60.0), snr_db=25.0, cfo_hz=-4400.0, band_mhz=1)
    case.packet(1, channel, after_us=200.0)
    return case


def case_ltf_straddle():
    case = Case("ltf_straddle", "A 2 MHz packet detected late (PLATEAU_BW2 = 216, PLATEAU_BW1 = 1023, LOOP_PERIODS = 1), so "
                                "that the last loop period ends at the end of the STF and the LTF begins before n1. "
                                "The "
                                "search range starts in the STF, so positions before n1 use samples corrected in "
                                "place. CFO +12.2 kHz.", offset=12)
    case.write(0x04, 216)
    case.write(0x05, 1023)
    case.write(0x06, 1)
    channel = model.Channel(gains=(1.0, 0.8), phases_deg=(0.0, 45.0), snr_db=30.0, cfo_hz=12200.0, band_mhz=2)
    case.packet(2, channel)
    return case


def case_noise_then_packet():
    case = Case("noise_then_packet", "300 us of noise at the AGC level, which must not detect, then a 2 MHz packet "
                                     "with a CFO of -5.0 kHz.", offset=3)
    case.silence(300.0, snr_db=-30.0)
    channel = model.Channel(gains=(1.0, 0.7), phases_deg=(0.0, 200.0), snr_db=25.0, cfo_hz=-5000.0, band_mhz=2)
    case.packet(2, channel)
    return case


def case_tone_then_packet():
    case = Case("tone_then_packet", "250 us of a narrowband tone at +140 kHz (rejected by the half-lag test), then "
                                    "a 2 MHz packet with a CFO of +6.0 kHz.", offset=17)
    tone = model.Channel(snr_db=30.0, tone_hz=140000.0, tone_db=0.0)
    case.silence(250.0, channel=tone)
    channel = model.Channel(gains=(0.7, 1.0), phases_deg=(80.0, 0.0), snr_db=30.0, cfo_hz=6000.0, band_mhz=2)
    case.packet(2, channel)
    return case


def case_truncated_stf():
    case = Case("truncated_stf", "A 2 MHz STF cut after 5 periods and followed by OFDM symbols with no LTF. It is "
                                 "detected and then aborts on plateau loss. A full 2 MHz packet with a CFO of +8.0 kHz "
                                 "follows.", offset=9)
    channel = model.Channel(gains=(1.0, 0.85), phases_deg=(0.0, -60.0), snr_db=30.0, cfo_hz=8000.0, band_mhz=2)
    case.packet(2, channel, after_us=100.0, stf_periods=5, ltf=False, data_symbols=3)
    case.packet(2, channel)
    return case


def case_stf_no_ltf():
    case = Case("stf_no_ltf", "A 2 MHz STF of 14 periods with no LTF. LOOP_PERIODS = 7, SEARCH_OFFSET = 224 and "
                              "SEARCH_LENGTH = 320 put the last searched position past the 12,800-cycle deadline, so "
                              "the packet aborts on the deadline. A 2 MHz packet with a 14-period STF and an LTF "
                              "follows. It is detected once the block is back in search, and ends on the deadline "
                              "too, because the same settings still put its last position past it.", offset=5)
    case.write(0x06, 7)
    case.write(0x07, 224)
    case.write(0x08, 320)
    channel = model.Channel(gains=(1.0, 0.6), phases_deg=(0.0, 30.0), snr_db=30.0, cfo_hz=5000.0, band_mhz=2)
    case.packet(2, channel, after_us=250.0, stf_periods=14, ltf=False, data_symbols=0)
    case.packet(2, channel, stf_periods=14)
    return case


def case_correct_deadline():
    case = Case("correct_deadline", "A 2 MHz packet with SEARCH_OFFSET = -12000, far outside its documented range, "
                                    "so that the correction of the stored samples from p_lo to n1 outlasts the "
                                    "12,800-cycle deadline and the block aborts in CORRECT. CFO +5.5 kHz.",
                offset=15)
    case.write(0x07, 0x10000 - 12000)
    channel = model.Channel(gains=(1.0, 0.7), phases_deg=(0.0, -20.0), snr_db=30.0, cfo_hz=5500.0, band_mhz=2)
    case.packet(2, channel, after_us=250.0)
    return case


def case_tone_no_reject():
    case = Case("tone_no_reject", "A narrowband tone at +140 kHz lasting 500 us with the tone rejection off "
                                  "(THRESHOLD = 0x0022). The tone is detected once, and its plateau count then "
                                  "stops at 1023 while it lasts, so it is not detected again after the block "
                                  "returns to search. A 2 MHz packet with a CFO of +2.0 kHz follows.", offset=25)
    case.write(0x03, 0x0022)
    tone = model.Channel(snr_db=30.0, tone_hz=140000.0, tone_db=0.0)
    case.silence(30.0)
    case.silence(500.0, channel=tone)
    channel = model.Channel(gains=(1.0, 0.9), phases_deg=(0.0, 15.0), snr_db=30.0, cfo_hz=2000.0, band_mhz=2)
    case.packet(2, channel, before_us=100.0)
    return case


def case_dc_packet():
    case = Case("dc_packet", "A 2 MHz packet received during a lasting DC offset 10 dB below the packet's power, "
                             "on both chains. CFO +4.5 kHz.", offset=11)
    channel = model.Channel(gains=(1.0, 0.8), phases_deg=(0.0, 135.0), snr_db=30.0, cfo_hz=4500.0, band_mhz=2,
                            dc=(0.23 + 0.21j))
    case.silence(100.0, channel=channel)
    case.packet(2, channel)
    return case


def case_selective():
    case = Case("selective", "A 2 MHz packet through a channel whose primary (upper) 1 MHz half is 3 dB stronger. "
                             "The band ratio is about 0.67, above 5/8, so the packet is searched in both bandwidths, "
                             "and the 2 MHz search's larger metric decides 2 MHz. CFO -9.0 kHz. "
                             "SEARCH_LENGTH = 1023 acts as 320.", offset=27)
    case.write(0x08, 1023)
    channel = model.Channel(gains=(1.0, 0.9), phases_deg=(0.0, -100.0), snr_db=30.0, cfo_hz=-9000.0, band_mhz=2)
    case.packet(2, channel, tilt_db=3.0)
    return case


def case_bw2_snr6():
    case = Case("bw2_snr6", "A flat 2 MHz packet at 6 dB SNR (noise over the 2 MHz channel), CFO +3.3 kHz. Its band "
                            "ratio is about 0.52, below 5/8, but the 2 MHz subband's strong test fails at m2, so the "
                            "packet is searched in both bandwidths and the 2 MHz search decides 2 MHz. A decision on "
                            "the ratio alone would have taken it 2 MHz outright, with STATUS[8] clear.",
                offset=3, seed=1000)
    channel = model.Channel(gains=(1.0, 0.8), phases_deg=(0.0, 75.0), snr_db=6.0, cfo_hz=3300.0, band_mhz=2)
    case.packet(2, channel)
    return case


def case_tilt_6db():
    case = Case("tilt_6db", "A 2 MHz packet through a channel whose primary (upper) 1 MHz half is 6 dB stronger, "
                            "25 dB SNR. The band ratio is about 0.80, so the packet is searched in both bandwidths, "
                            "and the 2 MHz search's larger metric decides 2 MHz. CFO +6.1 kHz.", offset=35)
    channel = model.Channel(gains=(1.0, 0.75), phases_deg=(0.0, 70.0), snr_db=25.0, cfo_hz=6100.0, band_mhz=2)
    case.packet(2, channel, tilt_db=6.0)
    return case


def case_tilt_10db():
    case = Case("tilt_10db", "A 2 MHz packet through a channel whose primary (upper) 1 MHz half is 10 dB stronger, "
                             "25 dB SNR. The band ratio is about 0.91, so the packet is searched in both "
                             "bandwidths, and the 2 MHz search's larger metric decides 2 MHz. CFO -7.4 kHz.",
                offset=37)
    channel = model.Channel(gains=(0.85, 1.0), phases_deg=(20.0, -35.0), snr_db=25.0, cfo_hz=-7400.0, band_mhz=2)
    case.packet(2, channel, tilt_db=10.0)
    return case


def case_bw1_snr0():
    case = Case("bw1_snr0", "A 1 MHz packet at 0 dB SNR (noise over the 1 MHz channel), CFO +2.7 kHz, decided "
                            "1 MHz. At this SNR the STF gives |Ps|/Rs of about 1/2, right at the reset threshold, so "
                            "THRESHOLD = 0x0124 lowers the full-lag threshold to 1/16 on the squares (1/4 on the "
                            "magnitudes) with the tone rejection kept. PLATEAU_BW1 = 64 still spans four STF "
                            "periods, and PLATEAU_BW2 = 1023 keeps the 2 MHz subband, whose noise now passes about "
                            "30%% of the samples, from detecting. XCORR_THRESHOLD = 0x0180 (a metric of 49,152) "
                            "sits above the metrics of up to about 40,000 that noise gives in these streams, and "
                            "also above the 2 MHz search's metric on this packet, so only the 1 MHz search is "
                            "confirmed. %s" % BW1_RATIO_NOTE, offset=5)
    case.write(0x03, 0x0124)
    case.write(0x04, 1023)
    case.write(0x05, 64)
    case.write(0x09, 0x0180)
    channel = model.Channel(gains=(1.0, 0.85), phases_deg=(0.0, 120.0), snr_db=0.0, cfo_hz=2700.0, band_mhz=1)
    case.packet(1, channel, after_us=200.0)
    return case


def case_bw1_snrm3():
    case = Case("bw1_snrm3", "A 1 MHz packet at -3 dB SNR (noise over the 1 MHz channel), CFO -1.9 kHz, decided "
                             "1 MHz. THRESHOLD = 0x0124 (1/16 on the squares) passes about 70%% of the STF samples "
                             "at this SNR and about 30%% of noise samples, so PLATEAU_BW1 = 56 is a compromise: runs "
                             "of passes on noise stay below it (40 is reached on the noise after this packet), "
                             "while a run of 56 within the STF is found in about half of the packets. "
                             "PLATEAU_BW2 = 1023 keeps the 2 MHz subband from detecting, and XCORR_THRESHOLD = "
                             "0x0180 (a metric of 49,152) sits above the metrics of up to about 40,000 that noise "
                             "gives in these streams, so only the 1 MHz search is confirmed. %s" % BW1_RATIO_NOTE,
                offset=19)
    case.write(0x03, 0x0124)
    case.write(0x04, 1023)
    case.write(0x05, 56)
    case.write(0x09, 0x0180)
    channel = model.Channel(gains=(0.9, 1.0), phases_deg=(-30.0, 45.0), snr_db=-3.0, cfo_hz=-1900.0, band_mhz=1)
    case.packet(1, channel, after_us=200.0)
    return case


SKIP_OFFSET = 76
DUAL_DEADLINE_OFFSET = 300


def case_confirm_skip():
    case = Case("confirm_skip", "A 2 MHz packet detected late in its STF (PLATEAU_BW2 = 240, PLATEAU_BW1 = 1023, "
                                "LOOP_PERIODS = 0), searched over 320 positions, the SEARCH_LENGTH clamp, from "
                                "SEARCH_OFFSET = %d, so that the first LTS lies about 20 positions into the search "
                                "and the second about 148. The first LTS gives the larger metric, and its "
                                "confirmation position p_max - 128 lies more than 70 samples beyond the skip limit of "
                                "%d when the confirmation would start, so the confirmation is skipped and t = p_max. "
                                "Had the second LTS won, the confirmation would have run and given the same t. "
                                "CFO -2.1 kHz." % (SKIP_OFFSET, model.CONFIRM_REACH), offset=2)
    case.write(0x04, 240)
    case.write(0x05, 1023)
    case.write(0x06, 0)
    case.write(0x07, SKIP_OFFSET)
    case.write(0x08, 320)
    channel = model.Channel(gains=(1.0, 0.8), phases_deg=(0.0, 25.0), snr_db=30.0, cfo_hz=-2100.0, band_mhz=2)
    case.packet(2, channel, after_us=100.0)
    return case


def case_dual_deadline():
    case = Case("dual_deadline", "A 1 MHz packet, searched in both bandwidths, with SEARCH_OFFSET = %d. The 2 MHz "
                                 "search ends within the deadline, but the last 1 MHz position's window is stored "
                                 "only after the 25,600-cycle deadline, so the block aborts in XCORR_BW1 at the "
                                 "deadline. A 2 MHz packet with the same settings follows and ends on its own "
                                 "12,800-cycle deadline. CFO +4.2 kHz." % DUAL_DEADLINE_OFFSET, offset=6)
    case.write(0x07, DUAL_DEADLINE_OFFSET)
    channel = model.Channel(gains=(1.0, 0.7), phases_deg=(0.0, -140.0), snr_db=30.0, cfo_hz=4200.0, band_mhz=1)
    case.packet(1, channel, after_us=450.0)
    channel = model.Channel(gains=(0.8, 1.0), phases_deg=(30.0, 0.0), snr_db=30.0, cfo_hz=4200.0, band_mhz=2)
    case.packet(2, channel, after_us=250.0)
    return case


def case_workload():
    case = Case("workload", "Back-to-back packets with CONTROL.auto_rearm set: 2 MHz and 1 MHz packets alternating, "
                            "with different CFOs and chain gains. LOOP_PERIODS = 5, SEARCH_OFFSET = 40 and "
                            "SEARCH_LENGTH = 320 leave p_lo about 156 samples behind the newest sample when the "
                            "correction starts, so catch-up passes run and CATCHUP_CYCLES and CATCHUP_RESULTS are set. "
                            "The 1 MHz packets are searched in both bandwidths.", offset=14)
    case.write(0x01, 0x0003)
    case.write(0x06, 5)
    case.write(0x07, 40)
    case.write(0x08, 320)
    settings = [(2, 7000.0), (1, -6000.0), (2, -11000.0), (2, 2500.0), (1, 9000.0), (2, -3000.0)]
    for bandwidth, cfo in settings:
        channel = model.Channel(gains=(1.0, 0.75), phases_deg=(0.0, cfo / 100.0), snr_db=28.0, cfo_hz=cfo,
                                band_mhz=bandwidth)
        case.packet(bandwidth, channel, before_us=20.0, after_us=150.0 if bandwidth == 2 else 250.0)
    return case


def edge_snippet(rng, period, wanted, tries=20000):
    """Search quantized two-chain bursts, each led by 2 W zero samples, for one whose plateau tests (reset
    THRESHOLD) meet a condition, and return the burst as 4-bit values with the index of its first pass."""
    registers = model.Registers()
    for _ in range(tries):
        length = 4 * period + 8
        chains = []
        for _chain in range(2):
            values = np.zeros(length, dtype=complex)
            for index in range(4):
                for position in (2 * period + index, 3 * period + index):
                    values[position] = rng.integers(-4, 4) + 1j * rng.integers(-4, 4)
            for index in range(2 * period + 4, 2 * period + period // 2):
                if rng.random() < 0.3:
                    values[index] = rng.integers(-2, 2) + 1j * rng.integers(-2, 2)
            chains.append(values)
        terms = [model.autocorrelation(chain * 256, period) for chain in chains]
        p_i, p_q, h_i, h_q, r = [terms[0][j] + terms[1][j] for j in range(5)]
        full_power = p_i * p_i + p_q * p_q
        threshold = (r * r) >> registers.full_shift
        tone = (registers.reject_enable == 1) & (h_i * h_i + h_q * h_q > (r * r) >> registers.half_shift)
        passes = np.nonzero((full_power > threshold) & ~tone)[0]
        if len(passes) and wanted(passes[0], p_i, full_power, threshold, tone):
            return chains, passes[0]
    raise RuntimeError("no burst found in %d tries" % tries)


def small_margin(first, p_i, full_power, threshold, tone):
    """Return whether the first pass clears its threshold by 1 to 8, with bit 3 set in Re(Ps)^2."""
    return 1 <= full_power[first] - threshold[first] <= 8 and (int(p_i[first]) ** 2) & 8


def exact_threshold(first, p_i, full_power, threshold, tone):
    """Return whether an earlier sample has |Ps|^2 exactly at its threshold."""
    earlier = slice(0, first)
    return np.any((full_power[earlier] == threshold[earlier]) & (threshold[earlier] > 0) & ~tone[earlier])


def case_threshold_edge():
    case = Case("threshold_edge", "Short quantized bursts at the edge of the plateau test, with PLATEAU_BW2 = "
                                  "PLATEAU_BW1 = 1 so that the first passing sample detects. On each subband, one "
                                  "burst has a sample whose |Ps|^2 equals the threshold (it must fail) before its "
                                  "first pass, and one has a first pass that clears the threshold by 1 to 8, with "
                                  "bit 3 of Re(Ps)^2 set, so that an error of 8 in a square moves the detection. Every "
                                  "burst is followed by samples that quantize to zero, so each detection aborts on "
                                  "plateau loss. The other subband's samples quantize to zero meanwhile.",
                offset=13)
    case.write(0x04, 1)
    case.write(0x05, 1)
    case.quiet(100.0)
    labels = {exact_threshold: "after a sample exactly at the threshold", small_margin: "1 to 8 above the threshold"}
    for subband in (2, 1):
        for wanted in (exact_threshold, small_margin):
            burst, first = edge_snippet(case.rng, model.PERIOD[subband], wanted)
            count = len(burst[0])
            streams = {subband: [values * 256 + case.low_bits(count) for values in burst]}
            other = 1 if subband == 2 else 2
            other_count = count // 2 if subband == 2 else count * 2
            streams[other] = [case.low_bits(other_count) for _ in range(2)]
            case.raw(streams[2], streams[1])
            case.quiet(150.0)
            case.notes.append("Burst on %d MHz: first pass at burst sample %d, %s." % (subband, first, labels[wanted]))
    return case


def clip_value(rng, sign):
    """Return a 12-bit value in the quantizer's clip range, +1920..+2047 or -2048..-1921."""
    return int(rng.integers(1920, 2048)) if sign > 0 else -int(rng.integers(1921, 2049))


def first_pass(chains, period, registers):
    """Return the index of the first sample that passes the plateau test (None if none), |Ps|^2 and the threshold."""
    terms = [model.autocorrelation(chain, period) for chain in chains]
    p_i, p_q, h_i, h_q, r = [terms[0][j] + terms[1][j] for j in range(5)]
    full_power = p_i * p_i + p_q * p_q
    threshold = (r * r) >> registers.full_shift
    tone = (registers.reject_enable == 1) & (h_i * h_i + h_q * h_q > (r * r) >> registers.half_shift)
    passes = np.nonzero((full_power > threshold) & ~tone)[0]
    return (int(passes[0]) if len(passes) else None), full_power, threshold


def unclipped(chains, chain, part, sign):
    """Return a copy of the chains in which one component's clipped values read -1 (sign > 0) or +1 instead."""
    out = [values.copy() for values in chains]
    values = out[chain]
    component = values.real.copy() if part == 0 else values.imag.copy()
    if sign > 0:
        component[component >= 1920] = -256
    else:
        component[component <= -1921] = 256
    out[chain] = component + 1j * values.imag if part == 0 else values.real + 1j * component
    return out


def clip_snippet(rng, sign, width=8, clips=8, tries=200000):
    """Search raw 2 MHz bursts of one period repeated once, with about half their components in one clip range,
    for one whose first plateau pass clears the threshold by at most 1/16 and moves when any one component's
    clipped values read wrong, and return the burst with the index of that pass."""
    registers = model.Registers()
    period = model.PERIOD[2]
    length = 4 * period + 8
    for _ in range(tries):
        chains = []
        for _chain in range(2):
            parts = [rng.integers(-128, 128, length).astype(float) for _ in range(2)]
            for part in parts:
                pattern = [clip_value(rng, sign) if rng.random() < 0.45 else
                           int(rng.integers(-5, 6)) * 256 + int(rng.integers(-100, 100)) for _ in range(width)]
                for index in range(width):
                    for start in (2 * period, 3 * period):
                        part[start + index] = pattern[index] if rng.random() < 0.9 else int(rng.integers(-5, 6)) * 256
            chains.append(parts[0] + 1j * parts[1])
        first, full_power, threshold = first_pass(chains, period, registers)
        if first is None or not 0 < full_power[first] - threshold[first] <= max(threshold[first] >> 4, 8):
            continue
        clipped = chains[1].imag[:first + 1]
        if np.sum(clipped >= 1920 if sign > 0 else clipped <= -1921) < clips:
            continue
        if all(first_pass(unclipped(chains, chain, part, sign), period, registers)[0] != first
               for chain in range(2) for part in range(2)):
            return chains, first
    raise RuntimeError("no clipped burst found in %d tries" % tries)


def case_clip_edge():
    case = Case("clip_edge", "Short 2 MHz bursts driven into the quantizer's clip ranges, with PLATEAU_BW2 = "
                             "PLATEAU_BW1 = 1 so that the first passing sample detects. About half of the I and Q "
                             "values of both chains lie in +1920..+2047 in the first burst and in -2048..-1921 in the "
                             "second, so they quantize to +7 or -7 through the clip. Each burst's first pass clears "
                             "the threshold by at most 1/16 of it, and it moves, or no pass remains, when the clipped "
                             "values of any one component (either chain, I or Q) read -1 in place of +7, or +1 in "
                             "place of -7. Every burst is "
                             "followed by samples that quantize to zero, so each detection aborts on plateau loss. "
                             "The 1 MHz subband's samples quantize to zero meanwhile.", offset=11)
    case.write(0x04, 1)
    case.write(0x05, 1)
    case.quiet(100.0)
    for sign, label in ((1, "+7"), (-1, "-7")):
        burst, first = clip_snippet(case.rng, sign)
        count = len(burst[0])
        case.raw(burst, [case.low_bits(count // 2) for _ in range(2)])
        case.quiet(150.0)
        clipped = sum(int(np.sum(values >= 1920 if sign > 0 else values <= -1921))
                      for chain in burst for values in (chain.real, chain.imag))
        case.notes.append("Burst clipped at %s: %d clipped components, first pass at burst sample %d." % (
            label, clipped, first))
    return case


def case_truncated_stf_bw1():
    case = Case("truncated_stf_bw1", "A 1 MHz STF cut after 10 periods and followed by OFDM symbols with no LTF, "
                                     "with PLATEAU_BW2 = 1023 so that the 1 MHz subband detects. LOOP_PERIODS = 7 "
                                     "keeps the block in CFO past the end of the STF, so it aborts on plateau loss "
                                     "on the 1 MHz subband. A full 1 MHz packet with a CFO of -3.5 kHz follows. "
                                     "It is searched in both bandwidths, and SEARCH_OFFSET = 80 keeps its 2 MHz "
                                     "search within the history after the long loop.",
                offset=21)
    case.write(0x04, 1023)
    case.write(0x06, 7)
    case.write(0x07, 80)
    channel = model.Channel(gains=(0.9, 1.0), phases_deg=(30.0, -45.0), snr_db=30.0, cfo_hz=-3500.0, band_mhz=1)
    case.packet(1, channel, after_us=100.0, stf_periods=10, ltf=False, data_symbols=4)
    case.packet(1, channel, after_us=200.0)
    return case


def case_truncated_weak_bw2(seed=None):
    case = Case("truncated_weak_bw2", "A 2 MHz STF cut after 5 periods and followed by receiver noise alone, at 20 dB "
                                      "SNR (noise of about 40 RMS per component in the 2 MHz subband). "
                                      "PLATEAU_BW2 = 46 and LOOP_PERIODS = 2 end the last loop period about 30 samples "
                                      "after the STF, so the packet must end on plateau loss before the word is "
                                      "loaded. A full 2 MHz packet with a CFO of +8.0 kHz follows. "
                                      "Over 200 noise seeds of this set-up (``python3 model/make_cases.py "
                                      "--abort-rate truncated_weak_bw2 200``) the truncated STF aborts on plateau "
                                      "loss in %s of the runs with the rounding quantizer and in %s with the "
                                      "x[11:8] quantizer of the frozen RTL." % ABORT_RATES["truncated_weak_bw2"],
                offset=9, seed=seed)
    case.write(0x04, 46)
    channel = model.Channel(gains=(1.0, 0.85), phases_deg=(0.0, -60.0), snr_db=20.0, cfo_hz=8000.0, band_mhz=2)
    case.packet(2, channel, after_us=150.0, stf_periods=5, ltf=False, data_symbols=0)
    case.packet(2, channel)
    return case


def case_truncated_weak_bw1(seed=None):
    case = Case("truncated_weak_bw1", "A 1 MHz STF cut after 10 periods and followed by receiver noise alone, at "
                                      "26 dB SNR over 1 MHz (noise of about 21 RMS per component in the 1 MHz "
                                      "subband), with PLATEAU_BW2 = 1023 so that the 1 MHz subband detects. "
                                      "PLATEAU_BW1 = 100 and LOOP_PERIODS = 3 end the last loop period about 30 "
                                      "samples after the STF, so the packet must end on plateau loss before the word "
                                      "is loaded. A full 1 MHz packet with a CFO of -3.5 kHz follows. "
                                      "Over 200 noise seeds of this set-up (``python3 model/make_cases.py "
                                      "--abort-rate truncated_weak_bw1 200``) the truncated STF aborts on plateau "
                                      "loss in %s of the runs with the rounding quantizer and in %s with the "
                                      "x[11:8] quantizer of the frozen RTL." % ABORT_RATES["truncated_weak_bw1"],
                offset=21, seed=seed)
    case.write(0x04, 1023)
    case.write(0x05, 100)
    case.write(0x06, 3)
    channel = model.Channel(gains=(0.9, 1.0), phases_deg=(30.0, -45.0), snr_db=26.0, cfo_hz=-3500.0, band_mhz=1)
    case.packet(1, channel, after_us=150.0, stf_periods=10, ltf=False, data_symbols=0)
    case.packet(1, channel, after_us=200.0)
    return case


def case_tone_packet():
    case = Case("tone_packet", "A 2 MHz packet received during a lasting narrowband tone at +180 kHz, 10 dB below "
                               "the packet's power, on both chains. CFO -6.5 kHz.", offset=29)
    channel = model.Channel(gains=(1.0, 0.85), phases_deg=(0.0, -70.0), snr_db=30.0, cfo_hz=-6500.0, band_mhz=2,
                            tone_hz=180000.0, tone_db=-10.0)
    case.silence(100.0, channel=channel)
    case.packet(2, channel)
    return case


def case_catchup_peak():
    case = Case("catchup_peak", "A 2 MHz packet searched only over positions in the STF that are stored before "
                                "the search starts (PLATEAU_BW2 = 140, LOOP_PERIODS = 0, SEARCH_OFFSET = -186, "
                                "SEARCH_LENGTH = 90), so that catch-up passes find the peak among samples corrected "
                                "in place. The STF repeats every 32 positions with nearly equal metrics, and the "
                                "largest falls 86 positions into the range, on one of the upper lanes of its pass. "
                                "The averaged LTF spans n1. CFO +7.7 kHz.", offset=19)
    case.write(0x04, 140)
    case.write(0x06, 0)
    case.write(0x07, 0x10000 - 186)
    case.write(0x08, 90)
    channel = model.Channel(gains=(1.0, 0.65), phases_deg=(0.0, 150.0), snr_db=30.0, cfo_hz=7700.0, band_mhz=2)
    case.packet(2, channel)
    return case


def case_zero_search():
    case = Case("zero_search", "A 2 MHz STF followed by samples of exact zero. SEARCH_OFFSET = 330 puts every "
                               "searched position, and the one 128 before it, among the zeros, so every metric is 0 "
                               "and the lowest position wins the tie. XCORR_THRESHOLD = 0 confirms it, and the "
                               "confirmation 128 positions earlier also ties. LOOP_PERIODS = 0 takes the coarse "
                               "estimate as the word. CFO -8.3 kHz.", offset=33)
    case.write(0x06, 0)
    case.write(0x07, 330)
    case.write(0x08, 96)
    case.write(0x09, 0)
    channel = model.Channel(gains=(1.0, 0.8), phases_deg=(0.0, 60.0), snr_db=30.0, cfo_hz=-8300.0, band_mhz=2)
    case.packet(2, channel, after_us=0.0, ltf=False, data_symbols=0)
    count = 400 * 4
    case.raw([np.zeros(count, dtype=complex)] * 2, [np.zeros(count // 2, dtype=complex)] * 2)
    return case


CASE_BUILDERS = [case_bw2_cfo, case_bw1_cfo, case_bw1_snr6, case_bw1_detect, case_ltf_straddle,
                 case_noise_then_packet, case_tone_then_packet, case_truncated_stf, case_truncated_stf_bw1,
                 case_threshold_edge, case_stf_no_ltf, case_correct_deadline, case_tone_packet,
                 case_tone_no_reject, case_dc_packet, case_selective, case_truncated_weak_bw2,
                 case_truncated_weak_bw1, case_bw2_snr6, case_tilt_6db, case_tilt_10db, case_bw1_snr0,
                 case_bw1_snrm3, case_confirm_skip, case_dual_deadline,
                 case_catchup_peak, case_zero_search, case_workload, case_clip_edge]


def abort_rate(name, seeds):
    """Return the share of seeds whose first packet ends on plateau loss, with the rounding and the floor quantizer."""
    builder = next(b for b in CASE_BUILDERS if b.__name__[5:] == name)
    counts = {"round": 0, "floor": 0}
    for seed in range(seeds):
        case = builder(seed=seed)
        streams = deliver(case)
        registers = model.Registers()
        for address, data in case.writes:
            registers.write(address, data)
        for rule, quantizer in (("round", model.quantize), ("floor", model.quantize_floor)):
            # Follow the first detection only, which is the truncated STF
            case_model = model.Model(streams, case.offset, registers, quantizer)
            edge, subband, index = case_model.all_completions()[0]
            try:
                packet = case_model.packet(subband, index, edge)
            except model.Ambiguous:
                continue
            if packet.outcome == model.OUTCOME_PLATEAU_LOSS:
                counts[rule] += 1
        print("  seed %d: round %d, floor %d" % (seed, counts["round"], counts["floor"]), flush=True)
    return counts["round"] / seeds, counts["floor"] / seeds


def main(names):
    if names[:1] == ["--abort-rate"]:
        rates = abort_rate(names[1], int(names[2]))
        print("%s: plateau loss in %.1f%% (round), %.1f%% (floor)" % (names[1], 100 * rates[0], 100 * rates[1]))
        return 0
    builders = [b for b in CASE_BUILDERS if not names or b.__name__[5:] in names]
    failed = False
    for builder in builders:
        case = builder()
        print("case %s" % case.name, flush=True)
        try:
            streams, registers, packets = build(case)
        except model.Ambiguous as error:
            print("  FAIL ambiguous: %s" % error)
            failed = True
            continue
        for line in emit(case, streams, registers, packets):
            print("  " + line)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
