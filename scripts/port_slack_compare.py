#!/usr/bin/env python3
"""Worst setup at SS and hold at FF of each port group in the flow's report and in sign-off's timing
run, side by side. Sign-off's figures are read from its per-corner timing facts (func mode): output
ports from its output checks, input ports from the endpoints whose worst path starts at them."""
import argparse
import csv
import fnmatch
import re
import sys

GROUPS = [
    ("west_inputs", "in", ["sbi_*"]),
    ("east_outputs", "out", ["sbo_*"]),
    ("rgb_outputs", "out", ["rgb_*"]),
    ("control_inputs", "in", ["cfg_req", "cfg_we", "cfg_addr*", "cfg_wdata*"]),
    ("control_outputs", "out", ["cfg_ack", "cfg_rdata*"]),
    ("pixel_reset", "in", ["rst_pix_n"]),
    ("config_reset", "in", ["rst_cfg_n"]),
    ("scan_inputs", "in", ["scan_in*"]),
    ("scan_outputs", "out", ["scan_out*"]),
]


def group_of(port, direction):
    for name, kind, patterns in GROUPS:
        if kind == direction and any(fnmatch.fnmatchcase(port, p) for p in patterns):
            return name
    return None


def signoff_slacks(run):
    worst = {}
    for corner, side in (("SS", "max"), ("FF", "min")):
        path = f"{run}/timing/func/{corner}/sta.tsv"
        try:
            rows = list(csv.reader(open(path), delimiter="\t"))
        except OSError as error:
            sys.exit(f"port_slack_compare: {error}")
        seen = 0
        for row in rows:
            if len(row) < 7 or row[0] != "slack" or row[1] != side:
                continue
            kind, value, endpoint, startpoint = row[2], float(row[4]) * 1000.0, row[5], row[6]
            if kind.startswith("output"):
                group = group_of(endpoint, "out")
            elif "/" not in startpoint and "$" not in startpoint:
                group = group_of(re.sub(r"\s.*", "", startpoint), "in")
            else:
                continue
            if group is None:
                continue
            seen += 1
            key = (group, "setup" if side == "max" else "hold")
            worst[key] = min(worst.get(key, value), value)
        if seen == 0:
            sys.exit(f"port_slack_compare: no port paths in {path}")
    return worst


def flow_slacks(log):
    worst = {}
    text = open(log).read()
    if "REPORT DONE" not in text:
        sys.exit(f"port_slack_compare: {log} has no end line")
    for name, setup, hold in re.findall(r"^PORT GROUP (\S+)\s+setup\s+(-?[\d.]+) ps\s+hold\s+(-?[\d.]+) ps", text, re.M):
        worst[(name, "setup")] = float(setup)
        worst[(name, "hold")] = float(hold)
    if not worst:
        sys.exit(f"port_slack_compare: no port groups in {log}")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="report_port_groups.tcl log on the flow's extraction")
    parser.add_argument("--signoff", required=True, help="a sign-off run folder")
    parser.add_argument("--tolerance", type=float, default=5.0)
    args = parser.parse_args()
    flow = flow_slacks(args.flow)
    signoff = signoff_slacks(args.signoff)
    print(f"{'port group':<16} {'check':<6} {'flow':>8} {'sign-off':>9} {'difference':>11}")
    over = 0
    for name, _, _ in GROUPS:
        for check in ("setup", "hold"):
            key = (name, check)
            if key not in flow or key not in signoff:
                print(f"{name:<16} {check:<6} {'-' if key not in flow else f'{flow[key]:8.1f}':>8} "
                      f"{'-' if key not in signoff else f'{signoff[key]:9.1f}':>9}   not in both")
                continue
            difference = flow[key] - signoff[key]
            mark = "  over" if abs(difference) > args.tolerance else ""
            over += bool(mark)
            print(f"{name:<16} {check:<6} {flow[key]:8.1f} {signoff[key]:9.1f} {difference:+11.1f}{mark}")
    print(f"{over} differences over {args.tolerance:.0f} ps")


if __name__ == "__main__":
    main()
