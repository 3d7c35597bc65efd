#!/bin/bash
# Equivalence of the placed core with its RTL: equiv.sh NETLIST FOLDER RTL_FILES...
set -euo pipefail

netlist=$(realpath "$1")
mkdir -p "$2"
folder=$(cd -P "$2" && pwd)
shift 2
root=$PWD

platform=$FLOW_HOME/platforms/ihp-sg13g2
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
libs="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for macro in RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist; do
  libs="$libs $memories/lib/${macro}_slow_1p08V_125C.lib"
done
lib_args=""
for lib in $libs; do
  lib_args="$lib_args --lib $lib"
done

# Inputs one folder below the working folder, which is no symbolic link
rm -rf "$folder/in" "$folder/report.json" "$folder/eqcheck.log"
mkdir -p "$folder/in"

# The pad ring holds kit pad cells alone, and the pads' inout pins can't be compared from their models,
# so the proof is of udc_core, with the pad-side nets as its ports
gatesyn ref --top udc_core $lib_args --threads 8 -o "$folder/in/ref.v" --findings "$folder/in/ref.findings" "$@"

# The core cut out of the flat netlist: pad cells go, and each net on a pad's core-side pin becomes the core port
# that the pad ring connects there. The scan output buffers go too, and their placeholder nets are tied low again,
# as in the RTL.
python3 - "$netlist" "$root/rtl/pad_ring.sv" "$root/rtl/udc_core.sv" "$folder/in/net.v" <<'PYTHON'
import re, sys
netlist, pad_ring, core, out = sys.argv[1:]

# A pad pin that the ring ties to a constant (the emmc_clk pad's output enable) belongs to no core port
pad_pins = {}
tied = set()
for name, body in re.findall(r"sg13g2_IOPad\w+\s+(u_pad_\w+)\s*\((.*?)\);", open(pad_ring).read(), re.S):
    for pin, signal in re.findall(r"\.(\w+)\s*\(\s*([^)]*?)\s*\)", body):
        if pin != "pad" and signal and re.match(r"\d*'[bdh]", signal):
            tied.add(("u_pads." + name, pin))
        elif pin != "pad" and signal:
            pad_pins[("u_pads." + name, pin)] = signal
if not pad_pins:
    sys.exit("no pad pins read from " + pad_ring)

header = re.search(r"module\s+udc_core\b.*?\((.*?)\);", open(core).read(), re.S).group(1)
ports = re.findall(r"\b(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)", header)

text = open(netlist).read()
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
spares = 0
for statement in statements:
    words = statement.split(None, 1)
    if not words:
        continue
    if words[0] in ("input", "output", "inout"):
        continue
    if words[0] in ("wire", "assign"):
        kept.append(statement)
        continue
    match = re.match(r"(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*;$", statement, re.S)
    if not match:
        sys.exit("unread statement: " + statement[:80])
    cell, instance, pins = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
    if instance.startswith("u_pads."):
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^)\s]+)\s*\)", pins):
            if pin == "pad" or (instance, pin) in tied:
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
    # Unused spare cells drive nothing but their island's tie nets; a spare that a fix has wired in stays, and so do
    # the islands' tie cells, which such a spare may read
    if instance.startswith("spare_") and cell not in ("sg13g2_tiehi", "sg13g2_tielo"):
        outputs = re.findall(r"\.(?:Y|X|Q|L_LO|L_HI)\(\s*(\\\S+\s|[^)\s]+)\s*\)", pins)
        if all(re.fullmatch(r"\\?spare_\d+_(low|high)\s*", net) for net in outputs):
            spares += 1
            continue
    if "u_scan_out_buffer_" in instance:
        output = re.search(r"\.X\(\s*(\\\S+\s|[^)\s]+)\s*\)", pins).group(1)
        ties.append(f"  sg13g2_tielo equiv_scan_tie_{len(ties)} (.L_LO({plain(output)}));")
        continue
    kept.append(statement)

# Names inside the core lose the instance's prefix, as in the reference
kept = [re.sub(r"\\u_core\.", r"\\", statement) for statement in kept]
assigns = [re.sub(r"\\u_core\.", r"\\", statement) for statement in assigns]
ties = [re.sub(r"\\u_core\.", r"\\", statement) for statement in ties]

missing = sorted(set(pad_pins) - seen)
if missing:
    sys.exit(f"pad pins not found in the netlist: {missing[:4]}")
if len(ties) != 8:
    sys.exit(f"{len(ties)} scan output buffers, not 8")
print(f"unused spare cells left out: {spares}")

with open(out, "w") as file:
    file.write("module udc_core (" + ", ".join(name for _, _, name in ports) + ");\n")
    for direction, width, name in ports:
        file.write(f"  {direction} {width or ''} {name};\n")
    for statement in kept:
        file.write("  " + statement + "\n")
    file.write("\n".join(assigns + ties) + "\nendmodule\n")
PYTHON

lib_list=$(printf "'%s', " $libs)
cat > "$folder/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'udc_core'
verilog_design2_top: 'udc_core'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk_p2c', 'utmi_clk_p2c', 'jtag_tck_p2c']
control_rule: off
constants: {scan_en_p2c: 0}
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: 8
budget_wall_s: 1800
YAML

cd "$folder"
eqcheck --config job.yaml
