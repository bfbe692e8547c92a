#!/usr/bin/env python3
# Scan shift simulation of the stitched netlist, every chain at the shift period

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
    parser.add_argument("--sdc", required=True, help="constraints of the shift mode, for the shift period")
    parser.add_argument("--output", required=True)
    parser.add_argument("--kit-models", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell"))
    args = parser.parse_args()

    output = Path(args.output)
    try:
        period = clock_period(args.sdc) / 1000.0
        chains = prepare(args.netlist, args.chains, args.kit_models, output)
    except (OSError, ValueError) as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 1

    lengths = ", ".join(str(chain["length"]) for chain in chains)
    (output / "scan_shift_chains.sv").write_text(
        "// Chain lengths, as the scan stitching wrote them, and the shift period of the constraints in ns\n"
        "package scan_shift_chains;\n"
        f"  localparam int CHAINS = {len(chains)};\n"
        f"  localparam int LENGTHS [CHAINS] = '{{{lengths}}};\n"
        f"  localparam real SHIFT_PERIOD = {period!r};\n"
        "endpackage\n")
    files = [output / "cells.v", *SRAM_MODELS, Path(args.netlist),
             output / "scan_shift_chains.sv", ROOT / "scripts" / "scan_shift.sv"]

    log = output / "scan_shift.log"
    status, text = simulate("sim_gate_level.sh", "scan_shift", files, log)
    verdicts = re.findall(r"^SCAN SHIFT (?:PASS|FAIL).*$", text, re.M)
    for line in re.findall(r"^chain \d+: bit .*$", text, re.M)[:5]:
        print(f"  {line}")
    if status == 0 and verdicts and verdicts[-1].startswith("SCAN SHIFT PASS"):
        print(f"{verdicts[-1]} ({args.netlist})")
        return 0
    if verdicts:
        print(f"{verdicts[-1]} ({args.netlist})")
    else:
        print("\n".join(text.splitlines()[-10:]))
        print(f"SCAN SHIFT FAIL: no verdict (exit {status}), see {log}")
    return 1

if __name__ == "__main__":
    sys.exit(main())
