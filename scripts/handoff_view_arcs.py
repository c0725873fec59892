#!/usr/bin/env python3
"""Count the arcs of each timing type that differ between two Liberty views of the block."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced group")


def arcs(path):
    """{(pin, related pin, timing type, early): [values]} of one view."""
    text = Path(path).read_text()
    found = {}
    for pin in re.finditer(r'\bpin\("([^"]+)"\)', text):
        block = text[pin.start():group_end(text, pin.start())]
        for timing in re.finditer(r"timing\(\)", block):
            arc = block[timing.start():group_end(block, timing.start())]
            kind = re.search(r"timing_type : (\w+)", arc)
            if not kind:
                raise ValueError(f"{path}: an arc of {pin.group(1)} has no timing type")
            related = re.search(r'related_pin : "([^"]+)"', arc)
            key = (pin.group(1), related.group(1) if related else "-", kind.group(1), "sdf_cond" in arc)
            found[key] = [float(value) for table in re.findall(r'values\(([^)]*)\)', arc)
                          for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", table)]
    if not found:
        raise ValueError(f"{path} has no arcs")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("other")
    parser.add_argument("--threshold-ps", type=float, default=0.5)
    args = parser.parse_args()
    try:
        first, second = arcs(args.reference), arcs(args.other)
    except (OSError, ValueError) as error:
        print(f"handoff_view_arcs: FAIL, {error}")
        return 1
    total, changed = Counter(), Counter()
    for key in set(first) | set(second):
        kind = key[2]
        total[kind] += 1
        values, others = first.get(key), second.get(key)
        if values is None or others is None or len(values) != len(others) or \
                max(abs(a - b) for a, b in zip(values, others)) * 1000 > args.threshold_ps:
            changed[kind] += 1
    print(", ".join(f"{kind} {changed[kind]} of {total[kind]}" for kind in sorted(total)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
