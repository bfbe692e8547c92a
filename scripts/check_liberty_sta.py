#!/usr/bin/env python3
# Port timing of the Liberty models against STA of the routed macro, corner by corner

import argparse
import os
import shlex
import subprocess
import sys
from pathlib import Path

LIMIT_PS = 10.0
CORNERS = ("SS", "TT", "FF")
FIGURES = ("setup", "hold", "clock to output max", "clock to output min")
KINDS = (("setup", (0,)), ("hold", (1,)), ("clock to output", (2, 3)))

# Port groups in the order of the interface, by name and direction
GROUPS = (
    ("stripe bus in", "sbi_", "input"),
    ("stripe bus out", "sbo_", "output"),
    ("RGB out", "rgb_", "output"),
    ("control in", "cfg_", "input"),
    ("control out", "cfg_", "output"),
    ("resets", "rst_", "input"),
    ("scan in", "scan_in", "input"),
    ("scan out", "scan_out", "output"),
)


def run_session(script, log, environment):
    command = shlex.split(os.environ["PNR"]) + [script]
    with open(log, "w") as log_file:
        status = subprocess.run(command, env={**os.environ, **environment},
                                stdout=log_file, stderr=subprocess.STDOUT).returncode
    return status == 0


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            continue
        name, direction, *values = line.split("\t")
        figures[name] = (direction, [None if value == "-" else float(value) for value in values])
    return figures


def group_of(name, direction):
    for label, prefix, group_direction in GROUPS:
        if name.startswith(prefix) and direction == group_direction:
            return label
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--spef", default="", help="parasitics of a routed database")
    parser.add_argument("--sdc", required=True, help="the SDC that the models were written from")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--model", nargs=2, action="append", required=True, metavar=("CORNER", "LIB"))
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    if not os.environ.get("PNR"):
        print("LIBERTY STA FAIL: PNR gives no command for the layout tool")
        return 1

    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    script = str(Path(__file__).with_suffix(".tcl"))
    models = dict(args.model)
    failures = []
    worst = None
    for corner in CORNERS:
        if corner not in models:
            failures.append(f"no {corner} model")
            continue
        sides = {}
        for side in ("layout", "model"):
            result = output / f"{corner.lower()}_{side}.tsv"
            log = output / f"{corner.lower()}_{side}.log"
            result.unlink(missing_ok=True)
            ran = run_session(script, log, {
                "CHECK_SIDE": side, "CHECK_OUTPUT": str(result), "CHECK_NETLIST": args.netlist,
                "CHECK_MODEL": models[corner], "LAYOUT_CORNER": corner,
                "LAYOUT_DATABASE": args.database, "LAYOUT_SPEF": args.spef, "LAYOUT_SDC": args.sdc})
            if ran and result.exists():
                sides[side] = read_figures(result)
            else:
                failures.append(f"{corner} {side} timing did not run (see {log})")
        if len(sides) < 2:
            continue

        layout, model = sides["layout"], sides["model"]
        for name in sorted(set(layout) ^ set(model)):
            failures.append(f"{corner}: port {name} only in the {'layout' if name in layout else 'model'}")
        table = {}
        for name in sorted(set(layout) & set(model)):
            direction, timed_figures = layout[name]
            group = table.setdefault(group_of(name, direction), {"ports": 0, "worst": [None] * 4})
            group["ports"] += 1
            for index, (timed, modelled) in enumerate(zip(timed_figures, model[name][1])):
                if timed is None and modelled is None:
                    continue
                if timed is None or modelled is None:
                    failures.append(f"{corner}: {FIGURES[index]} of {name} only in the "
                                    f"{'model' if timed is None else 'layout'}")
                    continue
                difference = modelled - timed
                if group["worst"][index] is None or abs(difference) > abs(group["worst"][index][0]):
                    group["worst"][index] = (difference, name, timed, modelled)
                if worst is None or abs(difference) > abs(worst[0]):
                    worst = (difference, corner, name, FIGURES[index], timed, modelled)

        lines = [f"Model minus STA at {corner} in ps, worst port of each group (STA figure in brackets)",
                 f"  {'group':15} {'ports':>5} " + " ".join(f"{figure:>20}" for figure in FIGURES)]
        for label in [group[0] for group in GROUPS] + ["other"]:
            if label not in table:
                continue
            cells = []
            for entry in table[label]["worst"]:
                cells.append("-" if entry is None else f"{entry[0]:+.1f} ({entry[2]:.0f})")
            lines.append(f"  {label:15} {table[label]['ports']:5d} " + " ".join(f"{cell:>20}" for cell in cells))
        (output / f"{corner.lower()}_groups.txt").write_text("\n".join(lines) + "\n")

        # The arc of each kind whose model and STA figures lie furthest apart
        parts = []
        for kind, indices in KINDS:
            entries = [(entry, FIGURES[index]) for group in table.values() for index in indices
                       for entry in [group["worst"][index]] if entry is not None]
            if not entries:
                failures.append(f"{corner}: no {kind} arc")
                parts.append(f"{kind} none")
                continue
            # Between equal differences, the largest figure is the one shown
            (difference, name, timed, modelled), figure = max(
                entries, key=lambda item: (round(abs(item[0][0]), 1), item[0][3]))
            label = f"{name}, {figure.split()[-1]}" if len(indices) > 1 else name
            parts.append(f"{kind} model {modelled:.1f} STA {timed:.1f} ({difference:+.1f}, {label})")
        print(f"Liberty {corner}: " + "; ".join(parts))

    for failure in failures[:10]:
        print(f"  {failure}")
    if len(failures) > 10:
        print(f"  and {len(failures) - 10} more")
    if worst is None:
        print("LIBERTY STA FAIL: no port timing could be compared")
        return 1
    difference, corner, name, figure, timed, modelled = worst
    over = abs(difference) > LIMIT_PS
    verdict = "FAIL" if over or failures else "PASS"
    print(f"LIBERTY STA {verdict}: worst {abs(difference):.1f} ps ({figure} of {name} at {corner}: "
          f"model {modelled:.1f}, STA {timed:.1f}; limit {LIMIT_PS:.0f} ps)")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
