#!/usr/bin/env python3
# Four-state reset check of the stitched netlist, after a scan shift pattern

import argparse
import os
import re
import sys
from pathlib import Path

from clock_period import clock_period
from netlist_sim import ROOT, SRAM_MODELS, prepare, simulate


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain order file of the scan stitching")
    parser.add_argument("--func-sdc", required=True, help="constraints of the functional mode")
    parser.add_argument("--shift-sdc", required=True, help="constraints of the shift mode")
    parser.add_argument("--output", required=True)
    parser.add_argument("--seed", default="9e3779b9", help="nonzero 32-bit hex seed of the shift pattern")
    parser.add_argument("--lanes", type=int, choices=(1, 2), default=2,
                        help="lanes of the build, which set the frame's pace and flush")
    parser.add_argument("--kit-models", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell"))
    args = parser.parse_args()

    output = Path(args.output)
    try:
        if not 0 < int(args.seed, 16) < 1 << 32:
            raise ValueError(f"seed {args.seed} is not a nonzero 32-bit hex number")
        periods = [f"+pix_period_ns={clock_period(args.func_sdc, 'clk_pix') / 1000.0!r}",
                   f"+cfg_period_ns={clock_period(args.func_sdc, 'clk_cfg') / 1000.0!r}",
                   f"+shift_period_ns={clock_period(args.shift_sdc, 'clk_pix') / 1000.0!r}"]
        chains = prepare(args.netlist, args.chains, args.kit_models, output)
    except (OSError, ValueError) as error:
        print(f"RESET X FAIL: {error}")
        return 1

    # Every register starts unknown, so no random start and no extra cell library
    environment = {name: value for name, value in os.environ.items()
                   if name not in ("CELL_MODELS", "RANDOM_START", "RANDOM_MODULE")}
    longest = max(chain["length"] for chain in chains)
    files = [output / "cells.v", *SRAM_MODELS, Path(args.netlist), ROOT / "scripts" / "check_reset_x.sv"]
    log = output / "check_reset_x.log"
    status, text = simulate("sim_four_state.sh", "check_reset_x", files, log,
                            f"+shift_cycles={longest}", f"+pattern_seed={args.seed}", f"+lanes={args.lanes}", *periods,
                            environment=environment)

    verdicts = re.findall(r"^RESET X (?:PASS|FAIL).*$", text, re.M)
    for line in re.findall(r"^fault at .*$", text, re.M)[:5]:
        print(f"  {line}")
    if status == 0 and verdicts and verdicts[-1] == "RESET X PASS":
        print(f"RESET X PASS after {longest} shift cycles of pattern {args.seed} ({args.netlist})")
        return 0
    if verdicts:
        print(f"{verdicts[-1]} ({args.netlist}); see {log}")
    else:
        print("\n".join(text.splitlines()[-10:]))
        print(f"RESET X FAIL: no verdict (exit {status}); see {log}")
    return 1

if __name__ == "__main__":
    sys.exit(main())
