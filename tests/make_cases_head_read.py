#!/usr/bin/env python3
"""Writes the cases of the head_read run into tests/cases/ (make cases-head-read).

The decoder reads entry 0 of the list that it writes ahead, during the row, so that the next
row's reference can start with it (the plan, "Row start after a burst"). Every case checks
that each row is decoded against the interface's reference, in data and error counts; none
measures rate.

- head_read and head_read_shifts: the head read against a probe jump. A lane has a reference
  of 80 runs of 8 columns and 15 of 64, and a row H(800), n codes H(1), V(0), H(1232), with n
  from 0 to 24, so that V(0), the row's first code that waits, waits first in some cycle around
  the jump of the probes that H(800) starts. The next row, V(0) H(1264), starts with the first
  run of that row. head_read runs the sweep in lane 1 at shift 0, with one run a row in the
  other lanes, twice: the second time each count comes after one more row, so that the two
  lists swap roles. head_read_shifts runs it in every lane at shift -8, and head_read_swapped
  in every lane at +8 with the lists swapped.
- head_read_blank: an END that completes a short row and blanks the reference. In every lane
  H(100) three times and H(600), then an END with the swath mark, or an END two rows on without
  it (one filled row), and then H(500) V(0), whose V code continues the blank reference's run.
  Each form comes after a row whose first code is a V code and after one whose first is an H
  code.
- head_read_random and head_read_random_2: legal streams with V codes in every lane. Rows move
  the reference's edges a little, or replace a span of reference runs by one H run and go on
  with V codes, or are dense then sparse; some rows are short and an END completes them, and
  some ENDs carry the swath mark or skip rows. Each row's codes follow the model's reference,
  so every V code is legal where the reference is the interface's.
"""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import make_cases as cases  # noqa: E402
from make_cases import StreamBuilder, Case, encode_row, random_runs, moved_row  # noqa: E402
import cad_model as model  # noqa: E402
from cad_model import LANES, ROW_COLUMNS, BLANK_ROW, v_code, h_code, end_code  # noqa: E402

PROBE_LANE = 1
H1_COUNTS = range(0, 25)
SHIFTS = (0, -8, 8)
RANDOM_SEEDS = ((5001,), (5002,))
RANDOM_ROWS = 65


def offset_for(shift):
    """An offset sample that rounds to the shift."""
    return min(shift * 4096, 0x7FFF) & 0xFFFF


class Builder:
    """Words of every lane, row by row, with each lane's reference kept by the model's decoder."""

    def __init__(self, swath):
        self.stream = StreamBuilder()
        self.stream.preamble(swath)
        self.swath = swath
        self.row_number = 0
        # the preamble aligns the input and is not decoded
        self.decoders = [model.LaneDecoder() for _ in range(LANES)]
        self.offsets = []
        self.notes = []

    def reference(self, lane):
        return tuple(self.decoders[lane].reference)

    def add(self, lane_codes, offset=0, end=None, note=None):
        """One row: each lane's codes, then the END word given, or the row's own END."""
        if end is None:
            end = end_code(self.row_number)
        words = []
        for lane in range(LANES):
            decoder = self.decoders[lane]
            for word in lane_codes[lane]:
                decoder.decode(word)
            decoder.decode(end)
            words.append(list(lane_codes[lane]) + [end])
        self.stream.put_words(words)
        rows = len(self.decoders[0].rows)
        assert all(len(decoder.rows) == rows for decoder in self.decoders)
        assert len(set(decoder.row_number for decoder in self.decoders)) == 1
        self.row_number = self.decoders[0].row_number
        rows_added = rows - len(self.offsets)
        if note:
            self.notes.append((len(self.offsets), note))
        self.offsets += [offset] * rows_added

    def add_runs(self, lane_runs, offset=0):
        codes = [encode_row(runs, self.reference(lane)) for lane, runs in enumerate(lane_runs)]
        self.add(codes, offset)

    def case(self, name):
        self.add([[h_code(ROW_COLUMNS, 14)]] * LANES, end=end_code(self.row_number, (self.swath + 1) & 0xFF, True))
        case = Case(name, self.stream.beats, self.offsets)
        assert case.rows == len(self.offsets), (case.rows, len(self.offsets))
        for lane in range(LANES):
            assert list(case.block.lane_rows(index)[lane] for index in range(case.rows)) == \
                self.decoders[lane].rows, lane
        assert case.block.error_counts() == [min(d.errors, model.COUNTER_MAX) for d in self.decoders], \
            case.block.error_counts()
        case.notes = self.notes
        return case


def others(lane_codes, lanes, region=3):
    """The codes in the lanes given, and one run in every other lane."""
    return [lane_codes if lane in lanes else [h_code(ROW_COLUMNS, region)] for lane in range(LANES)]


def dense_codes():
    """Edges every 8 columns to 640, then every 64 columns to 1,600."""
    codes = [h_code(8, 10 + index % 2) for index in range(80)]
    codes += [h_code(64, 40 + index) for index in range(15)]
    codes.append(h_code(464, 12))
    return codes


def probe_jump_rows(builder, count, shift, pad, lanes):
    """The rows of one count of H(1) codes, after pad rows of one run, so that the lists swap
    roles between the sweeps that differ in pad."""
    offset = offset_for(shift)
    where = "lane 1" if lanes == (PROBE_LANE,) else "every lane"
    for _ in range(pad):
        builder.add(others([], ()), offset)
    builder.add(others([h_code(ROW_COLUMNS, 77)], lanes), offset)
    builder.add(others(dense_codes(), lanes), offset)
    codes = [h_code(800, 5)] + [h_code(1, 20 + index % 2) for index in range(count)]
    a0 = 800 + count
    reference = builder.reference(lanes[0])
    p = max(index for index, (start, _) in enumerate(reference) if start <= a0)
    end = reference[p + 1][0]
    codes += [v_code(0), h_code(ROW_COLUMNS - end, 30)]
    builder.add(others(codes, lanes), offset, note="%s: H(800), %d codes H(1), V(0) to %d, H(%d), shift %d, %d rows before" % (
        where, count, end, ROW_COLUMNS - end, shift, pad))
    builder.add(others([v_code(0), h_code(ROW_COLUMNS - 800, 31)], lanes), offset,
                note="%s: V(0) H(1264), whose V(0) continues the row before's first run" % where)
    for lane in lanes:
        assert builder.decoders[lane].rows[-1] == ((0, 5), (800, 31)), builder.decoders[lane].rows[-1]


def short_row_end(builder, marked, first):
    """A row that an END completes from column 900, which also blanks the reference, then
    H(500) V(0). The row before starts with a V code or an H code."""
    if first == "v":
        builder.add([[h_code(ROW_COLUMNS, 50 + lane)] for lane in range(LANES)])
        builder.add([[v_code(0)] for _ in range(LANES)])
    else:
        builder.add([[h_code(300, 60), h_code(ROW_COLUMNS - 300, 61)] for _ in range(LANES)])
    short = [h_code(100, 21), h_code(100, 22), h_code(100, 23), h_code(600, 24)]
    if marked:
        end = end_code(builder.row_number, (builder.swath + 1) & 0xFF, True)
        builder.swath = (builder.swath + 1) & 0xFF
        note = "every lane: H(100) x3 H(600), END with the swath mark, after a row that starts with %s" % first.upper()
    else:
        end = end_code(builder.row_number + 2)
        note = "every lane: H(100) x3 H(600), END two rows on, after a row that starts with %s" % first.upper()
    builder.add([short] * LANES, end=end, note=note)
    assert all(tuple(d.reference) == BLANK_ROW for d in builder.decoders)
    builder.add([[h_code(500, 9), v_code(0)]] * LANES, note="every lane: H(500) V(0) over the blank reference")
    assert all(d.rows[-1] == ((0, 9), (500, 0)) for d in builder.decoders)


def head_read_case():
    builder = Builder(0x61)
    for pad in (0, 1):
        for count in H1_COUNTS:
            probe_jump_rows(builder, count, 0, pad, (PROBE_LANE,))
    return builder.case("head_read")


def head_read_blank_case():
    builder = Builder(0x63)
    for marked in (True, False):
        for first in ("v", "h"):
            short_row_end(builder, marked, first)
    return builder.case("head_read_blank")


def head_read_shifts_case(name, shift, pad):
    builder = Builder(0x65)
    for count in H1_COUNTS:
        probe_jump_rows(builder, count, shift, pad, tuple(range(LANES)))
    return builder.case(name)


# Random streams

def merged_row(rng, reference):
    """The reference with a span of its runs replaced by one run of a new region, so that an H
    code passes the span and V codes follow it."""
    if len(reference) < 3:
        return random_runs(rng, rng.randrange(2, 40))
    first = rng.randrange(0, len(reference) - 1)
    last = rng.randrange(first + 1, min(len(reference), first + rng.choice((2, 8, 40, 200))) + 1)
    region = 200 + rng.randrange(50)
    end = reference[last][0] if last < len(reference) else ROW_COLUMNS
    runs = list(reference[:first]) + [(reference[first][0], region)]
    if last < len(reference):
        # the first kept run starts a few columns off, so that the H lands on either side of it
        moved = min(max(end + rng.randint(-6, 6), reference[first][0] + 1), ROW_COLUMNS - 1)
        if last + 1 < len(reference):
            moved = min(moved, reference[last + 1][0] - 1)
        runs.append((moved, reference[last][1]))
        runs += list(reference[last + 1:])
    runs = [run for index, run in enumerate(runs) if index == 0 or run[0] > runs[index - 1][0]]
    merged = [runs[0]]
    for start, region in runs[1:]:
        if region != merged[-1][1]:
            merged.append((start, region))
    return tuple(merged)


def dense_sparse_runs(rng):
    """Edges every 4 to 10 columns over a stretch, then a few long runs."""
    runs = [(0, rng.randrange(256))]
    column = rng.randrange(1, 40)
    stop = rng.randrange(200, 1200)
    while column < stop:
        runs.append((column, (runs[-1][1] + 1 + rng.randrange(3)) & 0xFF))
        column += rng.randint(4, 10)
    while column < ROW_COLUMNS:
        runs.append((column, (runs[-1][1] + 1) & 0xFF))
        column += rng.randint(60, 400)
    return tuple(runs[:model.MAX_RUNS - 5])


def lane_row(rng, reference):
    choice = rng.random()
    if choice < 0.35:
        return moved_row(rng, reference) if len(reference) > 1 else random_runs(rng, rng.randrange(2, 80))
    if choice < 0.7:
        return merged_row(rng, reference)
    if choice < 0.85:
        return dense_sparse_runs(rng)
    return random_runs(rng, rng.randrange(1, 60))


def random_case(name, seeds):
    builder = Builder(0x70)
    for seed in seeds:
        rng = random.Random(seed)
        for _ in range(RANDOM_ROWS):
            codes = [encode_row(lane_row(rng, builder.reference(lane)), builder.reference(lane)) for lane in range(LANES)]
            offset = offset_for(rng.randint(-8, 8))
            event = rng.random()
            if event < 0.2:
                # short rows in some lanes, completed by the END
                for lane in range(LANES):
                    if len(codes[lane]) > 1 and rng.random() < 0.6:
                        codes[lane] = codes[lane][:rng.randrange(1, len(codes[lane]))]
            if event < 0.07:
                builder.swath = (builder.swath + 1) & 0xFF
                builder.add(codes, offset, end=end_code(builder.row_number, builder.swath, True))
            elif event < 0.12:
                builder.add(codes, offset, end=end_code(builder.row_number + rng.randint(1, 2)))
            else:
                builder.add(codes, offset)
    return builder.case(name)


def main():
    cases.HEADER = "// generated by tests/make_cases_head_read.py from model/cad_model.py, do not edit\n"
    os.makedirs(cases.CASES, exist_ok=True)
    makers = [head_read_case, head_read_blank_case, lambda: head_read_shifts_case("head_read_shifts", SHIFTS[1], 0),
              lambda: head_read_shifts_case("head_read_swapped", SHIFTS[2], 1)]
    makers += [lambda index=index, seeds=seeds: random_case("head_read_random%s" % ("_%d" % (index + 1) if index else ""), seeds)
               for index, seeds in enumerate(RANDOM_SEEDS)]
    for case_maker in makers:
        case = case_maker()
        for old in os.listdir(cases.CASES):
            if old.startswith(case.name + ".") and old.endswith(".hex"):
                os.remove(os.path.join(cases.CASES, old))
        case.write()
        print("%-16s %5d beats %4d rows, errors %s" % (case.name, len(case.beats), case.rows,
                                                       case.block.error_counts()))
        for row, note in case.notes:
            print("row %4d: %s" % (row, note))
    return 0


if __name__ == "__main__":
    sys.exit(main())
