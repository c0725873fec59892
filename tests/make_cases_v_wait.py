#!/usr/bin/env python3
"""Writes the case of the v_wait run into tests/cases/ (make cases-v-wait).

Every measured row stands in lane 1 after a reference row coded in H codes, with one run in the
other lanes. A row of one run separates the pairs and takes the next pair's shift. The V(0)-first
rows at shifts -8 and +8 place the edge of group 0 and the end burst by output group at the row's
shift (lane columns 12 - s and 8g + 8 + 2i - s), so that the burst keeps its 43 edges in groups
245 to 255. Left at the columns of shift 0, the edge at column 12 would be hidden at shift -8 and
the three edges of group 255 at shift +8. The last rows start with one or three V(0) codes, or
an H code, after a reference with one edge a group from group 140 up to the end burst, so that
the decoder reaches the burst with a full run FIFO.
"""

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import make_cases as cases  # noqa: E402
import make_cases_long_h as long_h  # noqa: E402
from make_cases import Case, decode_with, worst_window, RUN_FIFO  # noqa: E402
from make_cases_long_h import PAIR_LANE, SHIFT_LEFT, SHIFT_RIGHT, column, one_run, tail_codes  # noqa: E402
from make_cases_full_rate_open import burst  # noqa: E402
import cad_model as model  # noqa: E402
from cad_model import LANES, ROW_COLUMNS, BLANK_ROW, v_code, h_code  # noqa: E402

NAME = "v_wait"
TAIL_CHUNK = 200
HEAD_REGION = 5
SHORT_REGION = 7
FORWARD_REGION = 7
FORWARD_COLUMNS = (269, 493, 757, 997)
BEHIND_COUNT = 25


def tail(a0):
    return tail_codes(a0, TAIL_CHUNK)


def tail_runs(a0):
    runs = []
    for code in tail(a0):
        runs.append((a0, (code >> 12) & 0xFF))
        a0 += code & 0xFFF
    return runs


# Measured rows

def first_row():
    reference = long_h.comb([9 + 8 * index for index in range(249)])
    codes = [h_code(300, 7), h_code(1326, 8), v_code(0), h_code(431, 9)]
    assert len(reference) == 250 and reference[203] == (1625, 2)
    assert decode_with(reference, codes) == ((0, 7), (300, 8), (1626, 2), (1633, 9))
    return reference, codes, "H(300) H(1326) V(0) H(431) over 250 reference runs, edges 8 apart"


def behind_starts():
    return [24 + 56 * index for index in range(BEHIND_COUNT)]


def behind_row():
    """H to o(i), V(-30), V(-30), H(5), V(0) for each o(i). The H(5) lands left of the run from
    o(i) + 40, so the V(0) after it takes the run from o(i) again, which the two V codes have
    passed already."""
    reference = [(0, 1)]
    for start in behind_starts():
        reference += [(start, 2), (start + 40, 3), (start + 48, 4)]
    reference = tuple(reference)
    assert len(reference) == 76

    codes = []
    want = []
    a0 = 0
    for start in behind_starts():
        codes += [h_code(start - a0, HEAD_REGION), v_code(-30), v_code(-30), h_code(5, SHORT_REGION), v_code(0)]
        want += [(a0, HEAD_REGION), (start, 2), (start + 10, 3), (start + 18, SHORT_REGION), (start + 23, 2)]
        a0 = start + 40
    assert a0 == 1408
    codes += tail(a0)
    want += tail_runs(a0)
    assert decode_with(reference, codes) == tuple(want)
    return reference, codes, "H(5) behind the window 25 times, every 7 groups from column 24, %d reference runs" % (
        len(reference))


def burst_reference():
    """Four edges in each of groups 1 to 10 and 245 to 254, three in groups 11 and 255, and one
    at pixel 0 of each group from 12 to 62 and from 140 to 244."""
    columns = burst(1, 10) + burst(11, 1, 3)
    columns += [column(group) for group in range(12, 63)] + [column(group) for group in range(140, 245)]
    columns += burst(245, 10) + burst(255, 1, 3)
    reference = long_h.reference_from(columns)
    assert len(reference) == 243
    return reference


def forward_row(a0):
    """H(a0) then V(0), which continues the reference run that covers a0, then H codes to the end."""
    reference = burst_reference()
    p = long_h.covering(reference, a0)
    end = long_h.reference_start(reference, p + 1)
    codes = [h_code(a0, FORWARD_REGION), v_code(0)] + tail(end)
    want = ((0, FORWARD_REGION), (a0, reference[p][1])) + tuple(tail_runs(end))
    assert decode_with(reference, codes) == want
    note = "H(%d) V(0), a run to %d past %d reference runs, bursts at the k + 32 limit at both row ends" % (
        a0, end, p)
    return reference, codes, note


def first_v_row(shift):
    """V(0) as the row's first code, after a reference with one edge in group 0 and the end burst."""
    edge = column(0, 4, shift)
    reference = long_h.reference_from([edge] + burst(245, 10, shift=shift) + burst(255, 1, 3, shift=shift))
    assert len(reference) == 45 and edge == 12 - shift
    codes = [v_code(0)] + tail(edge)
    want = ((0, reference[0][1]),) + tuple(tail_runs(edge))
    assert decode_with(reference, codes) == want
    return reference, codes, "V(0) first, a run to %d, after the end burst, shift %d" % (edge, shift)


def comb_start_row(shift, count, coded):
    """count V(0) codes, or the same runs in H codes, at the start of a row after a reference with
    count edges in group 0, one edge a group from group 140 to 244 and the end burst. Group 255
    gives way to the measured row's own edges, which count with the burst across the boundary."""
    pixels = {1: (4,), 3: (1, 3, 6)}[count]
    edges = [column(0, pixel, shift) for pixel in pixels]
    ends = long_h.every_group(140, 244, shift=shift) + burst(245, 10, shift=shift) + burst(255, 1, 4 - count, shift=shift)
    reference = long_h.reference_from(edges + ends)
    if coded == "V":
        codes = [v_code(0)] * count
    else:
        codes = [h_code(reference[index + 1][0] - reference[index][0], reference[index][1]) for index in range(count)]
    codes += tail(edges[-1])
    runs = decode_with(reference, codes)
    assert list(runs[:count]) == list(reference[:count]), runs[:count]
    note = "%d %s code%s first after one edge a group and the end burst, shift %d" % (
        count, "V(0)" if coded == "V" else "H", "" if count == 1 else "s", shift)
    return reference, codes, note


# The case

def add_measured(builder, reference, codes, note, offset=0):
    references = [one_run(4 + lane) for lane in range(LANES)]
    lane_codes = [[h_code(ROW_COLUMNS, 10 + lane)] for lane in range(LANES)]
    notes = [None] * LANES
    references[PAIR_LANE] = reference
    lane_codes[PAIR_LANE] = codes
    notes[PAIR_LANE] = note
    return builder.add_pair(references, lane_codes, notes, offset)


def check_lane_streams(case):
    """The k + 32 rule over each lane's groups in output order, through every row boundary."""
    for lane in range(LANES):
        counts = []
        for index in range(case.rows):
            shift = model.offset_shift(case.offsets[index])
            counts += model.group_edges(case.block.lane_rows(index)[lane], shift)
        assert worst_window(counts) <= RUN_FIFO, (lane, worst_window(counts))


def v_wait_case():
    rows = [(0, first_row()), (0, behind_row())]
    rows += [(0, forward_row(a0)) for a0 in FORWARD_COLUMNS]
    rows += [(offset, first_v_row(model.offset_shift(offset))) for offset in (SHIFT_LEFT, 0, SHIFT_RIGHT)]
    rows += [(offset, comb_start_row(model.offset_shift(offset), 1, "V")) for offset in (SHIFT_LEFT, 0, SHIFT_RIGHT)]
    rows += [(0, comb_start_row(0, 3, "V")), (0, comb_start_row(0, 1, "H"))]

    builder = long_h.LongHBuilder()
    builder.add([BLANK_ROW] * LANES)
    expected = {}
    for index, (offset, (reference, codes, note)) in enumerate(rows):
        if index:
            builder.add([one_run(13)] * LANES, offset=offset)
        measured = add_measured(builder, reference, codes, note, offset)
        expected[measured] = decode_with(reference, codes)
    builder.add([one_run(14)] * LANES, swath_end=True)

    case = Case(NAME, builder.stream.beats, builder.offsets)
    case.gates = builder.gates
    assert case.rows == len(builder.offsets), case.rows
    assert case.block.error_counts() == [0] * LANES, case.block.error_counts()
    for row, runs in expected.items():
        assert case.block.lane_rows(row)[PAIR_LANE] == runs, row
    case.check_full_rate()
    check_lane_streams(case)
    long_h.check_codes(builder.stream, range(case.rows))
    case.notes = builder.notes
    return case


def main():
    cases.HEADER = "// generated by tests/make_cases_v_wait.py from model/cad_model.py, do not edit\n"
    os.makedirs(cases.CASES, exist_ok=True)
    for old in os.listdir(cases.CASES):
        if old.startswith(NAME + ".") and old.endswith(".hex"):
            os.remove(os.path.join(cases.CASES, old))
    case = v_wait_case()
    case.write()
    print("%-8s %5d beats %4d rows" % (case.name, len(case.beats), case.rows))
    for row, lane, note in case.notes:
        print("row %2d lane %d: %s" % (row, lane, note))
    return 0


if __name__ == "__main__":
    sys.exit(main())
