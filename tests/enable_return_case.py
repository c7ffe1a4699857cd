#!/usr/bin/env python3
# Enable return stimulus

"""Write the pattern of the enable return testbench and the sample that completes its plateau into a folder.

Usage: python3 tests/enable_return_case.py OUT_DIR

Chain 0 of the 2 MHz subband repeats a Zadoff-Chu sequence of period 32 and magnitude 1000, and chain 1 carries
chain 0 times j. The reference model gives the pattern sample that completes the 2 MHz plateau when the pattern
starts from a reset, or from sums cleared by zeros, with the registers at reset.
"""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))

import styrax_model as model  # noqa: E402

AMPLITUDE = 1000.0
PERIOD = 32
SAMPLES = 300


def main():
    if len(sys.argv) != 2:
        print("usage: python3 tests/enable_return_case.py OUT_DIR")
        return 2
    out_dir = sys.argv[1]

    # Round one period to 12 bits and repeat it
    n = np.arange(PERIOD)
    period = model.to_12bit(np.exp(-1j * np.pi * n ** 2 / PERIOD) * AMPLITUDE)
    chain0 = period[np.arange(SAMPLES) % PERIOD]
    chains = [chain0, 1j * chain0]

    # Find the completing sample and check that it is the 64th to pass
    registers = model.Registers()
    passes = model.plateau_test(chains, 2, registers)
    found = model.completions(passes, registers.plateau(2))
    if not found:
        print("enable return case: the pattern completes no plateau")
        return 1
    completion = found[0]
    first_pass = int(np.argmax(passes))
    if completion - first_pass + 1 != registers.plateau(2) or not passes[first_pass:].all():
        print("enable return case: the plateau does not complete 64 passing samples in")
        return 1
    print("enable return case: every sample from %d passes, and sample %d completes the plateau" % (first_pass,
                                                                                          completion))

    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "pattern.hex"), "w") as out:
        for value in period:
            out.write("%03x%03x\n" % (int(value.real) & 0xFFF, int(value.imag) & 0xFFF))
    with open(os.path.join(out_dir, "expected.hex"), "w") as out:
        out.write("%08x\n" % completion)
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
