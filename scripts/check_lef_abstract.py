#!/usr/bin/env python3
# A LEF abstract against a reference abstract: the same macro, size and pins, on the same layers at the same offsets.
# With --own-size the outline may differ, and the pins keep their names, order, layers, shapes and edges.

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
    return macros[0], (float(size.group(1)), float(size.group(2))), pins, list(pins)


def same_shapes(ours, theirs):
    return len(ours) == len(theirs) and all(
        a[0] == b[0] and all(abs(p - q) <= TOLERANCE_UM for p, q in zip(a[1:], b[1:])) for a, b in zip(ours, theirs))


def describe(shapes):
    return ", ".join(f"{layer} ({x0:.3f}, {y0:.3f})-({x1:.3f}, {y1:.3f})" for layer, x0, y0, x1, y1 in shapes[:2]) + \
        (f" and {len(shapes) - 2} more" if len(shapes) > 2 else "")


def edge(shape, size):
    """Edge of the outline that a pin shape touches"""
    _, x0, y0, x1, y1 = shape
    width, height = size
    touching = [name for name, on_edge in (("west", abs(x0) <= TOLERANCE_UM), ("east", abs(x1 - width) <= TOLERANCE_UM),
                                           ("south", abs(y0) <= TOLERANCE_UM), ("north", abs(y1 - height) <= TOLERANCE_UM))
                if on_edge]
    return touching[0] if len(touching) == 1 else "inside" if not touching else "corner"


def edge_order(pins, size):
    """Signal pins of each edge, from south to north or from west to east"""
    edges = {}
    for name, (_, use, shapes) in pins.items():
        if use in ("POWER", "GROUND") or len(shapes) != 1:
            continue
        side = edge(shapes[0], size)
        along = shapes[0][2] if side in ("west", "east") else shapes[0][1]
        edges.setdefault(side, []).append((along, name))
    return {side: [name for _, name in sorted(names)] for side, names in edges.items()}


def own_size_faults(abstract, reference):
    """Pins of an abstract with an outline of its own against the reference's"""
    (_, size, pins, order), (_, reference_size, reference_pins, reference_order) = abstract, reference
    faults = []
    common = [pin for pin in order if pin in reference_pins]
    if common != [pin for pin in reference_order if pin in pins]:
        faults.append("the pins are listed in another order than the reference's")
    for pin in sorted(set(pins) & set(reference_pins)):
        _, use, shapes = pins[pin]
        _, _, reference_shapes = reference_pins[pin]
        layers = sorted({shape[0] for shape in shapes})
        reference_layers = sorted({shape[0] for shape in reference_shapes})
        if layers != reference_layers:
            faults.append(f"pin {pin} on {', '.join(layers)}, the reference on {', '.join(reference_layers)}")
            continue
        if use in ("POWER", "GROUND"):
            continue
        if len(shapes) != 1 or len(reference_shapes) != 1:
            faults.append(f"pin {pin} has {len(shapes)} shapes and the reference {len(reference_shapes)}, not one each")
            continue
        dimensions = [shapes[0][3] - shapes[0][1], shapes[0][4] - shapes[0][2]]
        reference_dimensions = [reference_shapes[0][3] - reference_shapes[0][1],
                                reference_shapes[0][4] - reference_shapes[0][2]]
        if any(abs(ours - theirs) > TOLERANCE_UM for ours, theirs in zip(dimensions, reference_dimensions)):
            faults.append(f"pin {pin} is {dimensions[0]:.3f} x {dimensions[1]:.3f} um, the reference "
                          f"{reference_dimensions[0]:.3f} x {reference_dimensions[1]:.3f} um")
        side, reference_side = edge(shapes[0], size), edge(reference_shapes[0], reference_size)
        if side != reference_side:
            faults.append(f"pin {pin} on the {side} edge, the reference on the {reference_side}")

    # Order along each edge, over the pins that both have there
    edges, reference_edges = edge_order(pins, size), edge_order(reference_pins, reference_size)
    for side in ("west", "east", "south", "north"):
        ours, theirs = edges.get(side, []), reference_edges.get(side, [])
        shared = set(ours) & set(theirs)
        ours, theirs = [pin for pin in ours if pin in shared], [pin for pin in theirs if pin in shared]
        if ours != theirs:
            first = next(index for index, (a, b) in enumerate(zip(ours, theirs)) if a != b)
            faults.append(f"{side} edge: pin {first + 1} along it is {ours[first]}, the reference's {theirs[first]}")

    # The stripe bus joins abutted instances, so each sbi pin and its sbo twin share one offset and layer
    for pin in sorted(name for name in pins if name.startswith("sbi_")):
        twin = "sbo_" + pin[4:]
        if twin not in pins or len(pins[pin][2]) != 1 or len(pins[twin][2]) != 1:
            continue
        west_layer, _, west_y0, _, west_y1 = pins[pin][2][0]
        east_layer, _, east_y0, _, east_y1 = pins[twin][2][0]
        if west_layer != east_layer or abs(west_y0 - east_y0) > TOLERANCE_UM or abs(west_y1 - east_y1) > TOLERANCE_UM:
            faults.append(f"{pin} on {west_layer} at y {west_y0:.3f}, {twin} on {east_layer} at y {east_y0:.3f}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="the abstract that the other must match")
    parser.add_argument("--own-size", action="store_true",
                        help="the abstract has an outline of its own, so sizes and offsets are not compared")
    parser.add_argument("lef")
    args = parser.parse_args()

    try:
        reference = read_abstract(args.reference)
        abstract = read_abstract(args.lef)
    except (OSError, ValueError) as error:
        print(f"LEF ABSTRACT FAIL: cannot read an abstract ({error})")
        return 1

    faults = []
    (name, size, pins, _), (reference_name, reference_size, reference_pins, _) = abstract, reference
    if name != reference_name:
        faults.append(f"macro {name}, the reference {reference_name}")
    if not args.own_size and any(abs(ours - theirs) > TOLERANCE_UM for ours, theirs in zip(size, reference_size)):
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
        if not args.own_size and not same_shapes(shapes, reference_shapes):
            faults.append(f"pin {pin} at {describe(shapes)}, the reference at {describe(reference_shapes)}")
    if args.own_size:
        faults += own_size_faults(abstract, reference)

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
