#!/usr/bin/env python3
"""Revision byte from release 4.0 on: each bit's tie cell must feed the logic in front of its read data flop."""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

BITS = 8
WRAPPER = "u_cfg_regs.u_revision"
READ_FLOP = "u_cfg_regs.cfg_rdata"
TIE_NAME = re.compile(re.escape(WRAPPER) + r"\.u_bit(\d+)_(low|high)$")
TIE_MASTERS = {"low": "TIELO", "high": "TIEHI"}

# Liberty of the cells, as synthesis reads them; the flavours share pins, so one flavour stands for all
LIBERTY = ["asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
           "asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
           "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib", "fakeram_256x64.lib", "fakeram_256x128.lib"]
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL)$")
SEQUENTIAL = re.compile(r"\b(ff|latch|ff_bank|latch_bank|statetable|memory)\s*\(|clock_gating_integrated_cell")


def read_liberty(folder):
    """Pin directions of every cell, and whether it holds state."""
    cells = {}
    for name in LIBERTY:
        path = Path(folder) / name
        opener = gzip.open if name.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
        if not starts:
            raise ValueError(f"no cells in {path}")
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            block = text[match.end():end]
            pins = {}
            pending = []
            for item in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)|\bdirection\s*:\s*\"?(\w+)", block):
                if item.group(1):
                    pending.append(item.group(1))
                elif pending:
                    pins[pending.pop()] = item.group(2)
            cells[match.group(1)] = {"pins": pins, "sequential": bool(SEQUENTIAL.search(block))}
    return cells


TOKEN = re.compile(r"\s+|(\\\S+)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|([A-Za-z_][\w$]*)|([()\[\]{},;.=:#])")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ValueError(f"line {line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        if match.group(1):
            result.append(("name", match.group(1)[1:]))
        elif match.group(2):
            result.append(("constant", match.group(2)))
        elif match.group(3):
            result.append(("number", match.group(3)))
        elif match.group(4):
            result.append(("name", match.group(4)))
        elif match.group(5):
            result.append(("mark", match.group(5)))
    return result


def constant_bits(text):
    width, value = text.split("'")
    value = value.lstrip("sS")
    number = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()])
    width = int(width) if width else 32
    return ["1'b1" if number >> bit & 1 else "1'b0" for bit in reversed(range(width))]


class Netlist:
    """One flat module: its cells with their pin connections, ports and assignments."""

    def __init__(self, text):
        self.vectors = {}
        self.ports = {}
        self.cells = {}
        self.assigns = []
        self.modules = 0
        self.parse(tokens(text))

    def expression(self, items):
        """Bits of a connection or assignment, most significant first."""
        if not items:
            return []
        kind, value = items[0]
        if kind == "mark" and value == "{":
            if items[-1] != ("mark", "}"):
                raise ValueError("unclosed concatenation")
            bits, part, depth = [], [], 0
            for item in items[1:-1]:
                if item == ("mark", ",") and depth == 0:
                    bits += self.expression(part)
                    part = []
                    continue
                depth += {("mark", "{"): 1, ("mark", "}"): -1}.get(item, 0)
                part.append(item)
            return bits + self.expression(part)
        if kind == "constant" and len(items) == 1:
            return constant_bits(value)
        if kind != "name":
            raise ValueError(f"net expected, not {value}")
        if len(items) == 1:
            if value in self.vectors:
                high, low = self.vectors[value]
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            return [value]
        if len(items) == 4 and items[1] == ("mark", "[") and items[2][0] == "number" and items[3] == ("mark", "]"):
            return [f"{value}[{items[2][1]}]"]
        if (len(items) == 6 and items[1] == ("mark", "[") and items[3] == ("mark", ":")
                and items[5] == ("mark", "]")):
            high, low = int(items[2][1]), int(items[4][1])
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        raise ValueError(f"cannot read the net expression at {value}")

    def declaration(self, kind, items):
        width = None
        if items and items[0] == ("mark", "["):
            if len(items) < 5 or items[2] != ("mark", ":") or items[4] != ("mark", "]"):
                raise ValueError(f"cannot read the range of a {kind} declaration")
            width = (int(items[1][1]), int(items[3][1]))
            items = items[5:]
        for item in items:
            if item == ("mark", ","):
                continue
            if item[0] != "name":
                raise ValueError(f"cannot read a {kind} declaration at {item[1]}")
            if width:
                self.vectors[item[1]] = width
            if kind != "wire":
                self.ports[item[1]] = kind

    def instance(self, items):
        master, name = items[0][1], items[1][1]
        if items[1][0] != "name" or items[2] != ("mark", "(") or items[-1] != ("mark", ")"):
            raise ValueError(f"cannot read the instance {name} of {master}")
        pins = {}
        body = items[3:-1]
        position = 0
        while position < len(body):
            if body[position] == ("mark", ","):
                position += 1
                continue
            if body[position] != ("mark", ".") or body[position + 2] != ("mark", "("):
                raise ValueError(f"instance {name}: connections must be by name")
            pin = body[position + 1][1]
            depth, end = 0, position + 2
            while True:
                depth += {("mark", "("): 1, ("mark", ")"): -1}.get(body[end], 0)
                if depth == 0:
                    break
                end += 1
            pins[pin] = self.expression(body[position + 3:end])
            position = end + 1
        if name in self.cells:
            raise ValueError(f"two cells named {name}")
        self.cells[name] = {"master": master, "pins": pins}

    def parse(self, items):
        statement = []
        for item in items:
            if item == ("name", "endmodule") and not statement:
                continue
            if item != ("mark", ";"):
                statement.append(item)
                continue
            if statement[0] == ("name", "endmodule"):
                statement = statement[1:]
            head = statement[0]
            if head == ("name", "module"):
                self.modules += 1
            elif head[1] in ("input", "output", "inout", "wire"):
                self.declaration(head[1], statement[1:])
            elif head == ("name", "assign"):
                equal = statement.index(("mark", "="))
                left, right = self.expression(statement[1:equal]), self.expression(statement[equal + 1:])
                if len(left) != len(right):
                    raise ValueError(f"assignment of {len(right)} bits to {len(left)}")
                self.assigns += list(zip(left, right))
            elif head[0] == "name" and len(statement) > 2 and statement[1][0] == "name":
                self.instance(statement)
            else:
                raise ValueError(f"cannot read the statement at {head[1]}")
            statement = []
        if statement and statement != [("name", "endmodule")]:
            raise ValueError("the netlist ends inside a statement")
        if self.modules != 1:
            raise ValueError(f"{self.modules} modules, where a flat netlist has one")


def connect(netlist, library):
    """Driver and loads of every net. Assignments count as buffers."""
    drivers = {}
    loads = {}
    for name, direction in netlist.ports.items():
        bits = netlist.expression([("name", name)])
        for bit in bits:
            if direction == "input":
                drivers[bit] = ("port", name)
            else:
                loads.setdefault(bit, []).append(("port", name))
    for name, cell in netlist.cells.items():
        if not cell["pins"]:
            continue
        master = library.get(FLAVOUR.sub("_ASAP7_75t_R", cell["master"]))
        if master is None:
            raise ValueError(f"{name}: no Liberty for {cell['master']}")
        for pin, bits in cell["pins"].items():
            direction = master["pins"].get(pin)
            if direction is None:
                raise ValueError(f"{name}: {cell['master']} has no pin {pin}")
            for bit in bits:
                if bit.startswith("1'b"):
                    continue
                if direction == "output":
                    if bit in drivers:
                        raise ValueError(f"net {bit} has two drivers")
                    drivers[bit] = ("cell", name)
                else:
                    loads.setdefault(bit, []).append(("cell", name))
    for left, right in netlist.assigns:
        if left in drivers:
            raise ValueError(f"net {left} has two drivers")
        drivers[left] = ("assign", right)
        if not right.startswith("1'b"):
            loads.setdefault(right, []).append(("assign", left))
    return drivers, loads


def input_cone(net, netlist, library, drivers):
    """Nets and cells behind a net, through combinational cells, up to registers, macros and ports."""
    nets, cells = set(), set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in nets or current.startswith("1'b"):
            continue
        nets.add(current)
        driver = drivers.get(current)
        if driver is None or driver[0] == "port":
            continue
        if driver[0] == "assign":
            stack.append(driver[1])
            continue
        cell = netlist.cells[driver[1]]
        master = library[FLAVOUR.sub("_ASAP7_75t_R", cell["master"])]
        if master["sequential"]:
            continue
        cells.add(driver[1])
        for pin, bits in cell["pins"].items():
            if master["pins"][pin] != "output":
                stack += bits
    return nets, cells


def endpoints(net, netlist, library, loads):
    """Register pins, macro pins and ports that a net reaches through combinational cells."""
    found, seen = set(), set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for kind, name in loads.get(current, []):
            if kind == "port":
                found.add(f"port {name}")
            elif kind == "assign":
                stack.append(name)
            else:
                cell = netlist.cells[name]
                master = library[FLAVOUR.sub("_ASAP7_75t_R", cell["master"])]
                if master["sequential"]:
                    pins = [pin for pin, bits in cell["pins"].items() if current in bits]
                    found.update(f"{name}/{pin}" for pin in pins)
                    continue
                for pin, bits in cell["pins"].items():
                    if master["pins"][pin] == "output":
                        stack += [bit for bit in bits if not bit.startswith("1'b")]
    return found


def check_bit(bit, ties, netlist, library, drivers, loads):
    """Returns (passed, message) for one revision bit."""
    pair = ties.get(bit, {})
    missing = [side for side in ("low", "high") if side not in pair]
    if missing:
        return False, f"no {' or '.join(TIE_MASTERS[side] for side in missing)} cell of the pair in {WRAPPER}"
    outputs = {}
    for side, name in pair.items():
        cell = netlist.cells[name]
        if not cell["master"].startswith(TIE_MASTERS[side]):
            return False, f"{name} is a {cell['master']}, not a {TIE_MASTERS[side]} cell"
        bits = [bit for bits in cell["pins"].values() for bit in bits if not bit.startswith("1'b")]
        outputs[side] = bits[0] if len(bits) == 1 else None
    used = [side for side in ("low", "high") if outputs[side] and loads.get(outputs[side])]
    if not used:
        return False, "neither tie of the pair has a load, so the bit is a constant in the logic"
    if len(used) == 2:
        return False, f"both ties of the pair have loads ({outputs['low']}, {outputs['high']})"
    side = used[0]
    net = outputs[side]

    flops = [name for name in netlist.cells
             if name == f"{READ_FLOP}[{bit}]" or name.startswith(f"{READ_FLOP}[{bit}]$")]
    if len(flops) != 1:
        return False, f"{len(flops)} cells named {READ_FLOP}[{bit}], where one is expected"
    flop = netlist.cells[flops[0]]
    master = library[FLAVOUR.sub("_ASAP7_75t_R", flop["master"])]
    if not master["sequential"] or "D" not in flop["pins"]:
        return False, f"{flops[0]} is a {flop['master']}, not a flop with a D input"
    data = flop["pins"]["D"]
    if len(data) != 1 or data[0].startswith("1'b"):
        return False, f"the D input of {flops[0]} is the constant {data[0] if data else 'open'}"

    cone, cells = input_cone(data[0], netlist, library, drivers)
    if net not in cone:
        return False, (f"{pair[side]} drives {net}, which is outside the input cone of {flops[0]}/D "
                       f"({len(cells)} cells)")
    others = sorted(point for point in endpoints(net, netlist, library, loads)
                    if point != f"{flops[0]}/D")
    if others:
        return False, f"{net} also reaches {', '.join(others[:3])}" + (" and more" if len(others) > 3 else "")
    return True, (f"{pair[side]} drives {net}, in the input cone of {flops[0]}/D "
                  f"({len(cells)} cells), and reaches nothing else")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty-folder", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM"))
    parser.add_argument("--expect", type=lambda text: int(text, 0), metavar="REVISION",
                        help="the revision that the ties must give, such as 0x03")
    args = parser.parse_args()

    try:
        library = read_liberty(args.liberty_folder)
        netlist = Netlist(Path(args.netlist).read_text())
        drivers, loads = connect(netlist, library)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"REVISION NETS FAIL: cannot read {args.netlist} ({error})")
        return 1

    ties = {}
    for name in netlist.cells:
        match = TIE_NAME.search(name)
        if match:
            ties.setdefault(int(match.group(1)), {})[match.group(2)] = name
    if not ties:
        print(f"REVISION NETS FAIL: no tie cells of {WRAPPER} in {args.netlist}")
        return 1
    extra = sorted(bit for bit in ties if not 0 <= bit < BITS)
    if extra:
        print(f"REVISION NETS FAIL: tie cells for bits {extra} beyond the {BITS} of the revision byte")
        return 1

    failed = []
    revision = 0
    print(f"revision nets of {args.netlist}")
    for bit in range(BITS):
        passed, message = check_bit(bit, ties, netlist, library, drivers, loads)
        print(f"bit {bit}: {'PASS' if passed else 'FAIL'} {message}")
        if not passed:
            failed.append(bit)
        elif message.startswith(ties[bit]["high"] + " "):
            revision |= 1 << bit
    if failed:
        print(f"REVISION NETS FAIL: {len(failed)} of {BITS} bits ({', '.join(f'bit {bit}' for bit in failed)})")
        return 1
    if args.expect is not None and revision != args.expect:
        print(f"REVISION NETS FAIL: the ties give revision {revision:#04x}, where {args.expect:#04x} is expected")
        return 1
    print(f"REVISION NETS PASS: {BITS} of {BITS} bits reach their read data flops, revision {revision:#04x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
