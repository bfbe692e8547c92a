#!/usr/bin/env python3
"""GDS layers whose geometry differs between two layouts of the same top cell.

    $PYTHON_EXE scripts/gds_layer_diff.py BASE.gds TRIAL.gds [--names LAYERS.lyp] [--allowed M1,V1]

Without --names, the layer names come from the first .lyp in $PLATFORM_DIR/KLayout
where that is set. Exits 0 with the list, 1 where a layer outside --allowed (the
first word of its name) differs, or 2 on a file that cannot be read or top cells
that do not match.
"""

import argparse
import collections
import glob
import os
import re
import sys

import klayout.db as db

# Differences are confirmed by an XOR of the merged shapes in each box. Past
# this many boxes on a layer, the whole layer is compared at once.
MAX_BOXES = 2000


class InputError(Exception):
    pass


def read_layout(path):
    if not os.path.isfile(path):
        raise InputError("no such file: %s" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError("cannot read %s: %s" % (path, str(error).splitlines()[0]))
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise InputError("%s has %d top cells, not one" % (path, len(tops)))
    return layout, tops[0]


def read_names(path):
    """Layer names of a KLayout layer properties file, by (layer, datatype)"""
    names = {}
    if not path:
        return names
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error))
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)@", text):
        layer, datatype = (int(value) for value in source.split("/"))
        names[(layer, datatype)] = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name).strip()
    return names


def layer_indexes(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((i, layout.get_info(i)) for i in layout.layer_indexes())}


def own_region(cell, index):
    if index is None:
        return db.Region()
    return db.Region(cell.shapes(index))


def own_texts(cell, index):
    if index is None:
        return collections.Counter()
    return collections.Counter(str(shape.text) for shape in cell.shapes(index).each(db.Shapes.STexts))


def instances(cell, extents=None):
    """Placements of a cell's children as a multiset of (child, transformation, array).
    extents, where given, gets the box of each placement."""
    result = collections.Counter()
    for instance in cell.each_inst():
        array = ""
        if instance.is_regular_array():
            array = "%s %s %d %d" % (instance.a, instance.b, instance.na, instance.nb)
        key = (instance.cell.name, str(instance.cplx_trans), array)
        result[key] += 1
        if extents is not None and key not in extents:
            extents[key] = instance.bbox()
    return result


def cell_layers(layout, cell, indexes, cache):
    """(layer, datatype) keys with shapes in a cell or below it"""
    if cell.cell_index() not in cache:
        keys = {key for key, index in indexes.items() if not cell.shapes(index).is_empty()}
        for child in cell.each_child_cell():
            keys |= cell_layers(layout, layout.cell(child), indexes, cache)
        cache[cell.cell_index()] = keys
    return cache[cell.cell_index()]


def flat_region(layout, top, index, box=None):
    if index is None:
        return db.Region()
    if box is None:
        return db.Region(top.begin_shapes_rec(index))
    return db.Region(top.begin_shapes_rec_touching(index, box)) & db.Region(box)


def compare(base_path, trial_path, names):
    base, base_top = read_layout(base_path)
    trial, trial_top = read_layout(trial_path)
    if base_top.name != trial_top.name:
        raise InputError("top cells differ: %s in %s, %s in %s" % (base_top.name, base_path, trial_top.name,
                                                                   trial_path))
    if abs(base.dbu - trial.dbu) > 1e-12:
        raise InputError("database units differ: %g and %g" % (base.dbu, trial.dbu))
    base_indexes = layer_indexes(base)
    trial_indexes = layer_indexes(trial)
    keys = sorted(set(base_indexes) | set(trial_indexes))

    # Boxes, in the top cell's coordinates, where each layer may differ. Cells
    # below the top that changed are compared whole.
    boxes = collections.defaultdict(list)
    whole = set()
    labels = set()
    base_cells = {cell.name: cell for cell in (base.cell(i) for i in base_top.called_cells())}
    trial_cells = {cell.name: cell for cell in (trial.cell(i) for i in trial_top.called_cells())}
    base_cache, trial_cache = {}, {}
    for name in set(base_cells) & set(trial_cells):
        for key in keys:
            difference = own_region(base_cells[name], base_indexes.get(key)) ^ \
                own_region(trial_cells[name], trial_indexes.get(key))
            if not difference.is_empty():
                whole.add(key)
            if own_texts(base_cells[name], base_indexes.get(key)) != own_texts(trial_cells[name],
                                                                             trial_indexes.get(key)):
                labels.add(key)
    for name in set(base_cells) ^ set(trial_cells):
        cell = base_cells.get(name) or trial_cells[name]
        layout, indexes, cache = (base, base_indexes, base_cache) if name in base_cells else \
            (trial, trial_indexes, trial_cache)
        whole |= cell_layers(layout, cell, indexes, cache)
    for name in set(base_cells) & set(trial_cells):
        if instances(base_cells[name]) != instances(trial_cells[name]):
            whole |= cell_layers(base, base_cells[name], base_indexes, base_cache)
            whole |= cell_layers(trial, trial_cells[name], trial_indexes, trial_cache)

    for key in keys:
        base_index, trial_index = base_indexes.get(key), trial_indexes.get(key)
        difference = own_region(base_top, base_index) ^ own_region(trial_top, trial_index)
        boxes[key].extend(polygon.bbox() for polygon in difference.each())
        if own_texts(base_top, base_index) != own_texts(trial_top, trial_index):
            labels.add(key)
    extents = {}
    base_placed = instances(base_top, extents)
    trial_placed = instances(trial_top, extents)
    changed = (base_placed - trial_placed) + (trial_placed - base_placed)
    for placement in changed:
        name = placement[0]
        cell = base_cells.get(name) or trial_cells[name]
        layout, indexes, cache = (base, base_indexes, base_cache) if name in base_cells else \
            (trial, trial_indexes, trial_cache)
        for key in cell_layers(layout, cell, indexes, cache):
            boxes[key].append(extents[placement])

    # Confirmed by geometry
    results = []
    for key in keys:
        base_index, trial_index = base_indexes.get(key), trial_indexes.get(key)
        if key in whole or len(boxes[key]) > MAX_BOXES:
            difference = flat_region(base, base_top, base_index) ^ flat_region(trial, trial_top, trial_index)
        elif boxes[key]:
            areas = db.Region()
            for box in boxes[key]:
                areas.insert(box.enlarged(1, 1))
            areas.merge()
            difference = db.Region()
            for polygon in areas.each():
                box = polygon.bbox()
                difference += flat_region(base, base_top, base_index, box) ^ \
                    flat_region(trial, trial_top, trial_index, box)
        else:
            difference = db.Region()
        difference.merge()
        in_base, in_trial = base_index is not None, trial_index is not None
        results.append((key, names.get(key, ""), difference.count(), difference.area() * base.dbu ** 2,
                        in_base, in_trial, key in labels))
    return base_top.name, results


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("base", help="GDS of the base")
    parser.add_argument("trial", help="GDS to compare with it")
    parser.add_argument("--names", help="KLayout layer properties (.lyp) that name the layers")
    parser.add_argument("--allowed", help="comma-separated layers that may differ, such as M1,V1,M2")
    args = parser.parse_args()

    names_path = args.names
    if names_path is None and os.environ.get("PLATFORM_DIR"):
        found = sorted(glob.glob(os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "*.lyp")))
        names_path = found[0] if found else None
    try:
        names = read_names(names_path)
        top, results = compare(args.base, args.trial, names)
    except InputError as error:
        print("gds_layer_diff: %s" % error, file=sys.stderr)
        return 2

    differing = [result for result in results if result[2] > 0 or result[6]]
    print("Top cell %s, %d layers, %d differ (names from %s)" % (
        top, len(results), len(differing), names_path or "nowhere"))
    print("%-9s %-22s %8s %12s" % ("layer", "name", "pieces", "area um2"))
    for (layer, datatype), name, pieces, area, in_base, in_trial, texts in results:
        if pieces or texts:
            note = "" if in_base and in_trial else (" (only in the trial)" if in_trial else " (only in the base)")
            note += " (labels differ)" if texts else ""
            print("%-9s %-22s %8d %12.4f%s" % ("%d/%d" % (layer, datatype), name, pieces, area, note))
    same = ["%d/%d" % result[0] for result in results if not result[2] and not result[6]]
    print("Equal: %s" % " ".join(same))
    if args.allowed is not None:
        allowed = set(args.allowed.split(","))
        others = ["%d/%d %s" % (result[0] + (result[1] or "unnamed",)) for result in differing
                  if (result[1].split() or [""])[0] not in allowed]
        if others:
            print("MASKS FAIL: %d layers outside %s differ: %s" % (len(others), args.allowed, ", ".join(others)))
            return 1
        print("MASKS PASS: %d layers differ, all among %s" % (len(differing), args.allowed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
