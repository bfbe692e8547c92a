#!/usr/bin/env python3
# SLVT share of the standard cells in a netlist

import argparse
import re
import sys
from collections import Counter

LIMIT_PCT = 25.0

# ASAP7 names a cell's threshold flavor by its suffix
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Taps, fill and decap carry no logic, so they count on neither side
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()

    instance = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    cell = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
    counts = Counter()
    other = Counter()
    try:
        with open(args.netlist) as netlist:
            for line in netlist:
                match = instance.match(line)
                if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                    continue
                master = match.group(1)
                flavor = cell.match(master)
                if not flavor:
                    other[master] += 1
                elif not PHYSICAL.match(flavor.group(1)):
                    counts[FLAVORS.get(flavor.group(2), flavor.group(2))] += 1
    except OSError as error:
        print(f"VT SHARE FAIL: cannot read the netlist ({error})")
        return 1

    total = sum(counts.values())
    if total == 0:
        print(f"VT SHARE FAIL: no standard cells in {args.netlist}")
        return 1
    for flavor in ("RVT", "LVT", "SLVT", "SRAM"):
        if counts[flavor]:
            print(f"  {flavor:5} {counts[flavor]:7d} {100.0 * counts[flavor] / total:6.2f}%")
    if other:
        print(f"  not counted: {', '.join(f'{count} {master}' for master, count in sorted(other.items()))}")
    share = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"VT SHARE {verdict}: SLVT {share:.2f}% of {total} standard cells "
          f"({counts['SLVT']} cells, limit {LIMIT_PCT:.0f}%) in {args.netlist}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
