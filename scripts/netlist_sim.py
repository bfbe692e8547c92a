"""Shared set-up for simulations of the stitched netlist: chain file, cell models and the simulator call."""

import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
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


def prepare(netlist_path, chains_path, kit_folder, output):
    """Checks the chain file against the netlist and writes cells.v into output.
    Returns the chains, or raises ValueError with the reason."""
    output.mkdir(parents=True, exist_ok=True)
    try:
        chains = read_chains(chains_path)
        netlist = Path(netlist_path).read_text()
        cell_models(kit_folder, output / "cells.v")
    except StopIteration:
        raise ValueError(f"cannot set up the simulation (no kit models in {kit_folder})")
    except (OSError, ValueError) as error:
        raise ValueError(f"cannot set up the simulation ({error})")

    # One chain for each scan input, and every listed flop in the netlist under its own name
    width = re.search(r"^\s*input\s*\[(\d+):0\]\s*scan_in\s*;", netlist, re.M)
    if not width or int(width.group(1)) + 1 != len(chains):
        raise ValueError(f"{len(chains)} chains listed for "
                         f"{int(width.group(1)) + 1 if width else 'no'} scan inputs of {netlist_path}")
    missing = [flop for chain in chains for flop in chain["flops"]
               if f"\\{flop} " not in netlist and f" {flop} (" not in netlist]
    if missing:
        raise ValueError(f"{len(missing)} flops of the chain file are not in {netlist_path}, first {missing[0]}")
    return chains


def simulate(hook, top, files, log, *plusargs, environment=None):
    """Runs tools/HOOK on the files into log and returns its exit status and text."""
    file_list = log.parent / "files.f"
    file_list.write_text("".join(f"{Path(file).resolve()}\n" for file in files))
    with open(log, "w") as log_file:
        try:
            status = subprocess.run([str(ROOT / "tools" / hook), top, str(file_list), *plusargs],
                                    stdout=log_file, stderr=subprocess.STDOUT, env=environment).returncode
        except OSError as error:
            log_file.write(f"{error}\n")
            status = 127
    return status, log.read_text()
