#!/usr/bin/env python3
"""Wiring of a metal-only ECO against its start DEF, net by net.

Every net that the change list leaves out must keep its pins and every wire,
patch and via. A listed net may lose wiring only where it lost a pin and gain
wiring only where it gained one. New and removed wiring must stay on the
layers given with --layers. Cells, fill, ports and supply nets must be equal.
Exits 1 with the reasons on any difference, and 2 on input it cannot read.
"""

import argparse
import collections
import re
import sys

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class InputError(Exception):
    pass


def read_via_layers(lef_path, def_text):
    """Metal and cut layers of each via, from the technology LEF and the DEF's VIAS section."""
    vias = {}
    try:
        with open(lef_path) as lef:
            name = None
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "VIA":
                    name = words[1]
                    vias[name] = []
                elif name and words[:1] == ["END"] and words[1:2] == [name]:
                    name = None
                elif name and words[:1] == ["LAYER"]:
                    vias[name].append(words[1])
    except OSError as error:
        raise InputError("cannot read %s: %s" % (lef_path, error))
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.M | re.S)
    if section:
        for statement in section.group(1).split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            if "LAYERS" in words:
                index = words.index("LAYERS")
                vias[words[1]] = words[index + 1:index + 4]
            else:
                vias[words[1]] = [words[i + 1] for i, word in enumerate(words) if word == "RECT"]
    layers = {}
    for name, names in vias.items():
        cuts = sorted({layer for layer in names if re.fullmatch(r"V\d+", layer)})
        metals = sorted({layer for layer in names if not re.fullmatch(r"V\d+", layer)})
        if len(cuts) != 1 or len(metals) != 2:
            raise InputError("via %s has layers %s" % (name, names))
        layers[name] = (cuts[0], metals)
    return layers


def section(text, name, path):
    begin = re.search(r"^%s \d+ ;\n" % name, text, re.M)
    end = text.find("\nEND %s\n" % name, begin.end() - 1 if begin else 0)
    if not begin or end < 0:
        raise InputError("%s has no %s section" % (path, name))
    return text[begin.end():end + 1]


def statements(body):
    """Statements of a section, each from its '-' to its ';', as token lists."""
    result = []
    for statement in re.split(r";\s*\n", body):
        tokens = statement.split()
        if tokens:
            if tokens[0] != "-":
                raise InputError("unparsed statement: %s" % " ".join(tokens[:8]))
            result.append(tokens)
    return result


def parse_routing(name, tokens, vias):
    """Canonical wires (W), patches (R) and vias (V) of one net's regular routing."""
    elements = collections.Counter()
    index = 0
    layer = None
    point = None
    taper = False

    def coordinate(value, previous):
        if value == "*":
            if previous is None:
                raise InputError("net %s: '*' without a previous point" % name)
            return previous
        return int(value)

    while index < len(tokens):
        token = tokens[index]
        if token in ("+", ";"):
            break
        if token == "NEW":
            layer, point, taper = tokens[index + 1], None, False
            index += 2
            continue
        if token in ("TAPER",):
            taper = True
            index += 1
        elif token == "TAPERRULE":
            taper = tokens[index + 1]
            index += 2
        elif token in ("STYLE", "MASK"):
            index += 2
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) not in (2, 3):
                raise InputError("net %s: point %s" % (name, " ".join(values)))
            x = coordinate(values[0], point[0] if point else None)
            y = coordinate(values[1], point[1] if point else None)
            extension = int(values[2]) if len(values) == 3 else None
            new_point = (x, y, extension)
            if point is not None:
                ends = sorted([point, new_point], key=lambda p: (p[0], p[1]))
                elements[("W", layer, ends[0], ends[1], taper)] += 1
            point = new_point
            index = end + 1
        elif token == "RECT":
            values = [int(v) for v in tokens[index + 2:index + 6]]
            if tokens[index + 1] != "(" or tokens[index + 6] != ")" or point is None:
                raise InputError("net %s: patch %s" % (name, " ".join(tokens[index:index + 7])))
            elements[("R", layer, point[0] + values[0], point[1] + values[1],
                      point[0] + values[2], point[1] + values[3])] += 1
            index += 7
        elif token == "VIRTUAL":
            end = tokens.index(")", index)
            values = tokens[index + 2:end]
            point = (coordinate(values[0], point[0]), coordinate(values[1], point[1]), None)
            index = end + 1
        elif token in vias:
            if point is None:
                raise InputError("net %s: via %s without a point" % (name, token))
            orientation = "N"
            if index + 1 < len(tokens) and tokens[index + 1] in ORIENTATIONS:
                orientation = tokens[index + 1]
                index += 1
            elements[("V", token, point[0], point[1], orientation)] += 1
            cut, metals = vias[token]
            if layer in metals:
                layer = metals[1] if layer == metals[0] else metals[0]
            point = (point[0], point[1], None)
            index += 1
        elif layer is None:
            layer = token
            index += 1
        else:
            raise InputError("net %s: unknown routing word '%s'" % (name, token))
    return elements, index


def parse_net(tokens, vias):
    name = tokens[1]
    pins = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        pins.append(" ".join(tokens[index + 1:end]))
        index = end + 1
    elements = collections.Counter()
    properties = []
    while index < len(tokens):
        if tokens[index] != "+":
            raise InputError("net %s: unexpected '%s'" % (name, tokens[index]))
        keyword = tokens[index + 1]
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            routed, used = parse_routing(name, tokens[index + 2:], vias)
            elements += routed
            index += 2 + used
        else:
            end = index + 2
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            properties.append(" ".join(tokens[index + 1:end]))
            index = end
    return {"pins": sorted(pins), "elements": elements, "properties": properties}


class Nets:
    """Net statements by name, parsed when first asked for"""

    def __init__(self, body, vias):
        self.vias = vias
        self.tokens = {}
        for tokens in statements(body):
            if tokens[1] in self.tokens:
                raise InputError("net %s appears twice" % tokens[1])
            self.tokens[tokens[1]] = tokens
        self.parsed = {}

    def __contains__(self, name):
        return name in self.tokens

    def __iter__(self):
        return iter(self.tokens)

    def same(self, other, name):
        return self.tokens[name] == other.tokens[name]

    def get(self, name):
        if name not in self.tokens:
            return None
        if name not in self.parsed:
            self.parsed[name] = parse_net(self.tokens[name], self.vias)
        return self.parsed[name]


def read_def(path, lef_path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error))
    vias = read_via_layers(lef_path, text)
    header = text.find("\nCOMPONENTS ")
    if header < 0 or not re.search(r"^DIEAREA .*;$", text[:header], re.M):
        raise InputError("%s has no DIEAREA ahead of its COMPONENTS" % path)
    blockages = re.search(r"^BLOCKAGES \d+ ;\n", text, re.M)
    return {
        "path": path,
        "header": text[:header],
        "blockages": section(text, "BLOCKAGES", path) if blockages else "",
        "vias": vias,
        "components": sorted(" ".join(s) for s in statements(section(text, "COMPONENTS", path))),
        "pins": sorted(" ".join(s) for s in statements(section(text, "PINS", path))),
        "special": section(text, "SPECIALNETS", path),
        "nets": Nets(section(text, "NETS", path), vias),
    }


def element_layer(element, vias):
    if element[0] == "V":
        return vias[element[1]][0]
    return element[1]


def wire_length(element):
    if element[0] != "W":
        return 0
    return abs(element[3][0] - element[2][0]) + abs(element[3][1] - element[2][1])


def wire_lines(elements):
    """Metal of the wires of a net, as covered intervals along each track line"""
    lines = collections.defaultdict(list)
    for element in elements:
        if element[0] != "W":
            continue
        _, layer, start, end, taper = element
        if start[1] == end[1]:
            lines[(layer, taper, "x", start[1])].append((start[0], end[0]))
        elif start[0] == end[0]:
            lines[(layer, taper, "y", start[0])].append((start[1], end[1]))
    merged = {}
    for key, intervals in lines.items():
        spans = []
        for low, high in sorted(intervals):
            if spans and low <= spans[-1][1]:
                spans[-1][1] = max(spans[-1][1], high)
            else:
                spans.append([low, high])
        merged[key] = spans
    return merged


def covered(element, lines):
    """Whether the wire lies within the metal of the given lines, as when a router splits it for a branch"""
    if element[0] != "W":
        return False
    _, layer, start, end, taper = element
    if start[1] == end[1]:
        key, low, high = (layer, taper, "x", start[1]), start[0], end[0]
    elif start[0] == end[0]:
        key, low, high = (layer, taper, "y", start[0]), start[1], end[1]
    else:
        return False
    return any(span[0] <= low and high <= span[1] for span in lines.get(key, []))


def read_changes(path):
    changes = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if len(words) > 2 or (len(words) == 2 and words[1] != "new"):
                    raise InputError("%s:%d: unparsed line '%s'" % (path, number, line.rstrip()))
                changes[words[0]] = len(words) == 2
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error))
    if not changes:
        raise InputError("%s lists no nets" % path)
    return changes


def layer_key(layer):
    match = re.fullmatch(r"([A-Za-z]+)(\d+)", layer)
    return (match.group(1), int(match.group(2))) if match else (layer, 0)


def compare(start, routed, changes, allowed):
    faults = []
    report = []
    vias = dict(start["vias"])
    vias.update(routed["vias"])

    # Cells, fill, ports and supplies
    for key, label in (("header", "die, rows, tracks and vias"), ("components", "cells and fill"),
                       ("pins", "ports"), ("blockages", "blockages"), ("special", "supply nets")):
        if start[key] != routed[key]:
            faults.append("%s differ" % label)
    report.append("cells and fill: %d in both, %s" % (
        len(routed["components"]), "equal" if start["components"] == routed["components"] else "DIFFERENT"))

    # Nets that the change list leaves out
    held = 0
    held_same = 0
    for name in start["nets"]:
        if name in changes:
            continue
        if name not in routed["nets"]:
            faults.append("net %s is missing" % name)
            continue
        held += 1
        if start["nets"].same(routed["nets"], name):
            held_same += 1
            continue
        net = start["nets"].get(name)
        other = routed["nets"].get(name)
        if other["pins"] != net["pins"]:
            faults.append("net %s changed pins but is not listed" % name)
        if other["elements"] != net["elements"] or other["properties"] != net["properties"]:
            lost = sum((net["elements"] - other["elements"]).values())
            gained = sum((other["elements"] - net["elements"]).values())
            faults.append("net %s is not listed but its wiring differs (%d elements lost, %d new)" %
                          (name, lost, gained))
    for name in routed["nets"]:
        if name not in start["nets"] and name not in changes:
            faults.append("net %s is new but not listed" % name)
    report.append("held nets: %d, of which %d have the same statement word for word" % (held, held_same))

    # Listed nets
    added_by_layer = collections.Counter()
    removed_by_layer = collections.Counter()
    length_by_layer = collections.Counter()
    report.append("changed nets:")
    for name, is_new in sorted(changes.items()):
        before = start["nets"].get(name)
        after = routed["nets"].get(name)
        if is_new and before is not None:
            faults.append("net %s is listed as new but exists in the start" % name)
            continue
        if not is_new and before is None:
            faults.append("net %s is listed but not in the start" % name)
            continue
        if after is None:
            faults.append("listed net %s is missing from the routed layout" % name)
            continue
        before = before or {"pins": [], "elements": collections.Counter()}
        gained_pins = sorted(set(after["pins"]) - set(before["pins"]))
        lost_pins = sorted(set(before["pins"]) - set(after["pins"]))
        added = after["elements"] - before["elements"]
        removed = before["elements"] - after["elements"]
        kept = before["elements"] & after["elements"]

        # A wire on an open layer that the new branch splits, or that the
        # router joins with another, keeps its metal: it counts as kept.
        # Held layers must keep every wire as it was.
        before_lines = wire_lines(before["elements"])
        after_lines = wire_lines(after["elements"])

        def same_metal(element, lines):
            return element_layer(element, vias) in allowed and covered(element, lines)
        split = sum(count for element, count in removed.items() if same_metal(element, after_lines))
        removed = collections.Counter({element: count for element, count in removed.items()
                                       if not same_metal(element, after_lines)})
        added = collections.Counter({element: count for element, count in added.items()
                                     if not same_metal(element, before_lines)})
        patches = sum(count for element, count in removed.items() if element[0] == "R")
        if added and not gained_pins:
            faults.append("net %s gained wiring but no pin" % name)
        if any(element[0] != "R" for element in removed) and not lost_pins:
            faults.append("net %s lost wiring but no pin" % name)
        for kind, elements, counter in (("new", added, added_by_layer), ("removed", removed, removed_by_layer)):
            for element, count in elements.items():
                layer = element_layer(element, vias)
                counter[layer] += count
                if kind == "new":
                    length_by_layer[layer] += wire_length(element) * count
                if layer not in allowed:
                    faults.append("net %s: %s %s on %s" % (name, kind, element, layer))
        upper = sum(count for element, count in before["elements"].items()
                    if element_layer(element, vias) not in allowed)
        report.append("  %s%s: pins +%d -%d; wiring kept %d (%d above the ECO layers, %d split), new %d, "
                      "removed %d (%d patches)" % (
                          name, " (new)" if is_new else "", len(gained_pins), len(lost_pins),
                          sum(kept.values()) + split, upper, split, sum(added.values()), sum(removed.values()),
                          patches))
        for pin in gained_pins:
            report.append("    + %s" % pin)
        for pin in lost_pins:
            report.append("    - %s" % pin)

    report.append("new wiring by layer (elements, um of wire):")
    for layer in sorted(set(added_by_layer) | set(removed_by_layer), key=layer_key):
        report.append("  %-3s new %3d (%.3f um), removed %3d" % (
            layer, added_by_layer[layer], length_by_layer[layer] / 1000.0, removed_by_layer[layer]))

    return faults, report


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--start", required=True, help="DEF of the start database")
    parser.add_argument("--routed", required=True, help="DEF after the ECO's routing")
    parser.add_argument("--changed", required=True, help="changed nets, one a line, 'new' after a new one")
    parser.add_argument("--lef", required=True, help="technology LEF, for the vias' layers")
    parser.add_argument("--layers", default="M1 M2 M3 M4 V1 V2 V3",
                        help="layers on which wiring may change")
    parser.add_argument("--report", help="file for the report, besides standard output")
    args = parser.parse_args()

    try:
        changes = read_changes(args.changed)
        start = read_def(args.start, args.lef)
        routed = read_def(args.routed, args.lef)
    except InputError as error:
        print("wire_diff: %s" % error, file=sys.stderr)
        return 2
    faults, report = compare(start, routed, changes, set(args.layers.split()))
    lines = report + ["faults: %d" % len(faults)] + ["  " + fault for fault in faults[:200]]
    lines.append("WIRES %s" % ("FAIL" if faults else "PASS"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
