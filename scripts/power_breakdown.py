#!/usr/bin/env python3
# Power of a sign-off run split into macros, clock tree, clock gates and register groups

import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

FIGURES = [
    "power_mw",
    "internal_power_mw",
    "switching_power_mw",
    "leakage_power_mw",
    "clock_power_mw",
    "sequential_power_mw",
    "combinational_power_mw",
    "macro_power_mw",
]

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Sums over the instance list and sign-off's figures agree far below this
TOLERANCE_MW = 0.001

MACRO = re.compile(r"^fakeram")
CLOCK_GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^(ASYNC_DFF|DFF|SDF)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP|TIEHI|TIELO)")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}

# The tree builder names its buffers and inverters clkbuf_* or clkinv_* (cts* in some runs), and
# the floorplan script names the macro and port clock cells. No other cell of the flow sits on a
# clock net, so the names alone find the tree; clock_power_mw is printed beside it as a check.
CLOCK_TREE = re.compile(r"^(clkbuf_|clkinv_|cts|sram_clock_buffer_|port_clock_delay)")

# Groups in order, first match wins. A rule is (name pattern, cell pattern); None matches anything.
GROUPS = [
    ("SRAM macros (Liberty views)", None, MACRO),
    ("clock gates", None, CLOCK_GATE),
    ("clock tree", CLOCK_TREE, None),
    ("spare cells", re.compile(r"^spare_g"), None),
    ("fill, tap and tie cells", None, PHYSICAL),
    ("line-buffer read data", re.compile(r"^u_\w*_buf\..*rdata_q"), None),
    ("line-buffer address, write data, pipeline", re.compile(r"^u_\w*_buf\."), None),
    ("windows", re.compile(r"^u_\w*window"), None),
    ("lane datapaths and joins", re.compile(r"^(u_lane\w*|g_(green|rb|refine)\[\d+\]|u_s\d+_join)\."), None),
    ("stripe-bus registers", re.compile(r"^(u_stripe|sbi|sbo)"), None),
    ("RGB output port", re.compile(r"^u_out\."), None),
    ("control port", re.compile(r"^u_cfg"), None),
    ("frame control, signature, resets", re.compile(r"^(u_frame|u_signature|u_rst)"), None),
    ("logic with synthesis names", re.compile(r"^(_\d+_|remap\d+)$"), None),
    ("repair, port and scan buffers",
     re.compile(r"^(rebuffer|hold|input|output|load_slew|split|wire|scan_en_|scan_out_buffer)"), None),
    ("other", None, None),
]
ESTIMATES = "SRAM macro estimates ([power] macro_mw)"


class ReportError(Exception):
    pass


def read_figures(run):
    path = run / "report.json"
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise ReportError(f"cannot read {path} ({error})")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise ReportError(f"{path} has no figures section")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise ReportError(f"{path} lacks {', '.join(missing)}")
    return report.get("name", run.name), {name: float(figures[name]) for name in FIGURES}


def read_instances(run):
    path = run / "power" / "instances.tsv"
    instances = []
    seen = set()
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != COLUMNS:
                raise ReportError(f"{path}: header {header} is not {COLUMNS}")
            for number, line in enumerate(handle, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(COLUMNS) or not line.endswith("\n"):
                    raise ReportError(f"{path} line {number}: {len(fields)} fields or no line end")
                name, cell = fields[0], fields[1]
                try:
                    values = [float(field) * 1e3 for field in fields[2:]]
                except ValueError:
                    raise ReportError(f"{path} line {number}: a power is not a number")
                if not all(math.isfinite(value) and value >= 0.0 for value in values):
                    raise ReportError(f"{path} line {number}: a power is negative or not finite")
                if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * values[3]:
                    raise ReportError(f"{path} line {number}: total is not internal + switching + leakage")
                if name in seen:
                    raise ReportError(f"{path} line {number}: instance {name} listed twice")
                seen.add(name)
                instances.append((name, cell, values))
    except OSError as error:
        raise ReportError(f"cannot read {path} ({error})")
    if not instances:
        raise ReportError(f"{path} lists no instances")
    return instances


def read_estimates(limits):
    try:
        with open(limits, "rb") as handle:
            settings = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ReportError(f"cannot read {limits} ({error})")
    estimates = settings.get("power", {}).get("macro_mw")
    if not isinstance(estimates, dict) or not estimates:
        raise ReportError(f"{limits} has no [power] macro_mw estimates")
    return {cell: float(value) for cell, value in estimates.items()}


def group_of(name, cell):
    for title, name_rule, cell_rule in GROUPS:
        if name_rule and not name_rule.search(name):
            continue
        if cell_rule and not cell_rule.search(cell):
            continue
        return title
    raise ReportError(f"no group for {name}")


def register_name(name):
    base, _, kind = name.partition("$")
    base = re.sub(r"\[\d+\]$", "", base)
    base = re.sub(r"\[\d+\]", "[*]", base)
    return base, "enable" if "E_" in kind else "plain"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="sign-off run folder (report.json, power/instances.tsv)")
    parser.add_argument("--limits", type=Path, help="limits file whose [power] macro_mw sign-off added")
    parser.add_argument("--registers", type=int, default=0, metavar="N",
                        help="list the N registers with the most internal power")
    args = parser.parse_args()

    try:
        name, figures = read_figures(args.run)
        instances = read_instances(args.run)
        estimate_cells = read_estimates(args.limits) if args.limits else None
    except ReportError as error:
        print(f"POWER BREAKDOWN FAIL: {error}")
        return 1
    failures = []

    # Sign-off's figures
    print(f"Sign-off figures of {name} (mW)")
    for figure in FIGURES:
        print(f"  {figure:24} {figures[figure]:9.3f}")

    # Instance list against the figures
    listed = [sum(values[index] for _, _, values in instances) for index in range(4)]
    reported = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
    print(f"\nInstance list: {len(instances)} instances, {listed[3]:.3f} mW (internal {listed[0]:.3f}, "
          f"switching {listed[1]:.3f}, leakage {listed[2]:.3f})")
    print(f"  sign-off's internal + switching + leakage: {reported:.3f} mW")
    for index, figure in enumerate(FIGURES[1:4]):
        if abs(listed[index] - figures[figure]) > TOLERANCE_MW:
            failures.append(f"instance list gives {listed[index]:.3f} mW against {figure} "
                            f"{figures[figure]:.3f}")

    # Fixed macro estimates
    macros = [(cell, values) for _, cell, values in instances if MACRO.search(cell)]
    macro_cells = defaultdict(int)
    for cell, _ in macros:
        macro_cells[cell] += 1
    macro_views = sum(values[3] for _, values in macros)
    if not macros:
        failures.append("no fakeram macro in the instance list")
    estimates = figures["power_mw"] - reported
    in_macro_figure = figures["macro_power_mw"] - macro_views
    kinds = ", ".join(f"{count} {cell}" for cell, count in sorted(macro_cells.items()))
    print(f"\nMacros: {len(macros)} ({kinds})")
    print(f"  views {macro_views:.3f} mW; power_mw less internal, switching and leakage {estimates:.3f} mW")
    print(f"  macro_power_mw less the views {in_macro_figure:.3f} mW")
    if abs(in_macro_figure - estimates) <= TOLERANCE_MW:
        print("  so macro_power_mw includes the estimates")
    else:
        print("  so macro_power_mw does not hold exactly the estimates")
    if estimate_cells is not None:
        expected = 0.0
        for cell, count in sorted(macro_cells.items()):
            if cell not in estimate_cells:
                failures.append(f"{args.limits} gives no macro_mw for {cell}")
                continue
            expected += count * estimate_cells[cell]
            print(f"  {count} x {estimate_cells[cell]:.1f} mW for {cell}")
        print(f"  estimates from {args.limits}: {expected:.3f} mW")
        if abs(expected - estimates) > TOLERANCE_MW:
            failures.append(f"estimates {expected:.3f} mW from the limits against {estimates:.3f} mW "
                            f"in power_mw")

    # Leakage in two parts
    macro_leakage = sum(values[2] for _, values in macros)
    flavors = defaultdict(float)
    for _, cell, values in instances:
        if not MACRO.search(cell):
            flavor = FLAVOR.search(cell)
            flavors[FLAVORS[flavor.group(1)] if flavor else "other"] += values[2]
    print(f"\nLeakage {listed[2]:.3f} mW: SRAM macros {macro_leakage:.3f}, "
          f"logic {listed[2] - macro_leakage:.3f}")
    by_flavor = ", ".join(f"{flavor} {flavors[flavor]:.3f}" for flavor in sorted(flavors))
    print(f"  logic by threshold: {by_flavor}")

    # Groups
    sums = {title: [0, 0, 0.0, 0.0, 0.0, 0.0] for title, _, _ in GROUPS}
    registers = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    try:
        for instance, cell, values in instances:
            entry = sums[group_of(instance, cell)]
            flop = bool(FLOP.search(cell))
            entry[0] += 1
            entry[1] += flop
            for index in range(4):
                entry[2 + index] += values[index]
            if flop:
                register = registers[register_name(instance)]
                register[0] += 1
                register[1] += values[0]
                register[2] += values[1]
                register[3] += values[3]
    except ReportError as error:
        print(f"POWER BREAKDOWN FAIL: {error}")
        return 1

    rows = [(title, *sums[title]) for title, _, _ in GROUPS]
    rows.insert(1, (ESTIMATES, 0, 0, 0.0, 0.0, 0.0, estimates))
    total = [sum(row[index] for row in rows) for index in range(1, 7)]
    width = max(len(row[0]) for row in rows)
    print(f"\n{'Group':{width}}  {'cells':>6}  {'flops':>5}  {'internal':>8}  {'switching':>9}  "
          f"{'leakage':>7}  {'total':>8}  {'share':>6}  {'int/flop':>8}")
    print(f"{'':{width}}  {'':6}  {'':5}  {'mW':>8}  {'mW':>9}  {'mW':>7}  {'mW':>8}  {'%':>6}  {'uW':>8}")
    for title, cells, flops, internal, switching, leakage, power in rows:
        per_flop = f"{1e3 * internal / flops:8.3f}" if flops else f"{'':8}"
        print(f"{title:{width}}  {cells:6d}  {flops:5d}  {internal:8.3f}  {switching:9.3f}  {leakage:7.3f}  "
              f"{power:8.3f}  {100.0 * power / figures['power_mw']:6.1f}  {per_flop}")
    print(f"{'total':{width}}  {total[0]:6d}  {total[1]:5d}  {total[2]:8.3f}  {total[3]:9.3f}  "
          f"{total[4]:7.3f}  {total[5]:8.3f}  {100.0 * total[5] / figures['power_mw']:6.1f}")

    if total[0] != len(instances):
        failures.append(f"groups hold {total[0]} instances of {len(instances)}")
    if abs(total[5] - figures["power_mw"]) > TOLERANCE_MW:
        failures.append(f"groups add up to {total[5]:.3f} mW against power_mw {figures['power_mw']:.3f}")
    parts = figures["clock_power_mw"] + figures["sequential_power_mw"] + figures["combinational_power_mw"] + \
        figures["macro_power_mw"]
    if abs(parts - figures["power_mw"]) > TOLERANCE_MW:
        failures.append(f"clock, sequential, combinational and macro power add up to {parts:.3f} mW "
                        f"against power_mw {figures['power_mw']:.3f}")

    # Cross-checks against sign-off's own split
    clock = sums["clock tree"][5] + sums["clock gates"][5]
    flops = sum(values[3] for _, cell, values in instances if FLOP.search(cell))
    print(f"\nclock tree and clock gates {clock:.3f} mW against clock_power_mw "
          f"{figures['clock_power_mw']:.3f}")
    print(f"flops {flops:.3f} mW against sequential_power_mw {figures['sequential_power_mw']:.3f}")

    if args.registers > 0:
        print("\nRegisters with the most internal power (enable: a hold multiplexer, clocked every cycle "
              "unless behind a gate)")
        print(f"{'register':52}  {'kind':6}  {'flops':>5}  {'int/flop uW':>11}  {'sw/flop uW':>10}  "
              f"{'total mW':>8}")
        ranked = sorted(registers.items(), key=lambda item: -item[1][1])[:args.registers]
        for (register, kind), (count, internal, switching, power) in ranked:
            print(f"{register:52}  {kind:6}  {count:5d}  {1e3 * internal / count:11.3f}  "
                  f"{1e3 * switching / count:10.3f}  {power:8.3f}")

    for failure in failures:
        print(f"  {failure}")
    if failures:
        print(f"POWER BREAKDOWN FAIL: {len(failures)} of the checks failed on {args.run}")
        return 1
    print(f"POWER BREAKDOWN PASS: {len(rows)} groups add up to {total[5]:.3f} mW, "
          f"power_mw {figures['power_mw']:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
