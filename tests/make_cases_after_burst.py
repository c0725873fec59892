#!/usr/bin/env python3
"""Writes the cases of the after_burst runs into tests/cases/ (make cases-after-burst).

Each measured row stands in lane 1 after a reference row coded in H codes that ends in a burst
of edges at the k + 32 limit, with one run in the other lanes. after_burst starts the measured
row with V(0) or with one H code, after four burst shapes and at shifts from -8 to +8, and holds
the walk rows whose H code lands 141 to 165 columns in. A walk row starts with that H code, then
V(0), over a reference with a burst at its start too, so that the V code waits for the
reference walk while the decoder's lead is short. after_burst_near holds the rows that miss full
rate (signoff/pending, after-burst-near): the walk rows that land 109 to 133 columns in, and rows
that start with two to four V(0) codes after each burst shape, less the edges that the next
row's group 0 takes. Edges stay in their output groups at every shift, and the k + 32 count takes
runs out of view as edges of the row's first or last group.
"""

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import make_cases as cases  # noqa: E402
import make_cases_long_h as long_h  # noqa: E402
from make_cases import Case, decode_with, worst_window, RUN_FIFO  # noqa: E402
from make_cases_long_h import PAIR_LANE, column, one_run, tail_codes  # noqa: E402
from make_cases_full_rate_open import burst  # noqa: E402
import cad_model as model  # noqa: E402
from cad_model import LANES, ROW_COLUMNS, BLANK_ROW, GUARD, GROUP, STRIPE, BEATS_PER_ROW, EDGES_PER_CYCLE  # noqa: E402
from cad_model import v_code, h_code  # noqa: E402

TAIL_CHUNK = 200
# Walk rows take longer H codes after the V, so that both rows fit in the code buffer
WALK_TAIL_CHUNK = 700
HEAD_REGION = 7
SHIFTS = (-8, -4, 0, 4, 8)
H_LENGTHS = (1, 20, 40)
NEAR_GROUPS = range(12, 16)
FAR_GROUPS = range(16, 20)


def offset_for(shift):
    """An offset sample that rounds to the shift."""
    return min(shift * 4096, 0x7FFF) & 0xFFFF


def tail(a0):
    return tail_codes(a0, TAIL_CHUNK)


# Reference rows

def ending(shape, shift):
    """The last groups of the reference row."""
    if shape == "a":
        return ([column(group, 0, shift) for group in range(140, 245)]
                + burst(245, 10, shift=shift) + burst(255, 1, 3, shift=shift))
    if shape == "b":
        return burst(240, 16, 3, shift=shift)
    if shape == "c":
        return burst(224, 32, 2, shift=shift)
    assert shape == "d"
    return burst(240, 8, 2, shift=shift) + burst(248, 8, shift=shift)


SHAPES = {
    "a": "one edge a group from group 140, four in groups 245 to 254 and three in group 255",
    "b": "three edges a group over groups 240 to 255",
    "c": "two edges a group over groups 224 to 255",
    "d": "two edges a group over groups 240 to 247 and four over groups 248 to 255",
}


def burst_reference(shape, shift):
    edge = column(0, 4, shift)
    reference = long_h.reference_from([edge] + ending(shape, shift))
    return reference, edge


def room_ending(shape, shift, count):
    """The ending of a shape with count - 1 edges taken off its last groups, so that count edges
    in group 0 of the next row keep within the k + 32 limit."""
    columns = ending(shape, shift)
    return columns[:len(columns) - (count - 1)]


def walk_reference(first):
    """Bursts at both ends, and one edge a group from group 12 to first + 2 and from first + 80
    to group 244."""
    columns = burst(1, 10) + burst(11, 1, 3)
    columns += [column(group) for group in range(12, first + 3)]
    columns += [column(group) for group in range(first + 80, 245)]
    columns += burst(245, 10) + burst(255, 1, 3)
    return long_h.reference_from(columns)


# Measured rows

def v_first_row(shape, shift):
    reference, edge = burst_reference(shape, shift)
    codes = [v_code(0)] + tail(edge)
    note = "V(0) first after %s, shift %d" % (SHAPES[shape], shift)
    return reference, codes, note


def h_first_row(shape, shift, length):
    reference, _ = burst_reference(shape, shift)
    codes = [h_code(length, HEAD_REGION)] + tail(length)
    note = "H(%d) first after %s, shift %d" % (length, SHAPES[shape], shift)
    return reference, codes, note


def v_run_row(shape, shift, count):
    """count V(0) codes first, each continuing a reference run in group 0."""
    pixels = {2: (2, 5), 3: (1, 3, 6), 4: (1, 3, 5, 7)}[count]
    edges = [column(0, pixel, shift) for pixel in pixels]
    reference = long_h.reference_from(edges + room_ending(shape, shift, count))
    codes = [v_code(0)] * count + tail(edges[-1])
    runs = decode_with(reference, codes)
    assert list(runs[:count]) == list(reference[:count]), runs[:count]
    note = "%d V(0) codes first after %s, less %d edges, shift %d" % (count, SHAPES[shape], count - 1, shift)
    return reference, codes, note


def walk_row(first):
    """H(a0) to pixel 5 of group first, then V(0), which continues the reference run from pixel
    0 of that group to pixel 0 of the next."""
    reference = walk_reference(first)
    a0 = column(first, 5)
    p = long_h.covering(reference, a0)
    end = long_h.reference_start(reference, p + 1)
    assert reference[p][0] == column(first) and end == column(first + 1)
    codes = [h_code(a0, HEAD_REGION), v_code(0)] + tail_codes(end, WALK_TAIL_CHUNK)
    note = "H(%d) V(0) over %d reference runs before a0, bursts at both ends of the reference" % (a0, p)
    return reference, codes, note


# Counting

def edges_in_view_order(runs, shift):
    """Edges of each output group, with runs that have no pixel in view counted in the first or
    last group, as the interface's k + 32 condition counts them."""
    counts = [0] * BEATS_PER_ROW
    for start, _ in runs[1:]:
        pixel = start - GUARD + shift
        counts[min(max(pixel, 0), STRIPE - 1) // GROUP] += 1
    return counts


def check_conditions(case):
    """At most four edges in view in any group, and at most k + 32 edges in any k groups over each
    lane's groups in output order through every row boundary."""
    for lane in range(LANES):
        counts = []
        for index in range(case.rows):
            shift = model.offset_shift(case.offsets[index])
            runs = case.block.lane_rows(index)[lane]
            in_view = model.group_edges(runs, shift)
            if max(in_view) > EDGES_PER_CYCLE:
                raise ValueError("%s row %d lane %d: %d edges in a group" % (case.name, index, lane, max(in_view)))
            counts += edges_in_view_order(runs, shift)
        if worst_window(counts) > RUN_FIFO:
            raise ValueError("%s lane %d: %d edges over k in k groups" % (case.name, lane, worst_window(counts)))


# The cases

def add_measured(builder, reference, codes, note, offset):
    references = [one_run(4 + lane) for lane in range(LANES)]
    lane_codes = [[h_code(ROW_COLUMNS, 10 + lane)] for lane in range(LANES)]
    notes = [None] * LANES
    references[PAIR_LANE] = reference
    lane_codes[PAIR_LANE] = codes
    notes[PAIR_LANE] = note
    return builder.add_pair(references, lane_codes, notes, offset)


def build(name, rows):
    builder = long_h.LongHBuilder()
    builder.add([BLANK_ROW] * LANES)
    expected = {}
    for index, (shift, (reference, codes, note)) in enumerate(rows):
        offset = offset_for(shift)
        assert model.offset_shift(offset) == shift
        if index:
            builder.add([one_run(13)] * LANES, offset=offset)
        measured = add_measured(builder, reference, codes, note, offset)
        expected[measured] = decode_with(reference, codes)
    builder.add([one_run(14)] * LANES, swath_end=True)

    case = Case(name, builder.stream.beats, builder.offsets)
    case.gates = builder.gates
    assert case.rows == len(builder.offsets), case.rows
    assert case.block.error_counts() == [0] * LANES, case.block.error_counts()
    for row, runs in expected.items():
        assert case.block.lane_rows(row)[PAIR_LANE] == runs, row
    check_conditions(case)
    long_h.check_codes(builder.stream, range(case.rows))
    case.notes = builder.notes
    return case


def after_burst_case():
    rows = []
    for shape in sorted(SHAPES):
        rows += [(shift, v_first_row(shape, shift)) for shift in SHIFTS]
        for index, length in enumerate(H_LENGTHS):
            shift = SHIFTS[(index * 2 + "abcd".index(shape)) % len(SHIFTS)]
            rows.append((shift, h_first_row(shape, shift, length)))
    rows += [(0, walk_row(first)) for first in FAR_GROUPS]
    return build("after_burst", rows)


def after_burst_near_case():
    rows = [(0, walk_row(first)) for first in NEAR_GROUPS]
    for count in (2, 3, 4):
        for shape in sorted(SHAPES):
            rows += [(shift, v_run_row(shape, shift, count)) for shift in (-8, 0, 8)]
    return build("after_burst_near", rows)


def self_test():
    """The condition check must refuse a burst one edge over the k + 32 limit, a group of five
    edges, and runs right of the view that take the last group over the limit."""
    failures = 0
    over_limit = long_h.reference_from([column(0, 4)] + burst(245, 11))
    five_edges = long_h.reference_from([column(100, pixel) for pixel in range(5)])
    hidden = long_h.reference_from(burst(245, 10) + burst(255, 1, 3) + [ROW_COLUMNS - 2])
    for note, reference in (("44 edges in 11 groups", over_limit), ("five edges in a group", five_edges),
                            ("runs right of the view", hidden)):
        try:
            build("self_test", [(0, (reference, [h_code(ROW_COLUMNS, HEAD_REGION)], note))])
        except ValueError as error:
            print("refused %s: %s" % (note, error))
            continue
        print("FAIL: accepted %s" % note)
        failures += 1
    return 1 if failures else 0


def main():
    if sys.argv[1:] == ["--self-test"]:
        return self_test()
    cases.HEADER = "// generated by tests/make_cases_after_burst.py from model/cad_model.py, do not edit\n"
    os.makedirs(cases.CASES, exist_ok=True)
    for case_maker in (after_burst_case, after_burst_near_case):
        case = case_maker()
        for old in os.listdir(cases.CASES):
            if old.startswith(case.name + ".") and old.endswith(".hex"):
                os.remove(os.path.join(cases.CASES, old))
        case.write()
        print("%-16s %5d beats %4d rows" % (case.name, len(case.beats), case.rows))
        for row, lane, note in case.notes:
            print("row %3d lane %d: %s" % (row, lane, note))
    return 0


if __name__ == "__main__":
    sys.exit(main())
