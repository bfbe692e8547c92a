#!/usr/bin/env python3
"""Four-state run of one bench test on a routed netlist with the SRAM models of a sign-off configuration."""

import argparse
import json
import os
import re
import signal
import subprocess
import sys
import tomllib
from pathlib import Path

from netlist_sim import ROOT, cell_models

BENCH_TOP = "giraffine_dms_tb"
ARMED_CHECK = ROOT / "scripts" / "sram_clock_check_armed.sv"
GATE_PATTERN = re.compile(r"^\s*ICGx\w+\s+\\?(u_\w+_buf\S*\.u_sram\.u_clock_gate\.u_cell)\s*\(", re.M)
MODELS_MESSAGE = "clock edge with ce_in low while scan_en is low"


def sram_models(config):
    models = [ROOT / name for macro in tomllib.loads(Path(config).read_text()).get("macro", [])
              for name in macro.get("model", [])]
    if not models:
        raise ValueError(f"{config} names no SRAM model")
    for model in models:
        if not model.is_file():
            raise ValueError(f"missing SRAM model {model}")
    return models


def tie_enable_high(netlist, gate, output):
    """Copies the netlist with the gate's ENA pin on a constant 1 and returns the net that drove it"""
    text = Path(netlist).read_text()
    gates = GATE_PATTERN.findall(text)
    if gate not in gates:
        raise ValueError(f"no SRAM clock gate {gate} in {netlist} ({len(gates)} gates: {', '.join(gates[:3])} ...)")
    start = re.search(r"\\?" + re.escape(gate) + r"\s*\(", text).end()
    end = text.index(");", start)
    pins, count = re.subn(r"\.ENA\(([^()]*)\)", r".ENA(1'b1)", text[start:end])
    if count != 1:
        raise ValueError(f"{count} ENA pins on {gate}")
    driver = re.search(r"\.ENA\(([^()]*)\)", text[start:end]).group(1).strip()
    output.write_text(text[:start] + pins + text[end:])
    return driver, len(gates)


def run(command, log, timeout, environment):
    """Runs the simulation into log and returns its exit status and text; a time-out is status -1"""
    with open(log, "w") as log_file:
        try:
            process = subprocess.Popen(command, stdout=log_file, stderr=subprocess.STDOUT,
                                       env=environment, start_new_session=True)
        except OSError as error:
            log_file.write(f"{error}\n")
            return 127, log.read_text()
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            log_file.write(f"\ntime-out after {timeout} s\n")
            status = -1
    return status, log.read_text()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bench", required=True, help="source copy with tb/ and design.json")
    parser.add_argument("--config", required=True, help="sign-off configuration that names the SRAM models")
    parser.add_argument("--output", required=True)
    parser.add_argument("--test", default="random_start")
    parser.add_argument("--seed", default="12")
    parser.add_argument("--stuck-gate", help="SRAM clock gate whose enable is tied high in a copy of the netlist")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the run")
    parser.add_argument("--kit-models", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell"))
    args = parser.parse_args()
    verdict = "GATESIM STUCK GATE" if args.stuck_gate else "GATESIM MODELS"

    # Inputs
    output = Path(args.output).resolve()
    output.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist).resolve()
    bench = Path(args.bench).resolve()
    try:
        if not netlist.is_file():
            raise ValueError(f"no netlist {netlist}")
        models = sram_models(args.config)
        period = json.loads((bench / "design.json").read_text())["clocks"][0]["period_ns"]
        cell_models(args.kit_models, output / "cells.v")
        if args.stuck_gate:
            faulted = output / f"{netlist.stem}_stuck_gate.v"
            driver, gates = tie_enable_high(netlist, args.stuck_gate, faulted)
            print(f"{args.stuck_gate}: ENA from {driver} tied to 1'b1 in {faulted} (one of {gates} SRAM gates)")
            netlist = faulted
    except StopIteration:
        print(f"{verdict} FAIL: no kit models in {args.kit_models}")
        return 1
    except (OSError, ValueError, KeyError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"{verdict} FAIL: {error}")
        return 1

    # Simulation
    # Every register and the models' package variable start unknown, so no random start
    files = [output / "cells.v", *models, netlist, bench / "tb" / "giraffine_dms_tb.sv", ARMED_CHECK]
    file_list = output / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))
    environment = {name: value for name, value in os.environ.items()
                   if name not in ("CELL_MODELS", "RANDOM_START", "RANDOM_MODULE")}
    log = output / f"{args.test}.log"
    command = [str(ROOT / "tools" / "sim_four_state.sh"), BENCH_TOP, str(file_list),
               f"+test={args.test}", f"+seed={args.seed}", f"+period_ns={period}"]
    status, text = run(command, log, args.timeout, environment)

    # Verdict
    benches = re.findall(r"^BENCH (?:PASS|FAIL).*$", text, re.M)
    armed = re.findall(r"^SRAM CLOCK CHECK ARMED at all (\d+) clk_pix edges$", text, re.M)
    errors = [line for line in text.splitlines() if re.match(r"(%?error|assert)", line, re.I)]
    macros = [line for line in errors if re.search(r"fakeram_256x(64|128)\.v:\d+: .*: " + MODELS_MESSAGE + "$", line)]
    others = [line for line in errors if line not in macros]
    for line in (macros + others)[:5]:
        print(f"  {line}")
    problems = []
    if status == -1:
        problems.append(f"time-out after {args.timeout} s")
    if benches != ["BENCH PASS"]:
        problems.append(f"the bench ends with {benches[-1] if benches else 'no verdict'}")
    if not armed:
        problems.append("the models' check was not seen armed")
    if others:
        problems.append(f"{len(others)} errors other than the models' check")
    if args.stuck_gate:
        macro = args.stuck_gate.split(".u_clock_gate.")[0] + ".u_macro"
        if not macros:
            problems.append("no report from the models' check")
        elif any(macro not in line for line in macros):
            problems.append(f"the models' check reports a macro other than {macro}")
        if status in (0, -1) and not problems:
            problems.append(f"the simulator exits {status}")
    else:
        if macros:
            problems.append(f"the models' check reports {len(macros)} macros")
        if status != 0 and not problems:
            problems.append(f"the simulator exits {status}")

    where = f"{args.test} seed {args.seed} on {netlist}"
    if problems:
        print(f"{verdict} FAIL: {'; '.join(problems)} ({where}); see {log}")
        return 1
    if args.stuck_gate:
        print(f"{verdict} PASS: the models' check fails the run at {macro} alone, armed at all {armed[0]} "
              f"clk_pix edges ({where})")
    else:
        print(f"{verdict} PASS: bench passes with the models' check armed at all {armed[0]} clk_pix edges ({where})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
