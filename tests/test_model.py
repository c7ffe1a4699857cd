# Reference model checks

import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))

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


def test_bandwidth_decision_tilted_channel():
    _, packets = packet_streams(2, -5000.0, tilt_db=3.0)
    assert packets[0].bandwidth == 2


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
