#!/usr/bin/env python3
# Correlator schedule model

"""Cycle-level model of the correlator's catch-up and live passes.

Run with no option to check 24, 32 and 48 lanes at both bandwidths over the scenarios below, print the live
share and the corr_cycles figure, derive the SEARCH_OFFSET bounds and the SEARCH_LENGTH clamp, check the average
after every 2 MHz confirmation that runs, and exit non-zero if a check fails. --confirm-reach sets the
confirmation skip limit for that check. --compare checks the unconfirmed dual path below against the packets that
tests/dual_end_sim.sh simulated, and nothing else.

Cycle 0 is the first cycle of XCORR, when sample `stored` is the newest in the history and the search runs
from `backlog` samples before it. A pass streams one sample pair (chain 0, chain 1) every 2 cycles. Passes run
to completion; a ready live pass goes first, then the next catch-up pass.

The search bounds follow a packet from its detection reference: the word load, the correction (of both subbands
for a packet searched in both bandwidths), the 2 MHz search with its confirmation, and for a dual packet the 2 MHz
average and the 1 MHz search, each search from the schedule above. The steps around the searches take their upper
bounds.

A dual packet whose 2 MHz search is unconfirmed skips the average, so its 1 MHz search starts straight after the
2 MHz search, or after its confirmation pass where that runs. Near the largest SEARCH_OFFSET the 2 MHz search starts
before its first window is stored, so its end follows the 2 MHz samples alone. The 1 MHz search's end then depends
on how many of its positions are stored when it starts, which sets the size of its last live pass, and on where the
1 MHz samples fall. It is not monotonic in the start, so the step bounds do not bound it. That path is followed with
the sequencer's own latencies and every phase of the other subband's reference instead.
"""

import argparse
import functools
import math
import sys

HISTORY_DEPTH = 512
TAPS = 128

# Bounds on p_lo behind the newest sample when the correction starts, for SEARCH_LENGTH up to its clamp
BACKLOG_LIMIT = {2: 160, "dual": 96}
CYCLES_PER_SAMPLE = {2: 20, 1: 40}
SEARCH_LENGTH_MAX = 320
CONFIRM_REACH = 496

# (name, backlog from the first position to the newest stored sample at the search start, search length,
# within the bound). The last scenario lies beyond every bound on purpose and must show the overrun.
SCENARIOS = [
    ("default", 110, 288, True),
    ("loop7", 208, 288, True),
    ("workload", 190, 320, True),
    ("oldest", 224, 320, True),
    ("overrun", 448, 320, False),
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


def schedule(bandwidth, lanes, backlog, length, arrival=None, ready_latency=0, seam=0):
    """Run one scenario and return (passes, errors).

    arrival is the cycle at which the sample after `stored` is stored (one sample period by default, and 0 or less
    where it is stored before the first pass starts), ready_latency the cycles from a sample being stored to the
    first read of a live pass that waits for it, and seam the idle cycles after every pass.
    """
    cycles = CYCLES_PER_SAMPLE[bandwidth]
    if arrival is None:
        arrival = cycles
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
        return stored + (cycle + cycles - arrival) // cycles

    def ready(live_pass):
        return max(0, (live_pass.last_sample - stored - 1) * cycles + arrival + ready_latency)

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
        time += current.cycles + seam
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
    if waits and max(waits) > longest_catchup + longest_live + 2 * seam:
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


# Step bounds around the searches, in cycles
WORD_LOAD_MAX = 66
TAKE_OVER = 8
FREEZE_EDGE = 7
# Bound the correction at 3 cycles per sample of each chain. The bench's workload run gives about 2.6: its last
# catch-up pass (181 cycles, 36 results at 24 lanes) fits a backlog of 222 to 227 at the search start, from a
# p_lo about 180 samples behind when the correction started.
CORRECT_CYCLES_PER_SAMPLE = 3
CORRECT_SETUP = 40
SEARCH_DRAIN = 16
CONFIRM_CYCLES = 2 * TAPS + SEARCH_DRAIN
AVERAGE_CYCLES = 1100
DEADLINE = {2: 12800, "dual": 25600}
LENGTHS = (96, 192, 288, SEARCH_LENGTH_MAX)


def search_cycles(order):
    """Return the cycle after the last result of a search, from the passes' timing."""
    return max(item.begin + item.cycles for item in order) + SEARCH_DRAIN


def correction_cycles(span):
    """Return the bound on the correction of both chains of one subband over span samples."""
    if span <= 0 or span >= 1 << 15:
        return 0
    return CORRECT_SETUP + 2 * CORRECT_CYCLES_PER_SAMPLE * span


def word_cycle(loops):
    """Return the latest word load, from the detection reference, for a 2 MHz or a dual packet."""
    return CYCLES_PER_SAMPLE[2] * 32 * (loops + 1) + WORD_LOAD_MAX


def search_start(path, loops, offset):
    """Return the latest start of the 2 MHz search: the word load, then the correction of the 2 MHz subband, and
    of the 1 MHz one for a dual packet."""
    word = word_cycle(loops)
    n1 = {b: (word + TAKE_OVER) // CYCLES_PER_SAMPLE[b] + 1 for b in (2, 1)}
    start = word + 1 + correction_cycles(n1[2] - offset)
    if path == "dual":
        start += correction_cycles(n1[1] - offset)
    return start


def sequence_times(path, lanes, loops, offset, length, peak_bw2):
    """Follow a packet from the detection reference and return ({step: end cycle}, errors).

    Sample 0 of both subbands is the detection reference, captured at cycle 0. path is 2 for a packet decided
    2 MHz and "dual" for one searched in both bandwidths. The 2 MHz peak lies peak_bw2 positions into its search,
    which sets when the 2 MHz average may start. The steps are the 2 MHz search, its confirmation, and for a dual
    packet the 2 MHz average and the 1 MHz search.
    """
    errors = []
    times = {}
    start = search_start(path, loops, offset)

    # Search the 2 MHz subband and confirm
    order, found, _, _ = schedule(2, lanes, start // CYCLES_PER_SAMPLE[2] - offset, length)
    errors += ["2 MHz search: " + e for e in found]
    times["search_bw2"] = start + search_cycles(order)
    times["confirm"] = times["search_bw2"] + CONFIRM_CYCLES
    if path == 2:
        return times, errors

    # Average the 2 MHz LTS once its last sample is stored
    times["average_bw2"] = max(times["confirm"], CYCLES_PER_SAMPLE[2] * (offset + peak_bw2 + 255)) + AVERAGE_CYCLES

    # Search the 1 MHz subband
    order, found, _, _ = schedule(1, lanes, times["average_bw2"] // CYCLES_PER_SAMPLE[1] - offset, length)
    errors += ["1 MHz search: " + e for e in found]
    times["search_bw1"] = times["average_bw2"] + search_cycles(order)
    return times, errors


def sequence(path, lanes, loops, offset, length, peak_bw2):
    """Return (end cycle, errors) of the sequence_times steps."""
    times, errors = sequence_times(path, lanes, loops, offset, length, peak_bw2)
    return max(times.values()), errors


def served(path, lanes, loops, offset):
    """Return (latest end, errors) over the search lengths, with the 2 MHz peak at the last position."""
    latest = 0
    errors = []
    for length in LENGTHS:
        end, found = sequence(path, lanes, loops, offset, length, length - 1)
        latest = max(latest, end)
        errors += found
    return latest, errors


# Sequencer latencies of xcorr_array and xcorr_peak in cycles, which the step bounds above leave out: from a sample's
# capture to the first read of a live pass that waits for it, idle cycles after a pass (7 after a live pass and 4
# after a catch-up pass, taken as 7), from the last capture counted in a search's backlog to its first read, and
# from the end of the last pass to the state change. The first search of a dual packet changes state 10 cycles later
# still when its confirmation is skipped, or 277 when the confirmation pass runs. The 1 MHz search counts the
# samples captured up to the cycle before its state is entered.
STORE_TO_READ = 6
PASS_SEAM = 7
COUNT_TO_READ = 12
PASS_TO_STATE = 19
SKIP_TO_STATE = 10
CONFIRM_TO_STATE = 277
TOP_OFFSETS = 8


@functools.lru_cache(maxsize=None)
def live_search(bandwidth, lanes, backlog, length, arrival):
    """Return (cycles from the first read to the end of the last pass, errors), with the sequencer's latencies."""
    order, errors, _, _ = schedule(bandwidth, lanes, backlog, length, arrival=arrival, ready_latency=STORE_TO_READ,
                                   seam=PASS_SEAM)
    return max(item.begin + item.cycles for item in order), tuple(errors)


def search_end(bandwidth, lanes, offset, length, count, lead):
    """Return (end of the last pass, catch-up positions, errors) of a search that counts the samples captured up
    to cycle count, when the searched subband's reference was captured lead cycles before cycle 0."""
    cycles = CYCLES_PER_SAMPLE[bandwidth]
    newest = (count + lead) // cycles
    first_read = count + COUNT_TO_READ
    arrival = cycles * (newest + 1) - lead - first_read
    span, errors = live_search(bandwidth, lanes, newest - offset, length, arrival)
    return first_read + span, max(0, newest - offset - TAPS + 2), errors


def unconfirmed_end(lanes, loops, offset, length):
    """Return (latest end, settings, errors) of a dual packet whose 2 MHz search is unconfirmed, from the
    detection reference.

    The 2 MHz search must start before its first window is stored, so that every pass waits for its last sample
    and the end does not depend on the start. The 1 MHz search follows it, or its confirmation pass where the peak
    lies late enough for that to run, and counts its backlog then. The detecting subband's reference is the
    detection reference. With a 2 MHz detection the 1 MHz reference lies 0 to 39 cycles before it, and with a
    1 MHz detection the 2 MHz reference, and with it the whole first search, lies 1 to 19 cycles before it.
    """
    errors = []
    start = search_start("dual", loops, offset)
    first_end, catchup, found = search_end(2, lanes, offset, length, start, 0)
    errors += ["2 MHz search: " + e for e in found]
    if catchup:
        errors.append("2 MHz search at LOOP_PERIODS %d, SEARCH_OFFSET %d starts with %d positions stored"
                      % (loops, offset, catchup))
    latest = (0, None)
    for confirm in (False, True):
        state = first_end + PASS_TO_STATE + (CONFIRM_TO_STATE if confirm else SKIP_TO_STATE)
        cases = [(2, lead, state, lead) for lead in range(CYCLES_PER_SAMPLE[1])]
        cases += [(1, lead, state - lead, 0) for lead in range(1, CYCLES_PER_SAMPLE[2])]
        for subband, lead, entry, bw1_lead in cases:
            end, _, found = search_end(1, lanes, offset, length, entry - 1, bw1_lead)
            errors += ["1 MHz search: " + e for e in found]
            if end + PASS_TO_STATE > latest[0]:
                latest = (end + PASS_TO_STATE, {"loops": loops, "offset": offset, "confirm": confirm,
                                                "subband": subband, "lead": lead})
    return latest[0], latest[1], sorted(set(errors))


def unconfirmed_check(lanes, ceiling):
    """Return (latest end, settings, errors, end with the step bounds alone) over LOOP_PERIODS 0..7 and the
    TOP_OFFSETS highest SEARCH_OFFSET values up to ceiling that the dual bound serves, at the SEARCH_LENGTH clamp.

    Each SEARCH_OFFSET step moves the last 1 MHz position one sample (40 cycles) later, while the size of the last
    live pass moves the end by less than 8 samples, so the latest end lies within the highest offsets. A shorter
    search ends a whole sample earlier for each position left out. The figure with the step bounds alone starts the
    1 MHz search at the first search's end from sequence_times, with both references at cycle 0 and no sequencer
    latencies.
    """
    latest = (0, None)
    errors = set()
    plain = 0
    for loops in range(8):
        lowest = (word_cycle(loops) + 1) // CYCLES_PER_SAMPLE[2] - BACKLOG_LIMIT["dual"]
        for offset in range(max(lowest, ceiling - TOP_OFFSETS + 1), ceiling + 1):
            end, settings, found = unconfirmed_end(lanes, loops, offset, SEARCH_LENGTH_MAX)
            errors.update(found)
            if end > latest[0]:
                latest = (end, settings)
            times, _ = sequence_times("dual", lanes, loops, offset, SEARCH_LENGTH_MAX, SEARCH_LENGTH_MAX - 1)
            for first_end in (times["search_bw2"], times["confirm"]):
                order, found, _, _ = schedule(1, lanes, first_end // CYCLES_PER_SAMPLE[1] - offset,
                                              SEARCH_LENGTH_MAX)
                errors.update("1 MHz search: " + e for e in found)
                plain = max(plain, first_end + search_cycles(order))
    return latest[0], latest[1], sorted(errors), plain


def compare_packets(path):
    """Compare the unconfirmed path with the RESULT lines of tests/dual_end_sim.sh, packet by packet, and return
    (packets, mismatches). Each line gives the settings, the reference phases and the edges of one packet, counted
    from the edge at which fe_agc_freeze rose."""
    packets = 0
    mismatches = []
    with open(path) as results:
        for line in results:
            if not line.startswith("RESULT "):
                continue
            packet = dict(field.split("=", 1) for field in line.split()[1:])
            lanes, loops, offset = int(packet["lanes"]), int(packet["loops"]), int(packet["offset"])
            start = search_start("dual", loops, offset)
            first_end, catchup, _ = search_end(2, lanes, offset, SEARCH_LENGTH_MAX, start, 0)
            packets += 1
            if catchup:
                mismatches.append("%s: the 2 MHz search may start with positions stored, not followed"
                                  % " ".join(line.split()[1:8]))
                continue

            # place the first search against the detecting subband's reference
            bw1_lead = int(packet["bw1_lead"]) if packet["detect"] == "bw2" else 0
            bw2_lead = int(packet["bw2_lead"]) if packet["detect"] == "bw1" else 0
            latency = CONFIRM_TO_STATE if packet["confirm"] == "1" else SKIP_TO_STATE
            entry = first_end - bw2_lead + PASS_TO_STATE + latency
            end, _, _ = search_end(1, lanes, offset, SEARCH_LENGTH_MAX, entry - 1, bw1_lead)
            derived = (entry - FREEZE_EDGE, end + PASS_TO_STATE - FREEZE_EDGE)
            measured = (int(packet["second"]), int(packet["end"]))
            if derived != measured:
                mismatches.append("%s: derived 1 MHz search %d to %d, simulated %d to %d"
                                  % (" ".join(line.split()[1:8]), derived[0], derived[1], measured[0], measured[1]))
    return packets, mismatches


def length_check(lanes, length, step=2, limit=None):
    """Return the worst figures of one SEARCH_LENGTH over LOOP_PERIODS 0..7 and the SEARCH_OFFSET values from the
    bound of each path up to the last that ends within its deadline, all relative to p_lo with t = p_lo.

    average_bw2 is the newest 2 MHz sample behind t when the 2 MHz average starts after a confirmation,
    average_bw1 the newest 1 MHz sample behind t when a dual packet's 1 MHz average starts, and reach the range
    of stored_index - (p_lo - 128) at the confirmation start, which gives the skip for peaks within the first
    reach - limit positions. confirmed is the newest 2 MHz sample behind t = p_max - 128 when the average starts
    after a confirmation that runs, for the earliest peak at which it runs, and largest_limit the largest skip
    limit that keeps that figure clear. Every figure must stay at or below 510 for the average to read stored
    samples only.
    """
    worst = {"average_bw2": 0, "average_bw1": 0, "reach": [1 << 20, 0], "overruns": 0, "confirmed": 0,
             "largest_limit": 1 << 16}
    limit = CONFIRM_REACH if limit is None else limit
    for path in (2, "dual"):
        for loops in range(8):
            lowest = (word_cycle(loops) + 1) // CYCLES_PER_SAMPLE[2] - BACKLOG_LIMIT[path]
            for offset in range(lowest, lowest + 800, step):
                times, errors = sequence_times(path, lanes, loops, offset, length, length - 1)
                if max(times.values()) >= DEADLINE[path]:
                    break
                worst["overruns"] += len(errors)
                reach = times["search_bw2"] // CYCLES_PER_SAMPLE[2] + 1 - (offset - TAPS)
                worst["reach"] = [min(worst["reach"][0], reach), max(worst["reach"][1], reach)]
                behind = times["confirm"] // CYCLES_PER_SAMPLE[2] - offset
                worst["average_bw2"] = max(worst["average_bw2"], behind)

                # Take the earliest peak whose confirmation runs, with t = p_max - 128
                earliest = max(0, reach - limit)
                if earliest < length:
                    worst["confirmed"] = max(worst["confirmed"], behind + TAPS - earliest)
                if behind + TAPS > HISTORY_DEPTH - 2:
                    worst["largest_limit"] = min(worst["largest_limit"], reach - (behind + TAPS - (HISTORY_DEPTH - 2)))
                if path == "dual":
                    worst["average_bw1"] = max(worst["average_bw1"],
                                               times["search_bw1"] // CYCLES_PER_SAMPLE[1] - offset)
    return worst


def length_ok(worst):
    return (not worst["overruns"] and worst["average_bw2"] <= HISTORY_DEPTH - 2
            and worst["average_bw1"] <= HISTORY_DEPTH - 2)


def length_clamp(lanes):
    """Return (largest multiple of 16 up to 384 that passes length_check, {length: figures} of those tried)."""
    tried = {}
    for length in range(384, 0, -16):
        tried[length] = length_check(lanes, length)
        if length_ok(tried[length]):
            return length, tried
    return 0, tried


def offset_range(path, lanes, loops):
    """Return the lowest SEARCH_OFFSET served without overrun, and the highest that ends within the deadline."""
    low, high = -400, 200
    while high - low > 1:
        middle = (low + high) // 2
        if served(path, lanes, loops, middle)[1]:
            low = middle
        else:
            high = middle
    lowest = high
    low, high = lowest, 400
    while high - low > 1:
        middle = (low + high) // 2
        if served(path, lanes, loops, middle)[0] < DEADLINE[path]:
            low = middle
        else:
            high = middle
    return lowest, low


def bound_check(lanes):
    """Return, for each path, the tightest backlog at the correction start over LOOP_PERIODS 0..7 as
    (backlog, loops), the highest SEARCH_OFFSET that ends within the deadline at every LOOP_PERIODS, and the
    latest end over the served range up to the 2 MHz path's highest offset."""
    figures = {}
    ranges = {path: [offset_range(path, lanes, loops) for loops in range(8)] for path in (2, "dual")}
    ceiling = min(top for _, top in ranges[2])
    for path in (2, "dual"):
        backlogs = [((word_cycle(loops) + 1) // CYCLES_PER_SAMPLE[2] - lowest, loops)
                    for loops, (lowest, _) in enumerate(ranges[path])]
        latest = 0
        if path == "dual":
            for loops, (lowest, _) in enumerate(ranges[path]):
                for offset in list(range(lowest, ceiling, 8)) + [ceiling]:
                    latest = max(latest, served(path, lanes, loops, offset)[0])
        figures[path] = (min(backlogs), min(top for _, top in ranges[path]), latest)
    return figures


def main():
    parser = argparse.ArgumentParser(description="correlator schedule checks")
    parser.add_argument("--lanes", type=int, nargs="*", default=[24, 32, 48])
    parser.add_argument("--confirm-reach", type=int, default=CONFIRM_REACH)
    parser.add_argument("--compare", metavar="RESULTS",
                        help="only compare the unconfirmed dual path with the packets of tests/dual_end_sim.sh")
    args = parser.parse_args()
    if args.compare:
        packets, mismatches = compare_packets(args.compare)
        for text in mismatches[:10]:
            print(text)
        print("unconfirmed dual path: %d packets, %d differ from the derivation" % (packets, len(mismatches)))
        if mismatches or not packets:
            print("SCHEDULE FAIL: comparison")
            return 1
        print("SCHEDULE PASS")
        return 0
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

    # Find the SEARCH_OFFSET bounds of the 2 MHz and the dual path
    ceilings = {}
    for lanes in args.lanes:
        figures = bound_check(lanes)
        ceilings[lanes] = figures[2][1]
        for path in (2, "dual"):
            (backlog, loops), highest, latest = figures[path]
            text = "LANES %d, %s path: served while p_lo is within the last %d samples when the correction starts " \
                   "(tightest at LOOP_PERIODS %d), ends within %d cycles up to SEARCH_OFFSET %d" \
                   % (lanes, "2 MHz" if path == 2 else "dual", backlog, loops, DEADLINE[path], highest)
            if path == "dual":
                text += ", latest end %d cycles from the detection up to the 2 MHz path's SEARCH_OFFSET" % latest
            print(text, flush=True)
            if backlog < BACKLOG_LIMIT[path]:
                failed.append("LANES %d %s path served only within %d samples" % (lanes, path, backlog))
            if latest >= DEADLINE[path]:
                failed.append("LANES %d %s path ends at %d" % (lanes, path, latest))

    # Follow a dual packet whose 2 MHz search is unconfirmed, up to the 2 MHz path's SEARCH_OFFSET
    for lanes in args.lanes:
        latest, settings, errors, plain = unconfirmed_check(lanes, ceilings[lanes])
        print("LANES %d, dual path, unconfirmed 2 MHz search: latest end %d cycles from the detection reference "
              "(%d after the freeze edge) at SEARCH_OFFSET %d, confirmation %s, %d MHz detection with the other "
              "reference %d cycles ahead (step bounds alone: %d)  %s"
              % (lanes, latest, latest - FREEZE_EDGE, settings["offset"], "run" if settings["confirm"] else "skipped",
                 settings["subband"], settings["lead"], plain,
                 "ok" if latest < DEADLINE["dual"] and not errors else "FAIL"),
              flush=True)
        if errors:
            failed.append("LANES %d unconfirmed dual path: %s" % (lanes, errors[0]))
        if latest >= DEADLINE["dual"]:
            failed.append("LANES %d unconfirmed dual path ends at %d" % (lanes, latest))

    # Find the largest SEARCH_LENGTH at which every average reads stored samples
    clamps = []
    for lanes in args.lanes:
        clamp, tried = length_clamp(lanes)
        clamps.append(clamp)
        for length, worst in sorted(tried.items()):
            print("LANES %d, SEARCH_LENGTH %d: %d overruns, 2 MHz average starts %d behind t, 1 MHz average %d "
                  "behind t  %s" % (lanes, length, worst["overruns"], worst["average_bw2"], worst["average_bw1"],
                                    "ok" if length_ok(worst) else "FAIL"), flush=True)
    clamp = min(clamps)
    print("largest SEARCH_LENGTH served at every lane count: %d (clamp in the model %d)"
          % (clamp, SEARCH_LENGTH_MAX), flush=True)
    if clamp != SEARCH_LENGTH_MAX:
        failed.append("SEARCH_LENGTH clamp %d, derived %d" % (SEARCH_LENGTH_MAX, clamp))

    # Show where the confirmation skip comes at the clamp, and check the average after every confirmation that
    # runs, with t = p_max - 128
    limit = args.confirm_reach
    for lanes in args.lanes:
        figures = {length: length_check(lanes, length, limit=limit) for length in LENGTHS}
        worst = figures[SEARCH_LENGTH_MAX]
        low, high = worst["reach"]
        print("LANES %d, SEARCH_LENGTH %d: averages start %d (2 MHz) and %d (1 MHz) behind t, stored_index - "
              "(p_lo - 128) at the confirmation start %d..%d, so the skip at %d comes for a peak within the first "
              "%d to %d positions" % (lanes, SEARCH_LENGTH_MAX, worst["average_bw2"], worst["average_bw1"], low, high,
                                      limit, low - limit, high - limit), flush=True)
        if low <= limit:
            failed.append("LANES %d confirmation skip not reached at every offset" % lanes)
        confirmed = max(f["confirmed"] for f in figures.values())
        largest = min(f["largest_limit"] for f in figures.values())
        clear = confirmed <= HISTORY_DEPTH - 2
        print("LANES %d, skip limit %d, SEARCH_LENGTH %s: after a confirmation that runs, the 2 MHz average "
              "starts at most %d behind t = p_max - 128, largest clear limit %d  %s"
              % (lanes, limit, "/".join(str(length) for length in LENGTHS), confirmed, largest,
                 "ok" if clear else "FAIL"), flush=True)
        if not clear:
            failed.append("LANES %d average after a confirmation starts %d behind t" % (lanes, confirmed))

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
