#!/usr/bin/env python3
"""Sign-off DRC windows that hold the wiring changed between two DEFs, and the runs that drew them."""

import argparse
import collections
import glob
import hashlib
import json
import math
import os
import re
import sys

import klayout.db as db

# The grid was fitted to the 76 window files of release 4.0's recorded run. Each file holds, whole,
# every shape that touches one window grown by 0.6 um, and the windows split the die (the 235/0
# boundary in each file) into ceil(size / 10 um) equal columns and rows, so 14 x 27 windows of
# 9.489 x 9.840 um here. Every file fits exactly one window, and cutting the base GDS there gives the
# same M2-M9 and V1-V8 shapes, pins aside. The k in window<k>.gds is the draw order, not a place.
WINDOW_UM = 10
MARGIN_UM = 0.6
BOUNDARY = (235, 0)

# M1 and below are left out of the fit because each file also carries the nearest tap cell, which
# can lie outside the window.
ROUTING_LAYERS = [20, 21] + list(range(25, 95, 5))

# ASAP7 wire widths (um), the same in the technology LEF and the clock NDR
WIDTH_UM = {"M1": 0.018, "M2": 0.018, "M3": 0.018, "M4": 0.024, "M5": 0.024,
            "M6": 0.032, "M7": 0.032, "M8": 0.04, "M9": 0.04}

# A via is taken as its point grown by 0.1 um, which covers the metal of every M1-M5 via of the kit.
VIA_UM = 0.1


class InputError(Exception):
    pass


# DEF reading

def section(text, name, path):
    found = re.search(r"^%s \d+ ;\n(.*?)^END %s$" % (name, name), text, re.M | re.S)
    if not found:
        raise InputError("%s has no complete %s section" % (path, name))
    return found.group(1)


def statements(body, path):
    result = {}
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise InputError("%s: unreadable statement '%s'" % (path, " ".join(words[:6])))
        result[words[1]] = words
    return result


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error))
    if not re.search(r"^END DESIGN\s*$", text, re.M):
        raise InputError("%s has no END DESIGN, so it is truncated" % path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise InputError("%s has no UNITS or DIEAREA" % path)
    return {"path": path, "units": int(units.group(1)), "die": [int(value) for value in die.groups()],
            "nets": statements(section(text, "NETS", path), path),
            "special": statements(section(text, "SPECIALNETS", path), path),
            "components": statements(section(text, "COMPONENTS", path), path)}


def parse_net(words, units, path):
    """Pins, wire and patch boxes by layer, and vias of one net statement"""
    pins, boxes, vias = set(), collections.defaultdict(list), collections.Counter()
    index = 2
    while index < len(words) and words[index] == "(":
        pins.add((words[index + 1], words[index + 2]))
        index += 4
    layer, point, routing = None, None, False
    while index < len(words):
        word = words[index]
        if word == "+":
            routing = words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            layer, point = (words[index + 2], None) if routing else (None, None)
            index += 3 if routing else 2
        elif not routing or word == "TAPER":
            index += 1
        elif word == "NEW":
            layer, point = words[index + 1], None
            index += 2
        elif word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            if point is None and "*" in values[:2]:
                raise InputError("%s: net %s has '*' with no point before it" % (path, words[1]))
            x, y = (point[axis] if value == "*" else int(value) for axis, value in enumerate(values[:2]))
            if point is not None:
                half = round(WIDTH_UM[layer] * units / 2)
                extension = int(values[2]) if len(values) == 3 else half
                box = db.Box(min(point[0], x), min(point[1], y), max(point[0], x), max(point[1], y))
                boxes[layer].append(box.enlarged(extension if box.width() else half,
                                                 extension if box.height() else half))
            point = (x, y)
            index = end + 1
        elif word == "RECT":
            left, bottom, right, top = (int(value) for value in words[index + 2:index + 6])
            boxes[layer].append(db.Box(point[0] + left, point[1] + bottom, point[0] + right, point[1] + top))
            index += 7
        elif point is not None:
            vias[(word, point)] += 1
            index += 1
        else:
            raise InputError("%s: net %s has '%s' where a point was due" % (path, words[1], word))
    return pins, boxes, vias


def instance_box(name, design, sizes):
    words = design["components"].get(name)
    if not words:
        raise InputError("%s has no instance %s" % (design["path"], name))
    place = words.index("(", 3)
    x, y, orientation = int(words[place + 1]), int(words[place + 2]), words[place + 4]
    width, height = (round(value * design["units"]) for value in sizes[words[2]])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def read_sizes():
    sizes, master = {}, None
    for path in glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/*.lef")):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (float(words[1]), float(words[3]))
    if not sizes:
        raise InputError("no cell LEF under $FLOW_HOME/platforms/asap7/lef")
    return sizes


# Changed wiring

def changes(base, step, listed):
    """Boxes (um) of changed wires, vias and pins by net, and the nets that changed unlisted"""
    scale, sizes = 1 / step["units"], None
    found, unlisted = {}, []
    for name in sorted(set(base["special"]) | set(step["special"])):
        if base["special"].get(name) != step["special"].get(name):
            unlisted.append(name + " (supply)")
    for name in sorted(set(base["nets"]) | set(step["nets"])):
        before, after = base["nets"].get(name), step["nets"].get(name)
        if before == after:
            continue
        pins_before, wires_before, vias_before = parse_net(before, base["units"], base["path"]) if before else (set(), {}, {})
        pins_after, wires_after, vias_after = parse_net(after, step["units"], step["path"]) if after else (set(), {}, {})
        boxes = []
        for layer in set(wires_before) | set(wires_after):
            difference = db.Region(wires_before.get(layer, [])) ^ db.Region(wires_after.get(layer, []))
            boxes += [polygon.bbox() for polygon in difference.each()]
        growth = round(VIA_UM * step["units"])
        vias_before, vias_after = collections.Counter(vias_before), collections.Counter(vias_after)
        for via, (x, y) in (vias_before - vias_after) + (vias_after - vias_before):
            boxes.append(db.Box(x, y, x, y).enlarged(growth, growth))
        for instance, pin in pins_before ^ pins_after:
            if instance == "PIN":
                raise InputError("net %s changes its port %s" % (name, pin))
            sizes = sizes or read_sizes()
            boxes.append(instance_box(instance, step, sizes))
        if boxes:
            found[name] = [box.to_dtype(scale) for box in boxes]
            if name not in listed:
                unlisted.append(name)
    return found, unlisted


# Window grid

def grid(die_um):
    columns, rows = (math.ceil(size / WINDOW_UM) for size in (die_um.width(), die_um.height()))
    return columns, rows, die_um.width() / columns, die_um.height() / rows


def window_box(die_um, column, row):
    columns, rows, width, height = grid(die_um)
    return db.DBox(die_um.left + column * width, die_um.bottom + row * height,
                   die_um.left + (column + 1) * width, die_um.bottom + (row + 1) * height)


def place_window(path, die_um):
    """(column, row) of a window file: the one window whose grown box touches every shape above M1"""
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError("cannot read %s: %s" % (path, error))
    top = layout.top_cell()
    boundary = layout.find_layer(*BOUNDARY)
    if boundary is None or top.dbbox_per_layer(boundary) != die_um:
        raise InputError("%s: its boundary is not the die %s" % (path, die_um))
    boxes = []
    for number in ROUTING_LAYERS:
        index = layout.find_layer(number, 0)
        if index is not None:
            boxes += [shape.dbbox() for shape in top.shapes(index).each()]
    if not boxes:
        raise InputError("%s holds no shape above M1" % path)

    # a grown window touches every box when it reaches the lowest right edge and the highest left one
    lowest_right, highest_left = min(box.right for box in boxes), max(box.left for box in boxes)
    lowest_top, highest_bottom = min(box.top for box in boxes), max(box.bottom for box in boxes)
    columns, rows, _, _ = grid(die_um)
    fits = []
    for column in range(columns):
        for row in range(rows):
            zone = window_box(die_um, column, row).enlarged(MARGIN_UM)
            if (zone.left <= lowest_right + 1e-6 and zone.right >= highest_left - 1e-6
                    and zone.bottom <= lowest_top + 1e-6 and zone.top >= highest_bottom - 1e-6):
                fits.append((column, row))
    if len(fits) != 1:
        raise InputError("%s fits %d windows of the %d x %d grid, not one" % (path, len(fits), columns, rows))
    return fits[0]


# Sign-off runs

def read_run(folder, die_um, step_hash):
    files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not files:
        raise InputError("%s has no drc/window*.gds" % folder)
    try:
        with open(os.path.join(folder, "report.json")) as handle:
            report = json.load(handle)
        drc = report["checks"]["drc"]
        status, items, notes = drc["status"], drc["items"], drc.get("notes", [])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError("%s: no drc entry in report.json (%s)" % (folder, error))
    drawn = collections.Counter(place_window(path, die_um) for path in files)
    if max(drawn.values()) > 1:
        raise InputError("%s draws a window twice" % folder)

    # the report's own count catches a folder that lost files
    for note in notes:
        counted = re.match(r"the deck ran on (\d+) of the die's (\d+) windows", note)
        columns, rows, _, _ = grid(die_um)
        if counted and (int(counted.group(1)), int(counted.group(2))) != (len(files), columns * rows):
            raise InputError("%s: %s, but %d window files of %d windows are here"
                             % (folder, note, len(files), columns * rows))
    failed = [item["name"] for item in items if item.get("status") != "pass"]
    verdict = status + (" (" + ", ".join(failed) + ")" if failed else "")

    # a run of another layout still shows where it drew, but its verdict is not the stepping's
    judged = [path for path, digest in report.get("inputs", {}).items() if path.endswith(".def")]
    if step_hash not in [report["inputs"][path] for path in judged]:
        verdict += ", on %s, not the stepping DEF" % (" ".join(judged) or "an unnamed DEF")
    return set(drawn), status, verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", metavar="BASE.def", help="routed DEF of the base release")
    parser.add_argument("step", metavar="STEP.def", help="routed DEF of the metal-only stepping")
    parser.add_argument("--changed", metavar="FILE",
                        help="changed nets, a name per line (default: changed_nets.txt beside STEP.def)")
    parser.add_argument("--run", metavar="DIR", action="append", default=[], help="sign-off run folder (repeatable)")
    parser.add_argument("--require-all", action="store_true", help="exit 1 while a changed window is undrawn")
    arguments = parser.parse_args()

    try:
        listed_path = arguments.changed or os.path.join(os.path.dirname(arguments.step), "changed_nets.txt")
        try:
            with open(listed_path) as handle:
                listed = {line.split()[0] for line in handle if line.strip()}
        except OSError as error:
            raise InputError("cannot read %s: %s" % (listed_path, error))
        base, step = read_def(arguments.base), read_def(arguments.step)
        if base["die"] != step["die"] or base["units"] != step["units"]:
            raise InputError("the two DEFs differ in die or units")
        left, bottom, right, top = (value / step["units"] for value in step["die"])
        die_um = db.DBox(left, bottom, right, top)
        found, unlisted = changes(base, step, listed)
        with open(arguments.step, "rb") as handle:
            step_hash = hashlib.sha256(handle.read()).hexdigest()
        runs = [(folder,) + read_run(folder, die_um, step_hash) for folder in arguments.run]
    except InputError as error:
        print("error:", error, file=sys.stderr)
        return 1

    # changed windows
    columns, rows, _, _ = grid(die_um)
    windows = collections.defaultdict(set)
    for name, boxes in found.items():
        for box in boxes:
            for column in range(columns):
                for row in range(rows):
                    if window_box(die_um, column, row).touches(box):
                        windows[(column, row)].add(name)

    print("%d nets changed, %d listed; grid %d x %d windows of %.3f x %.3f um"
          % (len(found), len(listed), columns, rows, *grid(die_um)[2:]))
    for number, (folder, _, _, verdict) in enumerate(runs, 1):
        print("run %d: %s, drc %s" % (number, folder, verdict))
    print()
    print("%-6s %-4s %-17s %-17s %-10s %s" % ("column", "row", "x um", "y um", "runs", "nets"))
    undrawn = 0
    for (column, row), names in sorted(windows.items(), key=lambda item: (item[0][1], item[0][0])):
        box = window_box(die_um, column, row)
        drawn = ["%d %s" % (number, status) for number, (_, places, status, _) in enumerate(runs, 1)
                 if (column, row) in places]
        undrawn += not drawn
        print("%-6d %-4d %7.3f-%-9.3f %7.3f-%-9.3f %-10s %s" % (column, row, box.left, box.right, box.bottom, box.top,
                                                        ",".join(drawn) or "-", " ".join(sorted(names))))
    print()
    print("%d of %d changed windows drawn by no run" % (undrawn, len(windows)))
    for name in sorted(listed - set(found)):
        print("note: listed net %s has no changed wiring or pin" % name)
    for name in unlisted:
        print("error: net %s changed but is not listed" % name, file=sys.stderr)
    return 1 if unlisted or (arguments.require_all and undrawn) else 0


if __name__ == "__main__":
    sys.exit(main())
