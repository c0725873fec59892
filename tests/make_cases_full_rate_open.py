#!/usr/bin/env python3
"""Writes the case of revision F's full_rate_open run into tests/cases/."""

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import make_cases as cases  # noqa: E402
import make_cases_long_h as long_h  # noqa: E402
from make_cases import Case, decode_with, EDGES_PER_CYCLE  # noqa: E402
from make_cases_long_h import LONG_REGION, HEAD_REGION, TAIL_CHUNK, SHIFT_LEFT, SHIFT_RIGHT  # noqa: E402
from make_cases_long_h import column, every_group, reference_from, one_run  # noqa: E402
import cad_model as model  # noqa: E402
from cad_model import LANES, ROW_COLUMNS, BEATS_PER_ROW, GUARD, v_code, h_code  # noqa: E402

NAME = "full_rate_open"
LEFT_GUARD = list(range(1, GUARD))

# Output group in which the long H of the forward rows ends, and the behind pattern's run p starts
OPEN_GROUP = 60


# Reference rows

def burst(first_group, groups, edges=EDGES_PER_CYCLE, shift=0):
    """edges edges two columns apart in each of groups groups from first_group."""
    columns = []
    for group in range(first_group, first_group + groups):
        columns += [column(group, 2 * index, shift) for index in range(edges)]
    return columns


def hidden_right(shift):
    """Lane columns right of the last output pixel at this shift, whose edges are never counted."""
    return list(range(ROW_COLUMNS - GUARD - shift, ROW_COLUMNS))


def end_burst(shift=0):
    """Four edges in each of the last ten groups, and a run at every hidden column after them."""
    return burst(246, 10, shift=shift) + hidden_right(shift)


# Measured rows

def forward(reference, a0):
    """H to a0, V(0) over the reference run that covers a0, then H codes to the end."""
    p = long_h.covering(reference, a0)
    end = long_h.reference_start(reference, p + 1)
    codes = [h_code(a0, LONG_REGION), v_code(0)] + long_h.tail_codes(end, TAIL_CHUNK)
    runs = decode_with(reference, codes)
    assert runs[:2] == ((0, LONG_REGION), (a0, reference[p][1])) and runs[2][0] == end, runs[:3]
    return codes, p


def forward_fill():
    """Bursts at the k + 32 limit at both row ends, ten groups of four edges and one of three,
    with one edge a group from group 12 to past the long H's end and from group 140 to the end
    burst. Every edge is visible."""
    columns = burst(1, 10) + burst(11, 1, 3) + every_group(12, OPEN_GROUP + 2)
    columns += every_group(140, 244) + burst(245, 10) + burst(255, 1, 3)
    reference = reference_from(columns)
    a0 = column(OPEN_GROUP, 5)
    codes, p = forward(reference, a0)
    return reference, codes, "H(%d) V(0) over %d reference runs, both row ends at the k + 32 limit" % (a0, p)


def forward_guards():
    """A run at every left guard column, ten groups of four edges from group 1, one edge a group
    to past the long H's end, and the end burst with its hidden runs."""
    columns = LEFT_GUARD + burst(1, 10) + every_group(11, OPEN_GROUP + 2) + end_burst()
    reference = reference_from(columns)
    a0 = column(OPEN_GROUP, 5)
    codes, p = forward(reference, a0)
    return reference, codes, "H(%d) V(0) over %d reference runs, guard runs and bursts at both ends" % (a0, p)


def behind_pattern(reference, runs, open_start, length):
    """Checks one behind pattern against the model: H to open_start, V(-30), V(-30), H(5), V(0),
    where reference run p starts at open_start and is length columns long and run p + 1 is 8
    columns long. The H(5) ends left of run p + 1, so the V(0) after it continues run p, which
    the V codes before it have passed already."""
    p = long_h.covering(reference, open_start)
    assert reference[p][0] == open_start and long_h.reference_start(reference, p + 1) == open_start + length
    assert long_h.reference_start(reference, p + 2) == open_start + length + 8
    want = [(open_start, reference[p][1]), (open_start + length - 30, reference[p + 1][1]),
            (open_start + length - 22, LONG_REGION), (open_start + length - 17, reference[p][1])]
    first = [start for start, _ in runs].index(open_start)
    assert list(runs[first:first + 4]) == want, (runs[first - 1:first + 5], want)
    assert runs[first + 4][0] == open_start + length, runs[first:first + 5]


def behind_codes(opens, length):
    """The behind pattern at each open start, and H codes from the last run p's end to the row end."""
    codes = []
    a0 = 0
    for open_start in opens:
        codes.append(h_code(open_start - a0, HEAD_REGION + len(codes) % 2))
        codes += [v_code(-30), v_code(-30), h_code(5, LONG_REGION), v_code(0)]
        a0 = open_start + length
    return codes + long_h.tail_codes(a0, TAIL_CHUNK)


def behind_once(start_burst):
    """The behind pattern once, over a run p of 100 columns from group OPEN_GROUP and a run p + 1
    of 8. Before it, a run at every left guard column, start_burst groups of four edges and one
    edge a group; after it, four groups of one edge and the end burst with its hidden runs."""
    open_start = column(OPEN_GROUP)
    columns = LEFT_GUARD + burst(1, start_burst) + every_group(1 + start_burst, OPEN_GROUP - 1)
    columns += [open_start, open_start + 100, open_start + 108]
    after = (open_start + 108 - GUARD) // 8
    columns += every_group(after + 1, after + 4) + end_burst()
    reference = reference_from(columns)
    codes = behind_codes([open_start], 100)
    behind_pattern(reference, decode_with(reference, codes), open_start, 100)
    p = long_h.covering(reference, open_start)
    note = "behind pattern at %d after %d reference runs, %d groups of four edges at the start" % (
        open_start, p, start_burst)
    return reference, codes, note


def behind_compact():
    """The behind pattern as tight as it goes: 25 times, every 7 groups from group 2, over a run
    p of 40 columns, a run p + 1 of 8 and a run p + 2 up to the next pattern."""
    opens = [column(group) for group in range(2, 2 + 7 * 25, 7)]
    columns = []
    for open_start in opens:
        columns += [open_start, open_start + 40, open_start + 48]
    reference = reference_from(columns)
    codes = behind_codes(opens, 40)
    runs = decode_with(reference, codes)
    for open_start in opens:
        behind_pattern(reference, runs, open_start, 40)
    return reference, codes, "behind pattern 25 times every 7 groups, run p 40 columns, %d reference runs" % (
        len(reference))


def behind_repeated(first_group, count=None, fill_to_end=False):
    """The behind pattern every 15 groups from first_group, as often as a whole period fits
    before group 246 or count times, over a run p of 100 columns and a run p + 1 of 8. Elsewhere the reference
    has one edge a group up to the last pattern, and with fill_to_end up to the row end."""
    columns = every_group(1, first_group - 1)
    opens = []
    group = first_group
    while group + 15 < 246 and (count is None or len(opens) < count):
        open_start = column(group)
        opens.append(open_start)
        columns += [open_start, open_start + 100, open_start + 108]
        columns += every_group((open_start + 108 - GUARD) // 8 + 1, group + 14)
        group += 15
    if fill_to_end:
        columns += every_group(group, BEATS_PER_ROW - 1)
    reference = reference_from(columns)
    codes = behind_codes(opens, 100)
    runs = decode_with(reference, codes)
    for open_start in opens:
        behind_pattern(reference, runs, open_start, 100)
    return reference, codes, "behind pattern %d times every 15 groups from group %d, %d reference runs" % (
        len(opens), first_group, len(reference))


def boundary(shift):
    """A reference row at the given shift with one edge in group 0 and the end burst with its
    hidden runs, and one H over the whole measured row."""
    reference = reference_from([column(0, 4, shift)] + end_burst(shift))
    codes = [h_code(ROW_COLUMNS, LONG_REGION)]
    return reference, codes, "one H after a row that ends in the end burst, reference at shift %d" % shift


def boundary_v_first():
    """As boundary(0), but the measured row begins with V(0), which waits for the walk's first
    entry."""
    reference, _, _ = boundary(0)
    codes = [v_code(0)] + long_h.tail_codes(reference[1][0], TAIL_CHUNK)
    runs = decode_with(reference, codes)
    assert runs[0] == reference[0] and runs[1][0] == reference[1][0], runs
    return reference, codes, "V(0) first after a row that ends in the end burst"


SHORT_FIRST = 60
SHORT_STEP = 3
SHORT_RUNS = 11


def deep_behind(end_groups):
    """A run from column 10 to 60, eleven runs of 3 columns, one run to the last end_groups groups
    of four edges and the hidden runs. The measured row is H(20), eleven V(-32) that walk a0 up to
    58 through the short runs, H(1), whose a0 lies in the run from 10, eleven entries behind the
    head, then V(0) over the run from 10 and every short run, and H codes to the end. The H(1)
    comes right after the end burst, so the walk's restart shows in the output."""
    shorts = list(range(SHORT_FIRST, SHORT_FIRST + SHORT_STEP * SHORT_RUNS, SHORT_STEP))
    after = shorts[-1] + SHORT_STEP
    reference = reference_from([10] + shorts + [after] + burst(256 - end_groups, end_groups) + hidden_right(0))
    p = long_h.covering(reference, 10)
    assert reference[p][0] == 10 and reference[p + 1][0] == SHORT_FIRST
    codes = [h_code(20, HEAD_REGION)] + [v_code(-32)] * SHORT_RUNS + [h_code(1, LONG_REGION)]
    codes += [v_code(0)] * (SHORT_RUNS + 1) + long_h.tail_codes(after, TAIL_CHUNK)
    runs = decode_with(reference, codes)
    walked = [start - 32 for start in shorts]
    assert [start for start, _ in runs[1:1 + SHORT_RUNS]] == [20] + walked[:-1], runs[:14]
    behind = 1 + SHORT_RUNS
    assert runs[behind] == (walked[-1], LONG_REGION), runs[behind]
    assert runs[behind + 1] == (walked[-1] + 1, reference[p][1]), runs[behind + 1]
    assert [start for start, _ in runs[behind + 2:behind + 3 + SHORT_RUNS]] == shorts + [after]
    return reference, codes, "H(20) %d V(-32) H(1) %d V(0) over runs of 3 columns after %d burst groups, H lands %d entries behind" % (
        SHORT_RUNS, SHORT_RUNS + 1, end_groups, SHORT_RUNS)


def hidden_left(shift):
    """Lane columns left of the first output pixel at this shift, whose edges are never counted."""
    return list(range(1, GUARD - shift))


def guard_v_late():
    """Shift -8. Runs from columns 0 to 15, in no group, a run from 24 and the end burst. The
    measured row is 17 V(0) codes and H(80), so its run at column 24 comes only with the 16th V."""
    shift = -8
    reference = reference_from(hidden_left(shift) + [column(1, 0, shift)] + end_burst(shift))
    assert [start for start, _ in reference[:18]] == list(range(16)) + [24, 1984], reference[:18]
    codes = [v_code(0)] * 17 + [h_code(80, LONG_REGION)]
    runs = decode_with(reference, codes)
    assert runs == reference[:17] + ((1984, LONG_REGION),), runs
    return reference, codes, "17 V(0) H(80) at shift -8 after runs at 0 to 15, 24 and the end burst"


def guard_burst_repeated():
    """Shift -8. Runs from columns 0 to 15, in no group, four edges a group in groups 0 to 9 and
    three in group 10, then one edge a group to group 40. The measured row repeats it in V(0)
    codes, so the walk passes the 16 hidden entries before the first group's runs."""
    shift = -8
    columns = hidden_left(shift) + burst(0, 10, shift=shift) + burst(10, 1, 3, shift=shift)
    columns += every_group(11, 40, shift=shift)
    reference = reference_from(columns)
    codes = [v_code(0)] * (len(reference) - 1) + long_h.tail_codes(reference[-1][0], TAIL_CHUNK)
    runs = decode_with(reference, codes)
    last = len(reference) - 1
    assert runs[:last] == reference[:last] and runs[last] == (reference[last][0], long_h.TAIL_REGION), runs[last]
    return reference, codes, "%d V(0) at shift -8 repeating runs at 0 to 15 and 43 edges in groups 0 to 10" % (
        len(reference) - 1)


def add_shifted_pair(builder, offset, reference, codes, note):
    """add_lane_pair with the row before the pair at the same offset as the pair."""
    builder.add([one_run(13)] * LANES, offset=offset)
    references = [one_run(4 + lane) for lane in range(LANES)]
    lane_codes = [[h_code(ROW_COLUMNS, 10 + lane)] for lane in range(LANES)]
    notes = [None] * LANES
    references[long_h.PAIR_LANE] = reference
    lane_codes[long_h.PAIR_LANE] = codes
    notes[long_h.PAIR_LANE] = note
    return builder.add_pair(references, lane_codes, notes, offset)


# The case

def full_rate_open_case():
    builder = long_h.LongHBuilder()
    builder.add([model.BLANK_ROW] * LANES)

    # A long H then a V, after a row that ends in a burst
    builder.add_lane_pair(*forward_fill())
    builder.add_lane_pair(*forward_guards())

    # An H that lands behind the window, after a row that ends in a burst
    builder.add_lane_pair(*behind_once(0))
    builder.add_lane_pair(*behind_once(8))

    # A row start right after the end burst and its hidden runs
    builder.add_lane_pair(*boundary(0))
    builder.add_lane_pair(*boundary(8), reference_offset=SHIFT_RIGHT)
    builder.add_lane_pair(*boundary_v_first())

    # An H that lands eleven entries behind the head, right after the end burst
    builder.add_lane_pair(*deep_behind(6))

    # Hidden runs at the row start at shift -8
    add_shifted_pair(builder, SHIFT_LEFT, *guard_v_late())
    add_shifted_pair(builder, SHIFT_LEFT, *guard_burst_repeated())

    # The behind pattern repeated along the row, in one lane a pair
    reference, codes, note = behind_compact()
    builder.add_lane_pair(reference, codes, note)
    reference, codes, note = behind_repeated(40)
    builder.add_lane_pair(reference, codes, note)
    builder.add_lane_pair(reference, codes, "%s, shift -8" % note, SHIFT_LEFT, 0)
    reference, codes, note = behind_repeated(150, 2, fill_to_end=True)
    builder.add_lane_pair(reference, codes, note)

    builder.add([long_h.one_run(14)] * LANES, swath_end=True)

    case = Case(NAME, builder.stream.beats, builder.offsets)
    case.gates = builder.gates
    assert case.rows == len(builder.offsets), case.rows
    assert case.block.error_counts() == [0] * LANES, case.block.error_counts()
    case.check_full_rate()
    long_h.check_row_boundaries(case, builder.measured)
    long_h.check_codes(builder.stream, builder.measured)
    case.notes = builder.notes
    return case


def main():
    cases.HEADER = "// generated by tests/make_cases_full_rate_open.py from model/cad_model.py, do not edit\n"
    os.makedirs(cases.CASES, exist_ok=True)
    for old in os.listdir(cases.CASES):
        if old.startswith(NAME + ".") and old.endswith(".hex"):
            os.remove(os.path.join(cases.CASES, old))
    case = full_rate_open_case()
    case.write()
    print("%-14s %5d beats %4d rows" % (case.name, len(case.beats), case.rows))
    for row, lane, note in case.notes:
        print("row %2d lane %d: %s" % (row, lane, note))
    return 0


if __name__ == "__main__":
    sys.exit(main())
