#!/usr/bin/env python3
"""Global-route usage by region, from the router's guides: the fullest tiles of
the north band, each channel and the strips beside the SRAM pins, and a map."""
import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict

PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = {"M2", "M4", "M6"}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    macros = []
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (fakeram\S+) .*?\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", section):
        macros.append((name, master, int(x) / units, int(y) / units, orient))
    if not macros:
        sys.exit("congestion_map: no SRAMs in " + path)
    return units, die, macros


def read_guides(path, units):
    boxes = defaultdict(list)
    net = None
    count = 0
    for line in open(path):
        fields = line.split()
        if len(fields) == 1 and fields[0] not in "()":
            net = fields[0]
        elif len(fields) == 5:
            layer = fields[4]
            if layer in PITCH:
                boxes[net].append((layer, *[int(v) / units for v in fields[:4]]))
                count += 1
        elif fields and fields[0] not in "()":
            sys.exit(f"congestion_map: unparsed guide line: {line.strip()}")
    if count == 0:
        sys.exit("congestion_map: no guides in " + path)
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--gcell", type=float, default=0.57)
    parser.add_argument("--tile", type=int, default=5, help="gcells a side of a reported tile")
    parser.add_argument("--sizes", default="fakeram_256x64:16.72x42.0,fakeram_256x128:16.72x84.0")
    parser.add_argument("--png")
    args = parser.parse_args()

    units, die, macros = read_def(args.def_file)
    sizes = {k: tuple(map(float, v.split("x"))) for k, v in
             (item.split(":") for item in args.sizes.split(","))}
    boxes = read_guides(args.guides, units)
    gcell = args.gcell
    columns = int(die[2] / gcell + 0.5)
    rows = int(die[3] / gcell + 0.5)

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
        width, height = sizes[master]
        pin_x = x + width if orient in ("FN", "MY") else x
        outlines.append((x, y, x + width, y + height, pin_x))
    top = max(o[3] for o in outlines)
    lefts = sorted({round(o[0], 3) for o in outlines})
    spans = []
    for left in lefts:
        right = max(o[2] for o in outlines if round(o[0], 3) == left)
        spans.append((left, right))
    channels = []
    for (left1, right1), (left2, right2) in zip(spans, spans[1:]):
        if left2 - right1 > 1.0:
            channels.append((right1, left2))

    def inside(x, y, box):
        return box[0] <= x < box[2] and box[1] <= y < box[3]

    regions = {"north band": (0, top, die[2], die[3])}
    for index, (left, right) in enumerate(channels):
        regions[f"channel {index + 1}"] = (left, 0, right, top)
    pin_strips = [(o[4] - 3.0, o[1], o[4] + 3.0, o[3]) for o in outlines]

    # Tiles: the fullest layer's nets over its tracks
    tile = args.tile
    tiles = defaultdict(lambda: defaultdict(int))
    for (column, row), layers in demand.items():
        for layer, nets in layers.items():
            tiles[(column // tile, row // tile)][layer] += nets
    side = tile * gcell
    usage = {}
    for key, layers in tiles.items():
        best = 0.0
        for layer, nets in layers.items():
            tracks = side / PITCH[layer] * side / gcell
            best = max(best, nets / tracks)
        usage[key] = best

    def centre(key):
        return (key[0] + 0.5) * side, (key[1] + 0.5) * side

    print(f"Tiles of {side:.2f} um, usage = nets over tracks on the fullest of M2 to M7")
    print(f"{'region':<16} {'tiles':>6} {'mean':>7} {'max':>7}  fullest at")
    for name, box in list(regions.items()) + [("SRAM pin strips", None)]:
        values = []
        for key, value in usage.items():
            x, y = centre(key)
            if box is None:
                if any(inside(x, y, strip) for strip in pin_strips):
                    values.append((value, x, y))
            elif inside(x, y, box) and not any(inside(x, y, o[:4]) for o in outlines):
                values.append((value, x, y))
        if not values:
            sys.exit(f"congestion_map: no tiles in {name}")
        values.sort(reverse=True)
        mean = sum(v[0] for v in values) / len(values)
        print(f"{name:<16} {len(values):>6} {100 * mean:>6.1f}% {100 * values[0][0]:>6.1f}%  "
              f"({values[0][1]:.1f}, {values[0][2]:.1f})")

    if args.png:
        width = columns // tile + 1
        height = rows // tile + 1
        scale = 4
        raw = bytearray()
        for row in reversed(range(height)):
            line = bytearray([0])
            for column in range(width):
                value = min(usage.get((column, row), 0.0), 1.0)
                x, y = centre((column, row))
                if any(inside(x, y, o[:4]) for o in outlines) and value == 0.0:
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
