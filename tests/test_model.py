# Reference model checks

import os
import sys

import numpy as np
import pytest

# STYRAX_MODEL_DIR runs the checks against another copy of the model, such as a release's
sys.path.insert(0, os.environ.get("STYRAX_MODEL_DIR") or
                os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))

import ltf_reference as reference  # noqa: E402
import styrax_model as model  # noqa: E402

ANGLE_UNIT = 2 * np.pi / 65536


def turns_error(angle, expected_radians):
    """Return the wrapped difference between a 16-bit angle and an angle in radians, in 16-bit units."""
    difference = angle * ANGLE_UNIT - expected_radians
    difference = (difference + np.pi) % (2 * np.pi) - np.pi
    return abs(difference) / ANGLE_UNIT


def packet_streams(bandwidth, cfo_hz, seed=5, snr_db=30.0, **options):
    """Return streams with one packet after 50 us of quiet, and the model's packets."""
    rng = np.random.default_rng(seed)
    wave = model.packet_waveform(bandwidth, rng, **options)
    wave = np.concatenate([np.zeros(200, dtype=complex), wave, np.zeros(800, dtype=complex)])
    channel = model.Channel(gains=(1.0, 0.7), phases_deg=(0.0, 100.0), snr_db=snr_db, cfo_hz=cfo_hz,
                            band_mhz=bandwidth)
    streams = model.front_end([(wave, channel, 400.0)], rng)
    packets = model.Model(streams, 7, model.Registers()).run()
    return streams, packets


def test_cordic_vectoring_matches_atan2():
    rng = np.random.default_rng(1)
    worst = 0
    for _ in range(2000):
        x, y = (int(v) for v in rng.integers(-(1 << 31), 1 << 31, 2))
        if abs(x) + abs(y) < 1 << 12:
            continue
        angle = model.vector_angle((x, y))
        worst = max(worst, turns_error(angle, np.arctan2(y, x)))
    print("vectoring worst error %.2f LSB" % worst)
    assert worst <= 4


def test_cordic_rotation_within_tolerance():
    rng = np.random.default_rng(2)
    worst = 0.0
    for _ in range(2000):
        i_value, q_value = (int(v) for v in rng.integers(-2048, 2048, 2) * 16)
        # Keep inside the 16-bit circle, beyond which the output saturates by design
        if abs(i_value + 1j * q_value) >= 32000:
            continue
        angle = int(rng.integers(0, 65536))
        out_i, out_q = model.rotate_stored(i_value, q_value, angle)
        expected = (i_value + 1j * q_value) * np.exp(1j * angle * ANGLE_UNIT)
        worst = max(worst, abs((out_i + 1j * out_q) - expected))
    print("rotation worst error %.2f" % worst)
    # Allow one 12-bit step (16 stored steps); the g() gain is 1.00028 of the CORDIC's
    assert worst < 16


def test_quantizer_rounds_and_saturates():
    x = np.arange(-2048, 2048)
    qi, qq = model.quantize(x + 1j * x[::-1])
    expected = np.clip(np.floor((x + 128) / 256), -7, 7)
    assert np.array_equal(qi, expected) and np.array_equal(qq, expected[::-1])
    # Check the bit form x[11:8] + x[7], with +8 and -8 held at +-7
    bits = np.clip((x >> 8) + ((x >> 7) & 1), -7, 7)
    assert np.array_equal(qi, bits)
    assert qi[x == 127][0] == 0 and qi[x == 128][0] == 1 and qi[x == -128][0] == 0 and qi[x == -129][0] == -1
    assert qi.min() == -7 and qi.max() == 7


def test_floor_quantizer_fails_the_rounding_check():
    x = np.arange(-2048, 2048)
    qi, _ = model.quantize_floor(x + 0j)
    assert not np.array_equal(qi, np.clip(np.floor((x + 128) / 256), -7, 7))


def test_weak_noise_does_not_pass_the_plateau_test():
    rates = model.pass_rates(40, count=1 << 16)
    print(rates)
    assert rates[("round", 2)] < 0.01 and rates[("round", 1)] < 0.01
    assert rates[("floor", 2)] > 0.15


def test_recursion_matches_window_sums():
    rng = np.random.default_rng(3)
    samples = rng.integers(-2048, 2048, 300) + 1j * rng.integers(-2048, 2048, 300)
    for period in (32, 16):
        direct = np.array(model.autocorrelation(samples, period))
        recursive = model.autocorrelation_recursive(samples, period)
        assert np.array_equal(direct, recursive)


def test_detection_on_clean_packet():
    _, packets = packet_streams(2, 0.0)
    assert len(packets) == 1
    packet = packets[0]
    assert packet.detect_subband == 2
    # Expect completion 1.5 periods into the STF plus the plateau
    assert 200 + 32 < packet.detect_sample <= 200 + 48 + 64 + 4
    assert packet.outcome == model.OUTCOME_DELIVERED
    assert {c.timing for c in packet.candidates} == {200 + 320 + 64}


@pytest.mark.parametrize("bandwidth, cfo_hz", [(2, 9700.0), (2, -14000.0), (1, -7300.0), (1, 11000.0)])
def test_cfo_estimate(bandwidth, cfo_hz):
    _, packets = packet_streams(bandwidth, cfo_hz)
    word = packets[0].word
    expected = cfo_hz / (4.0e6 / 65536)
    print("word %d, channel %.1f" % (word, expected))
    assert abs(word - expected) <= 8


@pytest.mark.parametrize("bandwidth", [2, 1])
def test_bandwidth_decision(bandwidth):
    _, packets = packet_streams(bandwidth, 3000.0)
    assert packets[0].bandwidth == bandwidth


@pytest.mark.parametrize("tilt_db", [3.0, 6.0, 10.0])
def test_bandwidth_decision_tilted_channel(tilt_db):
    _, packets = packet_streams(2, -5000.0, tilt_db=tilt_db)
    assert packets[0].decision == model.DUAL
    assert packets[0].bandwidth == 2 and packets[0].outcome == model.OUTCOME_DELIVERED


def test_band_edge_is_five_eighths():
    # Take L2 = 80 and move L1 across 16 mag(L1) = 5 mag(L2), that is mag(L1) = 25
    assert model.decide_bandwidth((80, 0), (24, 0), True) == 2
    assert model.decide_bandwidth((80, 0), (25, 0), True) == model.DUAL
    assert model.decide_bandwidth((80, 0), (20, 10), True) == model.DUAL


def test_band_edge_fails_on_the_old_rule():
    # Take a ratio of 0.7, between 5/8 and the former 3/4 edge
    old_rule = 2 if 8 * model.magnitude(28, 0) < 3 * model.magnitude(80, 0) else 1
    assert old_rule == 2 and model.decide_bandwidth((80, 0), (28, 0), True) == model.DUAL


def test_outright_2mhz_needs_a_strong_2mhz_subband():
    assert model.decide_bandwidth((80, 0), (24, 0), False) == model.DUAL


def test_strong_test_threshold():
    # Give |Ps|^2 = 4 at sample 72 with Rs = 2 (strong) and with Rs = 3, where 4 > 9 >>> 1 fails
    for extra, expected in ((False, True), (True, False)):
        chains = [np.zeros(96, dtype=complex), np.zeros(96, dtype=complex)]
        for chain in chains:
            chain[40] = chain[72] = 256
        if extra:
            chains[1][60] = 256
        p_i, p_q, _, _, r = model.chain_sums(chains, 2)
        assert (p_i[72], p_q[72], r[72]) == (2, 0, 3 if extra else 2)
        assert bool(model.strong_test(chains)[72]) == expected


def test_low_snr_1mhz_window_below_the_edge_goes_dual():
    # Find CFO windows of a -3 dB 1 MHz packet whose band ratio alone would decide 2 MHz
    found = 0
    for seed in range(6):
        streams, start = model.packet_streams(1, seed, -3.0)
        strong = model.strong_test(streams[2])
        for m2 in range(start + 64, start + 600, 8):
            m1 = (20 * m2 - 7) // 40
            l2 = model.lag_sum(streams[2], m2 + 1, 32, 32)
            l1 = model.lag_sum(streams[1], m1 + 1, 16, 16)
            if 16 * model.magnitude(*l1) < 5 * model.magnitude(*l2):
                found += 1
                assert model.decide_bandwidth(l2, l1, bool(strong[m2])) == model.DUAL
    print("windows below 5/8: %d" % found)
    assert found > 10


def test_strong_test_taken_at_the_2mhz_reference():
    streams, packets = packet_streams(2, 2000.0)
    strong = model.strong_test(streams[2])
    packet = packets[0]
    assert packet.strong == bool(strong[packet.reference[2]]) and packet.strong


def test_flat_2mhz_packet_at_low_snr_goes_dual_and_is_delivered():
    # Take a seed whose band ratio alone would decide 2 MHz outright
    _, packets = packet_streams(2, 2000.0, seed=2, snr_db=6.0)
    packet = packets[0]
    assert 16 * model.magnitude(*packet.lag_sums[1]) < 5 * model.magnitude(*packet.lag_sums[2])
    assert packet.decision == model.DUAL and not packet.strong
    assert packet.outcome == model.OUTCOME_DELIVERED and packet.bandwidth == 2


def test_dual_outcome_rule():
    assert model.dual_outcome(True, 100, True, 101) == 1
    assert model.dual_outcome(True, 100, True, 100) == 2
    assert model.dual_outcome(True, 100, False, 500) == 2
    assert model.dual_outcome(False, 500, True, 100) == 1
    assert model.dual_outcome(False, 500, False, 500) is None


def test_untilted_2mhz_packet_is_decided_2mhz():
    _, packets = packet_streams(2, 2000.0)
    assert packets[0].decision == 2 and 1 not in packets[0].candidates[0].searches


def test_reference_rom():
    for bandwidth in (2, 1):
        rom_i, rom_q = reference.reference_rom(bandwidth)
        assert len(rom_i) == 128
        assert max(np.max(np.abs(rom_i)), np.max(np.abs(rom_q))) == 7
    rom_i, rom_q = reference.reference_rom(1)
    assert np.array_equal(rom_i[:64], rom_i[64:]) and np.array_equal(rom_q[:64], rom_q[64:])


def test_half_lag_rejection_keeps_both_stfs():
    for packet in (2, 1):
        for subband in (2, 1):
            period = reference.PERIOD_BW2 if subband == 2 else reference.PERIOD_BW1
            half, full = reference.half_lag_ratio(reference.stf_in_subband(packet, subband, 4), period)
            assert half < 0.5 and full > 0.5


def test_tone_is_rejected():
    rng = np.random.default_rng(7)
    tone = model.Channel(snr_db=30.0, tone_hz=140000.0, tone_db=0.0)
    streams = model.front_end([(np.zeros(2000, dtype=complex), tone, 400.0)], rng)
    assert model.Model(streams, 0, model.Registers()).run() == []


def test_broken_input_fails_a_check():
    # Swap I and Q of the reference ROM; the timing search must then miss the LTF
    streams, packets = packet_streams(2, 4000.0)
    good = packets[0].candidates[0]
    original = model.rom_complex
    try:
        model.rom_complex = lambda bandwidth: tuple(reversed(original(bandwidth)))
        broken = model.Model(streams, 7, model.Registers()).run()
    finally:
        model.rom_complex = original
    assert good.timing == 584
    broken_timings = {c.timing for p in broken for c in p.candidates if c.confirmed}
    assert 584 not in broken_timings


def test_broken_cordic_table_fails_the_atan2_check():
    saved = list(model.CORDIC_ALPHA)
    try:
        model.CORDIC_ALPHA[3] += 40
        angle = model.vector_angle((1 << 20, 1 << 19))
        assert turns_error(angle, np.arctan2(1 << 19, 1 << 20)) > 4
    finally:
        model.CORDIC_ALPHA[:] = saved


def test_confirmation_skip_case():
    import make_cases
    _, _, packets = make_cases.build(make_cases.case_confirm_skip())
    searches = [c.searches[2] for c in packets[0].candidates]
    assert all(s.skipped and s.timing == s.peak_position for s in searches)
    assert min(s.reach[0] for s in searches) > model.CONFIRM_REACH + 50

    # Check that a longer reach runs the confirmation instead
    saved = model.CONFIRM_REACH
    try:
        model.CONFIRM_REACH = 1000
        _, _, packets = make_cases.build(make_cases.case_confirm_skip())
        assert not any(c.searches[2].skipped for c in packets[0].candidates)
    finally:
        model.CONFIRM_REACH = saved


def late_peak_case(search_offset):
    """Return a dual 2 MHz packet searched from past its first LTS, so that p_max is the second LTS."""
    import make_cases
    case = make_cases.Case("late_peak", "", offset=2)
    for address, data in ((0x04, 240), (0x05, 1023), (0x06, 0), (0x07, search_offset), (0x08, 320)):
        case.write(address, data)
    channel = model.Channel(gains=(1.0, 0.8), phases_deg=(0.0, 25.0), snr_db=30.0, cfo_hz=-2100.0, band_mhz=2)
    case.packet(2, channel, after_us=100.0, tilt_db=6.0)
    return case


def test_confirmation_skipped_where_the_average_would_be_overwritten():
    import make_cases
    # Place the second LTS where stored_index - (p_max - 128) lies between the skip limit and 510
    _, _, packets = make_cases.build(late_peak_case(132))
    packet = packets[0]
    searches = [c.searches[2] for c in packet.candidates]
    print([s.reach for s in searches])
    assert packet.dual and packet.outcome == model.OUTCOME_DELIVERED and packet.bandwidth == 2
    assert all(model.CONFIRM_REACH < s.reach[0] and s.reach[1] <= 510 for s in searches)
    assert all(s.skipped and s.timing == s.peak_position == 712 for s in searches)

    # Check that the former limit runs the confirmation and takes t from overwritten history
    saved = model.CONFIRM_REACH
    try:
        model.CONFIRM_REACH = 510
        with pytest.raises(model.Ambiguous, match="overwritten"):
            make_cases.build(late_peak_case(132))
    finally:
        model.CONFIRM_REACH = saved


def test_average_after_a_confirmation_is_clear():
    import schedule
    assert model.CONFIRM_REACH == schedule.CONFIRM_REACH == 496
    for lanes in (24, 48):
        worst = schedule.length_check(lanes, 320, step=4)
        print(lanes, worst)
        assert worst["confirmed"] <= model.HISTORY_DEPTH - 2 and worst["largest_limit"] >= 496

    # Check that the former limit of 510 fails the same check
    worst = schedule.length_check(24, 320, step=4, limit=510)
    print(worst)
    assert worst["confirmed"] > model.HISTORY_DEPTH - 2


def test_search_length_clamp():
    registers = model.Registers()
    for written, acting in ((0, 1), (320, 320), (321, 320), (384, 320), (1023, 320)):
        registers.write(0x08, written)
        assert registers.length == acting


def test_clamp_derivation_rejects_the_next_length():
    import schedule
    assert schedule.SEARCH_LENGTH_MAX == 320
    assert schedule.length_ok(schedule.length_check(24, 320, step=4))
    worst = schedule.length_check(24, 336, step=4)
    print(worst)
    assert not schedule.length_ok(worst) and worst["average_bw2"] > model.HISTORY_DEPTH - 2
    # Check that the skip is still reached at the clamp
    assert schedule.length_check(24, 320, step=4)["reach"][0] > model.CONFIRM_REACH


def test_low_snr_1mhz_cases_decided_1mhz():
    import make_cases
    for builder in (make_cases.case_bw1_snr0, make_cases.case_bw1_snrm3):
        _, _, packets = make_cases.build(builder())
        assert len(packets) == 1 and packets[0].dual
        assert packets[0].outcome == model.OUTCOME_DELIVERED and packets[0].bandwidth == 1


def test_dual_deadline_case():
    import make_cases
    _, _, packets = make_cases.build(make_cases.case_dual_deadline())
    first = packets[0]
    assert first.dual and first.outcome == model.OUTCOME_DEADLINE
    assert first.abort_sample == first.detect_edge + model.FREEZE_EDGE + 25600 == first.ready_min
    assert {c.deadline_state for c in first.candidates} == {"XCORR_BW1"}
    assert packets[1].decision == 2 and packets[1].outcome == model.OUTCOME_DEADLINE

    # Check that a reachable 1 MHz search ends the packet otherwise
    saved = make_cases.DUAL_DEADLINE_OFFSET
    try:
        make_cases.DUAL_DEADLINE_OFFSET = 16
        _, _, packets = make_cases.build(make_cases.case_dual_deadline())
        assert packets[0].outcome == model.OUTCOME_DELIVERED and packets[0].bandwidth == 1
    finally:
        make_cases.DUAL_DEADLINE_OFFSET = saved


def test_weak_2mhz_case_goes_dual():
    import make_cases
    _, _, packets = make_cases.build(make_cases.case_bw2_snr6())
    packet = packets[0]
    assert 16 * model.magnitude(*packet.lag_sums[1]) < 5 * model.magnitude(*packet.lag_sums[2])
    assert not packet.strong and packet.dual
    assert packet.outcome == model.OUTCOME_DELIVERED and packet.bandwidth == 2


def test_clip_edge_detections_depend_on_the_clip():
    import make_cases
    case = make_cases.case_clip_edge()
    streams, registers, packets = make_cases.build(case)
    assert [p.detect_subband for p in packets] == [2, 2]

    # Read clipped values with the wrong sign and see both detections move
    def wrong_clip(samples):
        qi, qq = model.quantize(samples)
        for values, raw in ((qi, samples.real), (qq, samples.imag)):
            values[raw >= 1920] = -1
            values[raw <= -1921] = 1
        return qi, qq

    moved = model.Model(streams, case.offset, registers, wrong_clip).run()
    assert not {p.detect_sample for p in moved} & {p.detect_sample for p in packets}


def loop_word_errors(count, seed):
    """Return the word error in units of 2^-16 turns per sample at LOOP_PERIODS 0 to 7, one row per pattern.

    Each pattern repeats 32 random QPSK samples of +-500 per component on both chains, each chain with its own
    phase, a CFO uniform in +-400 units and white noise of 120 rms per component (12.4 dB a sample). The coarse
    window and the seven loop periods follow sample m2 = 31, and every LOOP_PERIODS value takes the same samples.
    """
    rng = np.random.default_rng(seed)
    n = np.arange(9 * 32)
    m2 = 31
    errors = np.zeros((count, 8))
    for k in range(count):
        pattern = rng.choice([-500.0, 500.0], 32) + 1j * rng.choice([-500.0, 500.0], 32)
        cfo = rng.uniform(-400.0, 400.0)
        chains = []
        for _ in range(2):
            clean = pattern[n % 32] * np.exp(2j * np.pi * (rng.uniform() + cfo * n / 65536))
            noise = rng.normal(0.0, 120.0, len(n)) + 1j * rng.normal(0.0, 120.0, len(n))
            chains.append(model.to_12bit(clean + noise))
        coarse = model.lag_sum(chains, m2 + 1, 32, 32)
        loop = [model.lag_sum(chains, m2 + 1 + 32 * m, 32, 32) for m in range(1, 8)]
        for periods in range(8):
            errors[k, periods] = model.cfo_word(coarse, loop[:periods])[1] - cfo
    return errors


def test_loop_periods_refine_the_word():
    # Every LOOP_PERIODS value sees the same patterns, so each comparison is made on the per-pattern differences
    # of squared error, against three standard errors of their mean. For the loop's gains the linearized error
    # falls at every period, but by 3% of the RMS or less from LOOP_PERIODS 5 on, which 3,000 patterns do not
    # resolve, so those steps must only show no significant rise. The fixed seed makes the run repeatable, and
    # seeds 1 to 8 gave a largest rise of 0.4 standard errors.
    errors = loop_word_errors(3000, 1)
    squares = errors ** 2
    rms = np.sqrt(np.mean(squares, axis=0))
    print("RMS word error by LOOP_PERIODS: " + ", ".join("%d: %.2f" % (m, r) for m, r in enumerate(rms)))

    def change(later, earlier):
        difference = squares[:, later] - squares[:, earlier]
        return difference.mean(), difference.std(ddof=1) / np.sqrt(len(difference))

    # Compare LOOP_PERIODS 2 with the coarse estimate, then each value with the next
    gain, gain_error = change(2, 0)
    print("LOOP_PERIODS 0 to 2: mean square %+.2f, standard error %.2f" % (gain, gain_error))
    rises = []
    for periods in range(7):
        mean, error = change(periods + 1, periods)
        print("LOOP_PERIODS %d to %d: mean square %+.2f, standard error %.2f" % (periods, periods + 1, mean, error))
        if mean > 3 * error:
            rises.append(periods + 1)
    assert gain + 3 * gain_error < 0, "LOOP_PERIODS 2 is not better than the coarse estimate"
    assert not rises, "the word error rises at LOOP_PERIODS %s" % rises
