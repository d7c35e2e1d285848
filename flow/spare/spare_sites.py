#!/usr/bin/env python3
# ==============================================================================
# spare_sites.py    Fewest spare sites that cover a region's rows
# ==============================================================================

import argparse
import json
import sys

import numpy

# ------------------------------------------------------------------------------
# Geometry, in database units
# ------------------------------------------------------------------------------


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(point, boxes):
    x, y = point
    return any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes)


def row_segments(rows):
    """Row segments by their lower edge, each list sorted by x."""
    by_y = {}
    for x0, y0, x1, y1 in rows:
        by_y.setdefault(y0, []).append((x0, x1))
    return {y: sorted(spans) for y, spans in by_y.items()}


def on_rows(segments, x0, x1, y):
    return any(a <= x0 and x1 <= b for a, b in segments.get(y, ()))


# ------------------------------------------------------------------------------
# Demand and candidates
# ------------------------------------------------------------------------------


def demand_points(spec, region):
    """Points along every row inside the region where a register may be
    placed, keep-outs of the spares included."""
    step = region["demand_step"]
    height = spec["row_height"]
    levels = sorted({row[1] for row in spec["rows"]})
    sampled = set(levels[::region["demand_rows"]])
    points = []
    for x0, y0, x1, y1 in spec["rows"]:
        if y0 not in sampled:
            continue
        y = y0 + height // 2
        x = x0 + step // 2
        while x < x1:
            if inside((x, y), region["boxes"]) and not inside((x, y), spec["no_cells"]):
                points.append((x, y))
            x += step
    return points


def candidate_sites(spec, region, blocked):
    """Lower-left corners on the site grid where the footprint fits on whole rows."""
    segments = row_segments(spec["rows"])
    site = spec["site_width"]
    height = spec["row_height"]
    width = region["width"]
    count = region["rows"]
    step = max(site, spec["candidate_step"] // site * site)
    sites = []
    for y in sorted(segments)[::spec["candidate_rows"]]:
        if not all(y + k * height in segments for k in range(count)):
            continue
        for start, end in segments[y]:
            x = start
            while x + width <= end:
                box = (x, y, x + width, y + count * height)
                centre = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
                if (inside(centre, region["boxes"])
                        and all(on_rows(segments, x, x + width, y + k * height) for k in range(count))
                        and not any(overlaps(box, other) for other in blocked)):
                    sites.append(box)
                x += step
    return sites


def reachable(sites, points, radius):
    """Whether each point lies within the radius of each site's box, Manhattan, sites by rows."""
    xy = numpy.array(points, dtype=numpy.int64)
    reach = numpy.zeros((len(sites), len(points)), dtype=bool)
    for first in range(0, len(sites), 500):
        boxes = numpy.array(sites[first:first + 500], dtype=numpy.int64)
        dx = numpy.maximum(numpy.maximum(boxes[:, None, 0] - xy[None, :, 0], xy[None, :, 0] - boxes[:, None, 2]), 0)
        dy = numpy.maximum(numpy.maximum(boxes[:, None, 1] - xy[None, :, 1], xy[None, :, 1] - boxes[:, None, 3]), 0)
        reach[first:first + len(boxes)] = dx + dy <= radius
    return reach


# ------------------------------------------------------------------------------
# Greedy cover
# ------------------------------------------------------------------------------


def cover(spec, region, blocked):
    points = demand_points(spec, region)
    sites = candidate_sites(spec, region, blocked)
    if not points:
        raise SystemExit("region %s holds no row" % region["name"])
    if not sites:
        raise SystemExit("region %s has no free site for a %d-row footprint" % (region["name"], region["rows"]))
    reach = reachable(sites, points, region["radius"])
    uncovered = numpy.ones(len(points), dtype=bool)
    chosen = []
    anchored = []

    # Anchored sites come first, each the free site nearest its anchor.
    for anchor in region.get("anchors", []):
        ax, ay = anchor["point"]
        centres = numpy.array([((b[0] + b[2]) // 2, (b[1] + b[3]) // 2) for b in sites])
        order = numpy.argsort(numpy.abs(centres[:, 0] - ax) + numpy.abs(centres[:, 1] - ay), kind="stable")
        pick = next((int(index) for index in order if not any(overlaps(grow(sites[index], spec["spacing"]), box)
                                                             for box in [c["box"] for c in chosen])), None)
        if pick is None:
            raise SystemExit("region %s: no free site for anchor %s" % (region["name"], anchor["name"]))
        chosen.append({"box": sites[pick], "name": anchor["name"], "clock": anchor.get("clock", region.get("clock"))})
        anchored.append(pick)
        uncovered &= ~reach[pick]

    # Then the site that covers the most rows still uncovered, until none is.
    free = numpy.ones(len(sites), dtype=bool)
    for item in chosen:
        free &= ~numpy.array([overlaps(grow(item["box"], spec["spacing"]), box) for box in sites])
    xy = numpy.array(points)
    while uncovered.any():
        gains = (reach[:, uncovered].sum(axis=1)) * free
        if region.get("order") == "sweep":
            # Along a strip, the westmost row left is covered by the site
            # that leaves the westmost uncovered row furthest east.
            left = numpy.flatnonzero(uncovered)
            first = left[numpy.argmin(xy[left, 0])]
            covering = numpy.flatnonzero(reach[:, first] & free)
            if len(covering):
                after = uncovered[None, left] & ~reach[covering][:, left]
                frontier = numpy.where(after, xy[left, 0][None, :], numpy.iinfo(numpy.int64).max).min(axis=1)
                best = covering[frontier == frontier.max()]
                gains = numpy.zeros(len(sites), dtype=numpy.int64)
                gains[best] = reach[best][:, uncovered].sum(axis=1) + 1
        pick = int(numpy.argmax(gains))
        if gains[pick] == 0:
            x, y = points[int(numpy.argmax(uncovered))]
            raise SystemExit("region %s: no site reaches the row at (%d, %d) within %d" % (region["name"], x, y, region["radius"]))
        chosen.append({"box": sites[pick], "name": region["name"], "clock": region.get("clock"), "index": pick})
        uncovered &= ~reach[pick]
        free &= ~numpy.array([overlaps(grow(sites[pick], spec["spacing"]), box) for box in sites])

    # A site that the later ones have made redundant is dropped, the earliest
    # first. Anchored sites stay.
    counts = sum(reach[item["index"]].astype(int) for item in chosen if "index" in item)
    counts = counts + sum(reach[index].astype(int) for index in anchored)
    kept = []
    for item in chosen:
        if "index" in item and (counts[reach[item["index"]]] > 1).all():
            counts = counts - reach[item["index"]]
            continue
        kept.append(item)
    return kept


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Choose spare sites that cover each region's rows within a distance.")
    parser.add_argument("spec", help="JSON: rows, boxes without cells, boxes without spares and regions, in database units")
    parser.add_argument("out", help="chosen sites, one a line: kind name clock x y")
    arguments = parser.parse_args()

    with open(arguments.spec) as file:
        spec = json.load(file)
    blocked = [tuple(box) for box in spec["blocked"]]
    result = []
    for region in spec["regions"]:
        chosen = cover(spec, region, blocked)
        for item in chosen:
            result.append({"region": region["name"], "kind": region["kind"], "name": item["name"],
                           "clock": item["clock"], "x": item["box"][0], "y": item["box"][1]})
            blocked.append(grow(item["box"], spec["spacing"]))
        print("%s: %d %s sites within %.1f um" % (region["name"], len(chosen), region["kind"], region["radius"] / spec["dbu"]))
    with open(arguments.out, "w") as file:
        for site in result:
            file.write("%s %s %s %d %d\n" % (site["kind"], site["name"], site["clock"] or "-", site["x"], site["y"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
