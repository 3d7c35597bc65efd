#!/usr/bin/env python3
"""Pinout of the routed chip, read from its DEF and checked against the pad table, the pad ring and the BSDL."""
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bsdl  # noqa: E402

SIDES = ("south", "east", "north", "west")
SIDE_CODES = {"s": "south", "e": "east", "n": "north", "w": "west"}
SUPPLY_MASTERS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}
DIRECTIONS = {
    "sg13g2_IOPadIn": ("INPUT", "input"),
    "sg13g2_IOPadOut16mA": ("OUTPUT", "output"),
    "sg13g2_IOPadTriOut16mA": ("OUTPUT", "output, three-state"),
    "sg13g2_IOPadInOut16mA": ("INOUT", "bidirectional"),
}
EXPECTED_COUNTS = {"signal": 58, "VDD": 6, "VSS": 6, "IO supply": 10}

# Each chain's scan output leaves on the UTMI data pad eight above its scan input (tap_boundary.sv)
SCAN_OUT_OFFSET = 8
OTHER_ROLES = {"scan_en": "scan enable", "core_clk": "scan clock"}
TAP_ROLES = {"clock": "TAP clock", "mode": "TAP mode select", "in": "TAP data in", "out": "TAP data out",
             "reset": "TAP reset"}
CELL_LABELS = {"input": "in", "clock": "in", "observe_only": "in", "output2": "out", "output3": "out",
               "bidir": "in and out", "control": "control", "controlr": "control"}


class PinoutError(Exception):
    pass


def transform(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def placed_size(width, height, orient):
    return (height, width) if orient in ("W", "E", "FW", "FE") else (width, height)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise PinoutError(f"cannot read {path}: {error.strerror}")
        for line in lines:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Die, pad and bond-pad components, pins and the connections of nets that reach a pad."""
    layout = {"units": None, "die": None, "components": {}, "pins": {}, "nets": {}}
    section = None
    statement = []
    try:
        handle = open(path)
    except OSError as error:
        raise PinoutError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    layout["die"] = tuple(numbers[:4])
                elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if words[0] == "-":
                statement = words
            else:
                statement.extend(words)
            if statement and statement[-1] == ";":
                take_statement(layout, section, statement)
                statement = []
    for needed in ("units", "die"):
        if layout[needed] is None:
            raise PinoutError(f"{path}: no {needed.upper()} line")
    if not layout["components"]:
        raise PinoutError(f"{path}: no pad or bond pad in COMPONENTS")
    if not layout["pins"]:
        raise PinoutError(f"{path}: no PINS")
    return layout


def take_statement(layout, section, words):
    name = words[1]
    if section == "COMPONENTS":
        master = words[2]
        if not (master.startswith("sg13g2_IOPad") or master.startswith("bondpad")):
            return
        if "FIXED" not in words and "PLACED" not in words:
            raise PinoutError(f"component {name} is not placed")
        at = words.index("FIXED") if "FIXED" in words else words.index("PLACED")
        layout["components"][name] = {"master": master, "x": int(words[at + 2]), "y": int(words[at + 3]),
                                      "orient": words[at + 5]}
    elif section == "PINS":
        net = words[words.index("NET") + 1] if "NET" in words else name
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
        centres = []
        rect = None
        for index, word in enumerate(words):
            if word == "LAYER":
                numbers = [int(words[index + offset]) for offset in (3, 4, 7, 8)]
                rect = ((numbers[0] + numbers[2]) / 2, (numbers[1] + numbers[3]) / 2)
            elif word in ("FIXED", "PLACED") and rect is not None:
                dx, dy = transform(rect[0], rect[1], words[index + 5])
                centres.append((int(words[index + 2]) + dx, int(words[index + 3]) + dy))
        layout["pins"][name] = {"net": net, "direction": direction, "centres": centres}
    else:
        connections = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        if any(inst.startswith("u_pads.") or inst.startswith("IO_BOND_") or inst == "PIN"
               for inst, _ in connections):
            layout["nets"].setdefault(name, []).extend(connections)


def read_pad_table(path):
    """The pad table of the floorplan script: each side's entries from its first corner."""
    try:
        text = open(path).read()
    except OSError as error:
        raise PinoutError(f"cannot read {path}: {error.strerror}")
    match = re.search(r"set pad_sides \{(.*?)\n\}", text, re.S)
    if not match:
        raise PinoutError(f"{path}: no pad_sides table")
    table = {}
    for side, entries in re.findall(r"(\w+)\s*\{([^}]*)\}", match.group(1)):
        table[side] = entries.split()
    if sorted(table) != sorted(SIDES):
        raise PinoutError(f"{path}: sides {sorted(table)}")
    return table


def read_pad_ring(path):
    """Pad instances of the pad ring, with the side and place that their names give."""
    try:
        text = open(path).read()
    except OSError as error:
        raise PinoutError(f"cannot read {path}: {error.strerror}")
    ring = {}
    for master, instance, side, place, pins in re.findall(
            r"^\s*(sg13g2_IOPad\w+)\s+(u_pad_([nsew])(\d+)_\w+)\s*\((.*)\);", text, re.M):
        ring[instance] = {"master": master, "side": SIDE_CODES[side], "place": int(place),
                          "always_driven": re.search(r"\.c2p_en\(1'b1\)", pins) is not None}
    if len(ring) != 80:
        raise PinoutError(f"{path}: {len(ring)} pad instances, not 80")
    return ring


def read_chains(path):
    chains = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise PinoutError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        match = re.fullmatch(r"chain (\d+) (\d+) (\S+) \S+ \S+ \S+", line.strip())
        if not match:
            raise PinoutError(f"{path}:{number}: not a chain line")
        chains[int(match.group(1))] = match.group(3)
    return chains


def port_bit(port):
    """DEF port name to BSDL bit: utmi_data[3] to ('utmi_data', 3)."""
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (port, None)


def build(args):
    layout = read_def(args.def_file)
    sizes = lef_sizes(args.lef)
    table = read_pad_table(args.pad_table)
    ring = read_pad_ring(args.pad_ring)
    design = bsdl.parse(args.bsdl)
    chains = read_chains(args.chains)
    units = layout["units"]
    x0, y0, x1, y1 = layout["die"]
    problems = []

    # Pad cells and their sides
    pads = []
    bonds = []
    for name, component in layout["components"].items():
        if component["master"] not in sizes:
            raise PinoutError(f"no LEF size for {component['master']}")
        width, height = placed_size(*sizes[component["master"]], component["orient"])
        box = (component["x"], component["y"], component["x"] + width * units, component["y"] + height * units)
        entry = {"name": name, "master": component["master"], "box": box}
        (bonds if component["master"].startswith("bondpad") else pads).append(entry)
    for pad in pads:
        gaps = {"south": pad["box"][1] - y0, "north": y1 - pad["box"][3],
                "west": pad["box"][0] - x0, "east": x1 - pad["box"][2]}
        pad["side"] = min(gaps, key=gaps.get)
        centre = ((pad["box"][0] + pad["box"][2]) / 2, (pad["box"][1] + pad["box"][3]) / 2)
        pad["along"] = {"south": centre[0], "east": centre[1], "north": -centre[0], "west": -centre[1]}[pad["side"]]
    if len(pads) != 80:
        problems.append(f"{len(pads)} pad cells in the layout, not 80")

    # Numbers counterclockwise from the southwest corner
    number = 0
    for side in SIDES:
        for place, pad in enumerate(sorted((pad for pad in pads if pad["side"] == side), key=lambda p: p["along"]), 1):
            number += 1
            pad["place"] = place
            pad["number"] = number

    # Each pad's bond pad lies outside it, between the pad cell and the die edge
    for pad in pads:
        x_low, y_low, x_high, y_high = pad["box"]
        found = []
        for bond in bonds:
            bx = (bond["box"][0] + bond["box"][2]) / 2
            by = (bond["box"][1] + bond["box"][3]) / 2
            inside = {"south": x_low <= bx <= x_high and by < y_low, "north": x_low <= bx <= x_high and by > y_high,
                      "west": y_low <= by <= y_high and bx < x_low, "east": y_low <= by <= y_high and bx > x_high}
            if inside[pad["side"]]:
                found.append((bond, (bx, by)))
        if len(found) != 1:
            problems.append(f"{pad['name']} has {len(found)} bond pads in front of it")
            pad["bond"], pad["centre"] = None, None
        else:
            pad["bond"], pad["centre"] = found[0][0]["name"], found[0][1]
    if len(bonds) != len(pads):
        problems.append(f"{len(bonds)} bond pads for {len(pads)} pad cells")

    # Signal or supply of each pad, from the nets on its pad pin and its bond pad
    net_of = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            if pin == "pad":
                net_of[instance] = net
    for pad in pads:
        supply = SUPPLY_MASTERS.get(pad["master"])
        bond_net = net_of.get(pad["bond"])
        if supply:
            pad["kind"], pad["signal"], pad["direction"] = supply, supply, "supply"
            if bond_net != supply:
                problems.append(f"{pad['name']} ({supply}) has its bond pad on net {bond_net}")
            port_net = supply
        else:
            pad["kind"] = "signal"
            net = net_of.get(pad["name"])
            pad["signal"] = net
            if net is None:
                problems.append(f"{pad['name']} has no net on its pad pin")
                pad["direction"] = ""
                continue
            if bond_net != net:
                problems.append(f"{pad['name']} is on {net}, its bond pad on {bond_net}")
            if pad["master"] not in DIRECTIONS:
                problems.append(f"{pad['name']} is a {pad['master']}, which this script does not know")
                pad["direction"] = ""
                continue
            pin_direction, pad["direction"] = DIRECTIONS[pad["master"]]
            # A bidirectional cell with its output always on is the chip's output, and its input reads the pin back
            ring_pad = ring.get(pad["name"].rsplit(".", 1)[-1], {})
            if pad["master"] == "sg13g2_IOPadInOut16mA" and ring_pad.get("always_driven"):
                pin_direction, pad["direction"] = "OUTPUT", "output, read back"
            pin = layout["pins"].get(net)
            if pin is None or pin["net"] != net:
                problems.append(f"net {net} of {pad['name']} is not a port of the chip")
                continue
            if pin["direction"] != pin_direction:
                problems.append(f"port {net} is {pin['direction']}, its pad a {pad['master']}")
            port_net = net
        pin = layout["pins"].get(port_net)
        if pad["centre"] and (pin is None or all(abs(x - pad["centre"][0]) > 1 or abs(y - pad["centre"][1]) > 1
                                                 for x, y in pin["centres"])):
            problems.append(f"port {port_net} has no pin on the bond pad of {pad['name']}")
    signals = [pad["signal"] for pad in pads if pad["kind"] == "signal"]
    for signal in set(signals):
        if signals.count(signal) > 1:
            problems.append(f"{signal} reaches {signals.count(signal)} pads")
    for name, pin in layout["pins"].items():
        if name not in SUPPLY_MASTERS.values() and name not in signals:
            problems.append(f"port {name} reaches no pad")

    # Counts and sides that the requirements fix
    counts = {"signal": 0, "VDD": 0, "VSS": 0, "IO supply": 0}
    for pad in pads:
        counts["IO supply" if pad["kind"] in ("IOVDD", "IOVSS") else pad["kind"]] += 1
    for kind, expected in EXPECTED_COUNTS.items():
        if counts[kind] != expected:
            problems.append(f"{counts[kind]} {kind} pads, not {expected}")
    for side in SIDES:
        for rail in ("VDD", "VSS"):
            if not any(pad["side"] == side and pad["kind"] == rail for pad in pads):
                problems.append(f"no {rail} pad on the {side} side")
    for pad in pads:
        signal = pad["signal"] or ""
        if signal.startswith("utmi_data["):
            wanted = "north"
        elif signal.startswith("utmi_"):
            wanted = "west"
        elif signal.startswith("emmc_"):
            wanted = "east"
        elif signal.startswith(("jtag_", "strap_", "scan_en", "core_")):
            wanted = "south"
        else:
            continue
        if pad["side"] != wanted:
            problems.append(f"{signal} is on the {pad['side']} side, not the {wanted}")
    corner = sorted(pad["signal"] for pad in pads if pad["side"] == "south" and pad["place"] <= 2)
    if corner != ["core_clk", "core_rst_n"]:
        problems.append(f"the two pads at the southwest corner are {corner}, not core_clk and core_rst_n")

    # Order against the pad table, the pad ring and the BSDL's pin map
    for side in SIDES:
        layout_order = [pad["signal"] for pad in sorted((pad for pad in pads if pad["side"] == side),
                                                         key=lambda p: p["place"])]
        if layout_order != table[side]:
            problems.append(f"{side} side in the layout: {' '.join(map(str, layout_order))}; "
                            f"in the pad table: {' '.join(table[side])}")
    by_place = {(pad["side"], pad["place"]): pad for pad in pads}
    for instance, intended in ring.items():
        pad = by_place.get((intended["side"], intended["place"]))
        if pad is None or pad["master"] != intended["master"]:
            problems.append(f"{intended['side']} place {intended['place']} holds "
                            f"{pad['master'] if pad else 'no pad'}, the pad ring a {intended['master']} ({instance})")
        elif intended["master"] not in SUPPLY_MASTERS and pad["name"] != f"u_pads.{instance}":
            problems.append(f"{intended['side']} place {intended['place']} holds {pad['name']}, not {instance}")
    for pad in pads:
        if pad["kind"] == "signal":
            wanted = design["pins"].get(port_bit(pad["signal"] or ""))
            if wanted != pad["number"]:
                problems.append(f"{pad['signal']} is pad {pad['number']}, pin {wanted} in the BSDL")
        else:
            name = pad["signal"]
            numbers = [number for (port, _), number in design["pins"].items() if port == name]
            if pad["number"] not in numbers:
                problems.append(f"pad {pad['number']} is {name}, which the BSDL maps to {sorted(numbers)}")

    # Test-mode roles
    tap_roles = {port: TAP_ROLES[role] for role, port in design["tap"].items()}
    scan_roles = {}
    for chain, port in chains.items():
        scan_roles[port] = f"scan in {chain}"
        name, index = port_bit(port)
        if name != "utmi_data" or index is None:
            problems.append(f"chain {chain} starts at {port}, not a UTMI data pad")
            continue
        scan_roles[f"utmi_data[{index + SCAN_OUT_OFFSET}]"] = f"scan out {chain}"
    controls = {}
    for cell in design["cells"]:
        if cell["control"] is not None:
            controls[cell["control"]] = (cell["port"], cell["index"])
    for pad in pads:
        roles = []
        if pad["kind"] == "signal":
            signal = pad["signal"] or ""
            for table_roles in (tap_roles, scan_roles, OTHER_ROLES):
                if signal in table_roles:
                    roles.append(table_roles[signal])
            bit = port_bit(signal)
            cells = [f"{cell['number']} {CELL_LABELS[cell['function']]}" for cell in design["cells"]
                     if (cell["port"], cell["index"]) == bit or controls.get(cell["number"]) == bit]
            if cells:
                roles.append("BSR " + ", ".join(cells))
            elif signal not in tap_roles:
                problems.append(f"{signal} has no boundary cell")
        pad["role"] = "; ".join(roles)

    return layout, pads, counts, problems


def microns(value, units):
    return f"{value / units:,.1f}"


def render(args, layout, pads, counts):
    units = layout["units"]
    die_width = (layout["die"][2] - layout["die"][0]) / units
    die_height = (layout["die"][3] - layout["die"][1]) / units
    source = args.source or os.path.basename(args.def_file)
    lines = [
        "Pinout",
        "======",
        "",
        f"This file is generated by ``scripts/pinout.py`` from the routed layout (``{source}``), the pad table of the",
        "floorplan, the pad ring, the BSDL and the scan chain report. Run ``make pinout`` to regenerate it and",
        "``make pinout-check`` to check it. It is not edited by hand.",
        "",
        f"The die is {die_width:,.0f} um by {die_height:,.0f} um and carries {len(pads)} pads: "
        f"{counts['signal']} signal pads, {counts['VDD']} core VDD, {counts['VSS']} core VSS and "
        f"{counts['IO supply']} I/O supply pads.",
        "Pads are numbered counterclockwise from the southwest corner, as in the BSDL's pin map, and each side's",
        "place counts from the corner where its numbers start (south from the west, east from the south, north",
        "from the east, west from the north). The bond-pad centre is given in um from the die's southwest corner.",
        "",
        "In test mode the eight scan chains enter on ``utmi_data[7:0]`` and leave on ``utmi_data[15:8]``,",
        "shifted by ``core_clk`` with ``scan_en`` high. The boundary-register cells (BSR) are numbered from TDO,",
        "and each bidirectional pad has an input, an output and a control cell. The five TAP pins have no cells.",
        "",
    ]
    read_back = [pad for pad in pads if pad["direction"] == "output, read back"]
    if read_back:
        names = ", ".join(f"``{pad['signal']}``" for pad in read_back)
        lines[-1:-1] = [
            f"The {names} pad is a bidirectional cell with its output always enabled, listed as an output",
            "read back: its input returns the pin's own signal to the core, and its boundary cell is an output cell alone.",
        ]

    # Per side
    lines += ["Sides", "-----", ""]
    header = ("Side", "Pads", "Signal", "VDD", "VSS", "IOVDD", "IOVSS")
    rows = []
    for side in SIDES:
        on_side = [pad for pad in pads if pad["side"] == side]
        rows.append((side, str(len(on_side))) + tuple(str(sum(pad["kind"] == kind for pad in on_side))
                                                      for kind in ("signal", "VDD", "VSS", "IOVDD", "IOVSS")))
    lines += table_lines(header, rows) + [""]

    # Every pad
    lines += ["Pads", "----", ""]
    header = ("Pad", "Side", "Place", "Pad cell", "Signal", "Direction", "Test mode", "Bond pad x, y (um)")
    rows = []
    for pad in sorted(pads, key=lambda p: p["number"]):
        centre = "" if pad["centre"] is None else \
            f"{microns(pad['centre'][0], units)}, {microns(pad['centre'][1], units)}"
        signal = pad["signal"] if pad["kind"] != "signal" else f"``{pad['signal']}``"
        rows.append((str(pad["number"]), pad["side"], str(pad["place"]), pad["master"], signal,
                     pad["direction"], pad["role"], centre))
    lines += table_lines(header, rows) + [""]
    lines += [
        "``jtag_trst_n`` needs a pull-down on the board, because the pad library has no pull cells.",
    ]
    moved = [pad for pad in sorted(pads, key=lambda p: p["number"]) if pad["kind"] != "signal"
             and not re.search(rf"u_pad_{pad['side'][0]}{pad['place']:02d}_", pad["name"])]
    if moved:
        example = moved[0]
        lines += [
            "",
            "The floorplan places supply pads by cell type in name order, so a supply pad's instance name in the pad",
            f"ring does not tell its side or place (``{example['name'].split('.')[-1]}`` is pad {example['number']}, "
            f"on the {example['side']} side).",
            "Supply pads of one type all connect to the same net, so this changes nothing electrically.",
        ]
    return "\n".join(lines) + "\n"


def table_lines(header, rows):
    widths = [max(len(header[column]), *(len(row[column]) for row in rows)) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(header[column].ljust(widths[column]) for column in range(len(header))).rstrip(), rule]
    for row in rows:
        out.append("  ".join(row[column].ljust(widths[column]) for column in range(len(header))).rstrip())
    out.append(rule)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the pad and bond-pad sizes")
    parser.add_argument("--pad-table", required=True)
    parser.add_argument("--pad-ring", required=True)
    parser.add_argument("--bsdl", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--source", help="layout named as the document's source, when another release's gives it too")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--write", metavar="RST", help="write the pinout here")
    mode.add_argument("--check", metavar="RST", help="fail unless this file is what the layout gives")
    args = parser.parse_args()
    try:
        layout, pads, counts, problems = build(args)
    except (PinoutError, bsdl.BsdlError) as error:
        print(f"PINOUT FAIL: {error}", file=sys.stderr)
        sys.exit(1)
    for problem in problems:
        print(f"ERROR: {problem}")
    print(f"{len(pads)} pads: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))
    if problems:
        print(f"PINOUT FAIL: {len(problems)} problems")
        sys.exit(1)
    text = render(args, layout, pads, counts)
    if args.write:
        with open(args.write, "w") as out:
            out.write(text)
        print(f"wrote {args.write}")
    else:
        try:
            committed = open(args.check).read()
        except OSError as error:
            print(f"PINOUT FAIL: cannot read {args.check}: {error.strerror}")
            sys.exit(1)
        if committed != text:
            print(f"PINOUT FAIL: {args.check} differs from the layout; run make pinout")
            sys.exit(1)
    print("PINOUT PASS")


if __name__ == "__main__":
    main()
