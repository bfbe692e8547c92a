#!/usr/bin/env python3
# A LEF abstract against a reference abstract: the same macro, size and pins, on the same layers at the same offsets

import argparse
import re
import sys

TOLERANCE_UM = 0.0005


def read_abstract(path):
    text = open(path).read()
    macros = re.findall(r"^\s*MACRO\s+(\S+)\s*$", text, re.M)
    if len(macros) != 1:
        raise ValueError(f"{len(macros)} macros in {path}, not one")
    size = re.search(r"^\s*SIZE\s+([-\d.]+)\s+BY\s+([-\d.]+)\s*;", text, re.M)
    if not size:
        raise ValueError(f"no SIZE in {path}")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
        use = re.search(r"^\s*USE\s+(\w+)", body, re.M)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if len(words) != 5:
                    raise ValueError(f"pin {name} in {path}: cannot read '{line.strip()}'")
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif words[0] in ("POLYGON", "VIA"):
                raise ValueError(f"pin {name} in {path}: {words[0]} shapes are not compared")
        if name in pins:
            raise ValueError(f"pin {name} twice in {path}")
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    if not pins:
        raise ValueError(f"no pins in {path}")
    return macros[0], (float(size.group(1)), float(size.group(2))), pins


def same_shapes(ours, theirs):
    return len(ours) == len(theirs) and all(
        a[0] == b[0] and all(abs(p - q) <= TOLERANCE_UM for p, q in zip(a[1:], b[1:])) for a, b in zip(ours, theirs))


def describe(shapes):
    return ", ".join(f"{layer} ({x0:.3f}, {y0:.3f})-({x1:.3f}, {y1:.3f})" for layer, x0, y0, x1, y1 in shapes[:2]) + \
        (f" and {len(shapes) - 2} more" if len(shapes) > 2 else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="the abstract that the other must match")
    parser.add_argument("lef")
    args = parser.parse_args()

    try:
        reference = read_abstract(args.reference)
        abstract = read_abstract(args.lef)
    except (OSError, ValueError) as error:
        print(f"LEF ABSTRACT FAIL: cannot read an abstract ({error})")
        return 1

    faults = []
    (name, size, pins), (reference_name, reference_size, reference_pins) = abstract, reference
    if name != reference_name:
        faults.append(f"macro {name}, the reference {reference_name}")
    if any(abs(ours - theirs) > TOLERANCE_UM for ours, theirs in zip(size, reference_size)):
        faults.append(f"size {size[0]:.3f} x {size[1]:.3f} um, the reference {reference_size[0]:.3f} x "
                      f"{reference_size[1]:.3f} um")
    for pin in sorted(set(reference_pins) - set(pins)):
        faults.append(f"pin {pin} is missing")
    for pin in sorted(set(pins) - set(reference_pins)):
        faults.append(f"pin {pin} is not in the reference")
    for pin in sorted(set(pins) & set(reference_pins)):
        direction, use, shapes = pins[pin]
        reference_direction, reference_use, reference_shapes = reference_pins[pin]
        if (direction, use) != (reference_direction, reference_use):
            faults.append(f"pin {pin} is {direction} {use}, the reference {reference_direction} {reference_use}")
        if not same_shapes(shapes, reference_shapes):
            faults.append(f"pin {pin} at {describe(shapes)}, the reference at {describe(reference_shapes)}")

    for fault in faults[:10]:
        print(f"  {fault}")
    if len(faults) > 10:
        print(f"  and {len(faults) - 10} more")
    verdict = "FAIL" if faults else "PASS"
    layers = sorted({shape[0] for _, _, shapes in pins.values() for shape in shapes})
    print(f"LEF ABSTRACT {verdict}: {args.lef} ({size[0]:.3f} x {size[1]:.3f} um, {len(pins)} pins on "
          f"{', '.join(layers)}) against {args.reference}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
