#!/usr/bin/env python3
# Insertion delay, skew, port-register spread and SRAM clock arrival of clk_pix at every corner and mode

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


def read_result(path, corner, mode):
    """Figures of one session's result file; raises ValueError on any line it can't read."""
    registers = None
    ports = None
    srams = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "registers" and len(fields) == 8 and registers is None:
                if fields[1:3] != [corner, mode]:
                    raise ValueError(f"result of {fields[1]} {fields[2]}")
                registers = (int(fields[3]), int(fields[4]), *(float(value) for value in fields[5:8]))
            elif fields[0] == "ports" and len(fields) >= 4 and ports is None:
                groups = [group.split(":") for group in fields[3:]]
                if any(len(group) != 3 for group in groups):
                    raise ValueError("port group")
                ports = (float(fields[1]), float(fields[2]),
                         [(name, int(count), float(time)) for name, count, time in groups])
            elif fields[0] == "sram" and len(fields) == 3 and fields[1] not in srams:
                srams[fields[1]] = float(fields[2])
            else:
                raise ValueError("unknown or repeated line")
        except ValueError as error:
            raise ValueError(f"{path}, line {number} ({error}): {line!r}") from None
    for name, found in (("registers", registers), ("ports", ports), ("sram", srams)):
        if not found:
            raise ValueError(f"{path} has no {name} line")
    return registers, ports, srams


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--spef", default="", help="parasitics of a routed database")
    parser.add_argument("--mode", nargs=2, action="append", required=True,
                        metavar=("NAME", "SDC"))
    parser.add_argument("--sram-window", nargs=2, type=float, required=True, metavar=("EARLIEST", "LATEST"),
                        help="SRAM clock arrival from the registers' mean, in ps")
    parser.add_argument("--insertion-limit", type=float, default=INSERTION_LIMIT_PS,
                        help="latest clock arrival at any sink, in ps")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    earliest_allowed, latest_allowed = args.sram_window
    if earliest_allowed > latest_allowed:
        print(f"CLOCK TREE FAIL: SRAM window {earliest_allowed:g} to {latest_allowed:g} ps is empty")
        return 1
    if not os.environ.get("PNR"):
        print("CLOCK TREE FAIL: PNR gives no command for the layout tool")
        return 1

    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    script = str(Path(__file__).with_suffix(".tcl"))
    rows = []
    offsets = {}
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
            try:
                registers, ports, srams = read_result(result, corner, mode)
            except ValueError as error:
                failures.append(f"{corner} {mode}: unreadable result, {error}")
                continue
            count, unclocked, earliest, latest, mean = registers
            spread, port_mean, groups = ports
            relative = {pin: time - mean for pin, time in srams.items()}
            insertion = max(latest, *srams.values())
            rows.append((corner, mode, count, insertion, latest - earliest, spread, mean, groups,
                         min(relative.values()), max(relative.values()), len(srams)))
            for pin, offset in relative.items():
                offsets.setdefault(pin, {})[(corner, mode)] = offset
            if unclocked:
                failures.append(f"{corner} {mode}: {unclocked} registers without a clock arrival")
            for pin, offset in relative.items():
                if not earliest_allowed <= offset <= latest_allowed:
                    failures.append(f"{corner} {mode}: SRAM clock {pin} at {offset:+.1f} ps from the "
                                    f"register mean, outside {earliest_allowed:g} to {latest_allowed:g} ps")

    # Registers
    print(f"clk_pix on {args.database}")
    print(f"{'corner':6} {'mode':5} {'registers':>9} {'insertion':>9} {'skew':>6} "
          f"{'port spread':>11}  port register means (ps)")
    for corner, mode, registers, insertion, skew, spread, mean, groups, *_ in rows:
        means = ", ".join(f"{name} {time:.1f} ({count})" for name, count, time in groups)
        print(f"{corner:6} {mode:5} {registers:9d} {insertion:9.1f} {skew:6.1f} {spread:11.1f}  {means}")

    # SRAM clock pins against their window
    print(f"\nSRAM clock arrival from the registers' mean, window {earliest_allowed:g} to "
          f"{latest_allowed:g} ps")
    print(f"{'corner':6} {'mode':5} {'SRAMs':>5} {'register mean':>13} {'earliest':>8} {'latest':>7}")
    for corner, mode, _, _, _, _, mean, _, sram_earliest, sram_latest, sram_count in rows:
        print(f"{corner:6} {mode:5} {sram_count:5d} {mean:13.1f} {sram_earliest:+8.1f} {sram_latest:+7.1f}")
    timed = [(corner, mode) for corner, mode, *_ in rows]
    print(f"{'SRAM clock pin':60} " + " ".join(f"{corner + ' ' + mode:>9}" for corner, mode in timed))
    for pin in sorted(offsets):
        print(f"{pin:60} " + " ".join(
            f"{offsets[pin][key]:+9.1f}" if key in offsets[pin] else f"{'missing':>9}" for key in timed))
        if len(offsets[pin]) != len(timed):
            failures.append(f"SRAM clock {pin} is missing at some corner or mode")
    for failure in failures:
        print(f"  {failure}")

    if not rows:
        print("CLOCK TREE FAIL: no corner could be timed")
        return 1
    worst_insertion = max(rows, key=lambda row: row[3])
    worst_skew = max(rows, key=lambda row: row[4])
    worst_spread = max(rows, key=lambda row: row[5])
    sram_earliest = min(rows, key=lambda row: row[8])
    sram_latest = max(rows, key=lambda row: row[9])
    over = [name for name, value, limit in (
        ("insertion", worst_insertion[3], args.insertion_limit), ("skew", worst_skew[4], SKEW_LIMIT_PS),
        ("port registers", worst_spread[5], PORT_SPREAD_LIMIT_PS)) if value > limit]
    if over:
        print(f"  over the limit: {', '.join(over)}")
    verdict = "FAIL" if over or failures else "PASS"
    print(f"CLOCK TREE {verdict}: insertion {worst_insertion[3]:.1f} ps at {worst_insertion[0]} "
          f"(limit {args.insertion_limit:.0f}, SRAMs included), register skew {worst_skew[4]:.1f} ps at "
          f"{worst_skew[0]} (limit {SKEW_LIMIT_PS:.0f}), port registers {worst_spread[5]:.1f} ps from their "
          f"mean at {worst_spread[0]} (limit {PORT_SPREAD_LIMIT_PS:.0f}), SRAM clocks {sram_earliest[8]:+.1f} ps "
          f"at {sram_earliest[0]} to {sram_latest[9]:+.1f} ps at {sram_latest[0]} from the register mean "
          f"(window {earliest_allowed:g} to {latest_allowed:g}), "
          f"{len(rows)} of {len(CORNERS) * len(args.mode)} corners and modes timed")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"CLOCK TREE FAIL: the check stopped ({type(error).__name__}: {error})")
        sys.exit(1)
