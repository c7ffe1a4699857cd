# Spare group sites

import sys

import numpy as np


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: spare_cover.py POINTS FORCED RADIUS_UM SITES_OUT")
    points = np.loadtxt(sys.argv[1], ndmin=2)
    radius = float(sys.argv[3])
    forced = []
    with open(sys.argv[2]) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                forced.append((float(fields[0]), float(fields[1]), fields[2]))
    if len(points) == 0:
        sys.exit("spare_cover: no row points")

    # Candidates every other point keep the cover matrix small
    candidates = points[::2]
    print(f"spare_cover: {len(points)} row points, {len(candidates)} candidate sites, radius {radius:.0f} um")

    uncovered = np.ones(len(points), dtype=bool)
    sites = []

    # Snap each forced site to its nearest row point
    for x, y, reason in forced:
        nearest = np.argmin(np.hypot(points[:, 0] - x, points[:, 1] - y))
        sx, sy = points[nearest]
        sites.append((sx, sy, reason))
        uncovered &= np.hypot(points[:, 0] - sx, points[:, 1] - sy) > radius

    # Cover the rest greedily: each site taken is the candidate that covers the most points still uncovered
    cover = np.hypot(candidates[:, None, 0] - points[None, :, 0], candidates[:, None, 1] - points[None, :, 1]) <= radius
    while uncovered.any():
        gains = cover[:, uncovered].sum(axis=1)
        best = int(np.argmax(gains))
        if gains[best] == 0:
            sys.exit("spare_cover: points left that no candidate covers")
        sx, sy = candidates[best]
        sites.append((sx, sy, "grid", best))
        uncovered &= ~cover[best]

    # Drop grid sites whose points all lie within another site's reach, the least useful first
    fixed = [site for site in sites if len(site) == 3]
    grid = [site for site in sites if len(site) == 4]
    covered = np.zeros(len(points), dtype=int)
    for x, y, _ in fixed:
        covered += np.hypot(points[:, 0] - x, points[:, 1] - y) <= radius
    for site in grid:
        covered += cover[site[3]]
    dropped = True
    while dropped:
        dropped = False
        for site in sorted(grid, key=lambda site: cover[site[3]].sum()):
            if (covered[cover[site[3]]] >= 2).all():
                grid.remove(site)
                covered -= cover[site[3]]
                dropped = True
                break
    sites = fixed + [site[:3] for site in grid]

    # Farthest point from any site, as a check of the cover
    site_xy = np.array([(x, y) for x, y, _ in sites])
    farthest = 0.0
    for start in range(0, len(points), 4096):
        chunk = points[start:start + 4096]
        distance = np.hypot(chunk[:, None, 0] - site_xy[None, :, 0], chunk[:, None, 1] - site_xy[None, :, 1])
        farthest = max(farthest, float(distance.min(axis=1).max()))
    print(f"spare_cover: {len(sites)} sites ({len(forced)} fixed), farthest row point {farthest:.1f} um from a site")
    if farthest > radius + 1e-6:
        sys.exit("spare_cover: the cover leaves a point beyond the radius")

    with open(sys.argv[4], "w") as handle:
        for x, y, reason in sites:
            handle.write(f"{x:.3f} {y:.3f} {reason}\n")


if __name__ == "__main__":
    main()
