#!/bin/bash
# Compare points that differ between two synthesized netlists: eco_points.sh OLD NEW FOLDER NEW_RTL_DIR
# FOLDER/points.txt gets one line a point: "register INSTANCE", "pin INSTANCE/PIN" or "port NAME", a port of udc_core.
set -euo pipefail

old=$(realpath "$1")
new=$(realpath "$2")
mkdir -p "$3"
folder=$(cd -P "$3" && pwd)
new_rtl=$(realpath "$4")
root=$PWD

platform=$FLOW_HOME/platforms/ihp-sg13g2
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
libs="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for macro in RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist; do
  libs="$libs $memories/lib/${macro}_slow_1p08V_125C.lib"
done

rm -rf "$folder/in" "$folder/report.json" "$folder/eqcheck.log" "$folder/points.txt"
mkdir -p "$folder/in"

# Both cores with the pad-side nets as ports. Registers are paired by name without the kind that synthesis appends,
# because a changed reset value changes the kind (idcode_shift[28] goes from _DFFE_PN0P_ to _DFFE_PN1P_).
python3 scripts/core_netlist.py "$old" "$folder/in/old.v" --register-names \
  --pad-ring "$root/rtl/pad_ring.sv" --core "$root/rtl/udc_core.sv"
python3 scripts/core_netlist.py "$new" "$folder/in/new.v" --register-names \
  --pad-ring "$new_rtl/pad_ring.sv" --core "$new_rtl/udc_core.sv"

lib_list=$(printf "'%s', " $libs)
cat > "$folder/job.yaml" <<YAML
input_paths: ['in/old.v', 'in/new.v']
verilog_design1_top: 'udc_core'
verilog_design2_top: 'udc_core'
liberty_files: [${lib_list%, }]
registers: paired
mode: strict
clock: ['core_clk_p2c', 'utmi_clk_p2c', 'jtag_tck_p2c']
control_rule: off
logic_that_cancels: allow
max_reported_differences: 100000
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: 8
budget_wall_s: 1800
YAML

# Exit 1 is the expected verdict: the points that differ are listed, and every other point is proved
cd "$folder"
status=0
eqcheck --config job.yaml || status=$?
if [ "$status" -gt 1 ]; then
  echo "no verdict (exit $status)" >&2
  exit 1
fi

python3 - report.json points.txt <<'PYTHON'
import json, re, sys
report = json.load(open(sys.argv[1]))
diagnosis = report.get("diagnosis") or {}
if report["exit_code"] == 1 and (diagnosis.get("undecided") or diagnosis.get("open") or diagnosis.get("unmatched")):
    sys.exit("points left undecided: " + json.dumps({k: diagnosis.get(k) for k in ("undecided", "open", "unmatched")}))
comparison = report.get("comparison") or {}
if comparison.get("differences_truncated"):
    sys.exit("the list of differences is cut short")
differences = comparison.get("differences", []) if report["exit_code"] == 1 else []
if len(differences) != comparison.get("differences_found", 0):
    sys.exit(f"{len(differences)} differences listed of {comparison.get('differences_found')}")
points = set()
for difference in differences:
    name = difference["candidate"]
    if name.endswith(":data"):
        points.add("register u_core." + re.sub(r"\$reg$", "", name[:-len(":data")]))
    elif ":" in name:
        points.add("pin u_core." + name.replace(":", "/"))
    else:
        points.add("port " + name)
with open(sys.argv[2], "w") as file:
    file.write("".join(point + "\n" for point in sorted(points)))
print(f"{len(points)} compare points differ, of {report['designs'][1]['compare_points']['collected']}")
PYTHON
