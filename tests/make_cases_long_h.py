#!/usr/bin/env python3
"""Writes the case of revision F's long_h run into tests/cases/."""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import make_cases as cases  # noqa: E402
from make_cases import StreamBuilder, Case, decode_with, worst_window, GATE_ROW_CYCLES, RUN_FIFO  # noqa: E402
import cad_model as model  # noqa: E402
from cad_model import LANES, ROW_COLUMNS, BEATS_PER_ROW, BLANK_ROW, GUARD, v_code, h_code  # noqa: E402

NAME = "long_h"
SWATH = 0xD0
BUFFER_WORDS = 256
FIRST_EDGE = 9
REFERENCE_RUNS = 250
HEAD_REGION = 7
LONG_REGION = 8
TAIL_REGION = 9
TAIL_CHUNK = 700

# Offset samples of the shifted pairs: shift -8 and +8
SHIFT_LEFT = 0x8000
SHIFT_RIGHT = 0x7FFF

# Long H lengths of the sweep, four lanes a row pair
SWEEP_LENGTHS = (8, 16, 32, 64, 120, 200, 316, 450, 632, 800, 1000, 1150, 1326, 1450, 1520, 1600)

# V offset after the long H: 0, a fixed positive one, or the most negative that the row allows
V_SMALLEST = "smallest"

# Lane that holds the rows of a pair built for one lane
PAIR_LANE = 1


# Reference rows

def comb(starts):
    """Region 1 from column 0, then a run at each start, alternating regions 2 and 3."""
    return ((0, 1),) + tuple((start, 2 + index % 2) for index, start in enumerate(starts))


def even_starts(step, first=FIRST_EDGE):
    return list(range(first, ROW_COLUMNS, step))[:REFERENCE_RUNS - 1]


def random_starts(rng, low, high, first=FIRST_EDGE):
    starts = []
    column = first
    while column < ROW_COLUMNS:
        starts.append(column)
        column += rng.randint(low, high)
    return starts


def covering(reference, column):
    return max(index for index, (start, _) in enumerate(reference) if start <= column)


def reference_start(reference, index):
    return reference[index][0] if index < len(reference) else ROW_COLUMNS


def column(group, pixel=0, shift=0):
    """Lane column of pixel `pixel` of output group `group` at the given shift."""
    return 8 * group + pixel + GUARD - shift


def every_group(first, last, pixel=3, shift=0):
    """One edge in each group from first to last."""
    return [column(group, pixel, shift) for group in range(first, last + 1)]


def reference_from(columns):
    starts = sorted(set(columns))
    assert 0 < starts[0] and starts[-1] < ROW_COLUMNS, starts
    return comb(starts)


# Measured rows

def tail_codes(a0, chunk=ROW_COLUMNS):
    """H codes from a0 to the row end, at most chunk columns each."""
    codes = []
    while a0 < ROW_COLUMNS:
        length = min(chunk, ROW_COLUMNS - a0)
        codes.append(h_code(length, TAIL_REGION + len(codes) % 2))
        a0 += length
    return codes


def long_h_lane(reference, head, length, delta=0, spacing="8"):
    """Codes of H(head), H(length), V(delta), then H codes to the end, with no head H when head
    is 0. Checks against the model that the V continues the reference run that covers the new
    a0, and returns the codes and a description of the lane."""
    a0 = head + length
    p = covering(reference, a0)
    next_start = reference_start(reference, p + 1)
    if delta == V_SMALLEST:
        delta = max(a0 + 1 - next_start, -32)
    end = next_start + delta
    assert a0 < end < ROW_COLUMNS and -32 <= delta <= 31, (head, length, delta)
    codes = [h_code(head, HEAD_REGION)] if head else []
    codes += [h_code(length, LONG_REGION), v_code(delta)] + tail_codes(end)
    runs = decode_with(reference, codes)
    opened = 1 if head else 0
    assert runs[opened] == (head, LONG_REGION), runs
    assert runs[opened + 1] == (a0, reference[p][1]), (runs, p)
    assert runs[opened + 2][0] == end, runs
    return codes, "H(%d) from %d to %d past %d reference runs (edges %s apart), V(%d) continues run %d" % (
        length, head, a0, p - covering(reference, head), spacing, delta, p)


def behind_window(before_first, before_step, open_start):
    """A reference whose run p covers [open_start, open_start + 100) and run p + 1 the 8 columns
    after it, with runs before and short runs after, and the measured row H, V(-30), V(-30),
    H(5), V(0), then H codes to the end. The H(5) lands left of run p + 1's start, so the V(0)
    after it continues run p, which the V codes before it have passed already."""
    starts = list(range(before_first, open_start, before_step))
    starts += [open_start, open_start + 100] + list(range(open_start + 108, ROW_COLUMNS, 8))
    reference = comb(starts)
    p = covering(reference, open_start)
    assert reference[p][0] == open_start and reference[p + 1][0] == open_start + 100
    codes = [h_code(open_start, HEAD_REGION), v_code(-30), v_code(-30), h_code(5, LONG_REGION), v_code(0)]
    codes += tail_codes(open_start + 100, TAIL_CHUNK)
    runs = decode_with(reference, codes)
    want = ((0, HEAD_REGION), (open_start, reference[p][1]), (open_start + 70, reference[p + 1][1]),
            (open_start + 78, LONG_REGION), (open_start + 83, reference[p][1]), (open_start + 100, TAIL_REGION))
    assert runs[:6] == want, runs
    assert reference[p][1] != reference[p + 1][1]
    note = "H(%d) V(-30) V(-30) H(5) V(0), %d reference runs %d apart before column %d (run %d)" % (
        open_start, p - 1, before_step, open_start, p)
    return reference, codes, note


def one_run(region):
    return ((0, region),)


# The case

class LongHBuilder:
    def __init__(self):
        self.stream = StreamBuilder()
        self.stream.preamble(SWATH)
        self.offsets = []
        self.gates = []
        self.measured = []
        self.notes = []

    def add(self, lane_rows=None, codes=None, offset=0, swath_end=False):
        self.stream.add_row(lane_rows, codes=codes, swath_end=swath_end)
        self.offsets.append(offset)
        self.gates.append(0)
        return len(self.offsets) - 1

    def add_pair(self, references, lane_codes, notes, offset=0, reference_offset=None):
        """A reference row and the measured row after it. Both rows' codes are in the code
        buffers before the reference row's sample is offered, so the measured row's codes are
        ahead of use and its sample comes while the reference row is output."""
        for lane in range(LANES):
            words = len(references[lane]) + 1 + len(lane_codes[lane]) + 1
            assert words <= BUFFER_WORDS, (lane, words)
        reference_row = self.add(references, offset=offset if reference_offset is None else reference_offset)
        measured_row = self.add(codes=lane_codes, offset=offset)
        last_beat = self.stream.row_last_beat[-1]
        self.gates[reference_row] = last_beat
        self.gates[measured_row] = last_beat | GATE_ROW_CYCLES
        self.measured.append(measured_row)
        for lane, note in enumerate(notes):
            if note:
                self.notes.append((measured_row, lane, note))
        return measured_row

    def add_lane_pair(self, reference, codes, note, offset=0, reference_offset=None):
        """A pair in PAIR_LANE alone, with one run in every other lane, after a row of one run
        in every lane. The reference row is then coded in H codes alone."""
        self.add([one_run(13)] * LANES)
        references = [one_run(4 + lane) for lane in range(LANES)]
        lane_codes = [[h_code(ROW_COLUMNS, 10 + lane)] for lane in range(LANES)]
        notes = [None] * LANES
        references[PAIR_LANE] = reference
        lane_codes[PAIR_LANE] = codes
        notes[PAIR_LANE] = note
        return self.add_pair(references, lane_codes, notes, offset, reference_offset)


def sweep_slots(rng):
    """Head column, long H length, reference starts, V offset and edge spacing of each sweep
    lane. Most lanes have an edge every 8 columns, the densest that keeps one edge a group."""
    slots = []
    deltas = (0, 0, 13, V_SMALLEST)
    steps = (8, 8, 8, 10, 12, 9, None, 8)
    for index, length in enumerate(SWEEP_LENGTHS):
        head = 300 - 40 * (index % 3)
        step = steps[index % len(steps)]
        starts = even_starts(step) if step else random_starts(rng, 8, 12)
        slots.append((head, length, starts, deltas[index % len(deltas)], str(step) if step else "8 to 12"))
    return slots


def long_h_case():
    """Measured rows 2 to 19, in which a V code follows a long H code over a reference row of up
    to 250 runs: the first row, the length sweep from 8 to 1,600 columns, the long H as the
    row's first code, an H(5) that lands behind the runs that two V(-30) codes have passed, and
    the first row and three other long H lanes at shifts -8 and +8."""
    rng = random.Random(10010)
    builder = LongHBuilder()
    builder.add([BLANK_ROW] * LANES)

    # Lane 1 alone over 250 reference runs, then a row of one run in every lane
    first_reference = comb([FIRST_EDGE + 8 * index for index in range(REFERENCE_RUNS - 1)])
    assert len(first_reference) == REFERENCE_RUNS and first_reference[203] == (1625, 2)
    first_codes = [h_code(300, 7), h_code(1326, 8), v_code(0), h_code(431, 9)]
    assert decode_with(first_reference, first_codes) == ((0, 7), (300, 8), (1626, 2), (1633, 9))
    first_note = "H(300) H(1326) V(0) H(431) over 250 reference runs, edges 8 apart"
    references = [one_run(4), first_reference, one_run(5), one_run(6)]
    codes = [[h_code(ROW_COLUMNS, 10)], first_codes, [h_code(ROW_COLUMNS, 11)], [h_code(ROW_COLUMNS, 12)]]
    builder.add_pair(references, codes, [None, first_note, None, None])
    builder.add([one_run(13)] * LANES)

    # Length sweep, four lanes a pair
    slots = sweep_slots(rng)
    for first in range(0, len(slots), LANES):
        references = []
        codes = []
        notes = []
        for head, length, starts, delta, spacing in slots[first:first + LANES]:
            reference = comb(starts)
            lane_codes, note = long_h_lane(reference, head, length, delta, spacing)
            references.append(reference)
            codes.append(lane_codes)
            notes.append(note)
        builder.add_pair(references, codes, notes)

    # The long H as the row's first code
    first_slots = ((632, even_starts(8), 0, "8"), (1326, even_starts(8), 0, "8"),
                   (1600, random_starts(rng, 8, 12), 5, "8 to 12"), (1000, even_starts(10), V_SMALLEST, "10"))
    references = []
    codes = []
    notes = []
    for length, starts, delta, spacing in first_slots:
        reference = comb(starts)
        lane_codes, note = long_h_lane(reference, 0, length, delta, spacing)
        references.append(reference)
        codes.append(lane_codes)
        notes.append(note)
    builder.add_pair(references, codes, notes)

    # A V after an H that lands behind the reference runs that the V codes have passed
    references = []
    codes = []
    notes = []
    for before_first, before_step, open_start in ((280, 8, 600), (8, 8, 600), (8, 8, 1200), (12, 10, 1500)):
        reference, lane_codes, note = behind_window(before_first, before_step, open_start)
        references.append(reference)
        codes.append(lane_codes)
        notes.append(note)
    builder.add_pair(references, codes, notes)

    # The first case and three sweep lanes at the ends of the shift range
    for offset in (SHIFT_LEFT, SHIFT_RIGHT):
        shift = model.offset_shift(offset)
        references = [first_reference]
        codes = [first_codes]
        notes = ["%s, shift %d" % (first_note, shift)]
        for head, length, step in ((300, 632, 8), (100, 1600, 8), (0, 1000, 9)):
            reference = comb(even_starts(step))
            lane_codes, note = long_h_lane(reference, head, length, 0, str(step))
            references.append(reference)
            codes.append(lane_codes)
            notes.append("%s, shift %d" % (note, shift))
        builder.add_pair(references, codes, notes, offset)

    builder.add([one_run(14)] * LANES, swath_end=True)

    case = Case(NAME, builder.stream.beats, builder.offsets)
    case.gates = builder.gates
    assert case.rows == len(builder.offsets), case.rows
    assert case.block.error_counts() == [0] * LANES, case.block.error_counts()
    assert case.block.lane_rows(2)[1] == ((0, 7), (300, 8), (1626, 2), (1633, 9))
    case.check_full_rate()
    check_row_boundaries(case, builder.measured)
    check_codes(builder.stream, builder.measured)
    case.notes = builder.notes
    return case


def check_row_boundaries(case, rows):
    """The k + 32 rule across the boundary into each measured row and out of it."""
    for row in rows:
        counts = []
        for index in (row - 1, row, row + 1):
            shift = model.offset_shift(case.offsets[index])
            counts.append([model.group_edges(runs, shift) for runs in case.block.lane_rows(index)])
        for lane in range(LANES):
            joined = counts[0][lane] + counts[1][lane] + counts[2][lane]
            assert len(joined) == 3 * BEATS_PER_ROW
            assert worst_window(joined) <= RUN_FIFO, (row, lane)


def check_codes(stream, rows):
    """At most 250 codes besides the END in every lane of each measured row. The preamble comes
    first in row_last_beat, so row r ends at entry r + 1."""
    for row in rows:
        counts = [0] * LANES
        for lane, data in stream.beats[stream.row_last_beat[row]:stream.row_last_beat[row + 1]]:
            for word in (data & 0xFFFFFFFF, data >> 32):
                if model.code_kind(word) in (model.VCODE, model.HCODE):
                    counts[lane] += 1
        assert max(counts) <= 250, (row, counts)


def main():
    cases.HEADER = "// generated by tests/make_cases_long_h.py from model/cad_model.py, do not edit\n"
    os.makedirs(cases.CASES, exist_ok=True)
    for old in os.listdir(cases.CASES):
        if old.startswith(NAME + ".") and old.endswith(".hex"):
            os.remove(os.path.join(cases.CASES, old))
    case = long_h_case()
    case.write()
    print("%-12s %5d beats %4d rows" % (case.name, len(case.beats), case.rows))
    for row, lane, note in case.notes:
        print("row %2d lane %d: %s" % (row, lane, note))
    return 0


if __name__ == "__main__":
    sys.exit(main())
