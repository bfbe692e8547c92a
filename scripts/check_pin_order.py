#!/usr/bin/env python3
# Port order, directions and widths of the hand-off netlist against the interface specification's port table

import argparse
import re
import sys

DIRECTIONS = {"in": "input", "out": "output"}


def read_table(path):
    lines = open(path).read().splitlines()
    try:
        start = next(index for index, line in enumerate(lines)
                     if line == "Ports" and re.fullmatch(r"-+", lines[index + 1]))
    except StopIteration:
        raise ValueError("no Ports section")
    rows = []
    for index in range(start + 2, len(lines)):
        line = lines[index]
        if index + 1 < len(lines) and re.fullmatch(r"[-=~^]+", lines[index + 1]):
            break
        row = re.match(r"\s*\* - ?(.*)$", line)
        cell = re.match(r"\s*- ?(.*)$", line)
        if row:
            rows.append([row.group(1).strip()])
        elif cell and rows:
            rows[-1].append(cell.group(1).strip())
    if not rows or rows[0][:3] != ["Port", "Dir", "Width"]:
        raise ValueError("the port table does not start with the columns Port, Dir and Width")

    ports = []
    for row in rows[1:]:
        names = re.findall(r"``(\w+)``", row[0])
        directions = [DIRECTIONS.get(word.strip()) for word in row[1].split(",")]
        width = re.fullmatch(r"(\d+)( each)?", row[2])
        if not names or None in directions or not width:
            raise ValueError(f"cannot read the row {row[:3]}")
        if len(directions) == 1:
            directions *= len(names)
        if len(directions) != len(names) or (len(names) > 1 and not width.group(2)):
            raise ValueError(f"the row {row[:3]} does not give each port a direction and a width")
        ports += [(name, direction, int(width.group(1))) for name, direction in zip(names, directions)]
    return ports


def read_netlist(path, module):
    text = open(path).read(1 << 20)
    header = re.search(r"^module\s+" + module + r"\s*\(([^)]*)\);", text, re.M)
    if not header:
        raise ValueError(f"no module {module}")
    order = re.findall(r"\w+", header.group(1))
    body = text[header.end():text.find("endmodule", header.end())]
    declared = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;",
                                                body, re.M):
        if msb and int(lsb) != 0:
            raise ValueError(f"{name} is [{msb}:{lsb}], not counted from bit 0")
        declared[name] = (direction, int(msb) + 1 if msb else 1)
    missing = [name for name in order if name not in declared]
    if missing:
        raise ValueError(f"no declaration of {', '.join(missing)}")
    return [(name, *declared[name]) for name in order]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spec", required=True, help="the interface specification")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", default="giraffine_dms")
    args = parser.parse_args()

    try:
        expected = read_table(args.spec)
    except (OSError, ValueError) as error:
        print(f"PIN ORDER FAIL: cannot read the port table of {args.spec} ({error})")
        return 1
    try:
        found = read_netlist(args.netlist, args.module)
    except (OSError, ValueError) as error:
        print(f"PIN ORDER FAIL: cannot read the ports of {args.netlist} ({error})")
        return 1

    faults = []
    for position in range(max(len(expected), len(found))):
        want = expected[position] if position < len(expected) else None
        have = found[position] if position < len(found) else None
        if want != have:
            def show(port):
                return "nothing" if port is None else f"{port[0]} ({port[1]}, {port[2]} bit{'' if port[2] == 1 else 's'})"
            faults.append(f"port {position + 1}: netlist has {show(have)}, the table {show(want)}")
    for fault in faults[:10]:
        print(f"  {fault}")
    if len(faults) > 10:
        print(f"  and {len(faults) - 10} more")
    verdict = "FAIL" if faults else "PASS"
    print(f"PIN ORDER {verdict}: {len(found)} ports of {args.module} in {args.netlist} against "
          f"the {len(expected)} ports of the interface specification's port table, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
