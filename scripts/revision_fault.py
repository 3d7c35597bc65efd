#!/usr/bin/env python3
"""Copy a flat netlist with one revision bit moved to the other tie cell of its pair."""
import argparse
import re
import sys

PAIRS = "u_core.u_tap.u_revision"
PINS = {"hi": "L_HI", "lo": "L_LO"}


class NetlistError(Exception):
    pass


def find_cell(text, kind, bit):
    name = f"{PAIRS}.{kind}_{bit}"
    statement = re.compile(r"\bsg13g2_tie" + kind + r"\s+\\" + re.escape(name) + r"\s+\((.*?)\);", re.S)
    found = list(statement.finditer(text))
    if len(found) != 1:
        raise NetlistError(f"{len(found)} instances of sg13g2_tie{kind} {name}, expected one")
    match = found[0]
    body = match.group(1)

    # An unconnected output may be written without its pin
    pin = re.search(r"\." + PINS[kind] + r"\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body)
    if pin:
        net = pin.group(1).strip()
        start, end = match.start(1) + pin.start(), match.start(1) + pin.end()
    elif not body.strip():
        net = ""
        start, end = match.start(1), match.end(1)
    else:
        raise NetlistError(f"{name} has no {PINS[kind]} pin in ({body.strip()})")
    return {"name": name, "net": net, "start": start, "end": end}


def loads(text, net):
    """Pins and assignments that name the net, outside declarations and its own tie cell."""
    if not net:
        return 0
    token = re.escape(net) + (r"\s" if net.startswith("\\") else r"(?![\w$\[])")
    uses = re.compile(r"(?<![\w$\\.])" + token)
    declaration = re.compile(r"^\s*(wire|input|output|inout)\b")
    return sum(len(uses.findall(line)) for line in text.splitlines() if not declaration.match(line)) - 1


def connection(kind, net):
    # An escaped name keeps the space that ends it
    if net.startswith("\\"):
        net += " "
    return f".{PINS[kind]}({net})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--bit", type=int, choices=range(4), required=True)
    args = parser.parse_args()

    try:
        with open(args.netlist) as source:
            text = source.read()
        cells = {kind: find_cell(text, kind, args.bit) for kind in PINS}
        for cell in cells.values():
            cell["loads"] = loads(text, cell["net"])

        # Exactly one cell of the pair must drive the bit, or the move would change nothing
        driving = [kind for kind in PINS if cells[kind]["loads"] > 0]
        if len(driving) != 1:
            counts = ", ".join(f"{cell['name']} {cell['net'] or 'open'} {cell['loads']}" for cell in cells.values())
            raise NetlistError(f"bit {args.bit} needs loads on exactly one cell of its pair: {counts}")
    except (OSError, NetlistError) as error:
        print(f"REVISION FAULT ERROR: {error}", file=sys.stderr)
        return 1

    # The two cells trade output nets, later edit first so the earlier offsets hold
    edits = [(cells[kind]["start"], cells[kind]["end"], connection(kind, cells[other]["net"]))
             for kind, other in (("hi", "lo"), ("lo", "hi"))]
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(args.output, "w") as target:
        target.write(text)

    for kind, other in (("hi", "lo"), ("lo", "hi")):
        print(f"{cells[kind]['name']} {PINS[kind]}: {cells[kind]['net'] or 'open'} -> {cells[other]['net'] or 'open'}"
              f" ({cells[other]['loads']} {'load' if cells[other]['loads'] == 1 else 'loads'})")
    print(f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
