#!/usr/bin/env python3
"""Generate the top-level testbench cases in tests/cases from the reference model."""

import argparse
import random
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / 'model'))

from dms_model import (  # noqa: E402
    BlockModel, Op, WIDTH, ROW_BEATS, DRAIN_CYCLES, STATUS_REGISTERS,
    OP_BEAT, OP_IDLE, OP_WRITE, OP_READ, OP_PIXRST, OP_CFGRST, OP_END,
    REG_ID, REG_HEIGHT, REG_COMMIT, REG_COMMITTED, REG_STATUS, REG_FRAMES, REG_DROPS,
    REG_LINES, REG_ERRORS, RESYNC, encode_op, encode_entry, write_hex,
)

# Clock periods, and the bench's wait after a control-port op
PIX_PERIOD_NS = 0.678
CFG_PERIOD_NS = 4.0
OP_WAIT = 64


def reset_lengths(period_ns):
    """Shortest pixel and configuration resets at a clk_pix period, by the bench's rule"""
    # The pixel reset spans 32 clk_pix and 6 clk_cfg cycles (36 clk_pix at 0.678 ns, 39 at 0.625 ns),
    # the configuration reset 4 clk_cfg and 8 clk_pix cycles.
    pixel = 32
    while pixel * period_ns < 6 * CFG_PERIOD_NS:
        pixel += 1
    config = 4
    while config * CFG_PERIOD_NS < 8 * period_ns:
        config += 1
    return pixel, config


# Image content

BAND = 128


def ramp(value):
    value %= 8190
    return value if value < 4096 else 8190 - value


def gradient(y, x, rng):
    return ramp(x * 13 + y * 40), ramp(x * 7 + 2000 + y * 24), ramp(6000 - x * 5 + y * 56)


def noisy_gradient(y, x, rng):
    red, green, blue = gradient(y, x, rng)
    return tuple(min(max(value + rng.randint(-64, 64), 0), 4095) for value in (red, green, blue))


def edges(y, x, rng):
    shape = (x // 32) % 4
    if shape == 0:
        on = (x // 5) % 2
    elif shape == 1:
        on = ((x + 2 * y) // 7) % 2
    elif shape == 2:
        on = x % 32 >= 14 + y % 4
    else:
        on = (x // 3 + y // 3) % 2
    return (3900, 150, 3600) if on else (150, 3900, 700)


def colour_edges(y, x, rng):
    if (x % BAND) + 3 * y < 70:
        return 4095, 2000, 0
    if (x % BAND) - 2 * y < 100:
        return 0, 2000, 4095
    return 1000, 4095, 1000


def noise(y, x, rng):
    return rng.randrange(4096), rng.randrange(4096), rng.randrange(4096)


def saturated(y, x, rng):
    block = (x // 16) % 8
    if block == 0:
        return 0, 0, 0
    if block == 1:
        return 4095, 4095, 4095
    if block == 2:
        return rng.randrange(8), rng.randrange(8), rng.randrange(8)
    if block == 3:
        return 4088 + rng.randrange(8), 4088 + rng.randrange(8), 4088 + rng.randrange(8)
    if block == 4:
        return 4095, 0, 0
    if block == 5:
        return 0, 4095, 0
    if block == 6:
        return 0, 0, 4095
    return (4095, 4095, 0) if x % 4 else (0, 0, 0)


def chirp(y, x, rng):
    local = x % BAND
    phase = (local * local) // 3 + y * 300
    return ramp(phase), ramp(phase + 1365), ramp(phase + 2730)


def impulses(y, x, rng):
    draw = rng.randrange(64)
    if draw == 0:
        return 4095, 4095, 4095
    if draw == 1:
        return 0, 0, 0
    return 1500, 2200, 1800


PATTERNS = (gradient, edges, noise, saturated, chirp, impulses, colour_edges, noisy_gradient)


def make_image(height, rng, variant):
    order = PATTERNS[variant % len(PATTERNS):] + PATTERNS[:variant % len(PATTERNS)]
    shift = 37 * variant
    rows = []
    for y in range(height):
        row = []
        for x in range(WIDTH):
            red, green, blue = order[x // BAND](y, x + shift, rng)
            if y % 2 == 0 and x % 2 == 0:
                row.append(red)
            elif y % 2 == 1 and x % 2 == 1:
                row.append(blue)
            else:
                row.append(green)
        rows.append(row)
    return rows


# Case builder

class Case:
    def __init__(self, name, lanes, seed, period_ns):
        self.name = name
        self.model = BlockModel(lanes)
        self.rng = random.Random(seed)
        self.ops = []
        self.spacing = 2 // lanes - 1
        self.frame_gap = self.model.flush_cycles + 64
        self.op_cycles = 0.0
        self.variant = seed
        self.cfg_ratio = CFG_PERIOD_NS / period_ns
        self.pixel_reset_cycles, self.config_reset_cycles = reset_lengths(period_ns)

    def _apply(self, op):
        self.ops.append(self.model.apply(op))

    def image(self, height):
        self.variant += 1
        return make_image(height, self.rng, self.variant)

    def frame_beats(self, image, extra_gap=None):
        """Beats of an image as [gap, sof, eol, pair] lists, at full rate or with extra_gap() idles."""
        beats = []
        for row in image:
            for i in range(ROW_BEATS):
                gap = self.spacing + (extra_gap() if extra_gap else 0)
                beats.append([gap, False, i == ROW_BEATS - 1, row[2 * i] | (row[2 * i + 1] << 12)])
        beats[0][0] = self.spacing
        beats[0][1] = True
        return beats

    def stray(self, gap, sof=False, eol=False):
        return [gap, sof, eol, self.rng.randrange(1 << 24)]

    def send(self, beats):
        for gap, sof, eol, pair in beats:
            if gap > 0xFFFF:
                self.idle(gap)
                gap = 0
            self._apply(Op(OP_BEAT, gap=gap, sof=sof, eol=eol, pair=pair))

    def idle(self, cycles):
        self._apply(Op(OP_IDLE, count=cycles))

    def write(self, addr, data):
        self._apply(Op(OP_WRITE, addr=addr, data=data))
        self.op_cycles += (OP_WAIT + 4) * self.cfg_ratio

    def read(self, addr):
        self._apply(Op(OP_READ, addr=addr))
        self.op_cycles += (OP_WAIT + 4) * self.cfg_ratio

    def commit_height(self, height):
        self.write(REG_HEIGHT, height)
        self.write(REG_COMMIT, 1)

    def pixel_reset(self, cycles):
        self._apply(Op(OP_PIXRST, count=cycles))
        self.op_cycles += cycles + OP_WAIT * self.cfg_ratio

    def config_reset(self, cycles):
        self._apply(Op(OP_CFGRST, count=cycles))
        self.op_cycles += (cycles + OP_WAIT) * self.cfg_ratio

    def finish(self, folder):
        for addr in STATUS_REGISTERS:
            self.read(addr)
        self._apply(Op(OP_END))

        # The bench resumes at the next rgb_sof, so a RESYNC must lead to one
        expected = self.model.expected
        for index, entry in enumerate(expected):
            if entry == RESYNC and (index + 1 == len(expected) or not expected[index + 1].sof):
                raise RuntimeError(f'{self.name}: RESYNC at entry {index} is not followed by rgb_sof')

        folder.mkdir(parents=True, exist_ok=True)
        write_hex(folder / 'stim.hex', [encode_op(op) for op in self.ops], 16)
        write_hex(folder / 'expect.hex', [encode_entry(entry) for entry in self.model.expected], 20)
        beats = sum(op.code == OP_BEAT for op in self.ops)
        return beats, len(self.model.expected), round(self.model.cycle + self.op_cycles)


# Cases

def workload(case):
    case.commit_height(12)
    for index in range(4 if case.model.lanes == 2 else 2):
        beats = case.frame_beats(case.image(12))
        if index:
            beats[0][0] = case.frame_gap
        case.send(beats)
    case.idle(case.frame_gap)


def heights(case):
    case.read(REG_ID)
    case.read(REG_HEIGHT)
    case.read(REG_COMMITTED)

    for height in (3, 4, 5, 7):
        # Only bits 13:0 of HEIGHT are stored
        case.write(REG_HEIGHT, 0xFFFFC000 | height if height == 5 else height)
        if height == 7:
            case.write(REG_COMMIT, 0x2)
            case.read(REG_COMMITTED)
        case.write(REG_COMMIT, 1)
        if height == 7:
            case.write(REG_HEIGHT, 9)
            case.read(REG_HEIGHT)
        case.read(REG_COMMITTED)

        beats = case.frame_beats(case.image(height))
        if height == 4:
            case.send(beats[:2 * ROW_BEATS])
            case.read(REG_STATUS)
            beats = beats[2 * ROW_BEATS:]
        case.send(beats)

        # Read early in the flush: busy and flushing
        if height in (3, 5):
            case.read(REG_STATUS)
        case.idle(case.frame_gap)
        if height != 7:
            case.read(REG_STATUS)


def height_limits(case):
    case.commit_height(4)
    case.send(case.frame_beats(case.image(4)))
    case.idle(case.frame_gap)

    for illegal in (2, 0):
        case.commit_height(illegal)
        case.read(REG_COMMITTED)
        case.send(case.frame_beats(case.image(4)))
        case.idle(case.frame_gap)
        case.read(REG_STATUS)
        case.read(REG_ERRORS)

    case.commit_height(16383)
    case.read(REG_HEIGHT)
    case.read(REG_COMMITTED)

    # Tall frame: seven rows and part of the eighth, then a restart with height 3
    tall = case.frame_beats(case.image(8))
    case.send(tall[:7 * ROW_BEATS])
    case.read(REG_STATUS)
    case.read(REG_FRAMES)
    case.commit_height(3)
    case.send(tall[7 * ROW_BEATS:7 * ROW_BEATS + 100])
    case.send(case.frame_beats(case.image(3)))
    case.idle(case.frame_gap)


def line_errors(case):
    case.commit_height(6)

    def extra_gap():
        return case.rng.randint(0, 3)

    beats = case.frame_beats(case.image(6), extra_gap)
    marks = {
        (0, 0): True,
        (1, 200): True,
        (2, 511): False,
        (3, 300): True,
        (3, 511): False,
        (4, 509): True,
        (4, 510): True,
        (5, 511): False,
    }
    for (row, beat), eol in marks.items():
        beats[row * ROW_BEATS + beat][2] = eol
    case.send(beats)
    case.idle(case.frame_gap)
    case.read(REG_LINES)

    # Random markers: about one flipped eol every 128 beats
    beats = case.frame_beats(case.image(6), extra_gap)
    for beat in beats:
        if case.rng.randrange(128) == 0:
            beat[2] = not beat[2]
    case.send(beats)
    case.idle(case.frame_gap)
    case.read(REG_LINES)


def frame_errors(case):
    case.commit_height(7)

    # Beats without sof while idle
    for index in range(6):
        case.send([case.stray(case.spacing + case.rng.randint(0, 3), eol=index == 2)])
    case.read(REG_DROPS)

    # Restart in row 6 beat 37
    first = case.frame_beats(case.image(7))
    case.send(first[:6 * ROW_BEATS + 37])
    case.send(case.frame_beats(case.image(7)))

    # Beats in the flush: right after the last beat, a sof, stray beats, then one at t0+F
    case.send([[0, False, False, 0x123456], [98, True, False, 0xABCDEF]])
    for _ in range(5):
        case.send([case.stray(case.rng.randint(0, 300), sof=case.rng.randrange(2) == 1)])
    case.send([[case.model.flush_end - case.model.cycle, False, True, 0x000FFF]])

    # Sof at t0+F+1, accepted with two lanes. One lane drops it as an overrun after the last flush beat
    # and takes the repeated sof two cycles later.
    beats = case.frame_beats(case.image(7))
    beats[0][0] = 0
    if case.model.lanes == 1:
        case.send([beats[0][:]])
        beats[0][0] = case.spacing

        # A beat one cycle after an accepted one is an overrun, sof and eol included
        for position in (5, 700, 1023, 2047):
            beats.insert(position, [0, position == 700, position == 1023, 0xFFFFFF])
            beats[position + 1][0] = 0
    case.send(beats)
    case.idle(case.frame_gap)

    for _ in range(3):
        case.send([case.stray(case.spacing + case.rng.randint(0, 3))])


def pix_reset(case):
    case.commit_height(7)

    # Reset in row 6; the source then sends the rest of that row
    first = case.frame_beats(case.image(7))
    cut = 6 * ROW_BEATS + 100
    case.send(first[:cut])
    case.idle(2 * DRAIN_CYCLES)
    case.pixel_reset(case.pixel_reset_cycles)
    case.read(REG_STATUS)
    case.read(REG_FRAMES)
    case.send(first[cut:])
    case.read(REG_DROPS)

    for _ in range(2):
        beats = case.frame_beats(case.image(7))
        beats[0][0] = 64
        case.send(beats)
        case.idle(case.frame_gap)
        case.read(REG_STATUS)

    # Reset between frames
    case.idle(2 * DRAIN_CYCLES)
    case.pixel_reset(3 * case.pixel_reset_cycles)
    case.read(REG_FRAMES)
    case.read(REG_STATUS)
    case.send(case.frame_beats(case.image(7)))
    case.idle(case.frame_gap)


def cfg_reset(case):
    case.read(REG_ID)
    case.write(0x09, 0x1234ABCD)
    case.read(0x09)
    case.read(0xFF)
    case.read(REG_COMMIT)
    case.commit_height(6)

    # Reset in row 3; the frame keeps its height
    beats = case.frame_beats(case.image(6))
    case.send(beats[:3 * ROW_BEATS])
    case.config_reset(case.config_reset_cycles)
    case.read(REG_HEIGHT)
    case.read(REG_COMMITTED)
    case.read(REG_STATUS)
    case.send(beats[3 * ROW_BEATS:])
    case.idle(case.frame_gap)
    case.read(REG_STATUS)
    case.read(REG_FRAMES)

    # The reset height reaches the pixel side through the crossing
    case.send(case.frame_beats(case.image(16)))
    case.idle(case.frame_gap)
    case.read(REG_STATUS)

    case.commit_height(5)
    case.send(case.frame_beats(case.image(5)))
    case.idle(case.frame_gap)


CASES = (
    ('workload', workload, 1,
     'Frames of 12 rows at full rate with the shortest legal gap between them, over gradients, '
     'edges, noise, impulses and areas at 0 and 4095.'),
    ('heights', heights, 2,
     'Frames of 3, 4, 5 and 7 rows, each with its own HEIGHT and COMMIT, an uncommitted HEIGHT, '
     'and STATUS read in a frame, in a flush and when idle.'),
    ('height_limits', height_limits, 3,
     'Heights 2 and 0 keep the previous height and count. Height 16,383 is committed and read back, '
     'and its frame is cut after seven rows by a restart with height 3.'),
    ('line_errors', line_errors, 4,
     'Early and missing eol markers, placed and at random, with 0 to 3 idle cycles between beats.'),
    ('frame_errors', frame_errors, 5,
     'Beats without sof while idle, a restart in row 6, beats and a sof in the flush, a beat in its '
     'last cycle and a sof one cycle after it.'),
    ('pix_reset', pix_reset, 6,
     'A pixel reset in row 6 followed by the rest of that row, frames on the committed height, and a '
     'pixel reset between frames.'),
    ('cfg_reset', cfg_reset, 7,
     'A configuration reset in row 3 of a frame, the reset height on the following frame, and '
     'unmapped addresses.'),
)


def write_readme(folder, lanes, period_ns):
    build = 'two processing lanes' if lanes == 2 else 'one processing lane'
    if period_ns != PIX_PERIOD_NS:
        build += f' at a clk_pix period of {period_ns:g} ns'
    lines = [
        'Test cases',
        '==========',
        '',
        f'Each folder holds one run of the top-level testbench with {build}: '
        'the stimulus with the expected register values (``stim.hex``) and the expected RGB beats '
        '(``expect.hex``). The files are generated by ``tests/gen_cases.py`` from the reference model '
        '``model/dms_model.py`` and must not be edited by hand.',
        '',
        '.. list-table::',
        '   :header-rows: 1',
        '',
        '   * - Case',
        '     - What it exercises',
    ]
    for name, _, _, text in CASES:
        lines.append(f'   * - ``{name}``')
        lines.append(f'     - {text}')
    (folder / 'README.rst').write_text('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--lanes', type=int, choices=(1, 2), default=2)
    parser.add_argument('--period-ns', type=float, default=PIX_PERIOD_NS,
                        help=f'clk_pix period of the bench runs (default {PIX_PERIOD_NS})')
    parser.add_argument('--out', type=Path,
                        help='output folder (default tests/cases, two lanes at the default period only)')
    parser.add_argument('cases', nargs='*', help='cases to generate (default all)')
    args = parser.parse_args()

    if args.period_ns <= 0:
        parser.error('--period-ns must be positive')
    out = args.out
    if out is None:
        if args.lanes != 2 or args.period_ns != PIX_PERIOD_NS:
            parser.error('--out is needed for one lane or another period')
        out = Path(__file__).resolve().parent / 'cases'
    names = [name for name, _, _, _ in CASES]
    for name in args.cases:
        if name not in names:
            parser.error(f'unknown case {name}')

    start = time.time()
    print(f'{"case":14} {"beats":>7} {"expected":>9} {"clk_pix":>8}')
    for name, build, seed, _ in CASES:
        if args.cases and name not in args.cases:
            continue
        case = Case(name, args.lanes, seed, args.period_ns)
        build(case)
        beats, entries, cycles = case.finish(out / name)
        print(f'{name:14} {beats:7} {entries:9} {cycles:8}')
    write_readme(out, args.lanes, args.period_ns)
    print(f'{time.time() - start:.1f} s')


if __name__ == '__main__':
    main()
