#!/usr/bin/env python3
"""Shift lengths of the scan chains, as plusargs of the scan shift testbench.

The flop counts come from the stitching report. With --netlist, a chain that starts with a group of falling-edge
flops (falling_*) is one shift cycle shorter than its flop count: the tester changes the scan input after the rising
edge, and the first falling-edge flop takes it half a cycle later, in the same cycle as a rising-edge head would.
"""
import argparse
import re
import sys

CHAINS = 8

parser = argparse.ArgumentParser()
parser.add_argument("chains")
parser.add_argument("--netlist")
args = parser.parse_args()

flops = {}
inputs = {}
for number, line in enumerate(open(args.chains), 1):
    match = re.match(r"chain (\d+) (\d+) (\S+) (\S+) (\S+) (\S+)$", line.strip())
    if not match:
        sys.exit(f"{args.chains}:{number}: not a chain line: {line.strip()}")
    flops[int(match.group(1))] = int(match.group(2))
    inputs[int(match.group(1))] = match.group(3)
if sorted(flops) != list(range(CHAINS)):
    sys.exit(f"{args.chains}: chains {sorted(flops)}, not 0 to {CHAINS - 1}")

lengths = dict(flops)
if args.netlist:
    # Cells with their pin connections, and the loads of each net
    cells = {}
    loads = {}
    text = open(args.netlist).read()
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        name = name.lstrip("\\")
        connections = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\((.*?)\)\s*[,)]?", pins + ")")}
        cells[name] = (master, connections)
        for pin, net in connections.items():
            loads.setdefault(net, []).append((name, pin))

    # The scan input pads' core-side nets
    pad_nets = {}
    for name, (master, connections) in cells.items():
        if master.startswith("sg13g2_IOPad") and "pad" in connections:
            pad_nets[connections["pad"]] = connections.get("p2c")

    def next_flop(net, depth=0):
        # The flop whose scan input the net reaches through buffers, delay cells and inverter pairs
        for name, pin in loads.get(net, []):
            master, connections = cells[name]
            if pin == "SCD":
                return name
            if pin == "A" and re.match(r"sg13g2_(buf|inv|dlygate)", master) and depth < 20:
                found = next_flop(connections.get("X") or connections.get("Y"), depth + 1)
                if found:
                    return found
        return None

    for chain, port in inputs.items():
        net = pad_nets.get(port)
        if net is None:
            sys.exit(f"{args.netlist}: scan input {port} reaches no pad")
        head = next_flop(net)
        if head is None:
            sys.exit(f"{args.netlist}: chain {chain} has no flop behind {port}")
        if "falling_" in head:
            lengths[chain] -= 1

print(" ".join(f"+chain{chain}={lengths[chain]}" for chain in range(CHAINS)))
