#!/usr/bin/env python3
"""Design description of a patched copy of the sources, with its paths from the project's root."""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--copy", type=Path, required=True, help="the patched copy, relative to the root")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--period-ns", type=float, help="period of the first clock, which the bench runs at")
    parser.add_argument("--cases", type=Path, help="the bench's case folder, in place of the copy's")
    parser.add_argument("--sdc", type=Path, action="append", default=[],
                        help="the flow's constraints, in place of the copy's (may be repeated)")
    args = parser.parse_args()

    copy = args.copy.as_posix().rstrip("/")
    design = json.loads((args.copy / "design.json").read_text())

    def moved(path):
        if not (args.copy / path).exists():
            raise SystemExit(f"{path} of the copy's design.json is not in {copy}")
        return f"{copy}/{path}"

    def own(path):
        if not path.exists():
            raise SystemExit(f"{path} does not exist")
        return path.as_posix().rstrip("/")

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    if len(bench["data"]) != 1:
        raise SystemExit("the bench reads one case folder")
    if args.cases:
        bench["data"] = [own(args.cases)]
    bench["plusargs"] = [f"{plusargs} +cases={bench['data'][0]}" for plusargs in bench["plusargs"]]
    design["model"] = moved(design["model"])

    if args.period_ns is not None:
        design["clocks"][0]["period_ns"] = args.period_ns
        design["clocks"][0]["target_ns"] = args.period_ns
    if args.sdc:
        design["flow"]["sdc"] = [own(path) for path in args.sdc]
    args.out.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
