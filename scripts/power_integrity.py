#!/usr/bin/env python3
"""SRAM power from counted accesses, and the static IR drop of the core supplies against the specification's limit.

sram: reads sign-off's power run (report.json, activity/activity.tcl, power/instances.tsv), counts each SRAM's reads
and writes in the workload window from the duty of its A_REN and A_WEN pins, prices them with the slow corner
Liberty's clock-pin energy per access, adds the Liberty leakage, and writes every core instance's power for the grid
analysis with the SRAM rows replaced. It also holds sign-off's macro_mw settings to the counted figures.

drop: reads the grid analysis's voltage files and judges the worst drop at 1.25 times the workload's power.
"""

import argparse
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

SRAM_PREFIX = "RM_IHPSG13_1P_"
CORNER = "slow_1p08V_125C"
WRITE = "A_MEN&A_WEN&!A_REN"
READ = "A_MEN&!A_WEN&A_REN"
SCALE = 1.25

problems = []


def problem(message):
    problems.append(message)
    print(f"ERROR: {message}")


def stop(message):
    print(f"ERROR: {message}")
    print("POWER INTEGRITY FAIL")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")


# Liberty

def read_liberty(path):
    text = read_text(path)
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text):
        stop(f"{path}: energies are read in pJ, but the capacitance unit is not 1 pF")
    if not re.search(r'leakage_power_unit\s*:\s*"1nW"', text):
        stop(f"{path}: leakage is read in nW, but the unit is not 1 nW")
    leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([\d.eE+-]+)", text, re.M)
    clock = re.search(r"pin\s*\(\s*A_CLK\s*\)\s*\{(.*?)\n\s*(?:pin|bus)\s*\(", text, re.S)
    if not leakage or not clock:
        stop(f"{path}: no cell leakage or no A_CLK pin")
    energies = {}
    for group in re.finditer(r'when\s*:\s*"([^"]+)"\s*;\s*rise_power\s*\(\s*"scalar"\s*\)\s*\{\s*values\s*\(\s*'
                             r'"?([\d.eE+-]+)"?\s*\)', clock.group(1)):
        energies[group.group(1).replace(" ", "")] = float(group.group(2))
    for condition in (WRITE, READ):
        if condition not in energies:
            stop(f"{path}: no A_CLK energy when {condition}")
    return energies[WRITE], energies[READ], float(leakage.group(1)) * 1e-9


def pad_masters(paths):
    masters = set()
    for path in paths:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", read_text(path), re.M))
    return masters


# Sign-off's power run

def read_window(signoff):
    report = json.loads(read_text(os.path.join(signoff, "report.json")))
    figures = dict(report.get("figures", {}))
    for name in ("workload_ns", "power_mw"):
        if name not in figures:
            stop(f"sign-off's report.json has no figure {name}; the power check must run first")

    # The window is the one that the power check's own run of the workload printed
    log = read_text(os.path.join(signoff, "activity", "run.log"))
    for name in ("workload_start_ns", "workload_end_ns"):
        match = re.search(rf"^FIGURE {name} ([\d.eE+-]+)$", log, re.M)
        if not match:
            stop(f"sign-off's workload run printed no FIGURE {name}")
        figures[name] = float(match.group(1))
    window = figures["workload_end_ns"] - figures["workload_start_ns"]
    if abs(figures["workload_ns"] - window) > 1.0:
        stop(f"sign-off's power covers {figures['workload_ns']:.0f} ns, not the workload window of {window:.0f} ns "
             f"({figures['workload_start_ns']:.0f} to {figures['workload_end_ns']:.0f} ns); "
             "its [power] table must name the window")
    return figures["workload_ns"], figures


def read_instances(path):
    rows = []
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        stop(f"{path} does not start with sign-off's instance header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            rows.append((fields[0], fields[1], *map(float, fields[2:6])))
        except (IndexError, ValueError):
            stop(f"{path}:{number}: unreadable row")
    return rows


def read_activity(path, names):
    wanted = {f"{name}.{pin}" for name in names for pin in ("A_CLK", "A_MEN", "A_WEN", "A_REN", "A_BIST_EN")}
    found = {}
    pattern = re.compile(r'^set "::so::activity\(([^)]+)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            if name in wanted:
                found[name] = (float(match.group(2)), float(match.group(3)))
    missing = sorted(wanted - set(found))
    if missing:
        stop(f"{path} has no activity for {len(missing)} SRAM pins, such as {missing[0]}")
    return found


def unit_of(name, cell):
    parts = name.split(".")
    if parts[0] == "u_core" and len(parts) > 2:
        return parts[1]
    if name.startswith(("clkbuf_", "clkload", "clone_")) or cell.startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
        return "clock tree"
    return "logic without hierarchy"


def sram(args):
    window_ns, figures = read_window(args.signoff)
    rows = read_instances(os.path.join(args.signoff, "power", "instances.tsv"))
    pads = pad_masters(args.pad_lef)
    srams = [row for row in rows if row[1].startswith(SRAM_PREFIX)]
    if not srams:
        stop("sign-off's instance table holds no SRAM")
    activity = read_activity(os.path.join(args.signoff, "activity", "activity.tcl"), [row[0] for row in srams])
    models = {}
    for cell in sorted({row[1] for row in srams}):
        models[cell] = read_liberty(os.path.join(args.lib_dir, f"{cell}_{CORNER}.lib"))

    # Accesses in the window
    table = []
    corrected = {}
    for name, cell, internal, switching, leakage, total in srams:
        clock_density, _ = activity[f"{name}.A_CLK"]
        _, enable = activity[f"{name}.A_MEN"]
        _, write_duty = activity[f"{name}.A_WEN"]
        _, read_duty = activity[f"{name}.A_REN"]
        _, bist = activity[f"{name}.A_BIST_EN"]
        cycles = clock_density / 2 * window_ns * 1e-9
        if bist > 0:
            problem(f"{name}: BIST port enabled for {bist:.2%} of the workload")
        # A_WEN and A_REN are asserted only with A_MEN and never together, so each cycle with one of them high is
        # one access. A bank that held A_MEN alone would break the count.
        if abs(enable - write_duty - read_duty) > 1e-4 * max(enable, 1e-6) + 1e-7:
            problem(f"{name}: A_MEN high {enable:.6f} of the time, A_WEN and A_REN {write_duty + read_duty:.6f}")
        writes, reads = write_duty * cycles, read_duty * cycles
        write_pj, read_pj, leakage_w = models[cell]
        access_w = (writes * write_pj + reads * read_pj) * 1e-12 / (window_ns * 1e-9)
        corrected[name] = access_w + leakage_w
        table.append((name, cell, writes, reads, access_w, leakage_w, total))

    # Every core instance's power, pads left out as sign-off leaves them
    out = os.path.join(args.out, "instance_power.tsv")
    os.makedirs(args.out, exist_ok=True)
    units = defaultdict(lambda: [0.0, 0.0])
    core_signoff = core_corrected = 0.0
    with open(out, "w") as handle:
        handle.write("instance\twatts\n")
        for name, cell, internal, switching, leakage, total in rows:
            if cell in pads:
                continue
            # Negative internal power of a cell (an antenna diode's) is taken as zero
            signoff_w = max(internal, 0.0) + switching + leakage
            watts = corrected.get(name, signoff_w)
            if watts <= 0:
                continue
            handle.write(f"{name}\t{watts:.6e}\n")
            core_signoff += signoff_w
            core_corrected += watts
            unit = "SRAMs" if name in corrected else unit_of(name, cell)
            units[unit][0] += signoff_w
            units[unit][1] += watts

    print(f"workload window {figures['workload_start_ns']:.0f} to {figures['workload_end_ns']:.0f} ns "
          f"({window_ns / 1000:.1f} us), sign-off's power {figures['power_mw']:.3f} mW with the pads")
    print()
    print(f"{'SRAM instance':<40} {'writes':>7} {'reads':>7} {'access mW':>10} {'leak uW':>8} {'total mW':>9} "
          f"{'sign-off mW':>12}")
    for name, cell, writes, reads, access_w, leakage_w, total in table:
        print(f"{name:<40} {writes:>7.0f} {reads:>7.0f} {access_w * 1e3:>10.4f} {leakage_w * 1e6:>8.2f} "
              f"{(access_w + leakage_w) * 1e3:>9.4f} {total * 1e3:>12.5f}")
    sram_total = sum(corrected.values())
    print(f"{'all SRAMs':<40} {sum(t[2] for t in table):>7.0f} {sum(t[3] for t in table):>7.0f} "
          f"{sum(t[4] for t in table) * 1e3:>10.4f} {sum(t[5] for t in table) * 1e6:>8.2f} {sram_total * 1e3:>9.4f} "
          f"{sum(t[6] for t in table) * 1e3:>12.5f}")
    for cell, (write_pj, read_pj, leakage_w) in models.items():
        print(f"{cell} at {CORNER}: {write_pj} pJ a write, {read_pj} pJ a read, {leakage_w * 1e6:.3f} uW leakage")

    print()
    print(f"{'unit':<26} {'sign-off mW':>12} {'corrected mW':>13}")
    for unit, (signoff_w, watts) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"{unit:<26} {signoff_w * 1e3:>12.4f} {watts * 1e3:>13.4f}")
    print(f"{'core, pads left out':<26} {core_signoff * 1e3:>12.4f} {core_corrected * 1e3:>13.4f}")
    print(f"wrote {out}")

    # Sign-off's own power adds macro_mw to every instance of a macro, so it must cover the busiest instance
    config = tomllib.loads(read_text(args.config))
    settings = config.get("power", {}).get("macro_mw", {})
    print()
    for cell in sorted(models):
        busiest = max(t[4] for t in table if t[1] == cell) * 1e3
        given = settings.get(cell)
        if given is None:
            problem(f"{args.config} gives no power.macro_mw for {cell}; the busiest instance draws {busiest:.4f} mW")
        elif given < busiest:
            problem(f"{args.config} adds {given} mW to each {cell}, below the busiest instance's {busiest:.4f} mW")
        else:
            print(f"sign-off adds {given} mW to each {cell}, the busiest instance draws {busiest:.4f} mW")
    if problems:
        print("POWER INTEGRITY FAIL")
        sys.exit(1)
    print("SRAM POWER PASS")


# Static drop

def worst_voltage(path, ground):
    # The figure is the worst node of all, and the place is named by the worst cell that draws current, because
    # fill cells share the rails but say nothing of where the load is
    worst = None
    named = None
    try:
        handle = open(path)
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    with handle:
        header = handle.readline().strip().split(",")
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            stop(f"{path} does not start with the solver's voltage header")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split(",")
            try:
                volts = float(fields[5])
            except (IndexError, ValueError):
                stop(f"{path}:{number}: unreadable row")
            if worst is None or (volts > worst if ground else volts < worst):
                worst = volts
            if fields[0].startswith("FILLER_"):
                continue
            if named is None or (volts > named[0] if ground else volts < named[0]):
                named = (volts, fields[0], fields[3], fields[4])
    if named is None:
        stop(f"{path} holds no node")
    return (worst, *named[1:])


def drop(args):
    print(f"static drop at {SCALE} times the workload's power, limit {args.limit_pct}% of {args.supply} V")
    for path in args.voltages:
        net = os.path.basename(path).split(".")[0]
        ground = net.startswith("VSS")
        volts, instance, x, y = worst_voltage(path, ground)
        drop_v = volts if ground else args.supply - volts
        scaled = SCALE * drop_v / args.supply * 100
        verdict = "pass" if scaled <= args.limit_pct else "FAIL"
        if verdict == "FAIL":
            problems.append(net)
        print(f"{net:<4} worst {drop_v * 1000:.3f} mV ({drop_v / args.supply:.4%}) at the workload's power, "
              f"{scaled:.4f}% at {SCALE} times, at {instance} ({x}, {y})  {verdict}")
    if problems:
        print("IR DROP FAIL")
        sys.exit(1)
    print("IR DROP PASS")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    sram_parser = commands.add_parser("sram")
    sram_parser.add_argument("--signoff", required=True, help="sign-off's output folder of the level")
    sram_parser.add_argument("--lib-dir", required=True, help="the kit's SRAM Liberty folder")
    sram_parser.add_argument("--pad-lef", action="append", default=[], help="LEFs of the pad cells, left out")
    sram_parser.add_argument("--config", required=True, help="sign-off configuration with [power] macro_mw")
    sram_parser.add_argument("--out", required=True)
    drop_parser = commands.add_parser("drop")
    drop_parser.add_argument("voltages", nargs="+", help="NET.voltage.csv of the grid analysis")
    drop_parser.add_argument("--supply", type=float, default=1.08)
    drop_parser.add_argument("--limit-pct", type=float, default=2.0)
    args = parser.parse_args()
    sram(args) if args.command == "sram" else drop(args)


if __name__ == "__main__":
    main()
