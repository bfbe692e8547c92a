#!/usr/bin/env python3
# Copies of a LEF abstract, each with one seeded fault that the abstract check against the original must catch

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_lef_abstract import TOLERANCE_UM, describe, edge, read_abstract  # noqa: E402


class SeedError(Exception):
    pass


# Kit files

def routing_layer(tech_lef, name):
    """Direction, pitch, width and minimum area of a routing layer in the technology LEF"""
    text = re.sub(r"#[^\n]*", "", open(tech_lef).read())
    block = re.search(rf"^\s*LAYER\s+{re.escape(name)}\s*$(.*?)^\s*END\s+{re.escape(name)}\s*$", text, re.M | re.S)
    if not block:
        raise SeedError(f"no layer {name} in {tech_lef}")
    body = re.sub(r'PROPERTY\s+\w+\s+".*?"\s*;', "", block.group(1), flags=re.S)
    if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
        raise SeedError(f"{name} is no routing layer in {tech_lef}")
    values = {}
    for key in ("DIRECTION", "PITCH", "WIDTH", "AREA"):
        match = re.search(rf"^\s*{key}\s+(\S+)\s*;", body, re.M)
        if match:
            values[key] = match.group(1)
        elif key != "AREA":
            raise SeedError(f"no {key} for layer {name} in {tech_lef}")
    return values["DIRECTION"], float(values["PITCH"]), float(values["WIDTH"]), float(values.get("AREA", 0))


def track_grid(tracks_file, layer, axis):
    """Offset and pitch of a layer's tracks along x or y in the kit's track script"""
    grids = [line.split() for line in open(tracks_file) if line.split()[:2] == ["make_tracks", layer]]
    if len(grids) != 1:
        raise SeedError(f"{len(grids)} track grids of {layer} in {tracks_file}, not one")
    options = dict(zip(grids[0][2::2], grids[0][3::2]))
    try:
        return float(options[f"-{axis}_offset"]), float(options[f"-{axis}_pitch"])
    except KeyError:
        raise SeedError(f"no {axis} offset and pitch for {layer} in {tracks_file}") from None


def layer_tracks(tech_lef, tracks_file, layer, axis):
    """Track offset and pitch of a layer, the pitch being the technology LEF's and equal to the grid's"""
    direction, pitch, width, area = routing_layer(tech_lef, layer)
    offset, grid_pitch = track_grid(tracks_file, layer, axis)
    if abs(grid_pitch - pitch) > TOLERANCE_UM:
        raise SeedError(f"{layer} pitch is {pitch} in {tech_lef} and {grid_pitch} in {tracks_file}")
    return direction, offset, pitch, width, area


def site_width(cell_lef, site):
    text = open(cell_lef).read()
    block = re.search(rf"^\s*SITE\s+{re.escape(site)}\s*$(.*?)^\s*END\s+{re.escape(site)}\s*$", text, re.M | re.S)
    size = block and re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", block.group(1), re.M)
    if not size:
        raise SeedError(f"no size of site {site} in {cell_lef}")
    return float(size.group(1))


# Edits of the abstract's text

def number(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return "0" if text in ("", "-0") else text


def pin_span(text, name):
    spans = [match.span() for match in re.finditer(
        rf"^\s*PIN\s+{re.escape(name)}\s*$.*?^\s*END\s+{re.escape(name)}\s*$", text, re.M | re.S)]
    if len(spans) != 1:
        raise SeedError(f"pin {name} found {len(spans)} times in the abstract, not once")
    return spans[0]


def set_pin_shape(text, name, shape):
    """The pin's one LAYER and RECT lines replaced by the given shape"""
    start, end = pin_span(text, name)
    block = text[start:end]
    layer, x0, y0, x1, y1 = shape
    block, layers = re.subn(r"^(\s*LAYER\s+)\S+(\s*;)", lambda match: match.group(1) + layer + match.group(2),
                            block, flags=re.M)
    block, rects = re.subn(r"^(\s*RECT\s+)[^;\n]*;",
                           lambda match: match.group(1) + " ".join(number(value) for value in (x0, y0, x1, y1)) + " ;",
                           block, flags=re.M)
    if layers != 1 or rects != 1:
        raise SeedError(f"pin {name} has {layers} layers and {rects} shapes, not one each")
    return text[:start] + block + text[end:]


def single_shape(pins, name):
    if name not in pins:
        raise SeedError(f"no pin {name} in the reference")
    shapes = pins[name][2]
    if len(shapes) != 1:
        raise SeedError(f"pin {name} has {len(shapes)} shapes, not one")
    return shapes[0]


def check_free(pins, name, shape, clearance):
    """No other pin shape on the layer within the spacing of the new one"""
    layer, x0, y0, x1, y1 = shape
    for other, (_, _, shapes) in pins.items():
        for other_layer, ox0, oy0, ox1, oy1 in shapes:
            if other != name and other_layer == layer and ox0 < x1 + clearance and ox1 > x0 - clearance \
                    and oy0 < y1 + clearance and oy1 > y0 - clearance:
                raise SeedError(f"{name} on {layer} at ({x0:.3f}, {y0:.3f}) would short or crowd pin {other}")


# Seeded faults

def stripe_pin_track(text, reference, name, tech_lef, tracks_file):
    """A stripe-bus pin one track of its layer further north"""
    _, size, pins, _ = reference
    if not re.match(r"sb[io]_", name):
        raise SeedError(f"{name} is no stripe-bus pin")
    shape = single_shape(pins, name)
    layer, x0, y0, x1, y1 = shape
    if edge(shape, size) not in ("west", "east"):
        raise SeedError(f"pin {name} is not on the west or east edge")
    direction, offset, pitch, width, _ = layer_tracks(tech_lef, tracks_file, layer, "y")
    if direction != "HORIZONTAL":
        raise SeedError(f"pin {name} is on {layer}, which is not horizontal")
    track = ((y0 + y1) / 2 - offset) / pitch
    if abs(track - round(track)) * pitch > TOLERANCE_UM:
        raise SeedError(f"pin {name} at y {(y0 + y1) / 2:.3f} is not on a {layer} track")
    moved = (layer, x0, y0 + pitch, x1, y1 + pitch)
    if moved[4] > size[1] + TOLERANCE_UM:
        raise SeedError(f"pin {name} one track north leaves the die")
    check_free(pins, name, moved, pitch - width)
    note = (f"{name} one {layer} track north, y {y0:.3f} to {moved[2]:.3f} (pitch {pitch} um from the technology LEF, "
            f"track {round(track)} of the grid at offset {offset} um)")
    return set_pin_shape(text, name, moved), {name: [moved]}, None, note


def rgb_pin_layer(text, reference, name, new_layer, tech_lef, tracks_file):
    """An RGB pin on another layer, with the width and track of that layer, still on the south edge"""
    _, size, pins, _ = reference
    if not name.startswith("rgb_"):
        raise SeedError(f"{name} is no RGB pin")
    shape = single_shape(pins, name)
    layer, x0, y0, x1, y1 = shape
    if edge(shape, size) != "south":
        raise SeedError(f"pin {name} is not on the south edge")
    if new_layer == layer:
        raise SeedError(f"pin {name} is on {layer} already")
    direction = routing_layer(tech_lef, new_layer)[0]
    axis = "y" if direction == "HORIZONTAL" else "x"
    _, offset, pitch, width, area = layer_tracks(tech_lef, tracks_file, new_layer, axis)
    length = max(y1 - y0, area / width)
    middle = (x0 + x1) / 2
    if direction == "HORIZONTAL":
        # A stub along the lowest track whose wire lies in the die, which must reach the edge
        centre = offset + pitch * math.ceil((width / 2 - offset) / pitch - 1e-9)
        if abs(centre - width / 2) > TOLERANCE_UM:
            raise SeedError(f"the lowest {new_layer} track at y {centre:.3f} does not reach the south edge")
        moved = (new_layer, middle - length / 2, 0.0, middle + length / 2, width)
    else:
        centre = offset + pitch * round((middle - offset) / pitch)
        moved = (new_layer, centre - width / 2, 0.0, centre + width / 2, length)
    check_free(pins, name, moved, pitch - width)
    note = f"{name} from {layer} to {new_layer}, {describe([moved])}"
    return set_pin_shape(text, name, moved), {name: [moved]}, None, note


def die_one_site(text, reference, site, cell_lef):
    """The die one site narrower. The east-edge pins stay on the edge and the obstructions shrink with it,
    as an abstract written from a narrower floorplan would have them."""
    _, (width, height), pins, _ = reference
    step = site_width(cell_lef, site)
    narrower = width - step
    text, count = re.subn(r"^(\s*SIZE\s+)\S+(\s+BY\s+\S+\s*;)",
                          lambda match: match.group(1) + number(narrower) + match.group(2), text, flags=re.M)
    if count != 1:
        raise SeedError(f"{count} SIZE lines in the abstract, not one")

    # East-edge pins
    moved = {}
    for name, (_, _, shapes) in pins.items():
        if any(abs(shape[3] - width) <= TOLERANCE_UM for shape in shapes):
            if len(shapes) != 1:
                raise SeedError(f"pin {name} with {len(shapes)} shapes touches the east edge")
            layer, x0, y0, x1, y1 = shapes[0]
            moved[name] = [(layer, x0 - step, y0, x1 - step, y1)]
            text = set_pin_shape(text, name, moved[name][0])
        elif any(shape[3] > narrower + TOLERANCE_UM for shape in shapes):
            raise SeedError(f"pin {name} reaches past the narrower die without touching the east edge")
    if not moved:
        raise SeedError("no pin on the east edge")

    # Obstructions
    obstruction = re.search(r"^\s*OBS\s*$.*?^\s*END\s*$", text, re.M | re.S)
    if not obstruction:
        raise SeedError("no OBS section in the abstract")
    rects = []

    def shrink(match):
        values = [float(value) for value in match.group(2).split()]
        if len(values) != 4:
            raise SeedError(f"cannot read obstruction '{match.group(0).strip()}'")
        values = [narrower if abs(value - width) <= TOLERANCE_UM else value for value in values]
        if max(values[0], values[2]) > narrower + TOLERANCE_UM:
            raise SeedError(f"obstruction '{match.group(0).strip()}' reaches past the narrower die")
        rects.append(values)
        return match.group(1) + " ".join(number(value) for value in values) + " ;"

    block = re.sub(r"^(\s*RECT\s+)([^;\n]*);", shrink, obstruction.group(0), flags=re.M)
    if not rects:
        raise SeedError("no obstruction shapes in the OBS section")
    text = text[:obstruction.start()] + block + text[obstruction.end():]
    note = (f"die {width:.3f} to {narrower:.3f} um wide (site {site}, {step} um), "
            f"{len(moved)} east-edge pins and {len(rects)} obstructions with the edge")
    return text, moved, (narrower, height), note


# Check of each copy against what was meant

def verify(path, reference, expected_pins, expected_size):
    """The copy reads as an abstract and differs from the reference in the seeded pins and size only"""
    try:
        copy = read_abstract(path)
    except (OSError, ValueError) as error:
        raise SeedError(f"{path} does not read as an abstract ({error})") from None
    _, size, pins, order = copy
    _, reference_size, reference_pins, reference_order = reference
    wanted_size = expected_size or reference_size
    if any(abs(ours - theirs) > TOLERANCE_UM for ours, theirs in zip(size, wanted_size)):
        raise SeedError(f"{path} is {size[0]:.3f} x {size[1]:.3f} um, not {wanted_size[0]:.3f} x {wanted_size[1]:.3f}")
    if order != reference_order:
        raise SeedError(f"{path} lists other pins or another order than the reference")
    for name, (direction, use, shapes) in pins.items():
        wanted = sorted(expected_pins.get(name, reference_pins[name][2]))
        if (direction, use) != reference_pins[name][:2] or len(shapes) != len(wanted) or any(
                a[0] != b[0] or any(abs(p - q) > TOLERANCE_UM for p, q in zip(a[1:], b[1:]))
                for a, b in zip(shapes, wanted)):
            raise SeedError(f"pin {name} in {path} is not as seeded")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="the abstract to copy")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--tracks", required=True, help="the kit's track script (make_tracks lines)")
    parser.add_argument("--cell-lef", required=True, help="a standard-cell LEF that holds the site")
    parser.add_argument("--site", default="asap7sc7p5t")
    parser.add_argument("--stripe-pin", default="sbi_pix[12]")
    parser.add_argument("--rgb-pin", default="rgb_pix[0]")
    parser.add_argument("--rgb-layer", default="M4")
    parser.add_argument("--out", required=True, help="folder for the copies and their list")
    args = parser.parse_args()

    try:
        text = open(args.reference).read()
        if not re.search(r"^\s*END\s+LIBRARY\s*$", text, re.M):
            raise SeedError("no END LIBRARY, so the abstract is cut short")
        reference = read_abstract(args.reference)
        (_, size, pins, _) = reference
        seeds = [
            ("stripe_pin_track.lef", "pin offset",
             stripe_pin_track(text, reference, args.stripe_pin, args.tech_lef, args.tracks)),
            ("rgb_pin_layer.lef", "pin layer",
             rgb_pin_layer(text, reference, args.rgb_pin, args.rgb_layer, args.tech_lef, args.tracks)),
            ("die_one_site.lef", "size", die_one_site(text, reference, args.site, args.cell_lef)),
        ]
        os.makedirs(args.out, exist_ok=True)
        rows = []
        for file_name, item, (copy, expected_pins, expected_size, note) in seeds:
            path = os.path.join(args.out, file_name)
            with open(path, "w") as output:
                output.write(copy)
            verify(path, reference, expected_pins, expected_size)

            # The fault line that the abstract check must print for the copy
            if expected_size:
                fault = (f"size {expected_size[0]:.3f} x {expected_size[1]:.3f} um, the reference "
                         f"{size[0]:.3f} x {size[1]:.3f} um")
            else:
                (name, shapes), = expected_pins.items()
                fault = f"pin {name} at {describe(shapes)}, the reference at {describe(pins[name][2])}"
            rows.append(f"{file_name}|{item}|{fault}|{note}")
            print(f"lef_fault_copies: {file_name}: {note}")
    except (OSError, ValueError, SeedError) as error:
        print(f"lef_fault_copies: no seeded copies of {args.reference}: {error}")
        return 1

    with open(os.path.join(args.out, "copies.txt"), "w") as listing:
        listing.write("\n".join(rows) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
