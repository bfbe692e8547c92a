#!/usr/bin/env python3
# Scan shift simulation of the stitched netlist, every chain at the shift period

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIMULATOR = ROOT / "tools" / "sim_gate_level.sh"
SRAM_MODELS = [ROOT / "tb" / "models" / "fakeram_256x64.v", ROOT / "tb" / "models" / "fakeram_256x128.v"]
KIT_MODELS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        header = re.match(r"^chain (\d+) (\S+) (\d+)$", line)
        if header:
            chains.append({"index": int(header.group(1)), "clock": header.group(2),
                           "length": int(header.group(3)), "flops": []})
        elif chains:
            chains[-1]["flops"].append(line.strip())
        else:
            raise ValueError(f"flop {line.strip()} before the first chain")
    for position, chain in enumerate(chains):
        if chain["index"] != position:
            raise ValueError(f"chain {chain['index']} listed in place {position}")
        if len(chain["flops"]) != chain["length"]:
            raise ValueError(f"chain {chain['index']} lists {len(chain['flops'])} flops, not {chain['length']}")
    if not chains:
        raise ValueError("no chains")
    return chains


def cell_models(kit_folder, output):
    """The kit's RVT models, renamed for the LVT and SLVT cells as well. Each
    register output gets 10 ps of delay, so that a flop behind a deeper clock
    branch still samples its chain neighbour's old value."""
    text = ""
    for group in KIT_MODELS:
        text += next(Path(kit_folder).glob(f"asap7sc7p5t_{group}_RVT_TT_*.v")).read_text() + "\n"
    text += (Path(kit_folder) / "empty.v").read_text()
    primitives = {}
    for primitive in re.findall(r"^primitive\b.*?^endprimitive\b", text, re.M | re.S):
        primitives.setdefault(primitive.split("(")[0].split()[1], primitive)
    modules = re.findall(r"^module\b.*?^endmodule\b", text, re.M | re.S)
    delayed = []
    for module in modules:
        if re.search(r"\baltos_(dff|latch)\w*\s*\(", module) and not module.startswith("module ICG"):
            module = re.sub(r"^(\s*)buf \((QN?|Q),", r"\1buf #0.01 (\2,", module, flags=re.M)
        delayed.append(module)
    lines = ["`timescale 1ns/10ps", *primitives.values()]
    for flavor in ("R", "L", "SL"):
        lines += [re.sub(r"^module (\w+)_ASAP7_75t_R\b", rf"module \1_ASAP7_75t_{flavor}", module)
                  for module in delayed]
    output.write_text("\n\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain order file of the scan stitching")
    parser.add_argument("--output", required=True)
    parser.add_argument("--kit-models", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell"))
    args = parser.parse_args()

    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    try:
        chains = read_chains(args.chains)
        netlist = Path(args.netlist).read_text()
        cell_models(args.kit_models, output / "cells.v")
    except (OSError, ValueError, StopIteration) as error:
        print(f"SCAN SHIFT FAIL: cannot set up the simulation ({error or 'no kit models'})")
        return 1

    # One chain for each scan input, and every listed flop in the netlist under its own name
    width = re.search(r"^\s*input\s*\[(\d+):0\]\s*scan_in\s*;", netlist, re.M)
    if not width or int(width.group(1)) + 1 != len(chains):
        print(f"SCAN SHIFT FAIL: {len(chains)} chains listed for "
              f"{int(width.group(1)) + 1 if width else 'no'} scan inputs of {args.netlist}")
        return 1
    missing = [flop for chain in chains for flop in chain["flops"]
               if f"\\{flop} " not in netlist and f" {flop} (" not in netlist]
    if missing:
        print(f"SCAN SHIFT FAIL: {len(missing)} flops of the chain file are not in {args.netlist}, "
              f"first {missing[0]}")
        return 1

    lengths = ", ".join(str(chain["length"]) for chain in chains)
    (output / "scan_shift_chains.sv").write_text(
        "// Chain lengths, as the scan stitching wrote them\n"
        "package scan_shift_chains;\n"
        f"  localparam int CHAINS = {len(chains)};\n"
        f"  localparam int LENGTHS [CHAINS] = '{{{lengths}}};\n"
        "endpackage\n")
    files = [output / "cells.v", *SRAM_MODELS, Path(args.netlist).resolve(),
             output / "scan_shift_chains.sv", ROOT / "scripts" / "scan_shift.sv"]
    (output / "files.f").write_text("".join(f"{Path(file).resolve()}\n" for file in files))

    log = output / "scan_shift.log"
    with open(log, "w") as log_file:
        status = subprocess.run([str(SIMULATOR), "scan_shift", str(output / "files.f")],
                                stdout=log_file, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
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
