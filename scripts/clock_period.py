#!/usr/bin/env python3
# Period of one clock as the constraints of a mode create it

import argparse
import re
import sys


def clock_period(path, clock="clk_pix"):
    """Period of CLOCK in the SDC's own unit (ps here), from the one create_clock that makes it.
    Raises ValueError when no command or more than one makes it, or its period is not a number."""
    with open(path) as sdc:
        text = sdc.read().replace("\\\n", " ")
    periods = []
    for line in text.splitlines():
        command = re.match(r"\s*create_clock\s(.*)$", line)
        if not command:
            continue
        words = command.group(1)
        # Without -name a clock takes the name of its port
        name = re.search(r"-name\s+\{?([\w\[\]]+)\}?", words) or \
            re.search(r"\[get_ports\s+\{?(\w+)\}?\s*\]", words)
        if not name or name.group(1) != clock:
            continue
        period = re.search(r"-period\s+(\S+)", words)
        if not period:
            raise ValueError(f"the create_clock of {clock} in {path} has no -period")
        try:
            value = float(period.group(1))
        except ValueError:
            raise ValueError(f"the period of {clock} in {path} is '{period.group(1)}', not a number") from None
        if value <= 0:
            raise ValueError(f"the period of {clock} in {path} is {value:g}")
        periods.append(value)
    if not periods:
        raise ValueError(f"no create_clock of {clock} in {path}")
    if len(periods) > 1:
        raise ValueError(f"{path} creates {clock} {len(periods)} times")
    return periods[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc")
    parser.add_argument("--clock", default="clk_pix")
    parser.add_argument("--ns", action="store_true", help="print in ns; the constraints give ps")
    args = parser.parse_args()
    try:
        period = clock_period(args.sdc, args.clock)
    except (OSError, ValueError) as error:
        print(f"no period of {args.clock}: {error}", file=sys.stderr)
        return 1
    print(f"{period / 1000.0 if args.ns else period:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
