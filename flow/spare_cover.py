# Spare group sites

import sys

import numpy as np


def distances(first, second):
    return np.hypot(first[:, None, 0] - second[None, :, 0], first[:, None, 1] - second[None, :, 1])


def main():
    if len(sys.argv) != 7:
        sys.exit("usage: spare_cover.py POINTS FORCED CONTROL RADIUS_UM CONTROL_RADIUS_UM SITES_OUT")
    points = np.loadtxt(sys.argv[1], ndmin=2)
    control = np.loadtxt(sys.argv[3], ndmin=2)
    radius = float(sys.argv[4])
    control_radius = float(sys.argv[5])
    forced = []
    with open(sys.argv[2]) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                forced.append((float(fields[0]), float(fields[1]), fields[2]))
    if len(points) == 0:
        sys.exit("spare_cover: no row points")
    if len(control) == 0:
        sys.exit("spare_cover: no control registers")

    # Candidates every other point keep the cover matrix small
    candidates = points[::2]
    cover = distances(candidates, points) <= radius
    print(f"spare_cover: {len(points)} row points, {len(candidates)} candidate sites, radius {radius:.0f} um")

    # Snap each forced site to its nearest candidate
    fixed = [int(np.argmin(np.hypot(candidates[:, 0] - x, candidates[:, 1] - y))) for x, y, _ in forced]
    reasons = {site: reason for site, (_, _, reason) in zip(fixed, forced)}

    # Put the control groups first: the fewest sites, greedily, that bring every control register within the
    # control radius, less any site whose registers others also reach
    reached = distances(candidates, control) <= control_radius
    rich = []
    left = np.ones(len(control), dtype=bool)
    while left.any():
        gains = reached[:, left].sum(axis=1)
        best = int(np.argmax(gains))
        if gains[best] == 0:
            sys.exit("spare_cover: control registers left that no candidate reaches")
        rich.append(best)
        left &= ~reached[best]
    count = reached[rich].sum(axis=0)
    for site in sorted(rich, key=lambda site: reached[site].sum()):
        if (count[reached[site]] >= 2).all():
            rich.remove(site)
            count -= reached[site]
    for site in rich:
        reasons.setdefault(site, "control")
    fixed = list(dict.fromkeys(fixed + rich))
    print(f"spare_cover: {len(rich)} control sites within {control_radius:.0f} um of {len(control)} control "
          "registers")

    # Cover the rest greedily: each site taken is the candidate that covers the most points still uncovered
    sites = list(fixed)
    uncovered = ~cover[sites].any(axis=0)
    while uncovered.any():
        gains = cover[:, uncovered].sum(axis=1)
        best = int(np.argmax(gains))
        if gains[best] == 0:
            sys.exit("spare_cover: points left that no candidate covers")
        sites.append(best)
        uncovered &= ~cover[best]
    print(f"spare_cover: {len(sites)} sites from the greedy cover")

    # Drop every grid site whose points all lie within another site's reach, the least useful first
    def prune(sites):
        count = cover[sites].sum(axis=0)
        for site in sorted(sites, key=lambda site: cover[site].sum()):
            if site not in fixed and (count[cover[site]] >= 2).all():
                sites.remove(site)
                count -= cover[site]
        return sites

    # Replace two grid sites by one wherever a single candidate covers every point that only those two cover
    near = distances(candidates, candidates) <= 2 * radius

    def merge(sites):
        merged = True
        while merged:
            merged = False
            count = cover[sites].sum(axis=0)
            for first in sites:
                for second in sites:
                    if first >= second or first in fixed or second in fixed or not near[first, second]:
                        continue
                    alone = (count - cover[first] - cover[second]) == 0
                    reach = np.flatnonzero(near[first] | near[second])
                    able = reach[cover[np.ix_(reach, np.flatnonzero(alone))].all(axis=1)]
                    if len(able):
                        sites = [site for site in sites if site not in (first, second)] + [int(able[0])]
                        merged = True
                        break
                if merged:
                    break
        return sites

    # Move each grid site to the candidate that still covers its own points and overlaps the others least, then
    # prune and merge again; a fixed seed keeps the sites repeatable
    def spread(sites, generator):
        for index in generator.permutation(len(sites)):
            site = sites[index]
            if site in fixed:
                continue
            others = cover[[other for other in sites if other != site]].any(axis=0)
            able = np.flatnonzero(cover[:, ~others].all(axis=1))
            overlap = cover[able][:, others].sum(axis=1)
            sites[index] = int(generator.choice(able[overlap == overlap.min()]))
        return sites

    sites = merge(prune(sites))
    generator = np.random.default_rng(1)
    best = list(sites)
    for _ in range(6):
        sites = merge(prune(spread(list(sites), generator)))
        if len(sites) < len(best):
            best = list(sites)
    sites = best
    print(f"spare_cover: {len(sites)} sites after pruning, merging and spreading")

    site_xy = candidates[sites]
    rich = set(rich)

    # Farthest point from any site, and farthest control register from a control site, as checks of the cover
    farthest = max(float(distances(points[start:start + 4096], site_xy).min(axis=1).max())
                   for start in range(0, len(points), 4096))
    control_far = float(distances(control, candidates[sorted(rich)]).min(axis=1).max())
    print(f"spare_cover: {len(sites)} sites ({len(forced)} forced, {len(rich)} with the control mix), farthest row "
          f"point {farthest:.1f} um from a site, farthest control register {control_far:.1f} um from a control site")
    if farthest > radius + 1e-6:
        sys.exit("spare_cover: the cover leaves a point beyond the radius")
    if control_far > control_radius + 1e-6:
        sys.exit("spare_cover: a control register lies beyond the control radius")

    with open(sys.argv[6], "w") as handle:
        for site in sites:
            x, y = candidates[site]
            mix = "control" if site in rich else "common"
            handle.write(f"{x:.3f} {y:.3f} {reasons.get(site, 'grid')} {mix}\n")


if __name__ == "__main__":
    main()
