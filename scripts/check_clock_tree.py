#!/usr/bin/env python3
# Insertion delay, skew and port-register spread of clk_pix at every corner and mode

import argparse
import os
import shlex
import subprocess
import sys
from pathlib import Path

INSERTION_LIMIT_PS = 380.0
SKEW_LIMIT_PS = 60.0
PORT_SPREAD_LIMIT_PS = 30.0
CORNERS = ("SS", "TT", "FF")


def run_session(script, log, environment):
    command = shlex.split(os.environ["PNR"]) + [script]
    with open(log, "w") as log_file:
        status = subprocess.run(command, env={**os.environ, **environment},
                                stdout=log_file, stderr=subprocess.STDOUT).returncode
    return status == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--spef", default="", help="parasitics of a routed database")
    parser.add_argument("--mode", nargs=2, action="append", required=True,
                        metavar=("NAME", "SDC"))
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    if not os.environ.get("PNR"):
        print("CLOCK TREE FAIL: PNR gives no command for the layout tool")
        return 1

    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    script = str(Path(__file__).with_suffix(".tcl"))
    rows = []
    failures = []
    for corner in CORNERS:
        for mode, sdc in args.mode:
            result = output / f"{corner.lower()}_{mode}.tsv"
            log = output / f"{corner.lower()}_{mode}.log"
            result.unlink(missing_ok=True)
            ran = run_session(script, log, {
                "LAYOUT_CORNER": corner, "LAYOUT_DATABASE": args.database, "LAYOUT_SPEF": args.spef,
                "LAYOUT_SDC": sdc, "CHECK_MODE": mode, "CHECK_OUTPUT": str(result)})
            if not ran or not result.exists():
                failures.append(f"{corner} {mode} did not run (see {log})")
                continue
            fields = result.read_text().split()
            registers, unclocked = int(fields[2]), int(fields[3])
            insertion, skew, spread, mean = (float(value) for value in fields[4:8])
            groups = [group.split(":") for group in fields[8:]]
            rows.append((corner, mode, registers, insertion, skew, spread, mean, groups))
            if unclocked:
                failures.append(f"{corner} {mode}: {unclocked} registers without a clock arrival")

    print(f"clk_pix on {args.database}")
    print(f"{'corner':6} {'mode':5} {'registers':>9} {'insertion':>9} {'skew':>6} "
          f"{'port spread':>11}  port register means (ps)")
    for corner, mode, registers, insertion, skew, spread, mean, groups in rows:
        means = ", ".join(f"{name} {float(time):.1f} ({count})" for name, count, time in groups)
        print(f"{corner:6} {mode:5} {registers:9d} {insertion:9.1f} {skew:6.1f} {spread:11.1f}  {means}")
    for failure in failures:
        print(f"  {failure}")

    if not rows:
        print("CLOCK TREE FAIL: no corner could be timed")
        return 1
    worst_insertion = max(rows, key=lambda row: row[3])
    worst_skew = max(rows, key=lambda row: row[4])
    worst_spread = max(rows, key=lambda row: row[5])
    over = [name for name, value, limit in (
        ("insertion", worst_insertion[3], INSERTION_LIMIT_PS), ("skew", worst_skew[4], SKEW_LIMIT_PS),
        ("port registers", worst_spread[5], PORT_SPREAD_LIMIT_PS)) if value > limit]
    if over:
        print(f"  over the limit: {', '.join(over)}")
    verdict = "FAIL" if over or failures else "PASS"
    print(f"CLOCK TREE {verdict}: insertion {worst_insertion[3]:.1f} ps at {worst_insertion[0]} "
          f"(limit {INSERTION_LIMIT_PS:.0f}), skew {worst_skew[4]:.1f} ps at {worst_skew[0]} "
          f"(limit {SKEW_LIMIT_PS:.0f}), port registers {worst_spread[5]:.1f} ps from their mean "
          f"at {worst_spread[0]} (limit {PORT_SPREAD_LIMIT_PS:.0f}), "
          f"{len(rows)} of {len(CORNERS) * len(args.mode)} corners and modes timed")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
