#!/usr/bin/env python3
# S1G preamble reference sequences

"""S1G STF and LTF sequences, their waveforms and the correlator reference ROM.

The tone values are those of IEEE Std 802.11ah-2016, clause 24.3.8 (S1G preamble):
the 2 MHz STF and LTF (64-point tone plan, tones -28..28) and the 1 MHz STF and
LTF (32-point tone plan, tones -16..15). Tone spacing is 31.25 kHz for both.

Run with --rom to print the correlator reference ROM, or with no option to print
the half-lag figures of both STFs in both subbands.
"""

import argparse
import sys

import numpy as np

TONE_SPACING_HZ = 31250.0

# Place the primary 1 MHz channel in the upper half of the 2 MHz channel
PRIMARY_OFFSET_TONES = 16

# Subband sample rates and STF periods
RATE_BW2 = 4.0e6
RATE_BW1 = 2.0e6
PERIOD_BW2 = 32
PERIOD_BW1 = 16
LTS_LENGTH_BW2 = 128
LTS_LENGTH_BW1 = 64
ROM_LENGTH = 128
ROM_PEAK = 7

# 2 MHz STF, tones +-4 .. +-24, each times (1 + j) / sqrt(2)
STF_BW2_SIGNS = {
    -24: 1, -20: -1, -16: 1, -12: -1, -8: -1, -4: 1,
    4: -1, 8: -1, 12: 1, 16: 1, 20: 1, 24: 1,
}

# 1 MHz STF, tones +-4 .. +-12, each times (1 + j) / sqrt(2); the outer pair at half amplitude
STF_BW1_VALUES = {
    -12: 0.5, -8: -1.0, -4: 1.0,
    4: -1.0, 8: -1.0, 12: -0.5,
}

# 2 MHz LTF, tones -28..28 (tone 0 is zero)
LTF_BW2_LIST = [
    1, 1, 1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1, 1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1,
    0,
    1, -1, -1, 1, 1, -1, 1, -1, 1, -1, -1, -1, -1, -1, 1, 1, -1, -1, 1, -1, 1, -1, 1, 1, 1, 1, -1, -1,
]

# 1 MHz LTF, tones -13..13 (tone 0 is zero)
LTF_BW1_LIST = [
    1, -1, 1, -1, -1, 1, -1, 1, 1, -1, 1, 1, 1,
    0,
    -1, -1, -1, 1, -1, -1, -1, 1, -1, 1, 1, 1, -1,
]


def stf_tones(bandwidth):
    """Return {tone: complex value} of the STF of a 2 MHz (2) or 1 MHz (1) packet."""
    unit = (1 + 1j) / np.sqrt(2.0)
    if bandwidth == 2:
        return {k: unit * v for k, v in STF_BW2_SIGNS.items()}
    return {k: unit * v for k, v in STF_BW1_VALUES.items()}


def ltf_tones(bandwidth):
    """Return {tone: complex value} of the LTF of a 2 MHz (2) or 1 MHz (1) packet."""
    if bandwidth == 2:
        pairs = zip(range(-28, 29), LTF_BW2_LIST)
    else:
        pairs = zip(range(-13, 14), LTF_BW1_LIST)
    return {k: complex(v) for k, v in pairs if v != 0}


def tone_waveform(tones, size, offset=0, length=None):
    """Sum the tones on a grid of size points per 32 us, shifted by offset tones, periodic over size samples."""
    if length is None:
        length = size
    n = np.arange(length)
    wave = np.zeros(length, dtype=complex)
    for k, value in tones.items():
        wave += value * np.exp(2j * np.pi * (k + offset) * n / size)
    return wave


def unit_power(wave):
    """Scale a waveform to unit mean power."""
    return wave / np.sqrt(np.mean(np.abs(wave) ** 2))


def lts_subband(bandwidth):
    """Return one LTS at its own subband's rate (128 samples at 4 Msps, or 64 at 2 Msps), unit power."""
    if bandwidth == 2:
        return unit_power(tone_waveform(ltf_tones(2), LTS_LENGTH_BW2))
    return unit_power(tone_waveform(ltf_tones(1), LTS_LENGTH_BW1))


def round_half_away(values):
    """Round to the nearest integer, halves away from zero."""
    return np.sign(values) * np.floor(np.abs(values) + 0.5)


def reference_rom(bandwidth):
    """Return the 128-entry reference as integer arrays (I, Q), largest component 7."""
    lts = lts_subband(bandwidth)
    if bandwidth == 1:
        lts = np.concatenate([lts, lts])
    peak = max(np.max(np.abs(lts.real)), np.max(np.abs(lts.imag)))
    scaled = lts * (ROM_PEAK / peak)
    rom_i = round_half_away(scaled.real).astype(int)
    rom_q = round_half_away(scaled.imag).astype(int)
    return rom_i, rom_q


def rom_words(bandwidth):
    """Return the ROM as 8-bit words {I[3:0], Q[3:0]}."""
    rom_i, rom_q = reference_rom(bandwidth)
    return [((i & 0xF) << 4) | (q & 0xF) for i, q in zip(rom_i, rom_q)]


def stf_in_subband(packet_bandwidth, subband, periods):
    """Return an ideal STF of a packet as seen in one subband, unit power, as a number of STF periods."""
    tones = stf_tones(packet_bandwidth)
    if subband == 2:
        offset = 0 if packet_bandwidth == 2 else PRIMARY_OFFSET_TONES
        return unit_power(tone_waveform(tones, LTS_LENGTH_BW2, offset, PERIOD_BW2 * periods))
    # Keep only the tones inside the primary 1 MHz channel
    if packet_bandwidth == 2:
        tones = {k - PRIMARY_OFFSET_TONES: v for k, v in tones.items() if -16 <= k - PRIMARY_OFFSET_TONES < 16}
    return unit_power(tone_waveform(tones, LTS_LENGTH_BW1, 0, PERIOD_BW1 * periods))


def half_lag_ratio(wave, period):
    """Return |H| / R and |P| / R over the last period of a periodic waveform."""
    n = len(wave) - 1
    window = np.arange(n - period + 1, n + 1)
    energy = np.sum(np.abs(wave[window]) ** 2)
    full = np.sum(wave[window] * np.conj(wave[window - period]))
    half = np.sum(wave[window] * np.conj(wave[window - period // 2]))
    return abs(half) / energy, abs(full) / energy


def print_rom():
    """Print the ROM, 2 MHz entries 0..127 then 1 MHz entries 0..127, one SystemVerilog literal a line."""
    for bandwidth in (2, 1):
        for word in rom_words(bandwidth):
            print("8'h%02x" % word)


def print_half_lag():
    """Print |H|/R and |P|/R of both STFs in both subbands, and fail if a ratio breaks the default thresholds."""
    failed = False
    for packet in (2, 1):
        for subband in (2, 1):
            period = PERIOD_BW2 if subband == 2 else PERIOD_BW1
            wave = stf_in_subband(packet, subband, 4)
            half, full = half_lag_ratio(wave, period)
            # Check the default thresholds (1/2 on the magnitudes)
            ok = full > 0.5 and half < 0.5
            failed |= not ok
            print("STF %d MHz in %d MHz subband: |H|/R = %.3f  |P|/R = %.3f  %s"
                  % (packet, subband, half, full, "ok" if ok else "FAIL"))
    return failed


def main():
    parser = argparse.ArgumentParser(description="S1G preamble reference sequences")
    parser.add_argument("--rom", action="store_true", help="print the correlator reference ROM")
    args = parser.parse_args()
    if args.rom:
        print_rom()
        return 0
    return 1 if print_half_lag() else 0


if __name__ == "__main__":
    sys.exit(main())
