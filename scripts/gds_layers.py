# Geometry of a GDS by layer and datatype: one checksum per layer of the flattened top cell
# python3 scripts/gds_layers.py record GDS RECORD [--source TEXT]
# python3 scripts/gds_layers.py compare GDS RECORD
# python3 scripts/gds_layers.py changes GDS RECORD LIST
#
# Every shape of the top cell's tree is flattened to top-cell coordinates and written as one line, a polygon in
# KLayout's normalized form or a text with its string, place and size. The lines are sorted before they are hashed, so
# the sum does not depend on shape order, cell names, hierarchy or timestamps. Shapes are not merged, which is faster on
# 72 million shapes and also counts a shape laid exactly over an equal one.

import argparse
import hashlib
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

MASK_FREE = ("Metal1", "Metal2", "Metal3", "Metal4", "Via1", "Via2", "Via3")
layout = None


# Layer names from the kit's layer properties
def kit_names():
    path = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        match = re.fullmatch(r"\s*(\d+)/(\d+)\s*(@\d+)?\s*", entry.findtext("source") or "")
        if match and entry.findtext("name"):
            names.setdefault(f"{match[1]}/{match[2]}", entry.findtext("name"))
    if not names:
        raise RuntimeError(f"no layer names in {path}")
    return names


def read_layout(path):
    global layout
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{path}: top cells {[cell.name for cell in tops]}, not one")
    return tops[0]


# Polygons, boxes and paths, or texts alone
def shapes_of(top, index, texts):
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts if texts else db.Shapes.SAll & ~db.Shapes.STexts
    return db.Texts(iterator) if texts else db.Region(iterator)


def layer_sum(task):
    index, key = task
    top = layout.top_cell()
    region = shapes_of(top, index, False)
    polygons = region.count()
    shapes = region.to_s(polygons)[1:-1].split(");(") if polygons else []
    if len(shapes) != polygons:
        raise RuntimeError(f"layer {key}: {len(shapes)} polygons written of {polygons}")
    del region
    texts = shapes_of(top, index, True)
    shapes += ["text " + text.to_s() for text in texts.each()]
    shapes.sort()
    digest = hashlib.sha256(f"dbu {layout.dbu:.6g}\n".encode())
    for start in range(0, len(shapes), 1000000):
        digest.update("".join(shape + "\n" for shape in shapes[start:start + 1000000]).encode())
    return key, digest.hexdigest(), len(shapes)


# Every layer that holds a shape, the largest first so that the processes finish together
def measure(path, processes):
    start = time.time()
    top = read_layout(path)
    placements = dict.fromkeys(top.called_cells(), 0)
    placements[top.cell_index()] = 1
    for cell_index in layout.each_cell_top_down():
        for instance in layout.cell(cell_index).each_inst():
            placements[instance.cell_index] += placements[cell_index] * instance.cell_inst.size()
    tasks = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        size = sum(count * layout.cell(cell_index).shapes(index).size() for cell_index, count in placements.items())
        if size:
            tasks.append((size, index, f"{info.layer}/{info.datatype}"))
    tasks.sort(reverse=True)
    with multiprocessing.get_context("fork").Pool(processes) as pool:
        sums = {key: (digest, count) for key, digest, count in
                pool.imap_unordered(layer_sum, [(index, key) for size, index, key in tasks])}
    print(f"{path}: {len(sums)} layers, {sum(count for digest, count in sums.values())} shapes, "
          f"{time.time() - start:.0f} s with {processes} processes", flush=True)
    return sums


def order(key):
    return tuple(int(part) for part in key.split("/"))


def read_record(path):
    sums = {}
    with open(path) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            readable = len(fields) == 4 and re.fullmatch(r"\d+/\d+", fields[0]) and fields[3].isdigit()
            if not readable or not re.fullmatch(r"[0-9a-f]{64}", fields[2]) or fields[0] in sums:
                raise RuntimeError(f"{path}: not a layer line: {line.strip()}")
            sums[fields[0]] = (fields[2], int(fields[3]))
    if not sums:
        raise RuntimeError(f"{path}: no layers")
    return sums


# Layers that differ, are missing or are extra, as (key, shapes before, shapes after)
def differences(before, after):
    rows = []
    for key in sorted(set(before) | set(after), key=order):
        if before.get(key, (None,))[0] != after.get(key, (None,))[0]:
            rows.append((key, before.get(key, ("", "-"))[1], after.get(key, ("", "-"))[1]))
    return rows


def record(arguments, names):
    sums = measure(arguments.gds, arguments.processes)
    with open(arguments.record, "w") as file:
        file.write("# Generated by scripts/gds_layers.py record (make gds-record)\n")
        file.write(f"# from {arguments.source or arguments.gds}\n")
        file.write("# layer/datatype, kit name, sha256 of the sorted flat shapes, shapes\n")
        for key in sorted(sums, key=order):
            file.write(f"{key} {names.get(key, '-')} {sums[key][0]} {sums[key][1]}\n")
    print(f"wrote {arguments.record}: {len(sums)} layers")
    return 0


def compare(arguments, names):
    before = read_record(arguments.record)
    rows = differences(before, measure(arguments.gds, arguments.processes))
    for key, old, new in rows:
        state = "missing" if new == "-" else "extra" if old == "-" else "differs"
        print(f"{state} {key} {names.get(key, '-')}: shapes {old} recorded, {new} in the GDS")
    if rows:
        print(f"GDS LAYERS FAIL: {len(rows)} of {len(before)} recorded layers differ, are missing or extra")
        return 1
    print(f"GDS LAYERS PASS: {len(before)} layers equal to {arguments.record}")
    return 0


# Mask changes: only Metal1 to Metal4 and Via1 to Via3 may differ, in any datatype, and at least one must
def changes(arguments, names):
    before = read_record(arguments.record)
    rows = differences(before, measure(arguments.gds, arguments.processes))
    free = {key.split("/")[0] for key, name in names.items() if name.split(".")[0] in MASK_FREE}
    if len(free) != len(MASK_FREE):
        raise RuntimeError(f"layer numbers of {', '.join(MASK_FREE)} not all found in the kit's names")
    lines = [f"# Mask changes of {arguments.gds} against {arguments.record}",
             "# layer/datatype, kit name, shapes in release 2.0, shapes now, allowed"]
    refused = 0
    for key, old, new in rows:
        allowed = key.split("/")[0] in free
        refused += not allowed
        lines.append(f"{key} {names.get(key, '-')} {old} {new} {'yes' if allowed else 'no'}")
    with open(arguments.list, "w") as file:
        file.write("\n".join(lines) + "\n")
    for line in lines[2:]:
        print(line)
    print(f"wrote {arguments.list}: {len(rows)} layers differ")
    if refused:
        print(f"MASK CHANGES FAIL: {refused} of {len(rows)} changed layers lie outside Metal1 to Metal4 and Via1 to "
              "Via3")
        return 1
    if not rows:
        print("MASK CHANGES FAIL: no layer differs from release 2.0")
        return 1
    print(f"MASK CHANGES PASS: {len(rows)} layers changed, all within Metal1 to Metal4 and Via1 to Via3")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("record", "compare", "changes"))
    parser.add_argument("gds")
    parser.add_argument("record")
    parser.add_argument("list", nargs="?")
    parser.add_argument("--source", help="origin of the GDS for the record's header")
    parser.add_argument("--processes", type=int, default=4)
    arguments = parser.parse_args()
    if (arguments.mode == "changes") != (arguments.list is not None):
        parser.error("a list file goes with the changes mode alone")
    try:
        names = kit_names()
        return {"record": record, "compare": compare, "changes": changes}[arguments.mode](arguments, names)
    except (OSError, RuntimeError, ElementTree.ParseError) as error:
        label = {"record": "GDS RECORD", "compare": "GDS LAYERS", "changes": "MASK CHANGES"}[arguments.mode]
        print(f"{label} FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
