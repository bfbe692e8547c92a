#!/usr/bin/env python3
"""The router's tightest area beside the congestion map's figures, for several builds."""
import json
import sys


def fail(message):
    sys.exit(f"congestion_scale: {message}")


def area_text(area):
    x0, y0, x1, y1 = area["box"]
    return f"{area['router']}% at ({x0:.1f},{y0:.1f})-({x1:.1f},{y1:.1f})"


def map_text(area):
    return f"{area['map']:.1f}% {area['layer']}, {', '.join(area['regions'])}"


def main():
    builds = []
    for argument in sys.argv[1:]:
        label, separator, path = argument.partition("=")
        if not separator or not label:
            fail(f"arguments are LABEL=SUMMARY.json, not {argument}")
        try:
            summary = json.load(open(path))
        except (OSError, ValueError) as error:
            fail(f"cannot read {path}: {error}")
        areas = {area["label"]: area for area in summary.get("areas", [])}
        for needed in ("stage", "guides"):
            if areas.get(needed, {}).get("router") is None:
                fail(f"{path} has no router figure labelled {needed}")
        if "whole die" not in summary.get("regions", {}):
            fail(f"{path} has no whole-die figure")
        builds.append((label, summary, areas))
    if not builds:
        fail("no summaries given")

    rows = []

    def add(name, values):
        rows.append((name, values))

    # The router's own count and the map at the same place
    add("router, stage log (first route)", [area_text(a["stage"]) for _, _, a in builds])
    add("  map there, on the map's route", [map_text(a["stage"]) for _, _, a in builds])
    add("router, the map's route", [area_text(a["guides"]) for _, _, a in builds])
    add("  map there", [map_text(a["guides"]) for _, _, a in builds])
    add("  router / map there", [f"{a['guides']['ratio']:.2f}" for _, _, a in builds])

    # The map's fullest tiles
    add("map fullest tile", [])
    for _, summary, _ in builds:
        die = summary["regions"]["whole die"]
        x, y = die["at"]
        owner = [name for name, region in summary["regions"].items()
                 if name != "whole die" and region["at"] == die["at"] and region["max"] == die["max"]]
        rows[-1][1].append(f"{die['max']:.1f}% at ({x:.1f},{y:.1f}) in {', '.join(owner) or 'no region'}")
    add("  router tightest / map fullest, map's route",
        [f"{a['guides']['router'] / s['regions']['whole die']['max']:.2f}" for _, s, a in builds])
    names = []
    for _, summary, _ in builds:
        for name in summary["regions"]:
            if name != "whole die" and name not in names:
                names.append(name)
    for name in names:
        values = []
        for _, summary, _ in builds:
            region = summary["regions"].get(name)
            values.append(f"{region['max']:.1f}% max, {region['mean']:.1f}% mean" if region else "-")
        add(f"  {name}", values)
    add("room above short columns", [
        "; ".join(f"x {w:.1f}-{e:.1f}, y {f:.1f}-{t:.1f}" for w, f, e, t in summary["room_above_short_columns"])
        or "none" for _, summary, _ in builds])

    width = max(len(name) for name, _ in rows) + 2
    columns = [max([len(label)] + [len(values[index]) for _, values in rows]) + 3
               for index, (label, _, _) in enumerate(builds)]
    print(("".ljust(width) + "".join(label.ljust(columns[index])
                                     for index, (label, _, _) in enumerate(builds))).rstrip())
    for name, values in rows:
        print(name.ljust(width) + "".join(value.ljust(columns[index]) for index, value in enumerate(values)).rstrip())


if __name__ == "__main__":
    main()
