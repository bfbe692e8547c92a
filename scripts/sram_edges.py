#!/usr/bin/env python3
"""Clock edges at every SRAM macro per frame of the bench's workload, against the line buffers' accesses."""

import argparse
import json
import os
import re
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PROBE_TOP = "sram_edges_probe"
MACRO_PATH = "g_row[{row}].g_macro[{macro}].g_{bits}.u_sram.u_macro"
MACRO_COUNT = 14

# Exit codes: a miss of the rule, and a run that can't be judged
RULE_FAILED = 1
NOT_RUN = 2


class NotRun(Exception):
    """The check could not run to a verdict"""


class Buffer:
    def __init__(self, name, depth, bits, slices):
        self.name = name
        self.depth = depth
        self.bits = bits
        self.slices = slices
        self.macros = [Macro(self, row, index) for row in range(depth) for index in range(slices)]

        # Accesses per valid cycle of one channel's rows (all on an even beat, one on an odd), and of one macro
        self.rule = depth / 2 + 0.5
        self.macro_rule = self.rule / depth


class Macro:
    def __init__(self, buffer, row, index):
        self.buffer = buffer
        self.row = row
        self.index = index
        path = MACRO_PATH.format(row=row, macro=index, bits=buffer.bits)
        self.path = f"{buffer.name}.{path}"
        self.label = f"{buffer.name} row {row}" + (f" channel {index}" if buffer.slices > 1 else "")


def find_buffers(top_file):
    """Line buffers that the top instantiates, with their parameters"""
    text = top_file.read_text()
    buffers = []
    for match in re.finditer(r"\bdms_linebuf\s*#\s*\((?P<params>[^;]*?)\)\s*(?P<name>\w+)\s*\(", text):
        params = dict(re.findall(r"\.(\w+)\s*\(\s*(\d+)\s*\)", match["params"]))
        missing = {"DEPTH", "MACRO_BITS", "MACROS"} - params.keys()
        if missing:
            raise NotRun(f"{match['name']} in {top_file} does not set {' '.join(sorted(missing))}")
        buffers.append(Buffer(match["name"], int(params["DEPTH"]), int(params["MACRO_BITS"]), int(params["MACROS"])))
    if not buffers:
        raise NotRun(f"no dms_linebuf instance in {top_file}")
    return buffers


def dut_instance(bench_file, module):
    match = re.search(rf"^\s*{module}\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(", bench_file.read_text(), re.M)
    if not match:
        raise NotRun(f"no instance of {module} in {bench_file}")
    return match[1]


class Signals:
    """Hierarchical names of every signal that the probe dumps"""

    def __init__(self, bench_top, dut, clock, buffers):
        self.base = f"{bench_top}.{dut}"
        self.clock = f"{self.base}.{clock}"
        self.valid = f"{self.base}.sbi_valid"
        self.sof = f"{self.base}.sbi_sof"
        self.scan = f"{self.base}.scan_en"
        self.names = [self.clock, self.valid, self.sof, self.scan]
        for buffer in buffers:
            for port in ("rst", "in_valid", "in_sol", "odd_pair", "pair_oldest"):
                self.names.append(self.buffer(buffer, port))
            for macro in buffer.macros:
                self.names += [self.pin(macro, "clk"), self.pin(macro, "ce_in")]

    def buffer(self, buffer, name):
        return f"{self.base}.{buffer.name}.{name}"

    def pin(self, macro, name):
        return f"{self.base}.{macro.path}.{name}"

    def probe(self, vcd):
        lines = [f"// Signals of the SRAM edge count, dumped to {vcd.name}", f"module {PROBE_TOP};", "  initial begin",
                 f'    $dumpfile("{vcd}");']
        lines += [f"    $dumpvars(0, {name});" for name in self.names]
        lines += ["  end", "endmodule", ""]
        return "\n".join(lines)


class Window:
    """A frame from its sof at the input to the next one; window 0 is the time before the first"""

    def __init__(self, number, first, buffers):
        self.number = number
        self.first = first
        self.last = first
        beats = ("valid", "even", "odd", "reset", "scan")
        self.beats = {buffer.name: dict.fromkeys(beats, 0) for buffer in buffers}
        counts = ("edges", "ce_edges", "expected", "beyond", "missing", "unknown")
        self.macros = {macro.path: dict.fromkeys(counts, 0) for buffer in buffers for macro in buffer.macros}


class EdgeCount:
    """Runs the line-buffer rule cycle by cycle on the dumped signals and counts each macro's edges"""

    def __init__(self, signals, buffers):
        self.signals = signals
        self.buffers = buffers
        self.macros = [macro for buffer in buffers for macro in buffer.macros]
        self.windows = [Window(0, 0, buffers)]
        self.cycle = -1
        self.pending = {macro.path: False for macro in self.macros}
        self.parity = {buffer.name: 0 for buffer in buffers}
        self.oldest = {buffer.name: None for buffer in buffers}
        self.without_access = {macro.path: 0 for macro in self.macros}
        self.rule_misses = []
        self.rule_miss_count = 0
        self.unknown_states = []
        self.x_after_reset = {macro.path: 0 for macro in self.macros}
        self.off_edge = {macro.path: 0 for macro in self.macros}

    def rule_miss(self, text):
        self.rule_miss_count += 1
        if len(self.rule_misses) < 10:
            self.rule_misses.append(f"clk_pix cycle {self.cycle}: {text}")

    def unknown_state(self, text):
        if len(self.unknown_states) < 10:
            self.unknown_states.append(f"clk_pix cycle {self.cycle}: {text}")

    def stray(self, rises, pulses, values):
        """Macro edges at a time when clk_pix does not rise"""
        window = self.windows[-1]
        for macro in self.macros:
            count = rises.get(macro.path, 0)
            window.macros[macro.path]["edges"] += count
            window.macros[macro.path]["beyond"] += count
            self.off_edge[macro.path] += count
            self.note_pulses(macro, pulses.get(macro.path, 0), values)

    def note_pulses(self, macro, count, values):
        if not count:
            return
        self.windows[-1].macros[macro.path]["unknown"] += count
        if values[self.signals.buffer(macro.buffer, "rst")] == "0":
            self.x_after_reset[macro.path] += count

    def clock_edge(self, rises, pulses, values):
        """One rising edge of clk_pix; values hold every signal as it was just before the edge"""
        self.cycle += 1
        scan = values[self.signals.scan]

        # Accesses of the beats at the last edge, which the macros take at this one
        window = self.windows[-1]
        for macro in self.macros:
            counts = window.macros[macro.path]
            edges = rises.get(macro.path, 0)
            access = self.pending[macro.path] and scan == "0"
            counts["edges"] += edges
            if values[self.signals.pin(macro, "ce_in")] == "1":
                counts["ce_edges"] += edges
            if access:
                counts["expected"] += 1
                counts["missing"] += edges == 0
                counts["beyond"] += max(edges - 1, 0)
            else:
                self.without_access[macro.path] += 1
                counts["beyond"] += edges
            self.note_pulses(macro, pulses.get(macro.path, 0), values)

        # A frame starts at the edge that takes its sof on lane 0
        if values[self.signals.valid][-1:] == "1" and values[self.signals.sof][-1:] == "1":
            self.windows.append(Window(len(self.windows), self.cycle, self.buffers))
        window = self.windows[-1]
        window.last = self.cycle

        for buffer in self.buffers:
            self.buffer_beat(buffer, window, values, scan)

    def buffer_beat(self, buffer, window, values, scan):
        beats = window.beats[buffer.name]
        reset = values[self.signals.buffer(buffer, "rst")]
        valid = values[self.signals.buffer(buffer, "in_valid")]
        mask = [False] * buffer.depth
        if scan == "1":
            beats["scan"] += 1
        elif scan != "0":
            self.unknown_state(f"scan_en is {scan}")

        if reset != "0":
            # The reset clears the chip enables; before it is known the macros take no access either
            beats["reset"] += 1
            self.parity[buffer.name] = 0
            self.oldest[buffer.name] = None
        elif valid == "1":
            mask = self.valid_beat(buffer, beats, values)
        elif valid != "0":
            self.unknown_state(f"{buffer.name}.in_valid is {valid} out of reset")

        for macro in buffer.macros:
            self.pending[macro.path] = mask[macro.row]

    def valid_beat(self, buffer, beats, values):
        """The rows that a valid beat accesses: every row on an even beat, the oldest on an odd one"""
        start = values[self.signals.buffer(buffer, "in_sol")]
        odd = values[self.signals.buffer(buffer, "odd_pair")]
        oldest = values[self.signals.buffer(buffer, "pair_oldest")].rjust(buffer.depth, "0")
        beats["valid"] += 1
        if start not in ("0", "1") or odd not in ("0", "1") or not set(oldest) <= {"0", "1"}:
            self.unknown_state(f"{buffer.name} beat with in_sol {start}, odd_pair {odd}, pair_oldest {oldest}")
            return [False] * buffer.depth

        # Beats alternate from the even one at the start of a line
        parity = 0 if start == "1" else self.parity[buffer.name]
        if int(odd) != parity:
            self.rule_miss(f"{buffer.name} beat is {'odd' if odd == '1' else 'even'}, "
                           f"the {'line start' if start == '1' else 'beat before'} makes it "
                           f"{'odd' if parity else 'even'}")
        self.parity[buffer.name] = 1 - parity
        beats["odd" if odd == "1" else "even"] += 1

        # One oldest row, the same through a line, and the next row at a new line
        rows = [row for row in range(buffer.depth) if oldest[-1 - row] == "1"]
        last = self.oldest[buffer.name]
        if len(rows) != 1:
            self.rule_miss(f"{buffer.name} pair_oldest is {oldest}, not one row")
            self.oldest[buffer.name] = None
            return [odd == "0"] * buffer.depth
        row = rows[0]
        if last is not None:
            want = (last + 1) % buffer.depth if start == "1" else last
            if row != want:
                self.rule_miss(f"{buffer.name} oldest row is {row}, the rule gives {want}")
        self.oldest[buffer.name] = row
        if odd == "0":
            return [True] * buffer.depth
        return [index == row for index in range(buffer.depth)]


def read_header(stream, wanted):
    """Codes of the wanted signals from the dump's definitions, and the widths"""
    scopes = []
    codes = {}
    widths = {}
    statement = []
    for line in stream:
        statement += line.split()
        if not statement or statement[-1] != "$end":
            continue
        keyword = statement[0]
        if keyword == "$scope":
            scopes.append(statement[2])
        elif keyword == "$upscope":
            if not scopes:
                raise NotRun("the dump closes a scope that it never opened")
            scopes.pop()
        elif keyword == "$var":
            if len(statement) < 6:
                raise NotRun(f"unparsed definition in the dump: {' '.join(statement)}")
            name = ".".join([*scopes, statement[4]])
            if name in wanted:
                codes.setdefault(statement[3], []).append(name)
                widths[name] = int(statement[2])
        elif keyword == "$enddefinitions":
            missing = [name for name in wanted if name not in widths]
            if missing:
                raise NotRun(f"the dump lacks {len(missing)} signals, the first {missing[0]}")
            return codes, widths
        elif keyword not in ("$date", "$version", "$timescale", "$comment"):
            raise NotRun(f"unparsed definition in the dump: {' '.join(statement)}")
        statement = []
    raise NotRun("the dump ends before its definitions do")


def read_dump(stream, signals, count):
    """Feeds the dump's value changes to the count, one time step at a time"""
    codes, widths = read_header(stream, set(signals.names))
    clocks = {signals.pin(macro, "clk"): macro.path for macro in count.macros}
    values = dict.fromkeys(widths, "x")
    clock_now = {name: None for name in [signals.clock, *clocks]}
    changes = []
    rises = {}
    pulses = {}
    pixel_rise = False
    steps = 0

    def settle():
        nonlocal pixel_rise
        if pixel_rise:
            count.clock_edge(rises, pulses, values)
        elif rises or pulses:
            count.stray(rises, pulses, values)
        for name, value in changes:
            values[name] = value
        changes.clear()
        rises.clear()
        pulses.clear()
        pixel_rise = False

    def change(code, value):
        nonlocal pixel_rise
        names = codes.get(code)
        if names is None:
            raise NotRun(f"the dump changes a signal that it never defined ({code})")
        value = value.lower()
        for name in names:
            if len(value) < widths[name]:
                value = value.rjust(widths[name], value[0] if value[0] in "xz" else "0")
            if name in clock_now:
                before = clock_now[name]
                if before == "0" and value == "1":
                    if name == signals.clock:
                        pixel_rise = True
                    else:
                        rises[clocks[name]] = rises.get(clocks[name], 0) + 1
                elif before == "0" and value in ("x", "z") and name != signals.clock:
                    pulses[clocks[name]] = pulses.get(clocks[name], 0) + 1
                clock_now[name] = value
            changes.append((name, value))

    for line in stream:
        words = line.split()
        if not words:
            continue
        word = words[0]
        head = word[0]
        if head in "01xXzZ" and len(words) == 1:
            change(word[1:], word[0])
        elif head in "bB" and len(words) == 2:
            change(words[1], word[1:])
        elif head == "#" and len(words) == 1 and word[1:].isdigit():
            settle()
            steps += 1
        elif word in ("$dumpvars", "$dumpall", "$end"):
            continue
        else:
            raise NotRun(f"unparsed line in the dump: {line.strip()}")
    settle()
    if steps == 0:
        raise NotRun("the dump holds no time step")


def parse_in_thread(vcd, signals, count, outcome):
    try:
        with open(vcd) as stream:
            try:
                read_dump(stream, signals, count)
            except Exception as error:
                outcome["error"] = str(error) if isinstance(error, NotRun) else f"the dump's reader failed: {error!r}"

                # Keep the simulator writing, or it would stall on a full pipe
                for _ in stream:
                    pass
    except OSError as error:
        outcome["error"] = f"the dump can't be read: {error}"


def simulate(args, design, copy, buffers, out):
    """One run of the bench with the probe, its dump read through a pipe as it is written"""
    bench = design["bench"]
    runs = [plusargs for plusargs in bench["plusargs"] if plusargs.split()[0] == f"+test={args.run}"]
    if not runs:
        raise NotRun(f"the bench of {copy} has no run +test={args.run}")
    if len(bench["data"]) != 1:
        raise NotRun("the bench reads one case folder")
    bench_file = copy / bench["files"][0]
    signals = Signals(bench["top"], dut_instance(bench_file, design["top"]), design["clocks"][0]["port"], buffers)

    models = sorted(args.models.resolve().glob("*.v"))
    if not models:
        raise NotRun(f"no SRAM models in {args.models}")
    vcd = out / f"{args.run}.vcd"
    probe = out / f"{PROBE_TOP}.sv"
    probe.write_text(signals.probe(vcd))
    files = [copy / name for name in design["files"]] + models + [copy / name for name in bench["files"]] + [probe]
    for path in files:
        if not path.is_file():
            raise NotRun(f"missing source {path}")
    includes = [f"+incdir+{copy / name}" for name in design["inc"] + bench["inc"]]
    file_list = out / "files.f"
    file_list.write_text("".join(f"{line}\n" for line in [*includes, *files]))

    if vcd.exists() or vcd.is_symlink():
        vcd.unlink()
    os.mkfifo(vcd)
    count = EdgeCount(signals, buffers)
    outcome = {}
    reader = threading.Thread(target=parse_in_thread, args=(vcd, signals, count, outcome), daemon=True)
    reader.start()

    command = [str(args.simulator.resolve()), str(file_list), f"{bench['top']},{PROBE_TOP}", *runs[0].split(),
               f"+cases={copy / bench['data'][0]}", f"+period_ns={design['clocks'][0]['period_ns']}"]
    log = out / f"{args.run}.log"
    start = time.monotonic()
    with open(log, "w") as log_stream:
        try:
            process = subprocess.Popen(command, cwd=out, stdout=log_stream, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            raise NotRun(f"the simulator can't start: {error}") from error
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None

    # A simulator that never opened the dump leaves the reader waiting for a writer
    for _ in range(600):
        if not reader.is_alive():
            break
        try:
            os.close(os.open(vcd, os.O_WRONLY | os.O_NONBLOCK))
        except OSError:
            pass
        reader.join(timeout=0.1)
    seconds = time.monotonic() - start
    vcd.unlink()

    text = log.read_text()
    if status is None:
        raise NotRun(f"the simulation ran past {args.timeout} s, see {log}")
    if reader.is_alive():
        raise NotRun("the dump's reader did not finish")
    verdicts = re.findall(r"^BENCH (?:PASS|FAIL).*$", text, re.M)
    if "error" in outcome:
        if status != 0:
            raise NotRun(f"the simulation ended with exit {status}, see {log} ({outcome['error']})")
        raise NotRun(outcome["error"])

    # The count of a run that the bench failed is shown, but not judged
    bench_problem = None
    if status != 0 or verdicts != ["BENCH PASS"]:
        verdict = verdicts[-1] if verdicts else "no verdict of the bench"
        bench_problem = f"the simulation ended with exit {status} and {verdict}, see {log}"
    return count, seconds, bench_problem


def per_beat(edges, beats, rule):
    """Edges per valid beat, and that against the rule's figure"""
    if not beats:
        return "-", "-"
    return f"{edges / beats:.4f}", f"{edges / beats / rule:.4f}"


def table(count, buffers):
    """The report's lines: each window, then the whole run"""
    lines = []
    heading = (f"  {'macro':28} {'edges':>7} {'ce high':>7} {'expected':>8} {'beyond':>6} {'missing':>7} "
               f"{'unknown':>7} {'per beat':>8} {'rule':>6} {'ratio':>7}")

    def block(title, beats, macros, cycles):
        lines.append(title)
        lines.append(f"  {'buffer':28} {'valid':>7} {'even':>7} {'odd':>8} {'reset':>6} {'scan':>7} {'idle':>7}")
        for buffer in buffers:
            counts = beats[buffer.name]
            idle = cycles - counts["valid"]
            lines.append(f"  {buffer.name:28} {counts['valid']:>7} {counts['even']:>7} {counts['odd']:>8} "
                         f"{counts['reset']:>6} {counts['scan']:>7} {idle:>7}")
        lines.append(heading)
        for buffer in buffers:
            valid = beats[buffer.name]["valid"]
            for macro in buffer.macros:
                counts = macros[macro.path]
                measured, against = per_beat(counts["edges"], valid, buffer.macro_rule)
                lines.append(
                    f"  {macro.label:28} {counts['edges']:>7} {counts['ce_edges']:>7} {counts['expected']:>8} "
                    f"{counts['beyond']:>6} {counts['missing']:>7} {counts['unknown']:>7} {measured:>8} "
                    f"{buffer.macro_rule:>6.4f} {against:>7}")
            for index in range(buffer.slices):
                group = [macro for macro in buffer.macros if macro.index == index]
                edges = sum(macros[macro.path]["edges"] for macro in group)
                expected = sum(macros[macro.path]["expected"] for macro in group)
                label = f"{buffer.name} channel {index}" if buffer.slices > 1 else f"{buffer.name} all rows"
                measured, against = per_beat(edges, valid, buffer.rule)
                lines.append(
                    f"  {label:28} {edges:>7} {'':>7} {expected:>8} {'':>6} {'':>7} {'':>7} "
                    f"{measured:>8} {buffer.rule:>6.4f} {against:>7}")
        lines.append("")

    for window in count.windows:
        cycles = window.last - window.first + 1
        if window.number == 0:
            title = f"Before the first frame (reset and set-up): clk_pix cycles 0 to {window.last}"
        else:
            title = f"Frame {window.number}: clk_pix cycles {window.first} to {window.last} ({cycles} cycles)"
        block(title, window.beats, window.macros, cycles)

    totals_beats = {buffer.name: {} for buffer in buffers}
    totals = {macro.path: {} for macro in count.macros}
    for window in count.windows:
        for name, counts in window.beats.items():
            for key, value in counts.items():
                totals_beats[name][key] = totals_beats[name].get(key, 0) + value
        for path, counts in window.macros.items():
            for key, value in counts.items():
                totals[path][key] = totals[path].get(key, 0) + value
    block(f"Whole run: clk_pix cycles 0 to {count.cycle} ({count.cycle + 1} cycles)", totals_beats, totals,
          count.cycle + 1)
    return lines, totals_beats, totals


def judge(count, buffers, totals_beats, totals):
    """Failures of the rule, and what keeps the run from a verdict"""
    failures = []
    not_run = []
    if count.cycle < 0:
        not_run.append("the dump holds no rising edge of clk_pix")
    if len(count.windows) < 2:
        not_run.append("no frame started on lane 0")
    if len(count.macros) != MACRO_COUNT:
        not_run.append(f"{len(count.macros)} macros in the line buffers, not {MACRO_COUNT}")
    for buffer in buffers:
        if totals_beats[buffer.name]["valid"] == 0:
            not_run.append(f"{buffer.name} has no streaming cycle")
    for macro in count.macros:
        if totals[macro.path]["edges"] == 0:
            not_run.append(f"{macro.label} has no clock edge")
    for text in count.unknown_states:
        not_run.append(f"unknown state, {text}")

    for macro in count.macros:
        counts = totals[macro.path]
        if counts["beyond"]:
            failures.append(f"{macro.label}: {counts['beyond']} edges beyond its accesses, "
                            f"in {count.without_access[macro.path]} cycles without one")
        if counts["missing"]:
            failures.append(f"{macro.label}: {counts['missing']} accesses without a clock edge")
        if counts["ce_edges"] != counts["expected"]:
            failures.append(f"{macro.label}: {counts['ce_edges']} edges with ce high, "
                            f"{counts['expected']} accesses by the rule")
        if count.x_after_reset[macro.path]:
            failures.append(f"{macro.label}: {count.x_after_reset[macro.path]} unknown clock pulses out of reset")
        if count.off_edge[macro.path]:
            failures.append(f"{macro.label}: {count.off_edge[macro.path]} edges away from the clk_pix edge")
    if count.rule_miss_count:
        failures.append(f"{count.rule_miss_count} beats break the line-buffer rule, the first: "
                        + "; ".join(count.rule_misses[:3]))
    return failures, not_run


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--copy", type=Path, required=True, help="the source copy whose RTL and bench run")
    parser.add_argument("--simulator", type=Path, required=True, help="script that runs one bench run")
    parser.add_argument("--models", type=Path, default=ROOT / "tb" / "models", help="folder of the SRAM models")
    parser.add_argument("--run", default="workload", help="the bench's run, by its +test name")
    parser.add_argument("--out", type=Path, required=True, help="folder for the probe, file list and log")
    parser.add_argument("--report", type=Path, help="where the table and verdict are written")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the simulation")
    args = parser.parse_args()

    lines = []
    status = 0
    try:
        copy = args.copy.resolve()
        out = args.out.resolve()
        out.mkdir(parents=True, exist_ok=True)
        design = json.loads((copy / "design.json").read_text())
        top_file = next((copy / name for name in design["files"] if Path(name).stem == design["top"]), None)
        if top_file is None:
            raise NotRun(f"no file of {design['top']} in {copy}/design.json")
        buffers = find_buffers(top_file)
        count, seconds, bench_problem = simulate(args, design, copy, buffers, out)

        lines.append(f"SRAM clock edges of {args.copy} on the bench's {args.run} run, per line-buffer macro "
                     f"(dut.{{buffer}}.{MACRO_PATH.format(row='{row}', macro='{channel}', bits='{bits}')})")
        lines += [
            "Edges are rising edges at the macro's clock pin, counted in the frame of the beat that made the access.",
            "Beyond: edges in cycles without an access. Missing: accesses without an edge. Unknown: pulses to X.",
            "Per beat: edges per valid beat of the buffer, against the rule's 2.5 (four rows) or 1.5 (two rows)",
            "accesses per beat, shared by the rows. A frame runs from its sof on lane 0 to the next one.",
        ]
        lines.append("")
        report, totals_beats, totals = table(count, buffers)
        lines += report
        failures, not_run = judge(count, buffers, totals_beats, totals)
        if bench_problem:
            not_run.insert(0, bench_problem)
        lines.append(f"simulation and count: {seconds:.1f} s")
        lines += [f"FAIL {text}" for text in failures]
        lines += [f"NOT RUN {text}" for text in not_run]
        if not_run:
            lines.append(f"SRAM EDGES FAIL: the count can't be judged ({len(not_run)} "
                         f"problem{'s' if len(not_run) > 1 else ''})")
            status = NOT_RUN
        elif failures:
            lines.append(f"SRAM EDGES FAIL: {len(failures)} miss{'es' if len(failures) > 1 else ''} of the "
                         "line-buffer rule")
            status = RULE_FAILED
        else:
            frames = len(count.windows) - 1
            lines.append(f"SRAM EDGES PASS: every edge of the {len(count.macros)} macros is an access of the rule, "
                         f"and every access has its edge, in {frames} frames and {count.cycle + 1} cycles")
    except NotRun as error:
        lines.append(f"SRAM EDGES FAIL: the count can't run: {error}")
        status = NOT_RUN
    except Exception as error:
        lines.append(f"SRAM EDGES FAIL: the count can't run: {error!r}")
        status = NOT_RUN

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        try:
            args.report.parent.mkdir(parents=True, exist_ok=True)
            args.report.write_text(text)
        except OSError as error:
            print(f"SRAM EDGES FAIL: the report can't be written: {error}")
            return NOT_RUN
    return status


if __name__ == "__main__":
    sys.exit(main())
