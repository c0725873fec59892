#!/usr/bin/env python3
"""Compare the port slacks of the stub top on the block's views with flat timing of the block."""

import argparse
import fnmatch
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path

COLUMNS = ["port", "direction", "check", "slack_ns", "kind", "launch", "capture", "crpr_ns",
           "capture_clock_ns", "inner_point", "constant", "reached"]
CAUSE_COLUMNS = ["mode", "check", "ports", "low_ns", "high_ns", "cause"]
CLASSES = [("scan control", ["scan_en", "test_mode"]),
           ("scan", ["scan_in[[]*", "scan_out[[]*"]),
           ("raw reset", ["rst_core_n", "rst_fabric_n"]),
           ("pix_ready", ["pix_ready"])]


class Unreadable(Exception):
    pass


def read_table(path, columns):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != columns:
        raise Unreadable(f"{path} does not start with the header {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise Unreadable(f"{path}:{number} has {len(fields)} fields, not {len(columns)}")
        rows.append(dict(zip(columns, fields)))
    if not rows:
        raise Unreadable(f"{path} has no rows")
    return rows


def slack_table(path):
    table = {}
    for row in read_table(path, COLUMNS):
        if row["check"] not in ("setup", "hold") or row["direction"] not in ("input", "output"):
            raise Unreadable(f"{path}: unread row for {row['port']}")
        if row["slack_ns"] != "none":
            try:
                row["slack"] = float(row["slack_ns"])
                row["crpr"] = abs(float(row["crpr_ns"]))
            except ValueError:
                raise Unreadable(f"{path}: unread slack or CRPR for {row['port']} {row['check']}")
        table[(row["port"], row["check"])] = row
    return table


def read_causes(path):
    causes = []
    for row in read_table(path, CAUSE_COLUMNS):
        row["patterns"] = row["ports"].split()
        row["used"] = False
        if (row["low_ns"] == "-") != (row["high_ns"] == "-"):
            raise Unreadable(f"{path}: cause for {row['ports']} needs both bounds or neither")
        if row["low_ns"] != "-":
            row["low"], row["high"] = float(row["low_ns"]), float(row["high_ns"])
        causes.append(row)
    return causes


def port_class(port, direction):
    for name, patterns in CLASSES:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    return direction


def bus(port):
    return re.sub(r"\[\d+\]$", "", port)


def find_cause(causes, mode, check, port, difference):
    for cause in causes:
        if cause["mode"] != mode or cause["check"] != check:
            continue
        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in cause["patterns"]):
            continue
        if difference is None and "low" not in cause:
            return cause
        if difference is not None and "low" in cause and cause["low"] <= difference <= cause["high"]:
            return cause
    return None


def judge(mode, flat, view, causes, tolerance):
    """Status of one port and check: (verdict, note, difference, crpr)."""
    if view is None:
        return "fail", "port missing from the stub top", None, None
    flat_timed, view_timed = "slack" in flat, "slack" in view
    if flat_timed != view_timed:
        side = "view" if flat_timed else "flat block"
        return "fail", f"no {flat['check']} path in the {side}", None, None
    if not flat_timed:
        if flat["constant"] in ("0", "1"):
            if view["constant"] != flat["constant"]:
                return "fail", f"held at {flat['constant']} in the flat block but not in the stub top", None, None
            return "held", f"held at {flat['constant']} by case analysis on both sides", None, None
        if flat["direction"] == "input" and flat["reached"] == "0":
            return "unread", "reaches no register in the layout", None, None
        cause = find_cause(causes, mode, flat["check"], flat["port"], None)
        if cause:
            cause["used"] = True
            return "cause", cause["cause"], None, None
        return "fail", "untimed on both sides, and no listed cause", None, None
    difference = view["slack"] - flat["slack"]
    if abs(difference) <= tolerance:
        return "within", "", difference, None
    crpr = flat["crpr"] if flat["kind"] == "output_delay" else 0.0
    if crpr and abs(difference + crpr) <= tolerance:
        return "crpr", "", difference, crpr
    cause = find_cause(causes, mode, flat["check"], flat["port"], difference)
    if cause:
        cause["used"] = True
        return "cause", cause["cause"], difference, None
    return "fail", f"outside {tolerance * 1000:.0f} ps, and no listed cause", difference, None


def picoseconds(values):
    if not values:
        return "-"
    low, high = min(values) * 1000, max(values) * 1000
    if f"{low:+.1f}" == f"{high:+.1f}":
        return f"{low:+.1f}"
    return f"{low:+.1f} to {high:+.1f}"


def worst(rows):
    slacks = [row["slack"] for row in rows if "slack" in row]
    return f"{min(slacks):.4f}" if slacks else "none"


def status(entries, causes):
    """One bus's verdicts, with the bits of each where they differ."""
    parts = defaultdict(list)
    for row, view, verdict, note, difference, crpr in entries:
        if verdict == "within":
            parts["within"].append(row)
        elif verdict == "crpr":
            parts["crpr"].append((crpr, difference + crpr))
        elif verdict == "cause":
            number = next(number for number, cause in enumerate(causes, 1) if cause["cause"] == note)
            parts[f"listed cause {number}"].append(row)
        else:
            parts[("FAIL: " if verdict == "fail" else "") + note].append(row)
    texts = []
    for key, members in parts.items():
        if key == "crpr":
            text = (f"reference-pin CRPR {picoseconds([member[0] for member in members])}, "
                    f"{picoseconds([member[1] for member in members])} after it")
        else:
            text = key
        if key.startswith("listed cause") and all(member.get("capture_clock_ns", "-") != "-" for member in members):
            text += ", capture clock at " + ", ".join(sorted({member["capture_clock_ns"] for member in members})) + " ns"
        if len(parts) > 1:
            text += f" ({len(members)} bit{'s' if len(members) > 1 else ''})"
        texts.append(text)
    return "; ".join(sorted(texts, key=lambda text: not text.startswith("FAIL")))


def reach_summary(path):
    groups = defaultdict(int)
    for row in read_table(path, ["port", "register", "pin", "clock", "setup_slack_ns"]):
        name = re.sub(r"\$_\w+$", "", row["register"])
        groups[re.sub(r"\[\d+\]", "[*]", name)] += 1
    return groups


def check_case(folder, mode, corner, causes, tolerance, failures):
    flat = slack_table(folder / "flat.tsv")
    view = slack_table(folder / "top.tsv")
    for key in sorted(set(view) - set(flat)):
        failures.append(f"{mode} {corner} {key[0]} {key[1]}: in the stub top but not in the flat block")
    groups = defaultdict(list)
    for key, row in sorted(flat.items()):
        verdict, note, difference, crpr = judge(mode, row, view.get(key), causes, tolerance)
        if verdict == "fail":
            shown = f", view {view[key]['slack_ns']} ns against flat {row['slack_ns']} ns" \
                if difference is not None else ""
            failures.append(f"{mode} {corner} {row['port']} {row['check']}: {note}{shown}")
        group = (port_class(row["port"], row["direction"]), bus(row["port"]), row["check"])
        groups[group].append((row, view.get(key), verdict, note, difference, crpr))

    for name in [name for name, patterns in CLASSES] + ["input", "output"]:
        if not any(group[0] == name for group in groups):
            failures.append(f"{mode} {corner}: no port of the class {name} in the flat block")

    lines = [f"{mode}, {corner}", ""]
    header = f"{'class':<13} {'port':<14} {'check':<6} {'bits':>4} {'flat_ns':>8} {'view_ns':>8} {'diff_ps':>15}  status"
    lines += [header, "-" * len(header)]
    order = ["input", "pix_ready", "output", "scan", "scan control", "raw reset"]
    for group in sorted(groups, key=lambda key: (order.index(key[0]), key[1], key[2])):
        entries = groups[group]
        flat_rows = [entry[0] for entry in entries]
        view_rows = [entry[1] for entry in entries if entry[1] is not None]
        differences = [entry[4] for entry in entries if entry[4] is not None]
        lines.append(f"{group[0]:<13} {group[1]:<14} {group[2]:<6} {len(entries):>4} {worst(flat_rows):>8} "
                     f"{worst(view_rows):>8} {picoseconds(differences):>15}  {status(entries, causes)}")

    for row in read_table(folder / "arrivals.tsv", ["pin", "clock", "early_ns", "late_ns"]):
        lines.append(f"{row['clock']} budgets count from {row['pin']}, reached at {row['early_ns']} ns early "
                     f"and {row['late_ns']} ns late")
    reach = reach_summary(folder / "reach.tsv")
    registers = ", ".join(f"{name} ({count})" for name, count in sorted(reach.items()))
    lines += ["", f"pix_ready reaches {sum(reach.values())} endpoints: {registers}", ""]
    counts = defaultdict(int)
    for entries in groups.values():
        for entry in entries:
            counts[entry[2]] += 1
    return lines, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, type=Path, help="folder with MODE_CORNER/{flat,top,reach,arrivals}.tsv")
    parser.add_argument("--modes", required=True, nargs="+")
    parser.add_argument("--corners", required=True, nargs="+")
    parser.add_argument("--causes", required=True, type=Path)
    parser.add_argument("--tolerance-ps", type=float, default=10.0)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--def", dest="layout", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    tolerance = args.tolerance_ps / 1000

    failures = []
    try:
        if not args.layout.is_file():
            raise Unreadable(f"{args.layout} is missing")
        digest = hashlib.sha256(args.layout.read_bytes()).hexdigest()
        causes = read_causes(args.causes)
        body, totals = [], defaultdict(int)
        for mode in args.modes:
            for corner in args.corners:
                lines, counts = check_case(args.work / f"{mode}_{corner}", mode, corner, causes, tolerance, failures)
                body += lines
                for verdict, count in counts.items():
                    totals[verdict] += count
    except Unreadable as error:
        print(f"handoff_view_check: FAIL, {error}")
        return 1
    for cause in causes:
        if cause["mode"] in args.modes and not cause["used"]:
            failures.append(f"listed cause for {cause['mode']} {cause['check']} {cause['ports']} matches no arc")

    summary = (f"{sum(totals.values())} port checks: {totals['within']} within {args.tolerance_ps:.0f} ps, "
               f"{totals['crpr']} within it after the reference pin's CRPR, {totals['cause']} with a listed cause, "
               f"{totals['held']} held by case analysis, {totals['unread']} on unread inputs, "
               f"{len(failures)} failure{'' if len(failures) == 1 else 's'}")
    head = [f"Views of revision {args.revision} against flat timing, run {args.run}",
            f"Layout {args.layout} (sha256 {digest[:8]}), tables in {args.work}",
            "",
            f"View slack minus flat slack, per port bit, within {args.tolerance_ps:.0f} ps. An output check is also "
            "within when the difference is the flat path's CRPR credit from its reference pin.",
            "", summary, "", "Listed causes:"]
    head += [f"{number}. {cause['mode']} {cause['check']} {cause['ports']}: {cause['cause']}"
             for number, cause in enumerate(causes, 1)]
    head.append("")
    text = "\n".join(head + body + [f"FAIL {failure}" for failure in failures]) + "\n"
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    for failure in failures:
        print(f"handoff_view_check: FAIL {failure}")
    print(f"handoff_view_check: {summary}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
