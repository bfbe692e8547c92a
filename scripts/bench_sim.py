#!/usr/bin/env python3
"""Runs the bench's runs in the project's simulator, on the two-lane or the one-lane build."""

import argparse
import json
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CONFIG = ROOT / "signoff" / "giraffine_dms.toml"
LIMITS = ROOT / "signoff" / "giraffine_dms.limits.toml"
BENCH_TOP = "giraffine_dms_tb"
ONE_LANE_TOP = "giraffine_dms_one_lane"
ROW_BEATS = 512

# Files beside the sign-off bench: checks that reach inside the RTL, and the LANES = 1 override
HOLD_CHECK = ROOT / "tb" / "dms_cfg_cdc_hold_check.sv"
ONE_LANE_FILE = ROOT / "tb" / "giraffine_dms_one_lane.sv"


def goal(limits, figure, bound, path):
    for entry in limits.get("goal", []):
        if entry.get("figure") == figure and bound in entry:
            return float(entry[bound])
    raise ValueError(f"{path} has no {bound} for {figure}")


def run_name(plusargs):
    return plusargs.split()[0].removeprefix("+test=")


def bench_verdict(status, text):
    """PASS, or what made the run fail"""
    verdicts = re.findall(r"^BENCH (?:PASS|FAIL).*$", text, re.M)
    if status == 0 and verdicts == ["BENCH PASS"]:
        return "PASS"
    if verdicts and verdicts[-1] != "BENCH PASS":
        return verdicts[-1]
    return f"no BENCH PASS (exit {status})"


def generate_cases(lanes, out, two_lane_cases, period):
    if lanes == 2:
        return two_lane_cases
    cases = out / "cases"
    generator = subprocess.run([sys.executable, str(ROOT / "tests" / "gen_cases.py"), "--lanes", str(lanes),
                                "--period-ns", str(period), "--out", str(cases)],
                               cwd=ROOT, capture_output=True, text=True)
    (out / "gen_cases.log").write_text(generator.stdout + generator.stderr)
    if generator.returncode != 0:
        raise ValueError(f"the case generator failed (exit {generator.returncode}), see {out / 'gen_cases.log'}")
    return cases


def check_figures(figures, lanes, min_rate, max_extra):
    """Prints the workload's figures against the goals and returns what missed"""
    try:
        measured_lanes = int(figures["lanes"])
        rate = float(figures["pixels_per_cycle"]) / measured_lanes
        extra = int(figures["extra_latency_cycles"])
    except (KeyError, ValueError, ZeroDivisionError):
        return [f"the workload printed no complete set of figures ({figures or 'none'})"]

    rate_met = rate >= min_rate
    extra_met = extra <= max_extra
    print(f"{'figure':28} {'value':>8}  goal")
    print(f"{'lanes':28} {measured_lanes:>8}  {lanes}")
    print(f"{'pixels per lane per cycle':28} {rate:>8.4f}  >= {min_rate:g}: {'met' if rate_met else 'missed'}")
    print(f"{'latency beyond five lines':28} {extra:>8}  <= {max_extra:g} cycles "
          f"(a line is {ROW_BEATS * 2 // measured_lanes} cycles): {'met' if extra_met else 'missed'}")
    misses = []
    if measured_lanes != lanes:
        misses.append(f"the workload ran with {measured_lanes} lanes, not {lanes}")
    if not rate_met:
        misses.append(f"{rate:.4f} pixels per lane per cycle, under the goal of {min_rate:g}")
    if not extra_met:
        misses.append(f"{extra} cycles of latency beyond five lines, over the goal of {max_extra:g}")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="script that runs one bench run")
    parser.add_argument("--lanes", type=int, choices=(1, 2), required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="another copy of the RTL folder")
    parser.add_argument("--period-ns", type=float, help="clk_pix period in place of design.json's")
    parser.add_argument("--cases", type=Path, default=ROOT / "tests" / "cases",
                        help="the two-lane cases; one lane generates its own at the period")
    parser.add_argument("--limits", type=Path, default=LIMITS, help="the limits whose goals the figures must meet")
    parser.add_argument("--max-extra-latency", type=float, help="in place of the specification's goal")
    parser.add_argument("--min-pixels-per-lane-cycle", type=float, help="in place of the specification's goal")
    parser.add_argument("--misses", default="", help="runs listed as known misses, which must still fail")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one run")
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    config = tomllib.loads(CONFIG.read_text())
    limits = tomllib.loads(args.limits.read_text())
    max_extra = args.max_extra_latency
    if max_extra is None:
        max_extra = goal(limits, "bench_extra_latency_cycles", "max", args.limits)
    min_rate = args.min_pixels_per_lane_cycle
    if min_rate is None:
        min_rate = goal(limits, "pixels_per_lane_cycle", "min", args.limits)
    runs = design["bench"]["plusargs"]
    misses = set(args.misses.split())
    unknown = misses - {run_name(plusargs) for plusargs in runs}
    if unknown:
        raise ValueError(f"listed misses that are no run of the bench: {' '.join(sorted(unknown))}")

    # The sign-off bench's files, with the SRAM models that sign-off names and the files beside it
    out = args.out.resolve()
    logs = out / "runs"
    logs.mkdir(parents=True, exist_ok=True)
    period = args.period_ns if args.period_ns is not None else design["clocks"][0]["period_ns"]
    cases = generate_cases(args.lanes, out, args.cases.resolve(), period)
    if not cases.is_dir():
        raise ValueError(f"no case folder {cases}")
    models = [model for macro in config.get("macro", []) for model in macro.get("model", [])]
    files = [args.rtl.resolve() / Path(name).relative_to("rtl") for name in design["files"]]
    files += [ROOT / name for name in [*models, *design["bench"]["files"]]]
    files.append(HOLD_CHECK)
    tops = [BENCH_TOP]
    if args.lanes == 1:
        files.append(ONE_LANE_FILE)
        tops.append(ONE_LANE_TOP)
    file_list = out / "files.f"
    file_list.write_text("".join(f"{path.resolve()}\n" for path in files))

    failures = []
    figures = {}
    print(f"{'run':16} result ({args.lanes} lane{'s' if args.lanes > 1 else ''})")
    for plusargs in runs:
        name = run_name(plusargs)
        log = logs / f"{name}.log"
        command = [str(ROOT / args.simulator), str(file_list), ",".join(tops), *plusargs.split(),
                   f"+cases={cases}", f"+period_ns={period}"]
        try:
            result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=args.timeout)
            status, text = result.returncode, result.stdout + result.stderr
        except subprocess.TimeoutExpired as error:
            status, text = -1, f"{error.stdout or ''}\ntime-out after {args.timeout} s\n"
        except OSError as error:
            status, text = 127, f"{error}\n"
        log.write_text(text)
        verdict = bench_verdict(status, text)
        if name == "workload":
            figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M))
        if name in misses:
            if verdict == "PASS":
                failures.append(f"{name} is listed as a miss but passes")
            verdict = f"listed miss: {verdict}"
        elif verdict != "PASS":
            failures.append(f"{name}: {verdict}")
        print(f"{name:16} {verdict}")

    print()
    failures += check_figures(figures, args.lanes, min_rate, max_extra)
    print()
    if failures:
        for failure in failures:
            print(f"  {failure}")
        print(f"BENCH SIM FAIL: {len(failures)} of the runs and figures failed; logs in {logs}")
        return 1
    listed = f", {len(misses)} of them listed misses" if misses else ""
    print(f"BENCH SIM PASS: {len(runs)} runs at {args.lanes} lane{'s' if args.lanes > 1 else ''}{listed}; logs in {logs}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"BENCH SIM FAIL: {error}")
        sys.exit(1)
