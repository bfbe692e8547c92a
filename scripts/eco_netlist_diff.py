#!/usr/bin/env python3
"""Netlist difference of a functional ECO, and the edits that bring it into the layout.

Registers, macros and ports are matched by name; every other net is known by the logic that drives it, as
its value on random patterns with registers, macros and ports as free inputs. An endpoint (register or
macro input) whose logic differs between the old and new synthesized netlists, or that reads a new
register, is changed. For each changed endpoint the new netlist's fan-in is rebuilt in the layout netlist:
a net whose logic the layout already has is reused, any other gets a copy of its driver under the prefix.
The layout's cells that then drive nothing, and lay in the old fan-in of a changed endpoint, are the ones
the ECO removes. The result rests on the equivalence proof of the finished layout.
"""

import argparse
import gzip
import hashlib
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

CELL_PATTERN = re.compile(r"^(.*?)(x\d+p?\d*f?|xp\d+)_ASAP7_75t_(R|L|SL)$")
BUFFERS = re.compile(r"^(BUF|HB\d)$")
CLOCK_PINS = {"CLK"}
SCAN_PINS = {"SI", "SE"}


# Libraries

def read_lef_directions(paths):
    """Direction of every pin of every macro in the LEF files, as {master: {pin: direction}}"""
    directions = defaultdict(dict)
    for path in paths:
        master = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1].rstrip(";").strip()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def base_function(master):
    """Function of a standard cell without size and flavour (NAND2xp5_ASAP7_75t_R: NAND2)"""
    match = CELL_PATTERN.match(master)
    return match.group(1) if match else master


# Netlists

def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.directions = directions
        self.inputs = set()
        self.outputs = set()
        self.cells = {}             # instance: master
        self.pins = {}              # instance: {pin: net}
        self.driver = {}            # net: (instance, pin) or ("", port)
        self.loads = defaultdict(list)
        self.read(Path(path).read_text())

    def read(self, text):
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        # An escaped name ends at white space and may hold a ';'
        statements = re.findall(r"(?:\\\S+\s|[^;\\])+;", body)
        for statement in statements:
            statement = statement.strip().rstrip(";").strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output"):
                self.declare(keyword, statement[len(keyword):])
            elif keyword in ("wire", "reg", "supply0", "supply1"):
                continue
            elif keyword == "assign":
                raise ValueError(f"{self.path}: assign statements are not handled: {statement[:80]}")
            else:
                self.instance(statement)
        for port in self.inputs:
            self.set_driver(port, ("", port))

    def declare(self, direction, text):
        width = re.match(r"\s*\[(\d+):(\d+)\]", text)
        names = text[width.end():] if width else text
        for name in names.split(","):
            name = plain(name)
            if not name:
                continue
            bits = [name]
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                step = 1 if high >= low else -1
                bits = [f"{name}[{bit}]" for bit in range(low, high + step, step)]
            (self.inputs if direction == "input" else self.outputs).update(bits)

    def instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"{self.path}: can't read '{statement[:80]}'")
        master, name, connections = match.group(1), plain(match.group(2)), match.group(3)
        if master not in self.directions:
            raise ValueError(f"{self.path}: no LEF for {master}")
        self.cells[name] = master
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", connections, re.S):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                nets = [plain(net) for net in re.findall(r"\\\S+\s|[^,{}\s]+", value[1:-1])]
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
            else:
                pins[pin] = plain(value)
        self.pins[name] = pins
        for pin, net in pins.items():
            direction = self.directions[master].get(pin, self.directions[master].get(pin.split("[")[0]))
            if direction is None:
                raise ValueError(f"{self.path}: {master} has no pin {pin}")
            if direction == "OUTPUT":
                self.set_driver(net, (name, pin))
            else:
                self.loads[net].append((name, pin))

    def set_driver(self, net, driver):
        if net in self.driver and self.driver[net] != driver:
            raise ValueError(f"{self.path}: net {net} has two drivers")
        self.driver[net] = driver

    def function(self, name):
        return base_function(self.cells[name])

    def is_register(self, name):
        master = self.cells[name]
        pins = self.directions[master]
        return "CLK" in pins and not base_function(master).startswith("ICG") or master.startswith("fakeram")

    def is_macro(self, name):
        return self.cells[name].startswith("fakeram")


# Logic signatures

WIDTH = 32768
MASK = (1 << WIDTH) - 1


def read_liberty_functions(paths):
    """Boolean function of every output pin, by cell name without its flavour suffix"""
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", text):
            name = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell.group(1))
            next_cell = text.find("\n  cell", cell.end())
            body = text[cell.end():next_cell if next_cell > 0 else len(text)]
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
                direction = re.search(r"direction\s*:\s*(\w+)", pin.group(2))
                if function and direction and direction.group(1) == "output":
                    expression = function.group(1).replace("*", "&").replace("+", "|").replace("!", "~")
                    expression = re.sub(r"\b1\b", "MASK", expression)
                    functions.setdefault(name, {})[pin.group(1)] = expression
    return functions


def source(*name):
    """Random word of a register output, port, macro output or clock gate, the same in every netlist"""
    digest = hashlib.shake_256(repr(name).encode()).digest(WIDTH // 8)
    return int.from_bytes(digest, "little")


def net_signatures(netlist, functions, compiled):
    known = {}

    def evaluator(master, pin):
        key = (master, pin)
        if key not in compiled:
            cell = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)
            if cell not in functions or pin not in functions[cell]:
                raise ValueError(f"no function for {master}/{pin}")
            expression = functions[cell][pin]
            names = sorted(set(re.findall(r"\b[A-Za-z_]\w*\b", expression)) - {"MASK"})
            compiled[key] = (names, eval(f"lambda {', '.join(names) or '_=0'}: ({expression}) & MASK",
                                         {"MASK": MASK}))
        return compiled[key]

    def compute(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in known:
                stack.pop()
                continue
            driver = netlist.driver.get(net)
            if driver is None:
                known[net] = source("undriven", net)
                stack.pop()
                continue
            name, pin = driver
            if name == "":
                known[net] = source("port", pin)
                stack.pop()
                continue
            function = netlist.function(name)
            if netlist.is_register(name):
                known[net] = source("register", name, pin)
                stack.pop()
                continue
            if function.startswith("ICG"):
                known[net] = source("clock gate", name)
                stack.pop()
                continue
            names, evaluate = evaluator(netlist.cells[name], pin)
            pending = [netlist.pins[name][input_pin] for input_pin in names
                       if netlist.pins[name].get(input_pin) not in known]
            if any(input_net is None for input_net in pending):
                raise ValueError(f"{netlist.path}: {name} has an open input")
            if pending:
                if len(stack) > 500000:
                    raise ValueError(f"{netlist.path}: combinational loop near {net}")
                stack.extend(pending)
                continue
            stack.pop()
            known[net] = evaluate(*[known[netlist.pins[name][input_pin]] for input_pin in names])

    for net in list(netlist.driver) + list(netlist.loads):
        compute(net)
    return {net: hashlib.blake2b(value.to_bytes(WIDTH // 8, "little"), digest_size=16).digest()
            for net, value in known.items()}


def reads_new_registers(netlist, registers):
    """Nets whose fan-in reaches one of the registers, through logic"""
    reached = {}

    def compute(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in reached:
                stack.pop()
                continue
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == "" or netlist.is_register(driver[0]):
                reached[net] = driver is not None and driver[0] in registers
                stack.pop()
                continue
            inputs = [input_net for input_pin, input_net in netlist.pins[driver[0]].items()
                      if netlist.directions[netlist.cells[driver[0]]].get(input_pin) != "OUTPUT"]
            pending = [input_net for input_net in inputs if input_net not in reached]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            reached[net] = any(reached[input_net] for input_net in inputs)

    for net in list(netlist.driver) + list(netlist.loads):
        compute(net)
    return reached


def endpoints(netlist, known):
    """Key of each endpoint: register and macro inputs other than clock and scan, and output ports"""
    points = {}
    for name, pins in netlist.pins.items():
        if not netlist.is_register(name):
            continue
        for pin, net in pins.items():
            direction = netlist.directions[netlist.cells[name]].get(pin, netlist.directions[netlist.cells[name]].get(pin.split("[")[0]))
            if direction == "OUTPUT" or pin in CLOCK_PINS or pin in SCAN_PINS or pin == "clk":
                continue
            points[(name, pin)] = known[net]
    for port in netlist.outputs:
        points[("", port)] = known.get(port)
    return points


def clock_root(netlist, name):
    """Clock port and clock gates that reach a register's clock pin"""
    net = netlist.pins[name].get("CLK", netlist.pins[name].get("clk"))
    path = []
    while net is not None:
        driver = netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        cell, pin = driver
        if cell == "":
            return tuple([pin] + path)
        function = netlist.function(cell)
        if function.startswith("ICG"):
            path.insert(0, cell)
            net = netlist.pins[cell]["CLK"]
        elif BUFFERS.match(function) or function == "INV":
            net = netlist.pins[cell]["A"]
        else:
            return ("logic", cell)
    return ("none",)


# Edits

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", type=Path, required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--new", type=Path, required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", type=Path, required=True, help="netlist of the frozen layout")
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--liberty", type=Path, nargs="+", required=True, help="one flavour's libraries")
    parser.add_argument("--scan-twins", default="DFFHQNx1:SDFHx1,DFFHQNx2:SDFHx2,DFFHQNx3:SDFHx3")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--tap-buffer", default="BUFx2_ASAP7_75t_R", help="buffer behind a port register")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    functions = read_liberty_functions(args.liberty)
    compiled = {}
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    layout = Netlist(args.layout, directions)
    old_known = net_signatures(old, functions, compiled)
    new_known = net_signatures(new, functions, compiled)
    layout_known = net_signatures(layout, functions, compiled)

    # Changed endpoints, with clock changes of kept registers
    old_points = endpoints(old, old_known)
    new_points = endpoints(new, new_known)
    removed_points = sorted(set(old_points) - set(new_points))
    added_points = sorted(set(new_points) - set(old_points))
    old_registers = {name for name in old.cells if old.is_register(name)}
    new_registers = {name for name in new.cells if new.is_register(name)}
    # Random words miss a change behind a rare condition (an address decode), so
    # an endpoint that reads a new register counts as changed too
    reading_new = reads_new_registers(new, new_registers - old_registers)
    changed_points = sorted(point for point in set(old_points) & set(new_points)
                            if old_points[point] != new_points[point]
                            or point[0] and reading_new[new.pins[point[0]][point[1]]])
    clock_changes = sorted(name for name in old_registers & new_registers
                           if clock_root(old, name) != clock_root(new, name))
    if removed_points or old_registers - new_registers:
        raise SystemExit(f"the new netlist drops endpoints: {removed_points[:5]} "
                         f"{sorted(old_registers - new_registers)[:5]}")
    if clock_changes:
        raise SystemExit(f"registers change clock, which this ECO does not handle: {clock_changes[:5]}")
    for name, _ in added_points:
        if name and name not in layout.cells and not new.is_register(name):
            raise SystemExit(f"new endpoint on a non-register {name}")
    missing = sorted(name for name in old_registers if name not in layout.cells)
    if missing:
        raise SystemExit(f"registers of the old netlist missing from the layout: {missing[:5]}")

    # Layout nets by key: the net nearest its driver, away from ports, is the one reused
    twins = dict(pair.split(":") for pair in args.scan_twins.split(","))
    depth = {}

    def buffer_depth(net):
        steps = 0
        while True:
            driver = layout.driver.get(net)
            if driver is None or driver[0] == "" or not BUFFERS.match(layout.function(driver[0])):
                return steps
            net = layout.pins[driver[0]]["A"]
            steps += 1

    # Nets that reach an output port through buffers alone carry the port's
    # timing: a new load there slows the port, so they are not reused, and a
    # tap copies their inverter onto the register pin instead
    port_paths = set()
    frontier = [port for port in layout.outputs]
    while frontier:
        net = frontier.pop()
        if net in port_paths:
            continue
        port_paths.add(net)
        driver = layout.driver.get(net)
        if driver and driver[0] and BUFFERS.match(layout.function(driver[0])):
            frontier.append(layout.pins[driver[0]]["A"])

    candidates = {}
    for net, key in layout_known.items():
        if net in port_paths:
            continue
        if net in layout.driver and layout.driver[net][0] == "":
            rank = (1, 0, net)
        else:
            rank = (0, buffer_depth(net), net)
        if key not in candidates or rank < candidates[key][0]:
            candidates[key] = (rank, net)
    reusable = {key: net for key, (rank, net) in candidates.items()}

    # Copy the new fan-in of each changed endpoint
    prefix = args.prefix

    def new_name(name):
        return prefix + re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")

    added_registers = sorted(new_registers - old_registers)
    cells = {}          # new instance: master
    nets = set()        # new nets
    connections = []    # (instance, pin, net), instance being a layout or new instance
    built = {}

    def register_output(name, pin):
        if name in layout.cells:
            return layout.pins[name][pin]
        return new_name(new.pins[name][pin])

    def build(net):
        """Layout net that carries the new netlist's net"""
        if net in built:
            return built[net]
        key = new_known[net]
        driver = new.driver.get(net)
        if key in reusable and (driver is None or driver[0] == "" or driver[0] not in added_registers):
            built[net] = reusable[key]
            return built[net]
        if driver is None:
            raise SystemExit(f"net {net} of the new netlist has no driver")
        name, pin = driver
        if name == "":
            raise SystemExit(f"port {pin} is not in the layout")
        if new.is_register(name):
            built[net] = register_output(name, pin)
            return built[net]
        instance = new_name(name)
        built[net] = new_name(net)
        nets.add(built[net])
        cells[instance] = new.cells[name]
        for input_pin, input_net in sorted(new.pins[name].items()):
            if new.directions[new.cells[name]].get(input_pin) == "OUTPUT":
                if input_net != net:
                    nets.add(new_name(input_net))
                    built[input_net] = new_name(input_net)
                connections.append((instance, input_pin, new_name(input_net)))
            else:
                connections.append((instance, input_pin, build(input_net)))
        return built[net]

    register_masters = {}
    for name in added_registers:
        master = new.cells[name]
        match = re.match(r"^(.*?)_(ASAP7_.*)$", master)
        if not match or match.group(1) not in twins:
            raise SystemExit(f"new register {name} is a {master}, which has no scan twin")
        register_masters[name] = f"{twins[match.group(1)]}_{match.group(2)}"
        for pin, net in new.pins[name].items():
            if directions[master].get(pin) == "OUTPUT":
                nets.add(new_name(net))
                connections.append((name, pin, new_name(net)))

    targets = [point for point in added_points + changed_points if point[0]]
    ports = [point for point in added_points + changed_points if not point[0]]
    if ports:
        raise SystemExit(f"output ports change, which this ECO does not handle: {ports[:5]}")
    reconnected = []
    for name, pin in sorted(targets):
        net = build(new.pins[name][pin])
        connections.append((name, pin, net))
        if name in layout.cells:
            reconnected.append((name, pin, layout.pins[name].get(pin)))

    # A port register whose output gains loads feeds them through one small buffer of its own,
    # which the repairs keep at its size, so that the port's clock-to-output sees a single small load
    port_registers = {}
    for net in port_paths:
        driver = layout.driver.get(net)
        if driver and driver[0] and layout.function(driver[0]) == "INV":
            source_net = layout.pins[driver[0]]["A"]
            source = layout.driver.get(source_net)
            if source and source[0] and layout.is_register(source[0]):
                port_registers[source_net] = source[0]
    new_loads = defaultdict(list)
    for index, (instance, pin, net) in enumerate(connections):
        if net in port_registers and instance in cells and directions[cells[instance]].get(pin) != "OUTPUT":
            new_loads[net].append(index)
    for net, indices in sorted(new_loads.items()):
        tap = new_name(f"tap_{port_registers[net]}")
        cells[tap] = args.tap_buffer
        nets.add(f"{tap}_net")
        connections.append((tap, "A", net))
        connections.append((tap, "Y", f"{tap}_net"))
        for index in indices:
            instance, pin, _ = connections[index]
            connections[index] = (instance, pin, f"{tap}_net")

    # Old fan-in of the reconnected pins: what is left without loads goes
    loads = defaultdict(set)
    for net, pins in layout.loads.items():
        loads[net] = {(name, pin) for name, pin in pins}
    for instance, pin, net in connections:
        loads[net].add((instance, pin))
    for name, pin, net in reconnected:
        loads[net].discard((name, pin))
    removed = set()
    frontier = [net for _, _, net in reconnected]
    while frontier:
        net = frontier.pop()
        driver = layout.driver.get(net)
        if driver is None or driver[0] == "" or driver[0] in removed:
            continue
        name = driver[0]
        if layout.is_register(name) or layout.function(name).startswith("TIE"):
            continue
        outputs = [n for p, n in layout.pins[name].items()
                   if directions[layout.cells[name]].get(p) == "OUTPUT"]
        if any(loads[n] or n in layout.outputs for n in outputs):
            continue
        removed.add(name)
        for pin, input_net in layout.pins[name].items():
            if directions[layout.cells[name]].get(pin) != "OUTPUT":
                loads[input_net].discard((name, pin))
                frontier.append(input_net)

    # Nets whose pins change: new nets, layout nets that gain or lose a pin
    touched = set(nets)
    for instance, pin, net in connections:
        touched.add(net)
    for name, pin, net in reconnected:
        touched.add(net)
    for name in removed:
        touched.update(layout.pins[name].values())

    # Edits
    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "eco_edits.txt", "w") as edits:
        edits.write(f"# Edits that bring {args.new} into {args.layout}, written by scripts/eco_netlist_diff.py\n")
        edits.write("# register NAME MASTER | clock REGISTER PORT[/GATE...] | cell NAME MASTER | net NAME | connect INSTANCE PIN NET | remove INSTANCE\n")
        for name in added_registers:
            edits.write(f"register {name} {register_masters[name]}\n")
        for name in added_registers:
            edits.write(f"clock {name} {'/'.join(clock_root(new, name))}\n")
        for name in sorted(cells):
            edits.write(f"cell {name} {cells[name]}\n")
        for net in sorted(nets):
            edits.write(f"net {net}\n")
        for instance, pin, net in connections:
            edits.write(f"connect {instance} {pin} {net}\n")
        for name in sorted(removed):
            edits.write(f"remove {name}\n")

    kinds = defaultdict(int)
    for master in cells.values():
        kinds[base_function(master)] += 1
    summary = {
        "endpoints_changed": len(changed_points),
        "endpoints_added": len(added_points),
        "registers_added": len(added_registers),
        "registers_reconnected": len(reconnected),
        "cells_added": len(cells) + len(added_registers),
        "logic_cells_added": len(cells),
        "cells_removed": len(removed),
        "cells_moved": 0,
        "nets_added": len(nets),
        "layout_nets_reused": len({net for net in built.values() if net in layout.driver or net in layout.loads}),
        "nets_rerouted": len(touched),
        "new_netlist_cells": len(new.cells),
        "old_netlist_cells": len(old.cells),
    }
    (args.out / "eco_summary.json").write_text(json.dumps(summary, indent=2) + "\n")

    with open(args.out / "eco_diff.txt", "w") as report:
        report.write(f"Old netlist {args.old}: {len(old.cells)} cells\n")
        report.write(f"New netlist {args.new}: {len(new.cells)} cells\n")
        report.write(f"Layout netlist {args.layout}: {len(layout.cells)} cells\n\n")
        groups = defaultdict(list)
        for name, pin in changed_points:
            groups[re.sub(r"\[\d+\]", "[*]", name)].append(pin)
        report.write("Changed endpoints\n")
        for group, pins in sorted(groups.items()):
            report.write(f"  {group} {sorted(set(pins))[0]}: {len(pins)}\n")
        groups = defaultdict(int)
        for name in added_registers:
            groups[re.sub(r"\[\d+\]", "[*]", name)] += 1
        report.write("New registers\n")
        for group, count in sorted(groups.items()):
            report.write(f"  {group}: {count}\n")
        report.write("New logic cells by function\n")
        for kind, count in sorted(kinds.items()):
            report.write(f"  {kind}: {count}\n")
        report.write("Removed layout cells\n")
        for name in sorted(removed):
            report.write(f"  {name} {layout.cells[name]}\n")
        report.write("\n")
        for field, value in summary.items():
            report.write(f"{field} {value}\n")
    print(json.dumps(summary, indent=2))


if __name__ == "__main__":
    main()
