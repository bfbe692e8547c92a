#!/usr/bin/env python3
"""The layout tool's own congestion figures from a global-route log, as neutral lines."""
import re
import sys

HEADER = "[INFO GRT-0096] Final congestion report:"
TIGHTEST = re.compile(
    r"\[INFO GRT-9011\] Tightest area \((-?[\d.]+), (-?[\d.]+)\) \((-?[\d.]+), (-?[\d.]+)\) um: "
    r"(\d+)% of what detailed routing can fill; ([\d.]+)% of the die is above 100%\.$")
LAYER_ROW = re.compile(r"(M\d+|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+\d+ / +\d+ / +\d+$")
ROUTE_END = re.compile(r"\[INFO LPN-0001\] global_route: wall ")


def fail(message):
    sys.exit(f"router_congestion: {message}")


def main():
    if len(sys.argv) != 2:
        fail("usage: router_congestion.py LOG")
    path = sys.argv[1]
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    # Every report: its layer table, then the tightest area
    reports = []
    index = 0
    while index < len(lines):
        if lines[index].strip() != HEADER:
            if "Tightest area" in lines[index]:
                fail(f"{path}:{index + 1}: tightest area outside a congestion report")
            index += 1
            continue
        start = index + 1
        layers = {}
        index += 3
        while index < len(lines) and not lines[index].startswith("-----"):
            match = LAYER_ROW.match(lines[index].strip())
            if not match:
                fail(f"{path}:{index + 1}: unparsed layer row: {lines[index].strip()}")
            layers[match.group(1)] = float(match.group(4))
            index += 1
        index += 1
        total = LAYER_ROW.match(lines[index].strip()) if index < len(lines) else None
        if not total or total.group(1) != "Total":
            fail(f"{path}:{start}: congestion report ends before its total")
        layers["Total"] = float(total.group(4))
        index += 1
        while index < len(lines) and not lines[index].strip():
            index += 1
        tightest = TIGHTEST.match(lines[index].strip()) if index < len(lines) else None
        if not tightest:
            fail(f"{path}:{start}: congestion report without a parsed tightest area")
        ended = any(ROUTE_END.match(line) for line in lines[index + 1:index + 8])
        if not ended:
            fail(f"{path}:{index + 1}: global routing did not finish after this report")
        reports.append((layers, tightest.groups()))
        index += 1

    if not reports:
        fail(f"no congestion report in {path}")

    # The last report stands for the log
    layers, (x0, y0, x1, y1, fill, above) = reports[-1]
    print(f"router tightest: {fill}% at ({x0},{y0})-({x1},{y1}); {above}% of the die above 100%; "
          f"reports in log: {len(reports)}")
    usage = ", ".join(f"{name} {value:.2f}%" for name, value in layers.items() if name not in ("M1", "Total"))
    print(f"router usage by layer: {usage}; total {layers['Total']:.2f}%")


if __name__ == "__main__":
    main()
