#!/usr/bin/env python3
"""Supply current density of the core grid against 60% of the technology LEF's DC limit at 1.25 times the current."""

import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

SCALE = 1.25
DERATING = 0.6
BUCKET = 20000
VIA_REACH = 10000
SRAM_PREFIX = "RM_IHPSG13_1P_"

problems = []


def problem(message):
    problems.append(message)
    print(f"ERROR: {message}")


def stop(message):
    print(f"ERROR: {message}")
    print("CURRENT DENSITY FAIL")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")


# Technology LEF

def read_tech(path):
    text = read_text(path)
    layers = []
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        limit = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;", body, re.M)
        layers.append((name, kind.group(1), float(limit.group(1)) if limit else None))
    order = [name for name, _, _ in layers]
    kinds = {name: kind for name, kind, _ in layers}
    limits = {name: limit for name, _, limit in layers}
    cut_between = {}
    for index in range(1, len(order) - 1):
        if kinds[order[index]] == "CUT" and kinds[order[index - 1]] == "ROUTING" \
                and kinds[order[index + 1]] == "ROUTING":
            cut_between[(order[index - 1], order[index + 1])] = order[index]
    if not cut_between:
        stop(f"no routing and cut layers in {path}")
    return kinds, limits, cut_between


# Cell outlines and pin shapes

def read_cells(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                continue
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                shapes = []
                layer = None
                for line in pin.group(2).splitlines():
                    words = line.replace(";", " ").split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"]:
                        numbers = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
                        shapes.append((layer, *numbers[:4]))
                pins[pin.group(1)] = shapes
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            cells[name] = (float(size.group(1)), float(size.group(2)), pins, kind.group(1) if kind else "CORE")
    return cells


def place(orientation, width, height, x, y):
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orientation]


# Routed DEF

def def_statements(path, section):
    inside = False
    statement = []
    try:
        handle = open(path)
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == section:
                    inside = True
                continue
            if words[:2] == ["END", section]:
                return
            statement.extend(words)
            if words[-1] == ";":
                yield statement
                statement = []
    if not inside:
        stop(f"no {section} section in {path}")


def def_units(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                return int(match.group(1))
    stop(f"no UNITS in {path}")


def read_vias(path):
    vias = {}
    for words in def_statements(path, "VIAS"):
        if words[0] != "-":
            continue
        name = words[1]
        fields = {}
        key = None
        for word in words[2:]:
            if word == ";":
                continue
            if word == "+":
                key = None
            elif key is None:
                key = word
                fields[key] = []
            else:
                fields[key].append(word)
        if "VIARULE" not in fields:
            stop(f"via {name} is not a via rule array; only those are read")
        cut_x, cut_y = map(int, fields["CUTSIZE"])
        space_x, space_y = map(int, fields["CUTSPACING"])
        bottom, cut, top = fields["LAYERS"]
        enclosure = list(map(int, fields["ENCLOSURE"]))
        rows, columns = map(int, fields.get("ROWCOL", ["1", "1"]))
        origin = list(map(int, fields.get("ORIGIN", ["0", "0"])))
        offset = list(map(int, fields.get("OFFSET", ["0", "0", "0", "0"])))
        span_x = columns * cut_x + (columns - 1) * space_x
        span_y = rows * cut_y + (rows - 1) * space_y
        cuts = []
        for row in range(rows):
            for column in range(columns):
                left = -span_x // 2 + column * (cut_x + space_x) + origin[0]
                low = -span_y // 2 + row * (cut_y + space_y) + origin[1]
                cuts.append((left + cut_x // 2, low + cut_y // 2))
        metals = []
        for layer, (ex, ey), (ox, oy) in ((bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
            metals.append((layer, -span_x // 2 - ex + ox + origin[0], -span_y // 2 - ey + oy + origin[1],
                           span_x - span_x // 2 + ex + ox + origin[0], span_y - span_y // 2 + ey + oy + origin[1]))
        vias[name] = (cut, cuts, metals)
    return vias


def read_special(path, nets, vias):
    wires = {net: defaultdict(list) for net in nets}
    cuts = {net: defaultdict(set) for net in nets}
    pins = {net: set() for net in nets}
    found = set()
    for words in def_statements(path, "SPECIALNETS"):
        if words[0] != "-" or words[1] not in nets:
            continue
        net = words[1]
        found.add(net)
        index = 2
        while index < len(words) and words[index] != "+":
            if words[index] == "(":
                pins[net].add((words[index + 1].replace("\\", ""), words[index + 2]))
            index += 1
        pieces = []
        current = []
        for word in words[index:]:
            if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
                if current:
                    pieces.append(current)
                current = []
            else:
                current.append(word)
        if current:
            pieces.append(current)
        for piece in pieces:
            if piece[:1] == ["+"] or not piece or not re.match(r"^\d+$", piece[1] if len(piece) > 1 else ""):
                continue
            layer, width = piece[0], int(piece[1])
            points = []
            via = None
            position = 2
            while position < len(piece):
                word = piece[position]
                if word == "(":
                    closing = piece.index(")", position)
                    values = piece[position + 1:closing]
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    points.append((x, y))
                    position = closing + 1
                    continue
                if word in vias:
                    via = word
                elif word not in ("+", "SHAPE", "STYLE", "MASK") and not word.isupper() and not word.isdigit() \
                        and not word.startswith(";"):
                    problem(f"{net}: via {word} is not in the DEF's VIAS")
                position += 1
            if via:
                cut_layer, cut_points, metals = vias[via]
                x, y = points[-1]
                for cx, cy in cut_points:
                    cuts[net][cut_layer].add((x + cx, y + cy))
                for metal, left, low, right, high in metals:
                    wires[net][metal].append((x + left, y + low, x + right, y + high, "via"))
            elif width > 0:
                half = width // 2
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    if x0 != x1 and y0 != y1:
                        problem(f"{net}: {layer} wire from ({x0} {y0}) to ({x1} {y1}) is not straight")
                        continue
                    if y0 == y1:
                        wires[net][layer].append((min(x0, x1), y0 - half, max(x0, x1), y0 + width - half, "wire"))
                    else:
                        wires[net][layer].append((x0 - half, min(y0, y1), x0 + width - half, max(y0, y1), "wire"))
    for net in nets:
        if net not in found:
            stop(f"net {net} is not in the DEF's SPECIALNETS")
    return wires, cuts, pins


def read_components(path, dbu, cells):
    instances = []
    unknown = set()
    for words in def_statements(path, "COMPONENTS"):
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        if "(" not in words:
            continue
        at = words.index("(")
        x, y, orientation = int(words[at + 1]), int(words[at + 2]), words[at + 4]
        if master not in cells:
            unknown.add(master)
            continue
        width, height = cells[master][:2]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        instances.append((name.replace("\\", ""), master, orientation, x, y,
                          x + round(width * dbu), y + round(height * dbu)))
    return instances, unknown


# Spatial buckets

def buckets_of(left, low, right, high):
    for bx in range(left // BUCKET, right // BUCKET + 1):
        for by in range(low // BUCKET, high // BUCKET + 1):
            yield bx, by


def index_rects(rects):
    index = defaultdict(list)
    for rect in rects:
        for key in buckets_of(*rect[:4]):
            index[key].append(rect)
    return index


def near(index, left, low, right, high):
    seen = set()
    for key in buckets_of(left, low, right, high):
        for rect in index.get(key, ()):
            if id(rect) not in seen:
                seen.add(id(rect))
                yield rect


def clip(segment, rect):
    (x0, y0), (x1, y1) = segment
    start, end = 0.0, 1.0
    for delta, low_gap, high_gap in ((x1 - x0, x0 - rect[0], rect[2] - x0), (y1 - y0, y0 - rect[1], rect[3] - y0)):
        if delta == 0:
            if low_gap < 0 or high_gap < 0:
                return None
            continue
        t_low, t_high = -low_gap / delta, high_gap / delta
        if t_low > t_high:
            t_low, t_high = t_high, t_low
        start, end = max(start, t_low), min(end, t_high)
        if start > end:
            return None
    return start, end


def covered_width(segment, rects):
    # A segment may cross from a strap into a via's enclosure, so it is cut where the shapes under it begin and end.
    # Each piece takes the widest shape under it, and the segment its narrowest piece.
    (x0, y0), (x1, y1) = segment
    spans = []
    for rect in rects:
        span = clip(segment, rect)
        if not span:
            continue
        # Pin shapes of cells and pads abut their neighbours' along the row or ring, so they are measured across
        # the segment; the grid's own shapes by their narrower side.
        if rect[4] in ("wire", "via") or (x0 != x1 and y0 != y1):
            width = min(rect[2] - rect[0], rect[3] - rect[1])
        elif y0 == y1:
            width = rect[3] - rect[1]
        else:
            width = rect[2] - rect[0]
        spans.append((span, width, rect))
    if not spans:
        return None, None
    marks = sorted({0.0, 1.0} | {t for (start, end), _, _ in spans for t in (start, end) if 0.0 < t < 1.0})
    narrowest, kinds = None, set()
    for start, end in zip(marks, marks[1:]):
        middle = (start + end) / 2
        widths = [(width, rect) for (low, high), width, rect in spans if low <= middle <= high]
        if not widths:
            return None, None
        width, rect = max(widths, key=lambda item: item[0])
        kinds.add(rect[4])
        narrowest = width if narrowest is None else min(narrowest, width)
    return narrowest, kinds


# Current files

def read_currents(path, dbu):
    rows = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or len(header) != 7 or not header[0].startswith("Node0 Layer"):
            stop(f"{path} does not start with the solver's current header")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != 7:
                problem(f"{path}:{number}: {len(fields)} fields")
                continue
            try:
                rows.append((fields[0], round(float(fields[1]) * dbu), round(float(fields[2]) * dbu),
                             fields[3], round(float(fields[4]) * dbu), round(float(fields[5]) * dbu),
                             abs(float(fields[6]))))
            except ValueError:
                problem(f"{path}:{number}: unreadable number")
    if not rows:
        problem(f"{path} holds no segment")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("currents", nargs="+", help="NET.current.csv from the sign-off IR run")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--cell-lef", action="append", default=[], help="cell, pad and SRAM LEFs")
    parser.add_argument("--worst", type=int, default=0, help="also list this many worst segments of each net")
    args = parser.parse_args()

    kinds, limits, cut_between = read_tech(args.lef)
    cells = read_cells(args.cell_lef)
    dbu = def_units(args.def_file)
    nets = {os.path.basename(path).split(".")[0]: path for path in args.currents}
    vias = read_vias(args.def_file)
    wires, cuts, net_pins = read_special(args.def_file, set(nets), vias)
    instances, unknown = read_components(args.def_file, dbu, cells)
    if unknown:
        print(f"note: no LEF outline for {len(unknown)} masters ({', '.join(sorted(unknown)[:4])}); "
              "segments over them cannot be placed in a cell")
    sram_outlines = [inst for inst in instances if inst[1].startswith(SRAM_PREFIX)]
    for master in sorted(unknown):
        if master.startswith(SRAM_PREFIX):
            problem(f"no LEF outline for the SRAM {master}, so its segments cannot be told apart")
    print(f"read {args.def_file}: {len(instances)} placed cells with outlines, {len(sram_outlines)} SRAMs, "
          f"{len(vias)} via arrays")
    instance_index = index_rects([inst[3:7] + (inst,) for inst in instances])

    def inside_sram(x, y):
        for name, _, _, left, low, right, high in sram_outlines:
            if left <= x <= right and low <= y <= high:
                return name
        return None

    def cell_pin_rects(net, layer, box):
        rects = []
        for left, low, right, high, inst in near(instance_index, *box):
            if right < box[0] or left > box[2] or high < box[1] or low > box[3]:
                continue
            name, master, orientation, x, y = inst[:5]
            width, height, pins, cell_class = cells[master]
            kind = {"BLOCK": "macro pin", "CORE": "cell pin"}.get(cell_class, "pad pin")
            for pin, shapes in pins.items():
                if ("*", pin) not in net_pins[net] and (name, pin) not in net_pins[net]:
                    continue
                for shape_layer, *corners in shapes:
                    if shape_layer != layer:
                        continue
                    ax, ay = place(orientation, width, height, corners[0], corners[1])
                    bx, by = place(orientation, width, height, corners[2], corners[3])
                    rects.append((x + round(min(ax, bx) * dbu), y + round(min(ay, by) * dbu),
                                  x + round(max(ax, bx) * dbu), y + round(max(ay, by) * dbu), kind))
        return rects

    worst = {}
    over = defaultdict(int)
    counts = defaultdict(int)
    sram_worst = {}
    sram_counts = defaultdict(int)
    instance_worst = {}
    cell_metal = defaultdict(int)
    floored = defaultdict(int)
    orphan_cuts = defaultdict(int)
    unmatched = defaultdict(int)
    listing = []

    def judge(net, layer, row, amount, measure, unit, sram, where):
        part = "pad ring" if "pad pin" in where else "grid"
        limit = limits.get(layer)
        if limit is None:
            problem(f"{layer} has no DCCURRENTDENSITY in {args.lef}")
            limits[layer] = float("nan")
            return
        density = SCALE * amount * 1000 / measure
        use = density / (DERATING * limit)
        counts[(part, layer)] += 1
        record = (use, density, amount, measure, unit, net, row, where)
        if (part, layer) not in worst or use > worst[(part, layer)][0]:
            worst[(part, layer)] = record
        if sram:
            sram_counts[layer] += 1
            if layer not in sram_worst or use > sram_worst[layer][0]:
                sram_worst[layer] = record
            if (sram, layer) not in instance_worst or use > instance_worst[(sram, layer)][0]:
                instance_worst[(sram, layer)] = record
        if use > 1:
            over[(part, layer)] += 1
        listing.append(record)

    for net, path in sorted(nets.items()):
        rows = read_currents(path, dbu)
        print(f"read {path}: {len(rows)} segments")
        net_wires = {layer: index_rects(rects) for layer, rects in wires[net].items()}

        # Wires
        via_rows = defaultdict(list)
        for row in rows:
            layer0, x0, y0, layer1, x1, y1, amount = row
            if layer0 != layer1:
                cut = cut_between.get((layer0, layer1)) or cut_between.get((layer1, layer0))
                if cut is None:
                    problem(f"{net}: segment from {layer0} to {layer1} crosses no single cut layer")
                    continue
                via_rows[cut].append(row)
                continue
            if kinds.get(layer0) != "ROUTING":
                problem(f"{net}: {layer0} is not a routing layer of the technology LEF")
                continue
            box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            segment = ((x0, y0), (x1, y1))
            sram = inside_sram((x0 + x1) / 2, (y0 + y1) / 2)
            width, how = covered_width(segment, near(net_wires.get(layer0, {}), *box))
            if width is None:
                width, how = covered_width(segment, list(near(net_wires.get(layer0, {}), *box))
                                           + cell_pin_rects(net, layer0, box))
                if width is None:
                    unmatched[layer0] += 1
                    if unmatched[layer0] <= 5:
                        problem(f"{net}: {layer0} segment ({x0 / dbu} {y0 / dbu}) to ({x1 / dbu} {y1 / dbu}), "
                                f"{amount * 1000:.4g} mA, lies on no special wire, via or cell supply pin")
                    continue
                for kind in how - {"wire", "via"}:
                    cell_metal[(kind, layer0)] += 1
            judge(net, layer0, row, amount, width / dbu, "um", sram, "+".join(sorted(how)))

        # Vias: every cut goes to the via segment whose two nodes lie closest to it
        for cut, rows_on_cut in via_rows.items():
            row_index = defaultdict(list)
            for number, row in enumerate(rows_on_cut):
                for key in {(row[1] // BUCKET, row[2] // BUCKET), (row[4] // BUCKET, row[5] // BUCKET)}:
                    row_index[key].append(number)
            given = [0] * len(rows_on_cut)
            for cx, cy in cuts[net].get(cut, ()):
                best, best_score = None, None
                for bx in (cx // BUCKET - 1, cx // BUCKET, cx // BUCKET + 1):
                    for by in (cy // BUCKET - 1, cy // BUCKET, cy // BUCKET + 1):
                        for number in row_index.get((bx, by), ()):
                            row = rows_on_cut[number]
                            reach = min(max(abs(cx - row[1]), abs(cy - row[2])),
                                        max(abs(cx - row[4]), abs(cy - row[5])))
                            if reach > VIA_REACH:
                                continue
                            score = abs(cx - row[1]) + abs(cy - row[2]) + abs(cx - row[4]) + abs(cy - row[5])
                            if best_score is None or score < best_score:
                                best, best_score = number, score
                if best is None:
                    orphan_cuts[cut] += 1
                else:
                    given[best] += 1
            cut_index = index_rects([(x, y, x, y) for x, y in cuts[net].get(cut, ())])
            for number, row in enumerate(rows_on_cut):
                layer0, x0, y0, layer1, x1, y1, amount = row
                count = given[number]
                if count == 0:
                    box = (min(x0, x1) - VIA_REACH, min(y0, y1) - VIA_REACH,
                           max(x0, x1) + VIA_REACH, max(y0, y1) + VIA_REACH)
                    if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3]
                               for x, y, _, _ in near(cut_index, *box)):
                        unmatched[cut] += 1
                        if unmatched[cut] <= 5:
                            problem(f"{net}: {cut} segment at ({x0 / dbu} {y0 / dbu}) / ({x1 / dbu} {y1 / dbu}), "
                                    f"{amount * 1000:.4g} mA, has no via of the DEF within {VIA_REACH / dbu} um")
                        continue
                    # The solver lumps nearby cuts, so a segment that took none here still stands for one at least
                    count = 1
                    floored[cut] += 1
                sram = inside_sram((x0 + x1) / 2, (y0 + y1) / 2)
                judge(net, cut, row, amount, count, "cuts", sram, "via")

    # Report
    layers = list(limits)
    print()
    print(f"density = {SCALE} x current / width or cuts, limit {DERATING:.0%} of the LEF's DCCURRENTDENSITY AVERAGE")
    for part, title in (("grid", "core grid (special wires and vias of the DEF, cells' supply pins)"),
                        ("pad ring", "pad ring (the pad cells' own supply rails)")):
        print()
        print(title)
        print(f"{'layer':<10} {'segments':>9} {'limit':>12} {'worst':>8} {'use':>7} {'over':>5}  worst segment")
        for layer in layers:
            if (part, layer) not in worst:
                continue
            unit = "mA/cut" if kinds[layer] == "CUT" else "mA/um"
            use, density, amount, measure, _, net, row, where = worst[(part, layer)]
            shape = f"{measure:g} cuts" if kinds[layer] == "CUT" else f"{measure:g} um wide"
            print(f"{layer:<10} {counts[(part, layer)]:>9} {DERATING * limits[layer]:>5.3g} {unit:<6} {density:>8.4f} "
                  f"{use:>7.1%} {over[(part, layer)]:>5}  {net} ({row[1] / dbu:g} {row[2] / dbu:g}) to "
                  f"({row[4] / dbu:g} {row[5] / dbu:g}), {amount * 1000:.4g} mA, {shape}, {where}")

    print()
    print("inside an SRAM outline (estimates, resting on the SRAM Liberty power and LEF pins):")
    for layer in layers:
        if layer in sram_worst:
            use, density, amount, measure, _, net, row, where = sram_worst[layer]
            print(f"  {layer:<10} {sram_counts[layer]:>6} segments, worst {use:.1%} of the limit, "
                  f"{net} ({row[1] / dbu:g} {row[2] / dbu:g}), {amount * 1000:.4g} mA")
    if not sram_worst:
        print("  none")

    # Straps and pins over each SRAM, by instance
    sram_layers = [layer for layer in layers if any((name, layer) in instance_worst for name, *_ in sram_outlines)]
    if sram_layers:
        print()
        print("worst use of the limit over each SRAM:")
        print(f"  {'instance':<40} " + " ".join(f"{layer:>9}" for layer in sram_layers) + "  worst segment")
        for name, *_ in sorted(sram_outlines):
            records = [instance_worst.get((name, layer)) for layer in sram_layers]
            uses = " ".join(f"{record[0]:>9.1%}" if record else f"{'-':>9}" for record in records)
            (use, _, amount, _, _, net, row, _), layer = max(
                ((record, layer) for record, layer in zip(records, sram_layers) if record), key=lambda pair: pair[0][0])
            print(f"  {name:<40} {uses}  {net} {layer} ({row[1] / dbu:g} {row[2] / dbu:g}), {amount * 1000:.4g} mA")

    for (kind, layer), number in sorted(cell_metal.items()):
        print(f"note: {number} {layer} segments judged on the width of a {kind} shape from its LEF")
    for cut, number in sorted(floored.items()):
        print(f"note: {number} {cut} segments took no cut by nearness and were judged as one cut")
    for cut, number in sorted(orphan_cuts.items()):
        print(f"note: {number} {cut} cuts of the DEF lie beyond {VIA_REACH / dbu} um of any via segment")

    if args.worst:
        print()
        for record in sorted(listing, key=lambda item: -item[0])[:args.worst]:
            use, density, amount, measure, unit, net, row, where = record
            print(f"  {use:7.2%} {net} {row[0]}-{row[3]} ({row[1] / dbu:g} {row[2] / dbu:g}) to "
                  f"({row[4] / dbu:g} {row[5] / dbu:g}) {amount * 1000:.4g} mA {measure:g} {unit} {where}")

    print()
    total_over = sum(over.values())
    total_unmatched = sum(unmatched.values())
    judged = sum(counts.values())
    print(f"{judged} segments judged, {total_over} over the limit, {total_unmatched} not matched to the layout")
    if total_over or total_unmatched or problems:
        print("CURRENT DENSITY FAIL")
        sys.exit(1)
    print("CURRENT DENSITY PASS")


if __name__ == "__main__":
    main()
