#!/usr/bin/env python3
"""Edit list of a functional ECO: the changed points' fan-in cones from the new netlist, bounded by the layout's pins."""
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("points", help="changed compare points, one a line: register NAME, pin INSTANCE/PIN or port NAME")
parser.add_argument("new_netlist", help="synthesized netlist of the patched RTL")
parser.add_argument("layout_netlist", help="netlist of the routed database")
parser.add_argument("edits", help="edit list to write")
parser.add_argument("--lef", action="append", required=True, help="cell LEF, for pin directions")
parser.add_argument("--pad-ring", required=True, help="pad ring RTL, to find the pad pin of a core port")
parser.add_argument("--prefix", default="eco1_")
args = parser.parse_args()

SEQUENTIAL = re.compile(r"sg13g2_(s?df\w*|dl[hl]\w*|s?lgcp\w*)$")
MACRO = re.compile(r"RM_IHPSG13_\w+$")
PAD = re.compile(r"sg13g2_(IOPad\w*|Corner|Filler\w*)$|bondpad_\w+$")

# Pin directions
outputs = collections.defaultdict(set)
for lef in args.lef:
    macro = pin = None
    for line in open(lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "DIRECTION" and macro and pin and words[1] in ("OUTPUT", "INOUT"):
            outputs[macro].add(pin)


def read_netlist(path):
    """Instances as {name: (cell, {pin: net})}, with escaped names in plain form."""
    text = open(path).read()
    if re.search(r"^\s*assign\b", text, re.M):
        sys.exit(f"{path}: assign statements are not read")
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    instances = {}
    for statement in re.findall(r"\s*(.*?;)", body, re.S):
        words = statement.split(None, 1)
        if not words or words[0] in ("input", "output", "inout", "wire"):
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;$", statement, re.S)
        if not match:
            sys.exit(f"{path}: unread statement: {statement[:80]}")
        cell, name, body_pins = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body_pins):
            if net.strip():
                pins[pin] = net.strip().lstrip("\\")
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def base(name):
    """A register's name without the kind that synthesis appends ($_DFFE_PN0P_ and the like)."""
    return re.sub(r"\$_[A-Z0-9_]+$", "", name)


new = read_netlist(args.new_netlist)
layout = read_netlist(args.layout_netlist)

drivers = {}
for name, (cell, pins) in new.items():
    for pin, net in pins.items():
        if pin in outputs.get(cell, ()):
            if net in drivers and not PAD.match(cell):
                sys.exit(f"net {net} has several drivers")
            drivers.setdefault(net, (name, pin))

# Registers pair by name, the kind aside
new_registers = {base(name): name for name, (cell, _) in new.items() if SEQUENTIAL.match(cell)}
layout_registers = {base(name): name for name, (cell, _) in layout.items() if SEQUENTIAL.match(cell)}
added_registers = sorted(set(new_registers) - set(layout_registers))
dropped_registers = sorted(set(new_registers).symmetric_difference(layout_registers) - set(added_registers))
renamed = {b: (layout_registers[b], new_registers[b]) for b in new_registers
           if b in layout_registers and layout_registers[b] != new_registers[b]}
print(f"registers: {len(new_registers)} in the new netlist, {len(added_registers)} new, "
      f"{len(dropped_registers)} gone from it")
for b, (old_name, new_name) in sorted(renamed.items()):
    print(f"register kind changed: {old_name} is {new_name} in the new netlist")
if added_registers:
    sys.exit("new registers need a place and clock: " + " ".join(added_registers[:10]))
if dropped_registers:
    print("registers that the new netlist lacks, left in place: " + " ".join(dropped_registers[:10]))
layout_of = {name: layout_registers[base(name)] for name in new_registers.values()}


def layout_instance(name):
    """The database's instance for a boundary cell of the new netlist."""
    if name in layout_of:
        return layout_of[name]
    if name not in layout:
        sys.exit(f"boundary cell {name} is not in the layout")
    return name


# Changed points as (instance of the new netlist, pin, instance of the layout, pin)
pad_pins = {}
for pad, body in re.findall(r"sg13g2_IOPad\w+\s+(u_pad_\w+)\s*\((.*?)\);", open(args.pad_ring).read(), re.S):
    for pin, signal in re.findall(r"\.(\w+)\s*\(\s*([^)]*?)\s*\)", body):
        if pin != "pad" and signal:
            pad_pins[signal] = ("u_pads." + pad, pin)
points = []
for line in open(args.points):
    kind, name = line.split()
    if kind == "register":
        if name not in new_registers:
            sys.exit(f"changed register {name} is not in the new netlist")
        points.append((new_registers[name], "D", layout_registers[name], "D"))
    elif kind == "pin":
        instance, pin = name.rsplit("/", 1)
        points.append((instance, pin, instance, pin))
    elif kind == "port":
        instance, pin = pad_pins[name]
        points.append((instance, pin, instance, pin))
    else:
        sys.exit(f"unknown point: {line.strip()}")

# Cones up to registers, macros and pads; tie cells are copied with them
def plain_name(name, kind=""):
    return args.prefix + kind + re.sub(r"\W+", "_", name).strip("_")


cone = {}
boundary = {}
pending = [new[instance][1][pin] for instance, pin, _, _ in points]
seen = set()
while pending:
    net = pending.pop()
    if net in seen:
        continue
    seen.add(net)
    if net not in drivers:
        sys.exit(f"net {net} of the new netlist has no driver")
    driver, pin = drivers[net]
    cell, pins = new[driver]
    if SEQUENTIAL.match(cell) or MACRO.match(cell) or PAD.match(cell):
        boundary[net] = (layout_instance(driver), pin)
        continue
    cone[driver] = cell
    pending.extend(n for p, n in pins.items() if p not in outputs[cell])

# Each net inside the cones gets a new name; boundary nets stay the database's own
layout_names = set(layout)
for name in cone:
    if plain_name(name) in layout_names:
        sys.exit(f"{plain_name(name)} is in the layout already")


def net_ref(net):
    if net in boundary:
        instance, pin = boundary[net]
        return f"pin {instance} {pin}"
    return f"net {plain_name(net, 'net_')}"


counts = collections.Counter(cone.values())
with open(args.edits, "w") as file:
    file.write(f"# {len(cone)} cells for {len(points)} points, {len(boundary)} boundary nets\n")
    for name, cell in sorted(cone.items()):
        file.write(f"cell {plain_name(name)} {cell}\n")
    for name, cell in sorted(cone.items()):
        for pin, net in sorted(new[name][1].items()):
            file.write(f"connect {plain_name(name)} {pin} {net_ref(net)}\n")
    for instance, pin, layout_name, layout_pin in points:
        file.write(f"point {layout_name} {layout_pin} {net_ref(new[instance][1][pin])}\n")
    # A register whose kind changed takes the new name, and its output net loses a name that the new netlist gives
    # to no net, such as that of a register now holding its complement
    for old_name, new_name in sorted(renamed.values()):
        file.write(f"rename {old_name} {new_name}\n")
        old_q = layout[old_name][1].get("Q")
        new_q = new[new_name][1].get("Q")
        if old_q and new_q and old_q != new_q and not any(old_q in pins.values() for _, pins in new.values()):
            file.write(f"rename_net {new_name} Q {plain_name(new_q, 'net_')}\n")

print(f"{len(points)} changed points, {len(cone)} cells in their cones, {len(boundary)} boundary nets")
print("cells: " + ", ".join(f"{cell} {count}" for cell, count in counts.most_common()))
