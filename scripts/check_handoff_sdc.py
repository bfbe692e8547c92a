#!/usr/bin/env python3
# Hand-off SDCs against the block's own constraints: worst and port slack by mode and corner

import argparse
import os
import shlex
import subprocess
import sys
from pathlib import Path

LIMIT_PS = 1.0


def run_session(script, log, environment):
    command = shlex.split(os.environ["PNR"]) + [script]
    with open(log, "w") as log_file:
        status = subprocess.run(command, env={**os.environ, **environment},
                                stdout=log_file, stderr=subprocess.STDOUT).returncode
    return status == 0


def read_slacks(path):
    slacks = {}
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            continue
        name, setup, hold = line.split("\t")
        slacks[name] = tuple(None if value == "-" else float(value) for value in (setup, hold))
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--mode", nargs=3, action="append", required=True, metavar=("MODE", "CORNER", "HANDOFF_SDC"),
                        help="a hand-off SDC with its mode and corner")
    parser.add_argument("--constraints", required=True, help="the block's own SDC of a mode, with MODE in its name")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    if not os.environ.get("PNR"):
        print("HANDOFF SDC FAIL: PNR gives no command for the layout tool")
        return 1

    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    script = str(Path(__file__).with_suffix(".tcl"))
    failures = []
    compared = 0
    worst_difference = 0.0
    for mode, corner, handoff_sdc in args.mode:
        block_sdc = args.constraints.replace("MODE", mode)
        stem = f"{mode}_{corner.lower()}"
        sides = {}
        for side, sdc in (("block", block_sdc), ("handoff", handoff_sdc)):
            result = output / f"{stem}_{side}.tsv"
            log = output / f"{stem}_{side}.log"
            result.unlink(missing_ok=True)
            if not Path(sdc).is_file():
                failures.append(f"{mode} {corner}: no {sdc}")
                continue
            ran = run_session(script, log, {
                "CHECK_SIDE": side, "CHECK_OUTPUT": str(result), "CHECK_NETLIST": args.netlist,
                "LAYOUT_CORNER": corner, "LAYOUT_DATABASE": args.database, "LAYOUT_SPEF": args.spef,
                "LAYOUT_SDC": sdc})
            if ran and result.exists():
                sides[side] = read_slacks(result)
            else:
                failures.append(f"{mode} {corner}: the {side} timing did not run (see {log})")
        if len(sides) < 2:
            continue

        block, handoff = sides["block"], sides["handoff"]
        if "worst" not in block or "worst" not in handoff:
            failures.append(f"{mode} {corner}: no worst slack")
            continue
        for name in sorted(set(block) ^ set(handoff)):
            failures.append(f"{mode} {corner}: {name} only on the {'block' if name in block else 'hand-off'} side")
        largest = (0.0, "", "")
        for name in sorted(set(block) & set(handoff)):
            for kind, ours, theirs in zip(("setup", "hold"), block[name], handoff[name]):
                if ours is None and theirs is None:
                    continue
                if ours is None or theirs is None:
                    failures.append(f"{mode} {corner}: {kind} of {name} unconstrained on the "
                                    f"{'block' if ours is None else 'hand-off'} side")
                    continue
                difference = theirs - ours
                if abs(difference) > abs(largest[0]):
                    largest = (difference, name, kind)
                if abs(difference) > LIMIT_PS:
                    failures.append(f"{mode} {corner}: {kind} of {name} {theirs:.3f} ps, block {ours:.3f} ps")
        compared += 1
        worst_difference = max(worst_difference, abs(largest[0]))
        where = f" ({largest[2]} of {largest[1]})" if largest[1] else ""
        print(f"Hand-off SDC {mode:5} {corner}: setup {handoff['worst'][0]:8.3f} ps (block {block['worst'][0]:8.3f}), "
              f"hold {handoff['worst'][1]:8.3f} ps (block {block['worst'][1]:8.3f}), "
              f"{len(block) - 1} ports, largest difference {largest[0]:+.3f} ps{where}")

    for failure in failures[:10]:
        print(f"  {failure}")
    if len(failures) > 10:
        print(f"  and {len(failures) - 10} more")
    if compared == 0:
        print("HANDOFF SDC FAIL: no mode and corner could be compared")
        return 1
    verdict = "FAIL" if failures else "PASS"
    print(f"HANDOFF SDC {verdict}: {compared} of {len(args.mode)} modes and corners compared, largest difference "
          f"{worst_difference:.3f} ps (limit {LIMIT_PS:.0f} ps)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
