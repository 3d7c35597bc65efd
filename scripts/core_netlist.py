#!/usr/bin/env python3
"""Cut udc_core out of a flat netlist of kourou_udc, with the pad-side nets as its ports."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--pad-ring", default="rtl/pad_ring.sv")
parser.add_argument("--core", default="rtl/udc_core.sv")
parser.add_argument("--scan-buffers", type=int, default=0,
                    help="scan output buffers that the netlist must hold; their nets are tied low again")
parser.add_argument("--register-names", action="store_true",
                    help="drop the register kind from instance names, so that a register whose reset value changed keeps its name")
args = parser.parse_args()

pad_pins = {}
for name, body in re.findall(r"sg13g2_IOPad\w+\s+(u_pad_\w+)\s*\((.*?)\);", open(args.pad_ring).read(), re.S):
    for pin, signal in re.findall(r"\.(\w+)\s*\(\s*([^)]*?)\s*\)", body):
        if pin != "pad" and signal:
            pad_pins[("u_pads." + name, pin)] = signal
if not pad_pins:
    sys.exit("no pad pins read from " + args.pad_ring)

header = re.search(r"module\s+udc_core\b.*?\((.*?)\);", open(args.core).read(), re.S).group(1)
ports = re.findall(r"\b(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)", header)
if not ports:
    sys.exit("no ports read from " + args.core)

text = open(args.netlist).read()
body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
statements = re.findall(r"\s*(.*?;)", body, re.S)


# An escaped name ends at white space
def plain(net):
    net = net.strip()
    return net + " " if net.startswith("\\") else net


kept = []
assigns = []
ties = []
seen = set()
for statement in statements:
    words = statement.split(None, 1)
    if not words or words[0] in ("input", "output", "inout"):
        continue
    if words[0] in ("wire", "assign"):
        kept.append(statement)
        continue
    match = re.match(r"(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*;$", statement, re.S)
    if not match:
        sys.exit("unread statement: " + statement[:80])
    instance, pins = match.group(2).strip().lstrip("\\"), match.group(3)
    if instance.startswith("u_pads."):
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^)\s]+)\s*\)", pins):
            if pin == "pad":
                continue
            signal = pad_pins.get((instance, pin))
            if signal is None:
                sys.exit(f"{instance}/{pin} is not in the pad ring")
            seen.add((instance, pin))
            if pin == "p2c":
                assigns.append(f"  assign {plain(net)} = {signal};")
            else:
                assigns.append(f"  assign {signal} = {plain(net)};")
        continue
    if "u_scan_out_buffer_" in instance:
        output = re.search(r"\.X\(\s*(\\\S+\s|[^)\s]+)\s*\)", pins).group(1)
        ties.append(f"  sg13g2_tielo scan_tie_{len(ties)} (.L_LO({plain(output)}));")
        continue
    if args.register_names:
        statement = re.sub(r"^(\w+\s+\\\S+?)\$_[A-Z0-9_]+(\s)", r"\1$reg\2", statement)
    kept.append(statement)

missing = sorted(set(pad_pins) - seen)
if missing:
    sys.exit(f"pad pins not found in the netlist: {missing[:4]}")
if len(ties) != args.scan_buffers:
    sys.exit(f"{len(ties)} scan output buffers, not {args.scan_buffers}")

# Names inside the core lose the instance's prefix, as in a reference of udc_core
lines = [re.sub(r"\\u_core\.", r"\\", line) for line in ["  " + s for s in kept] + assigns + ties]

with open(args.out, "w") as file:
    file.write("module udc_core (" + ", ".join(name for _, _, name in ports) + ");\n")
    for direction, width, name in ports:
        file.write(f"  {direction} {width or ''} {name};\n")
    file.write("\n".join(lines) + "\nendmodule\n")
