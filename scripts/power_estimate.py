#!/usr/bin/env python3
"""Power at SS of a placed database with its clock tree, on the workload simulated on its own netlist."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib
from pathlib import Path

from bench_sim import bench_verdict
from clock_period import clock_period
from netlist_sim import ROOT, SRAM_MODELS, cell_models

TOP = "power_workload"


def run_layout(pnr, script, log, environment):
    with open(log, "w") as log_file:
        try:
            status = subprocess.run([*shlex.split(pnr), str(ROOT / "scripts" / script)], cwd=ROOT,
                                    stdout=log_file, stderr=subprocess.STDOUT, env=environment).returncode
        except OSError as error:
            log_file.write(f"{error}\n")
            status = 127
    if status != 0:
        tail = "\n".join(log.read_text().splitlines()[-10:])
        raise ValueError(f"the layout tool failed on {script} (exit {status}), see {log}:\n{tail}")


def simulate(simulator, counter, files, out, plusargs, timeout):
    """Runs the workload with its dump read by the counter while it is written.
    Returns the simulator's exit status and text, and the counter's exit status and text."""
    file_list = out / "files.f"
    file_list.write_text("".join(f"{Path(name).resolve()}\n" for name in files))
    dump = out / "workload.vcd"
    done = out / "workload.done"
    counts = out / "counts.tsv"
    for path in (dump, done, counts):
        path.unlink(missing_ok=True)
    dump.touch()

    log = out / "workload.log"
    command = [str(ROOT / simulator), TOP, str(file_list), f"+power_vcd={dump}", *plusargs]
    environment = {name: value for name, value in os.environ.items()
                   if name not in ("CELL_MODELS", "RANDOM_START", "RANDOM_MODULE")}
    with open(out / "counter.log", "w") as counter_log:
        reader = subprocess.Popen([str(counter), str(dump), str(done), str(counts)],
                                  stdout=counter_log, stderr=subprocess.STDOUT)
        with open(log, "w") as log_file:
            try:
                status = subprocess.run(command, cwd=ROOT, stdout=log_file, stderr=subprocess.STDOUT,
                                        env=environment, timeout=timeout).returncode
            except subprocess.TimeoutExpired:
                log_file.write(f"\ntime-out after {timeout} s\n")
                status = -1
            except OSError as error:
                log_file.write(f"{error}\n")
                status = 127
        done.touch()
        try:
            counter_status = reader.wait(timeout=600)
        except subprocess.TimeoutExpired:
            reader.kill()
            counter_status = -1
    dump.unlink(missing_ok=True)
    done.unlink(missing_ok=True)
    return status, log.read_text(), counter_status, (out / "counter.log").read_text()


def read_counts(path):
    """The counter's output: time scale, last time step, changes, and per signal bit its toggles
    and time steps at 1"""
    header = {}
    nets = []
    with open(path) as counts:
        for line in counts:
            if line.startswith("# "):
                key, _, text = line[2:].strip().partition(" ")
                header[key] = text
                continue
            name, toggles, high = line.rstrip("\n").split("\t")
            nets.append((name, int(toggles), int(high)))
    return header.get("timescale", ""), int(header.get("end", 0)), int(header.get("changes", 0)), nets


def write_activity(nets, end, period, path):
    """Toggles per clk_pix period and share of time high of each net, over the whole workload"""
    lines = [f"# {len(nets)} nets over {end} ps, activity per {period:g} ps period\n"]
    cycles = end / period
    for name, toggles, high in nets:
        lines.append(f"{name}\t{toggles / cycles:.6g}\t{high / end:.6g}\n")
    path.write_text("".join(lines))


def group_power(report, group):
    """Internal, switching, leakage and total power in watts of one group of report_power's json"""
    entry = report.get(group) or report.get(group.lower()) or report.get(group.capitalize())
    if entry is None:
        raise ValueError(f"report_power gave no group {group} (groups: {', '.join(report)})")
    return [float(entry[key]) for key in ("internal", "switching", "leakage", "total")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr", required=True, help="the layout tool's command line")
    parser.add_argument("--simulator", required=True, help="script that runs one four-state simulation")
    parser.add_argument("--counter", type=Path, required=True, help="the dump's counter, built from vcd_activity.c")
    parser.add_argument("--database", type=Path, required=True, help="placed database with its clock tree")
    parser.add_argument("--source", type=Path, required=True, help="the release's source copy, with its bench")
    parser.add_argument("--limits", type=Path, required=True, help="the release's locked limits, for the SRAM estimates")
    parser.add_argument("--sdc", type=Path, required=True, help="constraints of the functional mode")
    parser.add_argument("--settings", default="", help="the release's layout settings over release 1.0's")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--sram-models", type=Path, nargs="+", default=SRAM_MODELS)
    parser.add_argument("--kit-models", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                        / "platforms/asap7/verilog/stdcell")
    parser.add_argument("--min-annotated-pct", type=float, default=95.0)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
    args = parser.parse_args()

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    database = args.database.resolve()
    source = args.source.resolve()
    bench = source / "tb" / "giraffine_dms_tb.sv"
    cases = source / "tests" / "cases"
    for path in (database, bench, cases, args.limits, args.sdc):
        if not path.exists():
            raise ValueError(f"no {path}")
    limits = tomllib.loads(args.limits.read_text())
    estimates = limits.get("power", {}).get("macro_mw", {})
    if not estimates:
        raise ValueError(f"{args.limits} has no [power] macro_mw estimates")
    goal = next((float(entry["max"]) for entry in limits.get("goal", [])
                 if entry.get("figure") == "power_mw" and "max" in entry), None)
    period = clock_period(args.sdc, "clk_pix")
    environment = dict(os.environ, PLATFORM_DIR=str(Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                                                    / "platforms/asap7"),
                       BUILD_DIR=str(database.parent), NETLIST=str(out / "netlist.v"),
                       SDC_FILE=str(args.sdc.resolve()), THREADS=os.environ.get("THREADS", "4"),
                       LAYOUT_SETTINGS=str(Path(args.settings).resolve()) if args.settings else "")
    started = time.monotonic()

    # Netlist of the database, so that the simulated nets are the database's
    environment.update(NETLIST_DATABASE=str(database), NETLIST_OUT=str(out / "netlist.v"))
    run_layout(args.pnr, "write_netlist.tcl", out / "write_netlist.log", environment)
    cell_models(args.kit_models, out / "cells.v")
    netlist_seconds = time.monotonic() - started

    # Workload on the netlist, scan_en and scan_in held at 0 by the bench
    files = [out / "cells.v", *args.sram_models, out / "netlist.v", bench, ROOT / "scripts" / "power_workload.sv"]
    plusargs = ["+test=workload", f"+cases={cases}", f"+period_ns={period / 1000.0!r}"]
    status, text, counter_status, counter_text = simulate(args.simulator, args.counter, files, out, plusargs,
                                                          args.timeout)
    verdict = bench_verdict(status, text)
    if verdict != "PASS":
        raise ValueError(f"the workload failed on the netlist: {verdict}; see {out / 'workload.log'}")
    if counter_status != 0:
        raise ValueError(f"the dump's counter failed (exit {counter_status}): {counter_text.strip()}")
    timescale, end, changes, nets = read_counts(out / "counts.tsv")
    if changes == 0 or end == 0 or not nets:
        raise ValueError(f"the dump of the workload is empty ({len(nets)} nets, {changes} changes, "
                         f"last step {end}); see {out / 'workload.log'}")
    if timescale != "1ps":
        raise ValueError(f"the dump counts time in '{timescale}', not 1ps")
    cycles = re.search(r"^\d+ RGB beats checked.*?, (\d+) clk_pix cycles$", text, re.M)
    if not cycles or abs(int(cycles.group(1)) * period - end) > 0.01 * end:
        raise ValueError(f"the dump ends at {end} ps, but the bench ran "
                         f"{cycles.group(1) if cycles else 'an unknown number of'} cycles of {period:g} ps")
    clock = next((toggles for name, toggles, _ in nets if name == "clk_pix"), 0)
    if abs(clock * period / end - 2.0) > 0.01:
        raise ValueError(f"clk_pix toggles {clock} times in the dump's {end} ps")
    write_activity(nets, end, period, out / "activity.tsv")
    simulation_seconds = time.monotonic() - started - netlist_seconds

    # Power on the placed wires
    environment.update(POWER_DATABASE=str(database), POWER_ACTIVITY=str(out / "activity.tsv"),
                       POWER_REPORT=str(out / "power.json"), POWER_SRAM_REPORT=str(out / "power_srams.json"),
                       POWER_MIN_ANNOTATED_PCT=str(args.min_annotated_pct))
    run_layout(args.pnr, "power_estimate.tcl", out / "power.log", environment)
    power_seconds = time.monotonic() - started - netlist_seconds - simulation_seconds
    log = (out / "power.log").read_text()
    report = json.loads((out / "power.json").read_text())
    share = re.search(r"^Pins with simulated activity: (\d+) of (\d+) \(([\d.]+)%\)$", log, re.M)
    if not share:
        raise ValueError(f"no share of annotated pins in {out / 'power.log'}")
    srams = [(name.replace("\\", ""), master, float(rate))
             for name, master, rate, _ in re.findall(r"^SRAM (\S+) (\S+) ([\d.]+) (\w+)$", log, re.M)]
    unknown = {master for _, master, _ in srams} - set(estimates)
    if not srams or unknown:
        raise ValueError(f"SRAMs without an estimate in {args.limits}: {', '.join(sorted(unknown)) or 'no SRAMs'}")
    sram_power = {entry["name"].replace("\\", ""): entry
                  for entry in json.loads((out / "power_srams.json").read_text())}

    # The limits' estimate for each SRAM comes on top of its Liberty view's figure
    groups = {group: group_power(report, group) for group in
              ("Sequential", "Combinational", "Clock", "Macro", "Total")}
    estimate_mw = sum(float(estimates[master]) for _, master, _ in srams)
    internal, switching, leakage, total = (value * 1e3 for value in groups["Total"])
    total += estimate_mw
    macro_mw = groups["Macro"][3] * 1e3 + estimate_mw
    lines = [f"Power estimate at SS of {database} on the workload, whole run of {end / 1000.0:.1f} ns "
             f"({end / period:.0f} clk_pix cycles)",
             f"  pins with simulated activity  {share.group(1)} of {share.group(2)} ({share.group(3)}%)",
             f"  {'figure':28} {'mW':>9}"]
    for label, value in (("power", total), ("internal", internal), ("switching", switching),
                         ("leakage", leakage), ("clock", groups["Clock"][3] * 1e3),
                         ("sequential", groups["Sequential"][3] * 1e3),
                         ("combinational", groups["Combinational"][3] * 1e3), ("macro", macro_mw),
                         ("  of it the limits' estimates", estimate_mw), ("logic (power less macro)", total - macro_mw)):
        lines.append(f"  {label:28} {value:9.3f}")
    lines.append(f"  {'SRAM':52} {'clock':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'view':>9} "
                 f"{'estimate':>9}")
    lines.append(f"  {'':52} {'/cycle':>7} {'mW':>9} {'mW':>9} {'mW':>9} {'mW':>9} {'mW':>9}")
    for name, master, rate in sorted(srams):
        entry = sram_power.get(name)
        if entry is None:
            raise ValueError(f"no power of SRAM {name} in {out / 'power_srams.json'}")
        values = [float(entry[key]) * 1e3 for key in ("internal", "switching", "leakage", "total")]
        lines.append(f"  {name:52} {rate:7.3f} {values[0]:9.3f} {values[1]:9.3f} {values[2]:9.3f} "
                     f"{values[3]:9.3f} {float(estimates[master]):9.3f}")
    if goal is not None:
        lines.append(f"  goal of the limits: power_mw at most {goal:g}, estimate {total:.1f} mW, "
                     f"{'under' if total <= goal else 'over'} it by {abs(goal - total):.1f} mW")
    lines.append(f"  run time: netlist {netlist_seconds:.0f} s, simulation and count {simulation_seconds:.0f} s, "
                 f"power {power_seconds:.0f} s")
    lines.append(f"POWER ESTIMATE DONE: {total:.1f} mW; reports in {out}")
    (out / "power_estimate.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print(f"POWER ESTIMATE FAIL: {error}")
        sys.exit(1)
