#!/usr/bin/env python3
"""Read the chip's BSDL, check it for consistency and write the boundary-scan testbench's include file."""
import argparse
import re
import sys

FUNCTIONS = ("input", "clock", "output2", "output3", "control", "controlr", "bidir", "internal", "observe_only")
DISABLE_RESULTS = ("Z", "WEAK0", "WEAK1", "PULL0", "PULL1", "KEEPER")
KNOWN_ATTRIBUTES = {
    "COMPONENT_CONFORMANCE", "PIN_MAP", "TAP_SCAN_IN", "TAP_SCAN_MODE", "TAP_SCAN_OUT", "TAP_SCAN_RESET",
    "TAP_SCAN_CLOCK", "INSTRUCTION_LENGTH", "INSTRUCTION_OPCODE", "INSTRUCTION_CAPTURE", "INSTRUCTION_PRIVATE",
    "IDCODE_REGISTER", "USERCODE_REGISTER", "REGISTER_ACCESS", "BOUNDARY_LENGTH", "BOUNDARY_REGISTER",
    "DESIGN_WARNING",
}
TAP_ROLES = {
    "TAP_SCAN_CLOCK": "clock",
    "TAP_SCAN_MODE": "mode",
    "TAP_SCAN_IN": "in",
    "TAP_SCAN_OUT": "out",
    "TAP_SCAN_RESET": "reset",
}
STANDARD_REGISTERS = {"BOUNDARY": None, "BYPASS": 1, "DEVICE_ID": 32}


class BsdlError(Exception):
    pass


def strip_comments(text):
    lines = []
    for line in text.splitlines():
        quoted = False
        for index, char in enumerate(line):
            if char == '"':
                quoted = not quoted
            elif not quoted and line.startswith("--", index):
                line = line[:index]
                break
        lines.append(line)
    return "\n".join(lines)


def statements(text):
    """Split the entity into statements at semicolons outside strings and parentheses."""
    depth = 0
    quoted = False
    start = 0
    for index, char in enumerate(text):
        if char == '"':
            quoted = not quoted
        elif quoted:
            continue
        elif char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        elif char == ";" and depth == 0:
            yield " ".join(text[start:index].split())
            start = index + 1
    rest = " ".join(text[start:].split())
    if rest:
        raise BsdlError(f"text after the last statement: {rest[:60]}")


def string_value(expression, constants, what):
    """A string literal, a concatenation of literals, or a constant's name."""
    expression = expression.strip()
    if re.fullmatch(r"\w+", expression) and expression in constants:
        return constants[expression]
    parts = [part.strip() for part in re.split(r'&(?=(?:[^"]*"[^"]*")*[^"]*$)', expression)]
    value = ""
    for part in parts:
        match = re.fullmatch(r'"([^"]*)"', part)
        if not match:
            raise BsdlError(f"{what}: not a string: {part[:60]}")
        value += match.group(1)
    return value


def split_top(text, separator=","):
    """Split at separators outside parentheses."""
    items = []
    depth = 0
    start = 0
    for index, char in enumerate(text):
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        elif char == separator and depth == 0:
            items.append(text[start:index].strip())
            start = index + 1
    items.append(text[start:].strip())
    return [item for item in items if item]


def parse_ports(body):
    ports = {}
    for entry in split_top(body, ";"):
        match = re.fullmatch(r"([\w\s,]+?)\s*:\s*(in|out|inout|buffer|linkage)\s+"
                             r"(bit|bit_vector\s*\(\s*(\d+)\s+(downto|to)\s+(\d+)\s*\))", entry, re.I)
        if not match:
            raise BsdlError(f"port list: cannot read '{entry}'")
        for name in [name.strip() for name in match.group(1).split(",")]:
            if name in ports:
                raise BsdlError(f"port {name} declared twice")
            if match.group(4) is None:
                indices = None
            else:
                first, last = int(match.group(4)), int(match.group(6))
                if match.group(5).lower() == "downto":
                    if first < last:
                        raise BsdlError(f"port {name}: empty downto range")
                    indices = list(range(first, last - 1, -1))
                else:
                    if first > last:
                        raise BsdlError(f"port {name}: empty to range")
                    indices = list(range(first, last + 1))
            ports[name] = {"mode": match.group(2).lower(), "indices": indices}
    return ports


def port_bits(ports):
    """Every bit of every port as (name, index), index None for a scalar, in declaration order."""
    bits = []
    for name, port in ports.items():
        if port["indices"] is None:
            bits.append((name, None))
        else:
            bits.extend((name, index) for index in port["indices"])
    return bits


def bit_name(name, index):
    return name if index is None else f"{name}({index})"


def parse_cell(text, ports):
    match = re.fullmatch(r"(\d+)\s*\((.*)\)", text.strip())
    if not match:
        raise BsdlError(f"boundary register: cannot read cell '{text}'")
    number = int(match.group(1))
    fields = [field.strip() for field in match.group(2).split(",")]
    if len(fields) not in (4, 7):
        raise BsdlError(f"cell {number}: {len(fields)} fields, not 4 or 7")
    kind, port, function, safe = fields[:4]
    function = function.lower()
    if function not in FUNCTIONS:
        raise BsdlError(f"cell {number}: unknown function {function}")
    safe = safe.upper()
    if safe not in ("0", "1", "X"):
        raise BsdlError(f"cell {number}: safe value {safe}")
    cell = {"number": number, "kind": kind.upper(), "function": function, "safe": safe,
            "port": None, "index": None, "control": None, "disable": None, "result": None}
    if port != "*":
        pmatch = re.fullmatch(r"(\w+)(?:\s*\(\s*(\d+)\s*\))?", port)
        if not pmatch or pmatch.group(1) not in ports:
            raise BsdlError(f"cell {number}: unknown port {port}")
        declared = ports[pmatch.group(1)]
        index = None if pmatch.group(2) is None else int(pmatch.group(2))
        if (declared["indices"] is None) != (index is None) or (index is not None and index not in declared["indices"]):
            raise BsdlError(f"cell {number}: {port} does not match the port's declaration")
        if declared["mode"] == "linkage":
            raise BsdlError(f"cell {number}: {port} is a linkage port")
        cell["port"], cell["index"] = pmatch.group(1), index
    elif function not in ("control", "controlr", "internal"):
        raise BsdlError(f"cell {number}: a {function} cell needs a port")
    if len(fields) == 7:
        if function not in ("output3", "bidir"):
            raise BsdlError(f"cell {number}: a {function} cell has no control cell")
        if not fields[4].isdigit() or fields[5] not in ("0", "1") or fields[6].upper() not in DISABLE_RESULTS:
            raise BsdlError(f"cell {number}: cannot read the control fields {fields[4:]}")
        cell["control"], cell["disable"], cell["result"] = int(fields[4]), int(fields[5]), fields[6].upper()
    elif function in ("output3", "bidir"):
        raise BsdlError(f"cell {number}: a {function} cell needs its control cell")
    return cell


def parse(path):
    try:
        text = strip_comments(open(path).read())
    except OSError as error:
        raise BsdlError(f"cannot read {path}: {error.strerror}")
    design = {"entity": None, "package": None, "ports": None, "constants": {}, "attributes": {}, "tap": {}}
    ended = False
    for statement in statements(text):
        if ended:
            raise BsdlError(f"statement after the end of the entity: {statement[:60]}")
        match = re.fullmatch(r"entity (\w+) is (.*)", statement, re.S)
        if match:
            design["entity"] = match.group(1)
            statement = match.group(2)
        match = re.fullmatch(r'generic \( ?PHYSICAL_PIN_MAP : string := "(\w+)" ?\)', statement)
        if match:
            design["package"] = match.group(1)
            continue
        match = re.fullmatch(r"port \((.*)\)", statement)
        if match:
            design["ports"] = parse_ports(match.group(1))
            continue
        if re.fullmatch(r"use STD_1149_1_(1990|1994|2001|2013)\.all", statement):
            continue
        match = re.fullmatch(r"constant (\w+) : PIN_MAP_STRING := (.*)", statement)
        if match:
            design["constants"][match.group(1)] = string_value(match.group(2), {}, match.group(1))
            continue
        match = re.fullmatch(r"attribute (\w+) of (\w+) : (entity|signal) is (.*)", statement)
        if match:
            name, target, scope, value = match.groups()
            if name not in KNOWN_ATTRIBUTES:
                raise BsdlError(f"attribute {name} is not read by this script")
            if name in TAP_ROLES:
                if scope != "signal" or design["ports"] is None or target not in design["ports"]:
                    raise BsdlError(f"{name} names {target}, not a port")
                design["tap"][TAP_ROLES[name]] = target
            elif scope != "entity" or target != design["entity"]:
                raise BsdlError(f"attribute {name} of {target}, not of the entity")
            else:
                design["attributes"][name] = value
            continue
        match = re.fullmatch(r"end (\w+)", statement)
        if match and match.group(1) == design["entity"]:
            ended = True
            continue
        raise BsdlError(f"cannot read statement: {statement[:80]}")
    if not ended:
        raise BsdlError("no end of the entity")
    if design["ports"] is None:
        raise BsdlError("no port list")
    return interpret(design)


def interpret(design):
    attributes = design["attributes"]
    constants = design["constants"]
    for needed in ("INSTRUCTION_LENGTH", "INSTRUCTION_OPCODE", "INSTRUCTION_CAPTURE", "IDCODE_REGISTER",
                   "REGISTER_ACCESS", "BOUNDARY_LENGTH", "BOUNDARY_REGISTER", "PIN_MAP"):
        if needed not in attributes:
            raise BsdlError(f"no {needed} attribute")
    for role in TAP_ROLES.values():
        if role not in design["tap"] and role != "reset":
            raise BsdlError(f"no TAP {role} port")
    ports = design["ports"]

    # Instructions
    length = int(attributes["INSTRUCTION_LENGTH"])
    opcodes = {}
    for entry in split_top(string_value(attributes["INSTRUCTION_OPCODE"], constants, "INSTRUCTION_OPCODE")):
        match = re.fullmatch(r"(\w+)\s*\(([01\s,]+)\)", entry)
        if not match:
            raise BsdlError(f"INSTRUCTION_OPCODE: cannot read '{entry}'")
        codes = [code.strip() for code in match.group(2).split(",")]
        if any(len(code) != length for code in codes):
            raise BsdlError(f"instruction {match.group(1)}: an opcode is not {length} bits")
        opcodes[match.group(1)] = codes
    for needed in ("BYPASS", "EXTEST", "SAMPLE", "PRELOAD", "IDCODE", "CLAMP"):
        if needed not in opcodes:
            raise BsdlError(f"no opcode for {needed}")
    if "1" * length not in opcodes["BYPASS"]:
        raise BsdlError("BYPASS does not hold the all-ones opcode")
    owner = {}
    for name, codes in opcodes.items():
        for code in codes:
            if code in owner and {owner[code], name} != {"SAMPLE", "PRELOAD"}:
                raise BsdlError(f"opcode {code} given to {owner[code]} and {name}")
            owner[code] = name
    capture = string_value(attributes["INSTRUCTION_CAPTURE"], constants, "INSTRUCTION_CAPTURE")
    if len(capture) != length or not re.fullmatch(r"[01X]+", capture, re.I) or capture[-2:] != "01":
        raise BsdlError(f"INSTRUCTION_CAPTURE {capture} is not {length} bits ending in 01")
    private = []
    if "INSTRUCTION_PRIVATE" in attributes:
        private = [name.strip() for name in
                   string_value(attributes["INSTRUCTION_PRIVATE"], constants, "INSTRUCTION_PRIVATE").split(",")]
        for name in private:
            if name not in opcodes:
                raise BsdlError(f"private instruction {name} has no opcode")

    # Identification
    idcode = string_value(attributes["IDCODE_REGISTER"], constants, "IDCODE_REGISTER")
    if len(idcode) != 32 or not re.fullmatch(r"[01X]+", idcode, re.I) or idcode[-1] != "1":
        raise BsdlError(f"IDCODE_REGISTER {idcode} is not 32 bits ending in 1")

    # Data register of each instruction
    registers = {}
    for entry in split_top(string_value(attributes["REGISTER_ACCESS"], constants, "REGISTER_ACCESS")):
        match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?\s*\(([\w\s,]+)\)", entry)
        if not match:
            raise BsdlError(f"REGISTER_ACCESS: cannot read '{entry}'")
        register = match.group(1)
        if register in STANDARD_REGISTERS:
            if match.group(2) is not None:
                raise BsdlError(f"REGISTER_ACCESS: {register} takes no length")
        elif match.group(2) is None:
            raise BsdlError(f"REGISTER_ACCESS: {register} needs a length")
        for name in [name.strip() for name in match.group(3).split(",")]:
            if name not in opcodes:
                raise BsdlError(f"REGISTER_ACCESS: {name} has no opcode")
            if name in registers:
                raise BsdlError(f"REGISTER_ACCESS: {name} given twice")
            registers[name] = (register, None if match.group(2) is None else int(match.group(2)))
    for name, register in (("BYPASS", "BYPASS"), ("IDCODE", "DEVICE_ID"), ("EXTEST", "BOUNDARY"),
                           ("SAMPLE", "BOUNDARY"), ("PRELOAD", "BOUNDARY")):
        registers.setdefault(name, (register, None))
        if registers[name][0] != register:
            raise BsdlError(f"{name} reaches {registers[name][0]}, not {register}")
    for name in opcodes:
        if name not in registers:
            raise BsdlError(f"instruction {name} reaches no register in REGISTER_ACCESS")

    # Boundary register
    boundary_length = int(attributes["BOUNDARY_LENGTH"])
    cells = [parse_cell(entry, ports) for entry in
             split_top(string_value(attributes["BOUNDARY_REGISTER"], constants, "BOUNDARY_REGISTER"))]
    numbers = sorted(cell["number"] for cell in cells)
    if numbers != list(range(boundary_length)):
        raise BsdlError(f"boundary register lists {len(cells)} cells, not exactly 0 to {boundary_length - 1}")
    cells.sort(key=lambda cell: cell["number"])
    for cell in cells:
        if cell["control"] is not None:
            if cell["control"] >= boundary_length:
                raise BsdlError(f"cell {cell['number']}: control cell {cell['control']} does not exist")
            if cells[cell["control"]]["function"] not in ("control", "controlr"):
                raise BsdlError(f"cell {cell['number']}: cell {cell['control']} is not a control cell")

    # Every bit of a signal port but the TAP's has its cells, as its direction asks
    tap_ports = set(design["tap"].values())
    for name, index in port_bits(ports):
        mode = ports[name]["mode"]
        if mode == "linkage" or name in tap_ports:
            continue
        functions = [cell["function"] for cell in cells if (cell["port"], cell["index"]) == (name, index)]
        label = bit_name(name, index)
        observe = any(function in ("input", "clock", "bidir", "observe_only") for function in functions)
        drive = any(function in ("output2", "output3", "bidir") for function in functions)
        if mode == "in" and (not observe or drive):
            raise BsdlError(f"input {label} has cells {functions}")
        if mode in ("out", "buffer") and (not drive or observe):
            raise BsdlError(f"output {label} has cells {functions}")
        if mode == "inout" and not (observe and drive):
            raise BsdlError(f"bidirectional {label} has cells {functions}")
        if mode == "inout" and "output2" in functions:
            raise BsdlError(f"bidirectional {label} has a two-state output cell")
    for name in tap_ports:
        if any(cell["port"] == name for cell in cells):
            raise BsdlError(f"TAP port {name} has a boundary cell")

    # Pin map
    map_name = attributes["PIN_MAP"].strip()
    if map_name == "PHYSICAL_PIN_MAP" and design["package"]:
        map_name = design["package"]
    if map_name not in constants:
        raise BsdlError(f"PIN_MAP names {map_name}, which is not a constant")
    pins = {}
    for entry in split_top(constants[map_name]):
        match = re.fullmatch(r"(\w+)\s*:\s*(\d+|\(\s*[\d\s,]+\))", entry)
        if not match or match.group(1) not in ports:
            raise BsdlError(f"pin map: cannot read '{entry}'")
        numbers = [int(number) for number in re.findall(r"\d+", match.group(2))]
        indices = ports[match.group(1)]["indices"]
        if (indices is None and len(numbers) != 1) or (indices is not None and len(numbers) != len(indices)):
            raise BsdlError(f"pin map: {match.group(1)} has {len(numbers)} pins")
        for position, number in enumerate(numbers):
            if number in pins.values():
                raise BsdlError(f"pin map: pin {number} given twice")
            pins[(match.group(1), None if indices is None else indices[position])] = number
    for bit in port_bits(ports):
        if bit not in pins:
            raise BsdlError(f"pin map: {bit_name(*bit)} has no pin")

    return {
        "entity": design["entity"], "ports": ports, "tap": design["tap"], "instruction_length": length,
        "opcodes": opcodes, "capture": capture, "private": private, "idcode": idcode, "registers": registers,
        "cells": cells, "pins": pins,
    }


def netlist_ports(path, module):
    """Top-level ports of a flat netlist as {name: (direction, width)}."""
    ports = {}
    inside = False
    try:
        with open(path) as netlist:
            for line in netlist:
                if not inside:
                    inside = re.match(rf"\s*module\s+{module}\b", line) is not None
                    continue
                match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
                if match:
                    width = 1 if match.group(2) is None else abs(int(match.group(2)) - int(match.group(3))) + 1
                    ports[match.group(4)] = (match.group(1), width)
                elif re.match(r"\s*(wire|endmodule|\w+\s+\w+\s*\()", line):
                    break
    except OSError as error:
        raise BsdlError(f"cannot read {path}: {error.strerror}")
    if not ports:
        raise BsdlError(f"{path}: no ports of module {module}")
    return ports


def check_netlist(design, path):
    found = netlist_ports(path, design["entity"])
    modes = {"in": "input", "out": "output", "buffer": "output", "inout": "inout"}
    for name, port in design["ports"].items():
        if port["mode"] == "linkage":
            continue
        width = 1 if port["indices"] is None else len(port["indices"])
        if found.get(name) != (modes[port["mode"]], width):
            raise BsdlError(f"port {name} is {modes[port['mode']]} of {width} bits in the BSDL, "
                            f"{found.get(name)} in the netlist")
    for name in found:
        if name not in design["ports"] or design["ports"][name]["mode"] == "linkage":
            raise BsdlError(f"netlist port {name} is not a signal port of the BSDL")
    return len(found)


def pad_bits(design):
    """Signal bits that the testbench drives or watches: every non-linkage, non-TAP port bit."""
    tap_ports = set(design["tap"].values())
    return [(name, index) for name, index in port_bits(design["ports"])
            if design["ports"][name]["mode"] != "linkage" and name not in tap_ports]


def sv_bits(value):
    """A BSDL bit string, MSB first, as a value and a care mask."""
    return ("".join("0" if char in "xX" else char for char in value),
            "".join("0" if char in "xX" else "1" for char in value))


def write_include(design, source, out):
    pads = pad_bits(design)
    pad_index = {bit: number for number, bit in enumerate(pads)}
    length = design["instruction_length"]
    lines = [f"// Generated by scripts/bsdl.py from {source}; regenerated by make bsdl-check, not edited", ""]

    # Port connections
    for name, port in design["ports"].items():
        if port["mode"] == "linkage" or name in design["tap"].values():
            continue
        if port["indices"] is None:
            lines.append(f"`define BSDL_PORT_{name} {pad_index[(name, None)]}")
        else:
            first, last = port["indices"][0], port["indices"][-1]
            lines.append(f"`define BSDL_PORT_{name} {pad_index[(name, first)]}:{pad_index[(name, last)]}")
    lines.append("")

    def array(kind, name, values):
        return f"localparam {kind} {name} [{len(values)}] = '{{{', '.join(values)}}};"

    # TAP
    for role in ("clock", "mode", "in", "out", "reset"):
        lines.append(f'localparam string BSDL_TAP_{role.upper()} = "{design["tap"].get(role, "")}";')
    lines.append("")

    # Pads
    lines.append(f"localparam int BSDL_PADS = {len(pads)};")
    lines.append(array("string", "BSDL_PAD_NAME", [f'"{bit_name(*bit)}"' for bit in pads]))
    modes = {"in": 0, "out": 1, "buffer": 1, "inout": 2}
    lines.append("// 0 input, 1 output, 2 bidirectional")
    lines.append(array("int", "BSDL_PAD_MODE", [str(modes[design["ports"][name]["mode"]]) for name, _ in pads]))
    lines.append("")

    # Instructions, one row per opcode
    rows = []
    for name, codes in design["opcodes"].items():
        register, width = design["registers"][name]
        if register == "BOUNDARY":
            width = len(design["cells"])
        elif register in STANDARD_REGISTERS:
            width = STANDARD_REGISTERS[register]
        for code in codes:
            rows.append((name, code, register, width))
    lines.append(f"localparam int BSDL_IR_LENGTH = {length};")
    value, mask = sv_bits(design["capture"])
    lines.append(f"localparam logic [{length - 1}:0] BSDL_IR_CAPTURE = {length}'b{value};")
    lines.append(f"localparam logic [{length - 1}:0] BSDL_IR_CAPTURE_CARE = {length}'b{mask};")
    for name in ("EXTEST", "SAMPLE", "PRELOAD", "IDCODE", "CLAMP", "BYPASS"):
        code = design["opcodes"][name][0] if name != "BYPASS" else "1" * length
        lines.append(f"localparam logic [{length - 1}:0] BSDL_OPCODE_{name} = {length}'b{code};")
    lines.append(f"localparam int BSDL_OPCODES = {len(rows)};")
    lines.append(array("string", "BSDL_OPCODE_NAME", [f'"{row[0]}"' for row in rows]))
    lines.append(array(f"logic [{length - 1}:0]", "BSDL_OPCODE_VALUE", [f"{length}'b{row[1]}" for row in rows]))
    lines.append(array("string", "BSDL_OPCODE_REGISTER", [f'"{row[2]}"' for row in rows]))
    lines.append(array("int", "BSDL_OPCODE_LENGTH", [str(row[3]) for row in rows]))
    lines.append("")

    # Identification
    value, mask = sv_bits(design["idcode"])
    lines.append(f"localparam logic [31:0] BSDL_IDCODE = 32'b{value};")
    lines.append(f"localparam logic [31:0] BSDL_IDCODE_CARE = 32'b{mask};")
    lines.append("")

    # Boundary cells
    cells = design["cells"]
    codes = {function: number for number, function in enumerate(FUNCTIONS)}
    lines.append(f"localparam int BSDL_CELLS = {len(cells)};")
    lines.append("// " + ", ".join(f"{number} {function}" for function, number in codes.items()))
    lines.append(array("int", "BSDL_CELL_FUNCTION", [str(codes[cell["function"]]) for cell in cells]))
    lines.append(array("int", "BSDL_CELL_PAD",
                       [str(pad_index[(cell["port"], cell["index"])]) if cell["port"] else "-1" for cell in cells]))
    lines.append(array("int", "BSDL_CELL_CONTROL",
                       [str(cell["control"]) if cell["control"] is not None else "-1" for cell in cells]))
    lines.append(array("logic", "BSDL_CELL_DISABLE",
                       [f"1'b{cell['disable']}" if cell["disable"] is not None else "1'b0" for cell in cells]))
    lines.append("// Disable result: 0 Z, 1 WEAK0, 2 WEAK1, 3 PULL0, 4 PULL1, 5 KEEPER, -1 none")
    lines.append(array("int", "BSDL_CELL_RESULT",
                       [str(DISABLE_RESULTS.index(cell["result"])) if cell["result"] else "-1" for cell in cells]))
    lines.append(array("logic", "BSDL_CELL_SAFE", [f"1'b{cell['safe'].lower()}" for cell in cells]))
    out.write("\n".join(lines) + "\n")


def summary(design):
    functions = {}
    for cell in design["cells"]:
        functions[cell["function"]] = functions.get(cell["function"], 0) + 1
    return (f"{design['entity']}: instruction register {design['instruction_length']} bits, "
            f"{len({code for codes in design['opcodes'].values() for code in codes})} opcodes for "
            f"{len(design['opcodes'])} "
            f"instructions, boundary register {len(design['cells'])} cells ("
            + ", ".join(f"{count} {function}" for function, count in functions.items())
            + f"), {len(pad_bits(design))} signal bits with cells, {len(design['pins'])} pins mapped")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("bsdl")
    parser.add_argument("--netlist", help="check the BSDL's ports against this netlist's top module")
    parser.add_argument("--include", help="write the testbench's include file here")
    args = parser.parse_args()
    try:
        design = parse(args.bsdl)
        print(summary(design))
        if args.netlist:
            count = check_netlist(design, args.netlist)
            print(f"{count} ports of {design['entity']} in {args.netlist} match the BSDL")
        if args.include:
            with open(args.include, "w") as out:
                write_include(design, args.bsdl, out)
            print(f"wrote {args.include}")
    except BsdlError as error:
        print(f"BSDL FAIL: {args.bsdl}: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
