#!/usr/bin/env python3
"""Group the speed survey's setup ends by cause, and list the worst register paths."""

import argparse
import csv
import sys
from pathlib import Path

MODES = ("func", "mbist", "tap", "shift")
FIELDS = ["start", "start_kind", "end", "end_kind", "slack", "bound", "levels", "cell_ns", "wire_ns"]


class SurveyError(Exception):
    pass


def read_ends(path):
    if not path.exists():
        raise SurveyError(f"{path} is missing")
    with path.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != FIELDS:
            raise SurveyError(f"{path}: columns {reader.fieldnames}, expected {FIELDS}")
        rows = []
        for number, row in enumerate(reader, start=2):
            try:
                row["slack"] = float(row["slack"])
                row["levels"] = int(row["levels"])
                row["cell_ns"] = float(row["cell_ns"])
                row["wire_ns"] = float(row["wire_ns"])
            except (TypeError, ValueError) as error:
                raise SurveyError(f"{path}:{number}: {error}") from error
            rows.append(row)
    if not rows:
        raise SurveyError(f"{path} holds no ends")
    return rows


def unit_of(name):
    parts = name.split(".")
    if parts[0] == "u_core" and len(parts) > 2:
        return parts[1]
    return "scan and pads"


def cause(row):
    start, end = row["start"], row["end"]
    end_pin = end.rsplit("/", 1)[-1]
    if row["bound"] == "max_delay":
        return "restated bounds (set_max_delay)"
    if row["start_kind"].startswith("RM_IHPSG13_1P_512x32"):
        return "512x32 reads"
    if row["start_kind"].startswith("RM_IHPSG13_1P_64x64"):
        return "64x64 reads"
    if row["end_kind"].startswith("RM_IHPSG13") and end_pin.startswith(("A_BIST", "B_BIST")):
        return "BIST data into the SRAMs"
    if row["end_kind"].startswith("RM_IHPSG13"):
        return "functional SRAM inputs"
    if row["end_kind"] == "port":
        return "eMMC outputs" if end.startswith("emmc_") else "other outputs (UTMI, JTAG)"
    if row["start_kind"] == "port":
        return "eMMC inputs" if start.startswith("emmc_") else "other inputs (UTMI, JTAG, straps)"
    if end_pin.startswith(("RESET_B", "SET_B")):
        return "reset release (recovery)"
    return f"logic of {unit_of(end)}"


def emmc_arrivals(path):
    """Arrival of each eMMC input at its capture register, after the returned edge there that launched its bit."""
    if not path.exists():
        raise SurveyError(f"{path} is missing")
    arrivals = {}
    start = edge = end = arrival = None
    for line in path.read_text().splitlines():
        words = line.split()
        if line.startswith("Startpoint:"):
            start, edge, end, arrival = words[1], None, None, None
        elif line.startswith("Endpoint:"):
            end = words[1]
        elif "clock emmc_clk_return" in line and edge is None:
            edge = float(words[-5])
        elif line.strip().endswith("data arrival time") and arrival is None and edge is not None:
            arrival = float(words[0])
        elif "clock network delay" in line and arrival is not None and start and end and end.startswith("u_core.u_emmc."):
            # The capture register's own clock arrival, so the window counts from the returned edge at the register
            value = arrival - edge - float(words[0])
            arrivals[start] = max(arrivals.get(start, value), value) if "max" in path.name \
                else min(arrivals.get(start, value), value)
            start = end = arrival = None
    expected = {"emmc_cmd"} | {f"emmc_dat[{bit}]" for bit in range(8)}
    if set(arrivals) != expected:
        raise SurveyError(f"{path}: read {sorted(map(str, arrivals))}, expected {sorted(expected)}")
    return arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("survey", type=Path, help="folder with MODE_CORNER.ends.tsv")
    parser.add_argument("--period", type=float, required=True, help="core clock period in ns")
    parser.add_argument("--worst", type=int, default=10)
    args = parser.parse_args()
    margin = 0.05 * args.period

    try:
        ends = {mode: read_ends(args.survey / f"{mode}_slow.ends.tsv") for mode in MODES}
    except SurveyError as error:
        print(f"SURVEY FAIL {error}")
        return 1

    print(f"Setup ends at the slow corner by cause; 'near' counts ends within 5% of {args.period} ns ({margin:.2f} ns)")
    print(f"{'mode':6} {'cause':36} {'misses':>6} {'worst':>8} {'total':>9} {'near':>5}")
    for mode in MODES:
        groups = {}
        for row in ends[mode]:
            groups.setdefault(cause(row), []).append(row["slack"])
        for name in sorted(groups, key=lambda key: min(groups[key])):
            slacks = groups[name]
            misses = [slack for slack in slacks if slack < 0.0]
            near = [slack for slack in slacks if 0.0 <= slack < margin]
            total = sum(misses)
            print(f"{mode:6} {name:36} {len(misses):6d} {min(slacks):8.3f} {total:9.3f} {len(near):5d}")

    print()
    print(f"Worst {args.worst} register paths (func, mbist, tap), one an endpoint")
    register_paths = {}
    for mode in ("func", "mbist", "tap"):
        for row in ends[mode]:
            if row["bound"] == "max_delay" or "port" in (row["start_kind"], row["end_kind"]):
                continue
            if row["end"] not in register_paths or row["slack"] < register_paths[row["end"]][1]["slack"]:
                register_paths[row["end"]] = (mode, row)
    ranked = sorted(register_paths.values(), key=lambda item: item[1]["slack"])[: args.worst]
    for mode, row in ranked:
        total = row["cell_ns"] + row["wire_ns"]
        wire_share = 100.0 * row["wire_ns"] / total if total > 0.0 else 0.0
        print(f"{row['slack']:7.3f} {mode:5} levels {row['levels']:2d} cell {row['cell_ns']:.3f} wire {row['wire_ns']:.3f}"
              f" ({wire_share:.0f}% wire)  {row['start']} -> {row['end']}")
    print()
    print(f"Worst {args.worst} logic paths between flip-flops (func, mbist, tap), one an endpoint")
    logic_paths = [item for item in register_paths.values()
                   if item[1]["start_kind"] == "register" and item[1]["end_kind"] == "register"
                   and not item[1]["end"].endswith(("/RESET_B", "/SET_B"))]
    for mode, row in sorted(logic_paths, key=lambda item: item[1]["slack"])[: args.worst]:
        total = row["cell_ns"] + row["wire_ns"]
        wire_share = 100.0 * row["wire_ns"] / total if total > 0.0 else 0.0
        print(f"{row['slack']:7.3f} {mode:5} levels {row['levels']:2d} cell {row['cell_ns']:.3f} wire {row['wire_ns']:.3f}"
              f" ({wire_share:.0f}% wire)  {row['start']} -> {row['end']}")

    print()
    try:
        late = emmc_arrivals(args.survey / "func_slow_emmc_in_max.txt")
        early = emmc_arrivals(args.survey / "func_fast_emmc_in_min.txt")
    except SurveyError as error:
        print(f"SURVEY FAIL {error}")
        return 1
    half_period = 2.0 * args.period
    start_port, start = max(late.items(), key=lambda item: item[1])
    end_port, end = min(early.items(), key=lambda item: item[1])
    print("eMMC input window at the capture registers, after the launching returned edge at those registers")
    print(f"  opens  {start:7.3f} ns  latest bit at the slow corner ({start_port})")
    print(f"  closes {half_period + end:7.3f} ns  next bit at the fast corner, {half_period:.1f} ns later plus "
          f"{end:.3f} ns ({end_port})")
    print(f"  width  {half_period + end - start:7.3f} ns")
    print("SURVEY DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
