#!/usr/bin/env python3
"""Cells added, removed, resized and moved and nets routed again between two DEF files of one chip."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--lists", help="folder for the lists of names, one file a figure")
args = parser.parse_args()

FILL = re.compile(r"sg13g2_fill_\d+$")
DIODE = "sg13g2_antennanp"


def sections(path):
    """Header lines, components, pins, nets and special nets of a DEF."""
    text = open(path).read()
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        if not match:
            sys.exit(f"{path}: no {name} section")
        found[name] = [item.strip() for item in match.group(1).split(";\n") if item.strip()]
    head = text[:text.index("\nCOMPONENTS ")]
    found["HEAD"] = [line for line in head.splitlines() if re.match(r"(DIEAREA|ROW|TRACKS|GCELLGRID)\b", line)]
    return found


def components(items):
    cells = {}
    for item in items:
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
        cells[words[1]] = (words[2], place.groups()[1:] if place else None)
    return cells


def nets(items):
    routes = {}
    for item in items:
        name = item.split()[1]
        routes[name] = re.sub(r"\s+", " ", item[item.index(" + ROUTED") if " + ROUTED" in item else len(item):])
    return routes


before = sections(args.before)
after = sections(args.after)
old = components(before["COMPONENTS"])
new = components(after["COMPONENTS"])


def kind(cell):
    return "fill" if FILL.match(cell) else "diode" if cell == DIODE else "cell"


lists = {}
for group in ("cell", "diode", "fill"):
    names_old = {n for n, (c, _) in old.items() if kind(c) == group}
    names_new = {n for n, (c, _) in new.items() if kind(c) == group}
    common = names_old & names_new
    lists[group] = {
        "added": sorted(names_new - names_old),
        "removed": sorted(names_old - names_new),
        "resized": sorted(n for n in common if old[n][0] != new[n][0]),
        "moved": sorted(n for n in common if old[n][1] != new[n][1]),
    }
    print(f"{group:6}" + "".join(f"  {figure} {len(names)}" for figure, names in lists[group].items()))

old_nets = nets(before["NETS"])
new_nets = nets(after["NETS"])
rerouted = sorted(n for n in set(old_nets) & set(new_nets) if old_nets[n] != new_nets[n])
routed_new = sorted(set(new_nets) - set(old_nets))
gone = sorted(set(old_nets) - set(new_nets))
print(f"nets    rerouted {len(rerouted)}  new {len(routed_new)}  removed {len(gone)}")
lists["nets"] = {"rerouted": rerouted, "new": routed_new, "removed": gone}

for name in ("HEAD", "PINS", "SPECIALNETS"):
    same = before[name] == after[name]
    print(f"{name.lower():12} {'unchanged' if same else 'CHANGED'}")
pads_macros = [n for n, (c, _) in old.items() if re.match(r"sg13g2_(IOPad|Corner|Filler)|bondpad_|RM_", c)]
shifted = [n for n in pads_macros if new.get(n) != old[n]]
print(f"pads and macros: {len(pads_macros)}, {len(shifted)} changed")

if args.lists:
    for group, figures in lists.items():
        for figure, names in figures.items():
            with open(f"{args.lists}/{group}_{figure}.txt", "w") as file:
                file.write("".join(name + "\n" for name in names))
