#!/usr/bin/env python3
"""Spare cluster centres

Reads the block's geometry written by flow/spares.tcl and writes the centre
of every spare cluster, in the order of doc/plan.rst (Spare cells):
register clusters at the given seeds, two gate clusters in each channel
window, then gate clusters on a hexagonal lattice until every row position
lies within the design radius of a centre.

Usage: spare_sites.py GEOMETRY.json CLUSTERS.json
"""

import json
import math
import sys


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def segment_distance(segment, x, y):
    x0, y0, x1, y1 = segment
    dx = x1 - x0
    dy = y1 - y0
    length = dx * dx + dy * dy
    t = 0.0 if length == 0 else max(0.0, min(1.0, ((x - x0) * dx + (y - y0) * dy) / length))
    return math.hypot(x - (x0 + t * dx), y - (y0 + t * dy))


def lattice_clusters(geometry, points, allowed, uncovered, fixed, offset_x, offset_y):
    """Gate cluster centres on a lattice shifted by the given offsets."""
    radius = geometry["radius"]
    limit = radius * radius

    def covered_by(centre, candidates):
        cx, cy = centre
        return {p for p in candidates if (p[0] - cx) ** 2 + (p[1] - cy) ** 2 <= limit}

    def nearest_allowed(x, y):
        return min(allowed, key=lambda p: (p[0] - x) ** 2 + (p[1] - y) ** 2)

    uncovered = set(uncovered)
    x0, y0, x1, y1 = geometry["core"]
    pitch = math.sqrt(3.0) * radius
    row_pitch = 1.5 * radius
    lattice = []
    row = 0
    y = y0 + offset_y * row_pitch
    while y < y1 + row_pitch:
        x = x0 + offset_x * pitch + (0.5 * pitch if row % 2 else 0.0)
        while x < x1 + pitch:
            lattice.append((x, y))
            x += pitch
        y += row_pitch
        row += 1

    # Keep a lattice point only where it still covers something
    chosen = []
    for x, y in lattice:
        if not covered_by((x, y), uncovered):
            continue
        centre = nearest_allowed(x, y)
        gain = covered_by(centre, uncovered)
        if not gain:
            continue
        chosen.append(centre)
        uncovered -= gain

    # Drop lattice clusters that others cover, fewest positions first
    counts = {p: 0 for p in points}
    for centre in fixed + chosen:
        for p in covered_by(centre, counts):
            counts[p] += 1
    for centre in sorted(chosen, key=lambda c: len(covered_by(c, counts))):
        own = covered_by(centre, counts)
        if all(counts[p] > 1 for p in own):
            chosen.remove(centre)
            for p in own:
                counts[p] -= 1

    # Fill what is left, largest gain first
    uncovered = {p for p, count in counts.items() if count == 0}
    candidates = allowed[::7]
    while uncovered:
        best = max(candidates, key=lambda c: len(covered_by(c, uncovered)))
        gain = covered_by(best, uncovered)
        if not gain:
            sys.exit(f"spare_sites: {len(uncovered)} row positions cannot be covered")
        chosen.append(best)
        uncovered -= gain
    return chosen


def main():
    geometry = json.load(open(sys.argv[1]))
    radius = geometry["radius"]
    clearance = geometry["pin_clearance"]
    step = geometry["step"]
    blocked = geometry["blockages"] + [macro["box"] for macro in geometry["macros"]]
    pin_edges = [macro["pin_edge"] for macro in geometry["macros"]]

    # Row positions where a cell may stand
    points = []
    for row in geometry["rows"]:
        y = 0.5 * (row[1] + row[3])
        x = row[0] + 0.5 * step
        while x < row[2]:
            if not any(inside(box, x, y) for box in blocked):
                points.append((x, y))
            x += step
    if not points:
        sys.exit("spare_sites: no free row position")
    print(f"spare_sites: {len(points)} row positions at a step of {step} um")

    # Positions allowed for a centre outside the windows
    allowed = [p for p in points
               if all(segment_distance(edge, p[0], p[1]) > clearance for edge in pin_edges)]

    def nearest_allowed(x, y):
        return min(allowed, key=lambda p: (p[0] - x) ** 2 + (p[1] - y) ** 2)

    limit = radius * radius

    def covered_by(centre, candidates):
        cx, cy = centre
        return {p for p in candidates if (p[0] - cx) ** 2 + (p[1] - cy) ** 2 <= limit}

    clusters = []

    # Register clusters at their seeds
    for seed in geometry["seeds"]:
        x, y = nearest_allowed(seed["x"], seed["y"])
        clusters.append({"kind": seed["kind"], "name": seed["name"], "x": x, "y": y, "window": False})

    # Two gate clusters in each channel window
    for index, channel in enumerate(geometry["channels"]):
        x0, y0, x1, y1 = channel
        for third in (1, 2):
            clusters.append({"kind": "gate", "name": f"channel{index}_{third}",
                             "x": x0 + third * (x1 - x0) / 3.0, "y": 0.5 * (y0 + y1), "window": True})

    uncovered = set(points)
    for cluster in clusters:
        uncovered -= covered_by((cluster["x"], cluster["y"]), uncovered)

    # Lattice clusters: the fewest over a few shifts of the lattice
    fixed = [(c["x"], c["y"]) for c in clusters]
    chosen = None
    for offset_x in (0.0, 1.0 / 3.0, 2.0 / 3.0):
        for offset_y in (0.0, 1.0 / 3.0, 2.0 / 3.0):
            trial = lattice_clusters(geometry, points, allowed, uncovered, fixed, offset_x, offset_y)
            print(f"spare_sites: lattice shifted by {offset_x:.2f}, {offset_y:.2f} of its pitch: {len(trial)} clusters")
            if chosen is None or len(trial) < len(chosen):
                chosen = trial

    for index, (x, y) in enumerate(sorted(chosen, key=lambda c: (round(c[1]), c[0]))):
        clusters.append({"kind": "gate", "name": f"lattice{index}", "x": x, "y": y, "window": False})

    json.dump({"radius": radius, "clusters": clusters}, open(sys.argv[2], "w"), indent=1)
    kinds = [c["kind"] for c in clusters]
    print(f"spare_sites: {kinds.count('register')} register clusters, {kinds.count('lane')} lane clusters, "
          f"{kinds.count('gate')} gate clusters")


if __name__ == "__main__":
    main()
