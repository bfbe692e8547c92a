#!/usr/bin/env python3
"""Makeup of each PATH section in a unit report: slack, cells, cell delay and wire delay (ps)."""

import re
import sys


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: path_makeup.py UNIT_REPORT")
    sections = re.split(r"^PATH (\S+)$", open(sys.argv[1]).read(), flags=re.M)
    if len(sections) < 3:
        raise SystemExit("no PATH sections in the report")
    print(f"{'path':16} {'slack':>7} {'cells':>5} {'cell ps':>8} {'wire ps':>8}  start -> end")
    for name, text in zip(sections[1::2], sections[2::2]):
        slack = re.search(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", text, re.M)
        start = re.search(r"^Startpoint: (\S+)", text, re.M)
        end = re.search(r"^Endpoint: (\S+)", text, re.M)
        if not (slack and start and end):
            raise SystemExit(f"section {name}: no complete path")
        arrival = text[:text.index("data arrival time")]
        cells = wire = 0.0
        count = 0
        # Output pins carry a fan-out and their cell's delay; input pins the wire's
        for line in arrival.splitlines():
            match = re.match(r"^\s*(\d+\s+)?(-?[0-9.]+)\s+(-?[0-9.]+) [\^v] \S+ \(", line)
            if not match:
                continue
            if match.group(1):
                cells += float(match.group(2))
                count += 1
            else:
                wire += float(match.group(2))
        print(f"{name:16} {float(slack.group(1)):7.1f} {count:5d} {cells:8.1f} {wire:8.1f}  {start.group(1)} -> {end.group(1)}")


if __name__ == "__main__":
    main()
