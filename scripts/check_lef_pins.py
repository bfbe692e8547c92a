#!/usr/bin/env python3
# Stripe-bus pins of the LEF abstract: each sbi pin on the west edge has its sbo twin on the east edge

import argparse
import re
import sys

# 4 lanes of valid, sof and eol, and 4 lanes of two 12-bit pixels
STRIPE_BUS_BITS = 4 * 3 + 4 * 2 * 12


def read_macro(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise ValueError(f"no SIZE in {path}")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        shapes = []
        layer = None
        for line in body.splitlines():
            line = line.strip()
            if line.startswith("LAYER"):
                layer = line.split()[1]
            elif line.startswith("RECT"):
                x0, y0, x1, y1 = (float(value) for value in line.split()[1:5])
                shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        pins[name] = shapes
    return float(size.group(1)), float(size.group(2)), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    args = parser.parse_args()

    try:
        width, height, pins = read_macro(args.lef)
    except (OSError, ValueError) as error:
        print(f"LEF PINS FAIL: cannot read the abstract ({error})")
        return 1

    tolerance = 0.0005
    west = {name[4:]: shapes for name, shapes in pins.items() if name.startswith("sbi_")}
    east = {name[4:]: shapes for name, shapes in pins.items() if name.startswith("sbo_")}
    faults = []
    for bit in sorted(set(west) | set(east)):
        if bit not in east:
            faults.append(f"sbi_{bit} has no sbo_{bit}")
            continue
        if bit not in west:
            faults.append(f"sbo_{bit} has no sbi_{bit}")
            continue
        west_shapes, east_shapes = west[bit], east[bit]
        if len(west_shapes) != 1 or len(east_shapes) != 1:
            faults.append(f"sbi_{bit} and sbo_{bit} have {len(west_shapes)} and {len(east_shapes)} shapes, not one each")
            continue
        west_layer, wx0, wy0, wx1, wy1 = west_shapes[0]
        east_layer, ex0, ey0, ex1, ey1 = east_shapes[0]
        if abs(wx0) > tolerance:
            faults.append(f"sbi_{bit} is not on the west edge (x {wx0:.3f})")
        if abs(ex1 - width) > tolerance:
            faults.append(f"sbo_{bit} is not on the east edge (x {ex1:.3f} of {width:.3f})")
        if west_layer != east_layer:
            faults.append(f"sbi_{bit} on {west_layer}, sbo_{bit} on {east_layer}")
        if abs(wy0 - ey0) > tolerance or abs(wy1 - ey1) > tolerance:
            faults.append(f"sbi_{bit} at y {wy0:.3f}-{wy1:.3f}, sbo_{bit} at y {ey0:.3f}-{ey1:.3f}")
        if abs((wx1 - wx0) - (ex1 - ex0)) > tolerance:
            faults.append(f"sbi_{bit} reaches {wx1 - wx0:.3f} um in, sbo_{bit} {ex1 - ex0:.3f} um")
    if len(west) != STRIPE_BUS_BITS or len(east) != STRIPE_BUS_BITS:
        faults.append(f"{len(west)} sbi and {len(east)} sbo pins, not {STRIPE_BUS_BITS} each")

    for fault in faults[:10]:
        print(f"  {fault}")
    if len(faults) > 10:
        print(f"  and {len(faults) - 10} more")
    pairs = len(set(west) & set(east))
    layers = sorted({shapes[0][0] for shapes in list(west.values()) + list(east.values()) if shapes})
    verdict = "FAIL" if faults else "PASS"
    print(f"LEF PINS {verdict}: {pairs} sbi/sbo pairs on {', '.join(layers) or 'no layer'}, "
          f"{len(faults)} faults, in {args.lef} ({width:.3f} x {height:.3f} um)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
