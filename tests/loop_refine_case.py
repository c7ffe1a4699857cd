#!/usr/bin/env python3
# Loop refinement stimulus

"""Write the stimulus and expected words of the loop refinement testbench into a folder.

Usage: python3 tests/loop_refine_case.py OUT_DIR [--model MODEL_DIR]

Both chains of the 2 MHz subband carry a pattern periodic in 32 samples, of magnitude 500, with a CFO of 300 units
(2^-16 turns per 2 MHz sample) and no noise. The 32 samples of loop period 1 (m2 + 33 to m2 + 64) are turned by a
further 20 degrees. The 1 MHz subband carries zeros. The words for LOOP_PERIODS 0 and 2 come from the reference
model run over the same samples.
"""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

AMPLITUDE = 500.0
CFO_UNITS = 300
TURN_DEGREES = 20.0
SAMPLES_BW2 = 1200
OFFSET_BW1 = 7
XCORR_THRESHOLD = 0xFFFF
PERIODS = (0, 2)


def pattern_samples(count, cfo_units):
    """Return a Zadoff-Chu pattern of period 32 turned by a CFO, as unrounded complex samples."""
    n = np.arange(count)
    base = np.exp(-1j * np.pi * (n % 32) ** 2 / 32) * AMPLITUDE
    return base * np.exp(2j * np.pi * cfo_units * n / 65536)


def hex12(value):
    return int(value) & 0xFFF


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out_dir")
    parser.add_argument("--model", default=os.path.join(ROOT, "model"), help="folder of the reference model")
    args = parser.parse_args()
    sys.path.insert(0, os.path.abspath(args.model))
    import styrax_model as model

    # Find the completing sample on the pattern alone
    registers = model.Registers(xcorr_threshold=XCORR_THRESHOLD)
    clean = pattern_samples(SAMPLES_BW2, CFO_UNITS)
    chain0 = model.to_12bit(clean)
    passes = model.plateau_test([chain0, 1j * chain0], 2, registers)
    found = model.completions(passes, registers.plateau(2))
    if not found:
        print("loop refine case: the pattern completes no plateau")
        return 1
    m2 = found[0]
    print("loop refine case: plateau completes on 2 MHz sample %d" % m2)

    # Turn loop period 1 by a further 20 degrees; chain 1 is chain 0 times j
    turned = clean.copy()
    turned[m2 + 33:m2 + 65] *= np.exp(1j * np.deg2rad(TURN_DEGREES))
    chain0 = model.to_12bit(turned)
    chain1 = 1j * chain0
    streams = {2: [chain0, chain1],
               1: [np.zeros(SAMPLES_BW2 // 2, dtype=complex), np.zeros(SAMPLES_BW2 // 2, dtype=complex)]}

    # Run the model at each LOOP_PERIODS value
    words = {}
    for periods in PERIODS:
        registers = model.Registers(xcorr_threshold=XCORR_THRESHOLD, loop_periods=periods)
        packets = model.Model(streams, OFFSET_BW1, registers).run()
        if not packets or packets[0].detect_sample != m2 or packets[0].decision != 2:
            print("loop refine case: LOOP_PERIODS %d, the model does not detect a 2 MHz packet at sample %d"
                  % (periods, m2))
            return 1
        packet = packets[0]
        if packet.outcome == model.OUTCOME_PLATEAU_LOSS:
            print("loop refine case: LOOP_PERIODS %d ends in plateau loss" % periods)
            return 1

        # Cross-check the packet's word against the loop functions over the same windows
        l_coarse = model.lag_sum(streams[2], m2 + 1, 32, 32)
        l_loop = [model.lag_sum(streams[2], m2 + 1 + 32 * k, 32, 32) for k in range(1, periods + 1)]
        estimate, word = model.cfo_word(l_coarse, l_loop)
        if word != packet.word:
            print("loop refine case: packet word %d, cfo_word gives %d" % (packet.word, word))
            return 1
        words[periods] = word
        print("loop refine case: LOOP_PERIODS %d, f = %d, word %d (%+d units from the CFO)"
              % (periods, estimate, word, word - CFO_UNITS))

    # The coarse estimate of a clean pattern is exact
    if words[0] != CFO_UNITS:
        print("loop refine case: LOOP_PERIODS 0 gives %d, not the CFO of %d" % (words[0], CFO_UNITS))
        return 1

    # Write the samples and the expected values
    os.makedirs(args.out_dir, exist_ok=True)
    with open(os.path.join(args.out_dir, "samples_bw2.hex"), "w") as out:
        for a, b in zip(chain0, chain1):
            out.write("%03x%03x%03x%03x\n" % (hex12(a.real), hex12(a.imag), hex12(b.real), hex12(b.imag)))
    with open(os.path.join(args.out_dir, "expected.hex"), "w") as out:
        for value in (SAMPLES_BW2, m2, OFFSET_BW1, XCORR_THRESHOLD, words[0] & 0xFFFF, words[2] & 0xFFFF):
            out.write("%08x\n" % value)
    print("loop refine case: written to %s" % args.out_dir)
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
