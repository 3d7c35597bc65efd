#!/usr/bin/env python3
"""Places of the spare-cell islands: a cover of every standard-cell row within the reach, then extras."""
import argparse
import collections
import json
import sys

import numpy

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("rows", help="JSON from the floorplan: rows, blockages, busy places, island size, reach, count")
parser.add_argument("out", help="island places, one 'x y' line each, in core microns")
args = parser.parse_args()

setup = json.load(open(args.rows))
width = setup["island_width"]
height = setup["island_height"]
row_height = setup["row_height"]
site = setup["site_width"]
count = setup["count"]
spans = collections.defaultdict(list)
for y, x1, x2 in setup["rows"]:
    spans[round(y, 2)].append((x1, x2))
if not spans:
    sys.exit("no rows")


def in_rows(y, x1, x2):
    return any(a <= x1 and x2 <= b for a, b in spans.get(round(y, 2), []))


# Row points, at mid-row, every few rows and a fixed step along them
step = setup["sample_step"]
samples = []
for y in sorted(spans):
    if round(y / row_height) % setup["sample_rows"]:
        continue
    for a, b in spans[y]:
        x = a + step / 2
        while x < b:
            samples.append((x, y + row_height / 2))
            x += step
reach = setup["reach"] - step / 2 - setup["sample_rows"] * row_height / 2

# Island places: two whole rows, clear of blockages and busy places, every 60 sites from each row's ends
candidates = []
for y in sorted(spans):
    if round(y / row_height) % 8:
        continue
    places = []
    for a, b in spans[y]:
        last = round((b - width - 2 * site) / site) * site
        x = a + 2 * site
        while x < last:
            places.append(x)
            x += 60 * site
        places.append(last)
    for x in places:
        x2 = x + width
        if not (in_rows(y, x, x2) and in_rows(y + row_height, x, x2)):
            continue
        if any(x2 > b1 - 10 and x < b2 + 10 and y + height > c1 - 10 and y < c2 + 10
               for b1, c1, b2, c2 in setup["blockages"]):
            continue
        if any(abs(px - x - width / 2) + abs(py - y) < 60 for px, py in setup["busy"]):
            continue
        candidates.append((round(x, 2), round(y, 2)))
if not candidates:
    sys.exit("no island places")

# Points each place reaches, measured from the island's outline
points = numpy.array(samples)
places = numpy.array(candidates)
gap_x = numpy.maximum(numpy.maximum(places[:, :1] - points[:, 0], points[:, 0] - places[:, :1] - width), 0)
gap_y = numpy.maximum(numpy.maximum(places[:, 1:] - points[:, 1], points[:, 1] - places[:, 1:] - height), 0)
covers = gap_x + gap_y <= reach
del gap_x, gap_y
beyond = numpy.flatnonzero(~covers.any(axis=0))
if beyond.size:
    sys.exit(f"{beyond.size} row points lie beyond every island place, such as {samples[beyond[0]]}")


def nearest(px, py):
    distance = numpy.abs(places[:, 0] + width / 2 - px) + numpy.abs(places[:, 1] + height / 2 - py)
    return int(numpy.argmin(distance))


def complete(chosen):
    """Greedy completion of a start set, then islands that others make redundant are dropped."""
    chosen = list(dict.fromkeys(chosen))
    open_points = ~covers[chosen].any(axis=0)
    while open_points.any():
        best = int(numpy.argmax(covers[:, open_points].sum(axis=1)))
        chosen.append(best)
        open_points &= ~covers[best]
    for place in list(reversed(chosen)):
        others = [c for c in chosen if c != place]
        if not (covers[place] & ~covers[others].any(axis=0)).any():
            chosen = others
    return chosen


# Starts from a centred square lattice whose spacing is twice the reach, at offsets over one cell of it
spacing = 2 * setup["reach"]
best = None
for offset_x in range(0, int(spacing), 40):
    for offset_y in range(0, int(spacing), 40):
        start = []
        for i in range(-1, 6):
            for j in range(-1, 6):
                for shift in (0, spacing / 2):
                    px = offset_x + i * spacing + shift
                    py = offset_y + j * spacing + shift
                    if -100 <= px <= 1980 and -100 <= py <= 1980:
                        start.append(nearest(min(max(px, 0), 1880), min(max(py, 0), 1880)))
        chosen = complete(start)
        if best is None or len(chosen) < len(best):
            best = chosen

# Two islands whose own points one place reaches become that place
chosen = best
merged = True
while merged:
    merged = False
    hits = covers[chosen].sum(axis=0)
    for first in range(len(chosen)):
        for second in range(first + 1, len(chosen)):
            a, b = chosen[first], chosen[second]
            own = (covers[a] | covers[b]) & (hits - covers[a] - covers[b] == 0)
            fits = numpy.flatnonzero(covers[:, own].all(axis=1))
            if fits.size:
                chosen = [c for c in chosen if c not in (a, b)] + [int(fits[0])]
                merged = True
                break
        if merged:
            break
print(f"row points {len(samples)}, island places {len(candidates)}, islands for the reach {len(chosen)}")
if len(chosen) > count:
    sys.exit(f"the reach takes {len(chosen)} islands, more than {count}")

# The rest where fixes are likeliest, each farthest from the islands so far
islands = [candidates[c] for c in chosen]
extra = count - len(islands)
first_share = (extra * 2 + 2) // 3
for index in range(extra):
    boxes = setup["likely"][0 if index < first_share else 1]
    inside = [c for c in candidates if c not in islands and any(
        b1 <= c[0] and c[0] + width <= b2 and c1 <= c[1] and c[1] + height <= c2 for b1, c1, b2, c2 in boxes)]
    if not inside:
        sys.exit("no place left for an extra island")
    islands.append(max(inside, key=lambda c: (min(abs(c[0] - x) + abs(c[1] - y) for x, y in islands), -c[1], -c[0])))

with open(args.out, "w") as out:
    for x, y in sorted(islands, key=lambda c: (c[1], c[0])):
        out.write(f"{x:.2f} {y:.2f}\n")
print(f"islands {len(islands)}, {extra} of them where fixes are likeliest")
