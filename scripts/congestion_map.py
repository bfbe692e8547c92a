#!/usr/bin/env python3
"""Global-route usage by region, from the router's guides: the fullest tiles of
the north band, each channel, the room above short columns and the strips beside
the SRAM pins, the usage at given areas, and a map."""
import argparse
import json
import re
import struct
import sys
import zlib
from collections import defaultdict

PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = {"M2", "M4", "M6"}
ROUTER_LINE = re.compile(r"router tightest: (\d+)% at \((-?[\d.]+),(-?[\d.]+)\)-\((-?[\d.]+),(-?[\d.]+)\);")


def fail(message):
    sys.exit(f"congestion_map: {message}")


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if not units or not die or "END COMPONENTS" not in text:
        fail(f"{path} has no units, die area or components")
    units = int(units.group(1))
    die = [int(v) / units for v in die.groups()]
    macros = []
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (fakeram\S+) .*?\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", section):
        macros.append((name, master, int(x) / units, int(y) / units, orient))
    if not macros:
        fail("no SRAMs in " + path)

    # Rows give the core's west and east edges
    rows = [(int(x) / units, (int(x) + int(count) * int(step)) / units) for x, count, step in
            re.findall(r"^ROW \S+ \S+ (-?\d+) -?\d+ \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)]
    if not rows:
        fail("no rows in " + path)
    return units, die, macros, rows


def read_guides(path, units):
    boxes = defaultdict(list)
    net = None
    within = False
    count = 0
    try:
        lines = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields == ["("] and net is not None and not within:
            within = True
        elif fields == [")"] and within:
            within = False
            net = None
        elif len(fields) == 1 and net is None:
            net = fields[0]
        elif len(fields) == 5 and within and all(re.fullmatch(r"-?\d+", v) for v in fields[:4]):
            layer = fields[4]
            if layer in PITCH:
                boxes[net].append((layer, *[int(v) / units for v in fields[:4]]))
                count += 1
        else:
            fail(f"unparsed guide line: {line.strip()}")
    if net is not None:
        fail(f"{path} ends inside the guides of {net}")
    if count == 0:
        fail("no guides in " + path)
    return boxes


def read_router(argument):
    label, separator, path = argument.partition("=")
    if not separator or not label:
        fail(f"--router takes LABEL=FILE, not {argument}")
    found = None
    for line in read_text(path).splitlines():
        match = ROUTER_LINE.match(line)
        if match:
            found = match.groups()
        elif not line.startswith("router usage by layer: "):
            fail(f"unparsed line in {path}: {line}")
    if not found:
        fail(f"no router figure in {path}")
    return label, int(found[0]), tuple(float(v) for v in found[1:])


def parse_box(text):
    try:
        box = tuple(float(v) for v in text.split(","))
    except ValueError:
        box = ()
    if len(box) != 4 or box[2] <= box[0] or box[3] <= box[1]:
        fail(f"a box is X0,Y0,X1,Y1 with X1 > X0 and Y1 > Y0, not {text}")
    return box


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--gcell", type=float, default=0.57)
    parser.add_argument("--tile", type=int, default=5, help="gcells a side of a reported tile")
    parser.add_argument("--sizes", default="fakeram_256x64:16.72x42.0,fakeram_256x128:16.72x84.0")
    parser.add_argument("--box", action="append", default=[], type=parse_box,
                        help="X0,Y0,X1,Y1 in um: usage of the gcells in this area, repeatable")
    parser.add_argument("--router", action="append", default=[],
                        help="LABEL=FILE: the router's tightest area from a summary line, read as a box")
    parser.add_argument("--json")
    parser.add_argument("--png")
    args = parser.parse_args()

    units, die, macros, rows = read_def(args.def_file)
    sizes = {k: tuple(map(float, v.split("x"))) for k, v in
             (item.split(":") for item in args.sizes.split(","))}
    routers = [read_router(item) for item in args.router]
    boxes = read_guides(args.guides, units)
    gcell = args.gcell
    columns = int(die[2] / gcell + 0.5)
    rows_of_gcells = int(die[3] / gcell + 0.5)

    # Nets through each gcell and layer, once a net
    demand = defaultdict(lambda: defaultdict(int))
    for net, net_boxes in boxes.items():
        seen = set()
        for layer, x1, y1, x2, y2 in net_boxes:
            for column in range(int(x1 / gcell + 1e-6), max(int(x2 / gcell - 1e-6) + 1, int(x1 / gcell + 1e-6) + 1)):
                for row in range(int(y1 / gcell + 1e-6), max(int(y2 / gcell - 1e-6) + 1, int(y1 / gcell + 1e-6) + 1)):
                    seen.add((layer, column, row))
        for layer, column, row in seen:
            demand[(column, row)][layer] += 1

    # SRAM outlines, pin edges and the regions between them
    outlines = []
    for name, master, x, y, orient in macros:
        if master not in sizes:
            fail(f"no size given for {master}")
        width, height = sizes[master]
        pin_x = x + width if orient in ("FN", "MY") else x
        outlines.append((x, y, x + width, y + height, pin_x))
    top = max(o[3] for o in outlines)
    lefts = sorted({round(o[0], 3) for o in outlines})
    spans = []
    for left in lefts:
        right = max(o[2] for o in outlines if round(o[0], 3) == left)
        column_top = max(o[3] for o in outlines if round(o[0], 3) == left)
        spans.append((left, right, column_top))
    channels = []
    for (left1, right1, _), (left2, right2, _) in zip(spans, spans[1:]):
        if left2 - right1 > 1.0:
            channels.append((right1, left2))

    def inside(x, y, box):
        return box[0] <= x < box[2] and box[1] <= y < box[3]

    regions = {"north band": [(0, top, die[2], die[3])]}
    for index, (left, right) in enumerate(channels):
        regions[f"channel {index + 1}"] = [(left, 0, right, top)]
    pin_strips = [(o[4] - 3.0, o[1], o[4] + 3.0, o[3]) for o in outlines]

    # Room above short columns: the rows over every column whose top is at least a tile below the
    # tallest, up to the tallest top. A gap between two short columns counts at the higher of
    # their tops, and so does the strip between an outer column and the core's edge.
    tile = args.tile
    side = tile * gcell
    core_west = min([r[0] for r in rows] + [s[0] for s in spans])
    core_east = max([r[1] for r in rows] + [s[1] for s in spans])
    stretches = [(core_west, spans[0][0], spans[0][2])]
    for (left1, right1, top1), (left2, right2, top2) in zip(spans, spans[1:]):
        stretches += [(left1, right1, top1), (right1, left2, max(top1, top2))]
    stretches += [spans[-1], (spans[-1][1], core_east, spans[-1][2])]
    room = []
    for west, east, floor in stretches:
        if east - west <= 0 or top - floor < side:
            continue
        if room and abs(room[-1][2] - west) < 1e-6 and abs(room[-1][1] - floor) < 1e-6:
            room[-1] = (room[-1][0], floor, east, top)
        else:
            room.append((west, floor, east, top))
    if room:
        regions["above short columns"] = room

    # Tiles: the fullest layer's nets over its tracks
    tiles = defaultdict(lambda: defaultdict(int))
    for (column, row), layers in demand.items():
        for layer, nets in layers.items():
            tiles[(column // tile, row // tile)][layer] += nets
    usage = {}
    for key, layers in tiles.items():
        best = 0.0
        for layer, nets in layers.items():
            tracks = side / PITCH[layer] * side / gcell
            best = max(best, nets / tracks)
        usage[key] = best

    def centre(key):
        return (key[0] + 0.5) * side, (key[1] + 0.5) * side

    def over_sram(x, y):
        return any(inside(x, y, o[:4]) for o in outlines)

    def region_names(x, y):
        names = [name for name, parts in regions.items()
                 if any(inside(x, y, part) for part in parts) and not over_sram(x, y)]
        if any(inside(x, y, strip) for strip in pin_strips):
            names.append("SRAM pin strips")
        if over_sram(x, y):
            names.append("over an SRAM")
        return names or ["no region"]

    print(f"Tiles of {side:.2f} um, usage = nets over tracks on the fullest of M2 to M7")
    print(f"{'region':<20} {'tiles':>6} {'mean':>7} {'max':>7}  fullest at")
    summary = {"tile_um": round(side, 3), "gcell_um": gcell, "regions": {}, "areas": []}
    for name, parts in list(regions.items()) + [("SRAM pin strips", None), ("whole die", [])]:
        values = []
        for key, value in usage.items():
            x, y = centre(key)
            if parts is None:
                if any(inside(x, y, strip) for strip in pin_strips):
                    values.append((value, x, y))
            elif not parts:
                values.append((value, x, y))
            elif any(inside(x, y, part) for part in parts) and not over_sram(x, y):
                values.append((value, x, y))
        if not values:
            fail(f"no tiles in {name}")
        values.sort(reverse=True)
        mean = sum(v[0] for v in values) / len(values)
        print(f"{name:<20} {len(values):>6} {100 * mean:>6.1f}% {100 * values[0][0]:>6.1f}%  "
              f"({values[0][1]:.1f}, {values[0][2]:.1f})")
        summary["regions"][name] = {"tiles": len(values), "mean": round(100 * mean, 1),
                                    "max": round(100 * values[0][0], 1),
                                    "at": [round(values[0][1], 1), round(values[0][2], 1)]}
    if room:
        print("Room above short columns: " + ", ".join(
            f"x {w:.1f} to {e:.1f}, y {f:.1f} to {t:.1f}" for w, f, e, t in room))
    else:
        print("Room above short columns: none, every column is within a tile of the tallest")
    summary["room_above_short_columns"] = [[round(v, 2) for v in part] for part in room]

    # Usage at given areas, on the gcells whose edges lie nearest the area's
    areas = [(label, fill, box) for label, fill, box in routers] + [("box", None, box) for box in args.box]
    if areas:
        print()
        print(f"{'area':<10} {'router':>7} {'map there':>10}  {'layer':<5} {'fullest tile over it':<22} "
              f"{'router/map':>10}  where")
    for label, fill, box in areas:
        first_column, last_column = round(box[0] / gcell), round(box[2] / gcell)
        first_row, last_row = round(box[1] / gcell), round(box[3] / gcell)
        if last_column <= first_column or last_row <= first_row:
            fail(f"{label} area ({box}) holds no whole gcell")
        count = (last_column - first_column) * (last_row - first_row)
        best, best_layer = 0.0, "-"
        for layer, pitch in PITCH.items():
            nets = sum(demand[(column, row)].get(layer, 0) for column in range(first_column, last_column)
                       for row in range(first_row, last_row) if (column, row) in demand)
            value = nets / (count * gcell / pitch)
            if value > best:
                best, best_layer = value, layer
        covering = [(usage.get((column, row), 0.0), centre((column, row)))
                    for column in range(first_column // tile, (last_column - 1) // tile + 1)
                    for row in range(first_row // tile, (last_row - 1) // tile + 1)]
        tile_value, (tile_x, tile_y) = max(covering)
        ratio = fill / (100 * best) if fill is not None and best > 0 else None
        where = region_names((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        router_text = f"{fill}%" if fill is not None else "-"
        ratio_text = f"{ratio:.2f}" if ratio is not None else "-"
        print(f"{label:<10} {router_text:>7} {100 * best:>9.1f}%  {best_layer:<5} "
              f"{f'{100 * tile_value:.1f}% ({tile_x:.1f}, {tile_y:.1f})':<22} {ratio_text:>10}  "
              f"({box[0]:.1f},{box[1]:.1f})-({box[2]:.1f},{box[3]:.1f}): {', '.join(where)}")
        summary["areas"].append({
            "label": label, "box": list(box), "router": fill, "map": round(100 * best, 1), "layer": best_layer,
            "tile_max": round(100 * tile_value, 1), "tile_at": [round(tile_x, 1), round(tile_y, 1)],
            "ratio": round(ratio, 3) if ratio is not None else None, "regions": where})

    if args.json:
        with open(args.json, "w") as out:
            json.dump(summary, out, indent=1)
            out.write("\n")

    if args.png:
        width = columns // tile + 1
        height = rows_of_gcells // tile + 1
        scale = 4
        raw = bytearray()
        for row in reversed(range(height)):
            line = bytearray([0])
            for column in range(width):
                value = min(usage.get((column, row), 0.0), 1.0)
                x, y = centre((column, row))
                if over_sram(x, y) and value == 0.0:
                    pixel = (40, 60, 40)
                else:
                    pixel = (int(255 * value), int(255 * (1 - abs(2 * value - 1))), int(255 * (1 - value)))
                line += bytes(pixel) * scale
            raw += bytes(line) * scale
        png = b"\x89PNG\r\n\x1a\n"
        for kind, data in ((b"IHDR", struct.pack(">IIBBBBB", width * scale, height * scale, 8, 2, 0, 0, 0)),
                           (b"IDAT", zlib.compress(bytes(raw), 9)), (b"IEND", b"")):
            png += struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
        open(args.png, "wb").write(png)


if __name__ == "__main__":
    main()
