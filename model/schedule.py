#!/usr/bin/env python3
# Correlator schedule model

"""Cycle-level model of the correlator's catch-up and live passes.

Run with no option to check 24, 32 and 48 lanes at both bandwidths over the scenarios below, print the live
share and the corr_cycles figure, and exit non-zero if a check fails.

Cycle 0 is the first cycle of XCORR, when sample `stored` is the newest in the history and the search runs
from `backlog` samples before it. A pass streams one sample pair (chain 0, chain 1) every 2 cycles. Passes run
to completion; a ready live pass goes first, then the next catch-up pass.
"""

import argparse
import math
import sys

HISTORY_DEPTH = 512
TAPS = 128
CYCLES_PER_SAMPLE = {2: 20, 1: 40}

# (name, backlog from the first position to the newest stored sample, search length, within the bound)
# The last scenario lies beyond the specification's bound of 256 on purpose and must show the overrun.
SCENARIOS = [
    ("default", 110, 288, True),
    ("loop7", 208, 288, True),
    ("workload", 190, 384, True),
    ("oldest", 224, 384, True),
    ("overrun", 448, 384, False),
]


class Pass:
    """One pass: its start sample, lane offsets, covered positions and timing."""

    def __init__(self, kind, start, offsets, positions):
        self.kind = kind
        self.start = start
        self.offsets = offsets
        self.positions = positions
        self.last_sample = max(positions) + TAPS - 1
        self.cycles = 2 * (self.last_sample - start + 1)
        self.begin = None

    def results(self):
        """Return the cycles of every result (chain 0 then chain 1 of each position)."""
        times = []
        for p in self.positions:
            end = self.begin + 2 * (p + TAPS - self.start) - 1
            times += [end - 1, end]
        return sorted(times)


def catchup_offsets(lanes):
    return [(TAPS * lane) // lanes for lane in range(lanes)]


def schedule(bandwidth, lanes, backlog, length):
    """Run one scenario and return (passes, errors)."""
    cycles = CYCLES_PER_SAMPLE[bandwidth]
    stored = backlog
    first = 0
    last = length - 1
    errors = []

    # Split positions between catch-up (windows stored at cycle 0) and live
    boundary = min(stored - TAPS + 2, last + 1)
    catchup = []
    offsets = catchup_offsets(lanes)
    for k in range(math.ceil(TAPS / lanes)):
        start = first + k
        positions = [p for p in range(start, boundary)
                     if (p - start) % TAPS in offsets]
        if positions:
            catchup.append(Pass("catch-up", start, offsets, positions))
    live = []
    position = max(boundary, first)
    while position <= last:
        block = list(range(position, min(position + lanes, last + 1)))
        live.append(Pass("live", position, list(range(lanes)), block))
        position += lanes

    def stored_at(cycle):
        return stored + cycle // cycles

    def ready(live_pass):
        return max(0, (live_pass.last_sample - stored) * cycles)

    # Run the array
    time = 0
    order = []
    waits = []
    while catchup or live:
        if live and ready(live[0]) <= time:
            current = live.pop(0)
            waits.append(time - ready(current))
        elif catchup:
            current = catchup.pop(0)
        else:
            time = ready(live[0])
            continue
        current.begin = time
        time += current.cycles
        order.append(current)

    # Check coverage, counting positions computed twice
    covered = [p for item in order for p in item.positions]
    if set(covered) != set(range(first, last + 1)):
        errors.append("positions not covered")
    repeats = len(covered) - len(set(covered))

    # Check every read against the ring and the store
    for item in order:
        for sample in range(item.start, item.last_sample + 1):
            read = item.begin + 2 * (sample - item.start)
            if stored_at(read) < sample:
                errors.append("%s pass at %d reads sample %d before it is stored" % (item.kind, item.begin, sample))
                break
            if stored_at(read + 1) >= sample + HISTORY_DEPTH:
                errors.append("%s pass at %d reads sample %d after it is overwritten"
                              % (item.kind, item.begin, sample))
                break

    # Check real-time service of the live positions
    # A live pass may find the array busy with one catch-up pass and with the live pass before it
    longest_catchup = max([i.cycles for i in order if i.kind == "catch-up"], default=0)
    longest_live = max([i.cycles for i in order if i.kind == "live"], default=0)
    if waits and max(waits) > longest_catchup + longest_live:
        errors.append("a live pass waited %d cycles" % max(waits))
    return order, errors, waits, repeats


def catchup_figure(order):
    """Return (cycles, results, corr_cycles) of the last complete catch-up pass, or None."""
    passes = [i for i in order if i.kind == "catch-up"]
    if not passes:
        return None
    times = passes[-1].results()
    if len(times) < 2:
        return None
    span = times[-1] - times[0]
    return span, len(times), span / (len(times) - 1)


def full_pass_figure(lanes):
    """Return corr_cycles of a catch-up pass over a long stored stretch (every lane yields 4 windows)."""
    offsets = catchup_offsets(lanes)
    positions = [o + TAPS * j for o in offsets for j in range(4)]
    item = Pass("catch-up", 0, offsets, positions)
    item.begin = 0
    times = item.results()
    return (times[-1] - times[0]) / (len(times) - 1)


def main():
    parser = argparse.ArgumentParser(description="correlator schedule checks")
    parser.add_argument("--lanes", type=int, nargs="*", default=[24, 32, 48])
    args = parser.parse_args()
    failed = []
    overruns = []
    for lanes in args.lanes:
        for bandwidth in (2, 1):
            share = 2 * (TAPS - 1 + lanes) / (CYCLES_PER_SAMPLE[bandwidth] * lanes)
            print("LANES %d, %d MHz: live share %.0f%%, corr_cycles %.3f (x LANES = %.1f)"
                  % (lanes, bandwidth, 100 * share, full_pass_figure(lanes), full_pass_figure(lanes) * lanes))
            if share >= 1:
                failed.append("LANES %d %d MHz live share" % (lanes, bandwidth))
            for name, backlog, length, within_bound in SCENARIOS:
                order, errors, waits, repeats = schedule(bandwidth, lanes, backlog, length)
                figure = catchup_figure(order)
                text = "none" if figure is None else "%d cycles, %d results, %.3f" % figure
                status = "ok" if not errors else "FAIL " + "; ".join(errors)
                print("  %-9s backlog %3d length %3d: %d catch-up, %2d live, %2d repeated, longest live wait "
                      "%4d, last catch-up %s  %s"
                      % (name, backlog, length, sum(1 for i in order if i.kind == "catch-up"),
                         sum(1 for i in order if i.kind == "live"), repeats, max(waits, default=0), text, status))
                if within_bound and errors:
                    failed.append("LANES %d %d MHz %s" % (lanes, bandwidth, name))
                if not within_bound and errors:
                    overruns.append("LANES %d %d MHz %s" % (lanes, bandwidth, name))
    # The scenario beyond the bound must show the overrun that sets the bound
    if not overruns:
        failed.append("no overrun beyond the bound")
    if failed:
        print("SCHEDULE FAIL: " + ", ".join(failed))
        return 1
    print("SCHEDULE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
