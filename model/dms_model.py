#!/usr/bin/env python3
"""Bit-exact reference model of the Giraffine-DMS demosaicing macro."""

import argparse
import sys
from dataclasses import dataclass, replace
from pathlib import Path

WIDTH = 1024
ROW_BEATS = 512
OUT_FIRST = 8
OUT_LAST = 1015
OUT_BEATS = (OUT_LAST - OUT_FIRST + 1) // 2
PIXEL_MAX = 4095
HEIGHT_RESET = 16
HEIGHT_MIN = 3
HEIGHT_MASK = 0x3FFF
COUNTER_MAX = 0xFFFF
ID_VALUE = 0x0D150001

# Register addresses
REG_ID = 0x00
REG_HEIGHT = 0x01
REG_COMMIT = 0x02
REG_COMMITTED = 0x03
REG_STATUS = 0x04
REG_FRAMES = 0x05
REG_DROPS = 0x06
REG_LINES = 0x07
REG_ERRORS = 0x08
STATUS_REGISTERS = (REG_STATUS, REG_FRAMES, REG_DROPS, REG_LINES, REG_ERRORS)

COUNTERS = ('frames', 'restarts', 'idle_drops', 'flush_drops',
            'eol_early', 'eol_missing', 'height_errors', 'overruns')


# Reciprocal table

def recip(value):
    """Return (T, p) with 1/value close to T * 2^-(p + 10), for value >= 1."""
    shift = value.bit_length() - 1
    mantissa = ((value << 6) >> shift) - 64
    return (131072 + 64 + mantissa) // (128 + 2 * mantissa), shift


def clamp(value):
    return min(max(value, 0), PIXEL_MAX)


def mirror(row, height):
    if row < 0:
        return -row
    if row > height - 1:
        return 2 * (height - 1) - row
    return row


def pack_rgb(red, green, blue):
    return (red << 24) | (green << 12) | blue


def unpack_rgb(value):
    return value >> 24, (value >> 12) & 0xFFF, value & 0xFFF


# Stage 1: green at red and blue sites

def green_pixel(window, row_odd, col_odd):
    """Green of the centre of a 5x5 raw window (window[i][j], i and j in 0..4)."""
    centre = window[2][2]
    if row_odd != col_odd:
        return centre

    left2, left, right, right2 = window[2][0], window[2][1], window[2][3], window[2][4]
    up2, up, down, down2 = window[0][2], window[1][2], window[3][2], window[4][2]
    gradient_h = abs(left - right) + abs(2 * centre - left2 - right2)
    gradient_v = abs(up - down) + abs(2 * centre - up2 - down2)
    delta_h = 2 * (left + right) - 2 * centre - left2 - right2
    delta_v = 2 * (up + down) - 2 * centre - up2 - down2

    table, shift = recip(gradient_h + gradient_v + 2)
    alpha = min(1024, ((gradient_v + 1) * table + (1 << (shift - 1))) >> shift)
    return clamp(centre + ((delta_v * 1024 + alpha * (delta_h - delta_v) + 2048) >> 12))


# Stage 2: red and blue by weighted colour differences

def _estimate(green, diff, terms):
    centre = green[2][2]
    total = 0
    weight_sum = 0
    for (di, dj), error in terms:
        near = green[2 + di][2 + dj]
        far = green[2 + 2 * di][2 + 2 * dj]
        table, shift = recip(1 + abs(centre - near) + abs(near - far))
        weight = (table * 64) >> shift
        total += weight * error
        weight_sum += weight
    table, shift = recip(weight_sum)
    return clamp(centre + ((total * table + (1 << (shift + 10))) >> (shift + 11)))


def _diagonal(green, diff):
    terms = [((di, dj), 2 * diff[2 + di][2 + dj]) for di, dj in ((-1, -1), (-1, 1), (1, -1), (1, 1))]
    return _estimate(green, diff, terms)


def _axial_h(green, diff):
    terms = [
        ((0, -1), 2 * diff[2][1]),
        ((0, 1), 2 * diff[2][3]),
        ((-1, 0), diff[0][1] + diff[0][3]),
        ((1, 0), diff[4][1] + diff[4][3]),
    ]
    return _estimate(green, diff, terms)


def _axial_v(green, diff):
    terms = [
        ((-1, 0), 2 * diff[1][2]),
        ((1, 0), 2 * diff[3][2]),
        ((0, -1), diff[1][0] + diff[3][0]),
        ((0, 1), diff[1][4] + diff[3][4]),
    ]
    return _estimate(green, diff, terms)


def rb_pixel(window, row_odd, col_odd):
    """{R,G,B} of the centre of a 5x5 window of {g,x} words (g in bits 23:12)."""
    green = [[word >> 12 for word in line] for line in window]
    diff = [[(word & 0xFFF) - (word >> 12) for word in line] for line in window]
    centre_green = green[2][2]
    centre_raw = window[2][2] & 0xFFF

    if not row_odd and not col_odd:
        return pack_rgb(centre_raw, centre_green, _diagonal(green, diff))
    if row_odd and col_odd:
        return pack_rgb(_diagonal(green, diff), centre_green, centre_raw)
    if not row_odd:
        return pack_rgb(_axial_h(green, diff), centre_green, _axial_v(green, diff))
    return pack_rgb(_axial_v(green, diff), centre_green, _axial_h(green, diff))


# Stage 3: refinement against green

KERNEL = ((1, 2, 1), (2, 4, 2), (1, 2, 1))


def refine_pixel(window, row_odd, col_odd):
    """Refined {R,G,B} of the centre of a 3x3 window of {R,G,B} words."""
    sum_red = sum_green = sum_blue = 0
    for i in range(3):
        for j in range(3):
            red, green, blue = unpack_rgb(window[i][j])
            weight = KERNEL[i][j]
            sum_red += weight * red
            sum_green += weight * green
            sum_blue += weight * blue

    red, green, blue = unpack_rgb(window[1][1])
    if row_odd or col_odd:
        red = clamp((sum_red + 16 * green - sum_green + 8) >> 4)
    if not (row_odd and col_odd):
        blue = clamp((sum_blue + 16 * green - sum_green + 8) >> 4)
    return pack_rgb(red, green, blue)


# Whole-frame stages

def _run_stage(rows, radius, pixel):
    height = len(rows)
    if height < HEIGHT_MIN:
        raise ValueError(f'frame of {height} rows is below the minimum of {HEIGHT_MIN}')
    defined = [x for x, word in enumerate(rows[0]) if word is not None]
    first = defined[0] + radius
    last = defined[-1] - radius
    size = 2 * radius + 1

    result = []
    for y in range(height):
        source = [rows[mirror(y + i, height)] for i in range(-radius, radius + 1)]
        line = [None] * len(rows[0])
        row_odd = y & 1
        for x in range(first, last + 1):
            window = [row[x - radius:x - radius + size] for row in source]
            line[x] = pixel(window, row_odd, x & 1)
        result.append(line)
    return result


def _green_word(window, row_odd, col_odd):
    return (green_pixel(window, row_odd, col_odd) << 12) | window[2][2]


def stage1(raw_rows):
    """Raw rows to {g,x} rows. Columns without a full window come back as None."""
    return _run_stage(raw_rows, 2, _green_word)


def stage2(green_rows):
    """{g,x} rows to {R,G,B} rows."""
    return _run_stage(green_rows, 2, rb_pixel)


def stage3(rgb_rows):
    """{R,G,B} rows to refined {R,G,B} rows."""
    return _run_stage(rgb_rows, 1, refine_pixel)


def demosaic(raw_rows):
    """Raw rows of 1,024 pixels to {R,G,B} rows of columns 8..1015."""
    return [row[OUT_FIRST:OUT_LAST + 1] for row in stage3(stage2(stage1(raw_rows)))]


# Test case words

OP_BEAT = 1
OP_IDLE = 2
OP_WRITE = 3
OP_PIXRST = 4
OP_CFGRST = 5
OP_END = 6
OP_READ = 7

KIND_BEAT = 1
KIND_RESYNC = 2


@dataclass(frozen=True)
class Op:
    code: int
    gap: int = 0
    sof: bool = False
    eol: bool = False
    pair: int = 0
    count: int = 0
    addr: int = 0
    data: int = 0


@dataclass(frozen=True)
class Entry:
    kind: int
    sof: bool = False
    eol: bool = False
    eof: bool = False
    pixels: int = 0


RESYNC = Entry(KIND_RESYNC)


def encode_op(op):
    word = op.code << 60
    if op.code == OP_BEAT:
        word |= (op.gap << 44) | (int(op.eol) << 41) | (int(op.sof) << 40) | op.pair
    elif op.code in (OP_IDLE, OP_PIXRST, OP_CFGRST):
        word |= op.count
    elif op.code in (OP_WRITE, OP_READ):
        word |= (op.addr << 40) | op.data
    return word


def decode_op(word):
    code = word >> 60
    if code == OP_BEAT:
        return Op(code, gap=(word >> 44) & 0xFFFF, sof=bool(word >> 40 & 1),
                  eol=bool(word >> 41 & 1), pair=word & 0xFFFFFF)
    if code in (OP_IDLE, OP_PIXRST, OP_CFGRST):
        return Op(code, count=word & 0xFFFFFFFF)
    if code in (OP_WRITE, OP_READ):
        return Op(code, addr=(word >> 40) & 0xFF, data=word & 0xFFFFFFFF)
    if code == OP_END:
        return Op(code)
    raise ValueError(f'unknown stimulus op {code} in word {word:016x}')


def encode_entry(entry):
    return ((entry.kind << 76) | (int(entry.eof) << 74) | (int(entry.eol) << 73)
            | (int(entry.sof) << 72) | entry.pixels)


def decode_entry(word):
    return Entry(word >> 76, sof=bool(word >> 72 & 1), eol=bool(word >> 73 & 1),
                 eof=bool(word >> 74 & 1), pixels=word & ((1 << 72) - 1))


def frame_entries(rgb_rows, last_row=None):
    """Output beats of demosaiced rows; rgb_eof goes on the last beat of row last_row."""
    entries = []
    for r, row in enumerate(rgb_rows):
        for i in range(OUT_BEATS):
            entries.append(Entry(
                KIND_BEAT,
                sof=(r == 0 and i == 0),
                eol=(i == OUT_BEATS - 1),
                eof=(r == last_row and i == OUT_BEATS - 1),
                pixels=row[2 * i] | (row[2 * i + 1] << 36),
            ))
    return entries


# Input side, cycle by cycle

IDLE = 'idle'
FRAME = 'frame'
FLUSH = 'flush'

# A row leaves within 64 cycles of its last input, so a pixel reset waits twice that
# to find no complete row still in the pipeline.
DRAIN_CYCLES = 128


class StimulusError(Exception):
    """The stimulus makes the expected output depend on timing that the model does not know."""


class BlockModel:
    """Frame control, registers and output of the macro, driven by stimulus ops.

    Port cycles advance only with BEAT gaps and IDLE ops, never with the other ops.
    A frame cut by a restart or a pixel reset keeps the output rows r whose slot r+5 arrived in
    full before the cut, and one RESYNC entry stands for the rest of its output.
    """

    def __init__(self, lanes=2, pixels=True):
        if lanes not in (1, 2):
            raise ValueError('lanes must be 1 or 2')
        self.lanes = lanes
        self.pixels = pixels
        self.flush_cycles = 5 * ROW_BEATS * 2 // lanes
        self.staged = HEIGHT_RESET
        self.committed = HEIGHT_RESET
        self.cycle = 0
        self.expected = []
        self._reset_pixel_side()

    def _reset_pixel_side(self):
        self.pending = HEIGHT_RESET
        self.active = HEIGHT_RESET
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.state = IDLE
        self.rows = []
        self.row = []
        self.last_accepted = None
        self.quiet_since = -DRAIN_CYCLES - 1
        self.flush_end = None
        self.flush_reads = 0

    def _count(self, name):
        self.counters[name] = min(self.counters[name] + 1, COUNTER_MAX)

    def _settle(self, cycle):
        if self.state == FLUSH and cycle > self.flush_end:
            self.state = IDLE

    # Output

    def _raw_rows(self, pair_rows):
        rows = []
        for pairs in pair_rows:
            row = []
            for pair in pairs:
                row.append(pair & 0xFFF)
                row.append(pair >> 12)
            rows.append(row)
        return rows

    def _emit(self, row_count, complete):
        if row_count <= 0:
            return
        if self.pixels:
            rgb_rows = demosaic(self._raw_rows(self.rows))[:row_count]
        else:
            rgb_rows = [[0] * (2 * OUT_BEATS)] * row_count
        last_row = row_count - 1 if complete else None
        self.expected.extend(frame_entries(rgb_rows, last_row))

    def _resync(self):
        if not self.expected or self.expected[-1] != RESYNC:
            self.expected.append(RESYNC)

    def _cut(self):
        complete_rows = len(self.rows)
        if complete_rows == 5 and self.row:
            raise StimulusError('a cut inside row 5 would send part of output row 0, rgb_sof included')
        self._emit(complete_rows - 5, complete=False)
        self._resync()

    # Frame control

    def _start_frame(self):
        self._count('frames')
        if self.pending < HEIGHT_MIN:
            self._count('height_errors')
        else:
            self.active = self.pending
        self.state = FRAME
        self.rows = []
        self.row = []

    def _accept(self, cycle, eol, pair):
        self.row.append(pair)
        index = len(self.row) - 1
        if eol and index != ROW_BEATS - 1:
            self._count('eol_early')
        if index == ROW_BEATS - 1:
            if not eol:
                self._count('eol_missing')
            self.rows.append(self.row)
            self.row = []
        self.last_accepted = cycle
        self.quiet_since = cycle

        if len(self.rows) == self.active:
            self._emit(self.active, complete=True)
            self.state = FLUSH
            self.flush_end = cycle + self.flush_cycles
            self.flush_reads = 0
            self.quiet_since = self.flush_end

    def beat(self, sof, eol, pair, gap=0):
        cycle = self.cycle + gap
        self.cycle = cycle + 1
        self._settle(cycle)

        # One lane takes a pair at most every other cycle, and the last flush beat is a pair too
        if self.lanes == 1 and cycle - 1 in (self.last_accepted, self.flush_end):
            self._count('overruns')
            return
        if self.state == FLUSH:
            if self.flush_reads:
                raise StimulusError('a beat inside a flush after a register read there')
            self._count('flush_drops')
            return
        if self.state == IDLE and not sof:
            self._count('idle_drops')
            return

        if sof:
            if self.state == FRAME:
                self._cut()
                self._count('restarts')
            self._start_frame()
        self._accept(cycle, eol, pair)

    def idle(self, cycles):
        self.cycle += cycles
        self._settle(self.cycle)

    # Control port and resets

    def _not_in_flush(self, what):
        self._settle(self.cycle)
        if self.state == FLUSH:
            raise StimulusError(f'{what} inside a flush')

    def write(self, addr, data):
        self._not_in_flush('register write')
        if addr == REG_HEIGHT:
            self.staged = data & HEIGHT_MASK
        elif addr == REG_COMMIT and data & 1:
            self.committed = self.staged
            self.pending = self.committed

    def read(self, addr):
        self._settle(self.cycle)
        if self.state == FLUSH:
            # The bench waits about 400 clk_pix cycles before the access, so a read is
            # allowed only early in a flush, once, and no beat may follow inside it.
            if self.flush_reads or self.cycle - (self.flush_end - self.flush_cycles) > self.flush_cycles // 4:
                raise StimulusError('register read late in a flush')
            self.flush_reads += 1

        counters = self.counters
        values = {
            REG_ID: ID_VALUE,
            REG_HEIGHT: self.staged,
            REG_COMMITTED: self.committed,
            REG_STATUS: (self.active | (int(self.state != IDLE) << 16)
                         | (int(self.state == FLUSH) << 17)),
            REG_FRAMES: counters['frames'] | (counters['restarts'] << 16),
            REG_DROPS: counters['idle_drops'] | (counters['flush_drops'] << 16),
            REG_LINES: counters['eol_early'] | (counters['eol_missing'] << 16),
            REG_ERRORS: counters['height_errors'] | (counters['overruns'] << 16),
        }
        return values.get(addr, 0)

    def pixel_reset(self, cycles):
        self._not_in_flush('pixel reset')
        if self.cycle - 1 - self.quiet_since < DRAIN_CYCLES:
            raise StimulusError(f'pixel reset less than {DRAIN_CYCLES} cycles after the last input')
        if self.state == FRAME:
            self._cut()
        self._resync()
        self._reset_pixel_side()

        # The committed height crosses again during the bench's wait.
        self.pending = self.committed

    def config_reset(self, cycles):
        self._not_in_flush('configuration reset')
        self.staged = HEIGHT_RESET
        self.committed = HEIGHT_RESET

        # The crossing runs all the time, so the reset value reaches the pending set.
        self.pending = self.committed

    def end(self):
        self._settle(self.cycle)
        if self.state == FRAME:
            raise StimulusError('END inside a frame')

    def apply(self, op):
        """Run one op; a READ comes back with its expected data."""
        if op.code == OP_BEAT:
            self.beat(op.sof, op.eol, op.pair, op.gap)
        elif op.code == OP_IDLE:
            self.idle(op.count)
        elif op.code == OP_WRITE:
            self.write(op.addr, op.data)
        elif op.code == OP_READ:
            return replace(op, data=self.read(op.addr))
        elif op.code == OP_PIXRST:
            self.pixel_reset(op.count)
        elif op.code == OP_CFGRST:
            self.config_reset(op.count)
        elif op.code == OP_END:
            self.end()
        else:
            raise ValueError(f'unknown op {op.code}')
        return op


# Files

def read_hex(path):
    with open(path) as stream:
        return [int(line.split('//')[0], 16) for line in stream if line.split('//')[0].strip()]


def write_hex(path, words, digits):
    with open(path, 'w') as stream:
        for word in words:
            stream.write(f'{word:0{digits}x}\n')


def replay(case_dir, lanes=2):
    """Run a case's stim.hex through the model; return a list of differences."""
    case_dir = Path(case_dir)
    model = BlockModel(lanes)
    problems = []
    for index, word in enumerate(read_hex(case_dir / 'stim.hex')):
        op = decode_op(word)
        result = model.apply(op)
        if op.code == OP_READ and result.data != op.data:
            problems.append(f'stim line {index + 1}: read of 0x{op.addr:02x} expects '
                            f'0x{op.data:08x}, model gives 0x{result.data:08x}')

    expected = [encode_entry(entry) for entry in model.expected]
    stored = read_hex(case_dir / 'expect.hex')
    if len(stored) != len(expected):
        problems.append(f'expect.hex holds {len(stored)} entries, model gives {len(expected)}')
    for index, (theirs, ours) in enumerate(zip(stored, expected)):
        if theirs != ours:
            problems.append(f'expect line {index + 1}: {theirs:020x}, model gives {ours:020x}')
            break
    return problems


# Self-test

def _check_recip(fail):
    for value in range(1, 1 << 19):
        table, shift = recip(value)
        mantissa = int((bin(value)[3:] + '000000')[:6], 2)
        divisor = 64 + mantissa
        if not (1 << shift) <= value < (2 << shift):
            fail(f'recip({value}): shift {shift} is not the leading one')
            return
        if not 2 * table * divisor - divisor <= 131072 < 2 * table * divisor + divisor:
            fail(f'recip({value}): {table} is not 65536/{divisor} rounded half up')
            return
        if not 516 <= table <= 1024:
            fail(f'recip({value}): {table} outside 516..1024')
            return
        if not 999 << (shift + 10) <= 1000 * table * value <= 1017 << (shift + 10):
            fail(f'recip({value}): {table} * 2^-{shift + 10} is too far from 1/{value}')
            return


def _flat_frame(height, red, green, blue):
    frame = []
    for y in range(height):
        even = [red, green] * (WIDTH // 2)
        odd = [green, blue] * (WIDTH // 2)
        frame.append(odd if y & 1 else even)
    return frame


def _check_flat(fail):
    for height, colour in ((5, (2048, 2048, 2048)), (3, (0, 0, 0)), (3, (4095, 4095, 4095)),
                           (4, (4095, 0, 1000)), (3, (17, 3000, 4095))):
        rows = demosaic(_flat_frame(height, *colour))
        wanted = pack_rgb(*colour)
        if len(rows) != height or any(len(row) != 2 * OUT_BEATS for row in rows):
            fail(f'flat {colour}: wrong output size')
        elif any(word != wanted for row in rows for word in row):
            fail(f'flat {colour}: output is not {colour}')


def _send_frame(model, height, gap=0, first_gap=0, skip=0):
    for index in range(skip, height * ROW_BEATS):
        model.beat(sof=index == 0, eol=index % ROW_BEATS == ROW_BEATS - 1, pair=0,
                   gap=first_gap if index == skip else gap)


def _check_framing(fail):
    def expect(model, name, value):
        if model.counters[name] != value:
            fail(f'{name} is {model.counters[name]}, expected {value}')

    # Two lanes, every error kind but overruns
    model = BlockModel(2, pixels=False)
    flush = model.flush_cycles
    model.beat(False, False, 0)
    model.beat(False, True, 0, gap=3)
    model.write(REG_HEIGHT, 3)
    model.write(REG_COMMIT, 1)
    for index in range(2 * ROW_BEATS + 10):
        model.beat(sof=index == 0, eol=index in (0, 511, 2 * ROW_BEATS + 9), pair=0)
    _send_frame(model, 3)
    model.beat(False, False, 0)
    model.idle(flush - 2)
    model.beat(True, False, 0)
    _send_frame(model, 3)
    model.idle(flush)
    model.write(REG_HEIGHT, 2)
    model.write(REG_COMMIT, 1)
    _send_frame(model, 3)
    if model.read(REG_STATUS) != 3 | 3 << 16:
        fail('STATUS early in a flush is not busy and flushing')
    model.idle(flush)
    model.end()

    for name, value in (('frames', 4), ('restarts', 1), ('idle_drops', 2), ('flush_drops', 2),
                        ('eol_early', 2), ('eol_missing', 1), ('height_errors', 1), ('overruns', 0)):
        expect(model, name, value)
    if model.read(REG_STATUS) != 3:
        fail('STATUS after the flush is not idle with height 3')
    if model.read(REG_COMMITTED) != 2 or model.read(REG_HEIGHT) != 2:
        fail('the illegal height does not read back')
    beats = [entry for entry in model.expected if entry.kind == KIND_BEAT]
    if model.expected[0] != RESYNC or len(beats) != 3 * 3 * OUT_BEATS:
        fail('two-lane stimulus gives the wrong output entries')
    if [sum(getattr(entry, flag) for entry in beats) for flag in ('sof', 'eol', 'eof')] != [3, 9, 3]:
        fail('two-lane stimulus gives the wrong markers')

    # One lane: overruns and the longer flush
    model = BlockModel(1, pixels=False)
    flush = model.flush_cycles
    model.write(REG_HEIGHT, 3)
    model.write(REG_COMMIT, 1)
    model.beat(True, False, 0)
    model.beat(True, True, 0)
    _send_frame(model, 3, gap=1, first_gap=0, skip=1)
    model.beat(False, False, 0)
    model.beat(False, False, 0, gap=1)
    model.idle(flush - 4)
    model.beat(True, False, 0)
    model.beat(True, False, 0)
    model.beat(True, False, 0, gap=1)
    _send_frame(model, 3, gap=1, first_gap=1, skip=1)
    for name, value in (('frames', 2), ('restarts', 0), ('overruns', 3), ('flush_drops', 2),
                        ('eol_early', 0), ('eol_missing', 0)):
        expect(model, name, value)

    # Pixel reset: counters cleared, committed height used again
    model.idle(flush + DRAIN_CYCLES)
    model.write(REG_HEIGHT, 4)
    model.write(REG_COMMIT, 1)
    model.pixel_reset(36)
    expect(model, 'frames', 0)
    if model.read(REG_STATUS) != HEIGHT_RESET:
        fail('STATUS after a pixel reset does not hold the reset height')
    _send_frame(model, 4, gap=1)
    if model.read(REG_STATUS) != 4 | 3 << 16:
        fail('the frame after a pixel reset does not use the committed height')

    # Restart after seven rows keeps output rows 0 and 1
    model = BlockModel(2, pixels=False)
    _send_frame(model, 7)
    model.beat(True, False, 0)
    if len(model.expected) != 2 * OUT_BEATS + 1 or model.expected[-1] != RESYNC:
        fail('a restart after seven rows does not keep two output rows')
    try:
        _send_frame(model, 5)
        model.beat(False, False, 0)
        model.beat(True, False, 0)
        fail('a cut inside row 5 is accepted')
    except StimulusError:
        pass

    # Saturation
    model = BlockModel(2, pixels=False)
    for _ in range(COUNTER_MAX + 2):
        model.beat(False, False, 0)
    expect(model, 'idle_drops', COUNTER_MAX)


def self_test():
    failures = []
    checks = (('recip', _check_recip), ('flat frames', _check_flat), ('framing', _check_framing))
    for name, check in checks:
        before = len(failures)
        check(failures.append)
        print(f'{name}: {"FAIL" if len(failures) > before else "ok"}')
    for failure in failures:
        print(f'  {failure}')
    return not failures


def main():
    parser = argparse.ArgumentParser(description='Self-test of the model, or replay of test cases.')
    parser.add_argument('--lanes', type=int, choices=(1, 2), default=2)
    parser.add_argument('cases', nargs='*', type=Path, help='case folders to replay')
    args = parser.parse_args()
    if not args.cases:
        return 0 if self_test() else 1

    status = 0
    for case_dir in args.cases:
        problems = replay(case_dir, args.lanes)
        print(f'{case_dir}: {"FAIL" if problems else "ok"}')
        for problem in problems:
            print(f'  {problem}')
        status |= bool(problems)
    return status


if __name__ == '__main__':
    sys.exit(main())
