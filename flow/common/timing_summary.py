#!/usr/bin/env python3
"""Timing summary tables for the timing notes"""

import argparse
import json
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")


def table(header, rows):
    widths = [max(len(header[index]), *(len(row[index]) for row in rows)) for index in range(len(header))]
    rule = "  ".join("=" * size for size in widths)
    lines = [rule, "  ".join(text.ljust(size) for text, size in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(size) for text, size in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def signoff_paths(label, report_path):
    report = json.loads(Path(report_path).read_text())
    items = report.get("checks", {}).get("slack", {}).get("items", [])
    pattern = re.compile(r"^(-?[\d.e-]+) ns \(at least [^)]*\), (\S+) to (\S+)$")
    worst = {}
    for item in items:
        kind, _, rest = item.get("name", "").partition("/")
        mode, _, corner = rest.partition("/")
        if kind not in ("setup", "hold") or mode not in MODES:
            continue
        match = pattern.match(item.get("text", ""))
        if not match:
            sys.exit(f"timing_summary: {report_path}: unread slack item {item.get('name')}: {item.get('text')}")
        slack = 1000 * float(match.group(1))
        key = (mode, kind)
        if key not in worst or slack < worst[key][1]:
            worst[key] = (corner, slack, match.group(2), match.group(3))
    rows = []
    for mode in MODES:
        for kind in ("setup", "hold"):
            if (mode, kind) not in worst:
                sys.exit(f"timing_summary: {report_path} has no {kind} path in {mode}")
            corner, slack, start, end = worst[(mode, kind)]
            rows.append((label, mode, kind, corner, f"{slack:+.1f}", start, end))
    return rows


def signoff_rows(label, report_path):
    report = json.loads(Path(report_path).read_text())
    figures = report.get("figures", {})
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            setup = figures.get(f"setup_slack_{mode}_{corner}_ns")
            hold = figures.get(f"hold_slack_{mode}_{corner}_ns")
            if setup is None or hold is None:
                sys.exit(f"timing_summary: {report_path} has no slack for {mode} at {corner}")
            rows.append((label, mode, corner, f"{1000 * setup:+.1f}", tns(setup), f"{1000 * hold:+.1f}", tns(hold)))
    print(f"timing_summary: {label}: {report.get('verdict')} in {report_path}", file=sys.stderr)
    return rows, report.get("verdict", "")


def tns(slack_ns):
    # Sign-off reports the worst slack only, so the total is known only when nothing fails
    return "0" if slack_ns >= 0 else "see report"


def flat_rows(paths):
    rows = []
    pattern = re.compile(r"^flat: (\w+) (\w+) (setup|hold) worst slack (-?[\d.]+) ps, TNS (-?[\d.]+) ps, (\d+) failing")
    found = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = pattern.match(line)
            if match:
                mode, corner, kind, worst, total, count = match.groups()
                found[(mode, corner, kind)] = (float(worst), float(total), int(count))
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner, "setup") in found and (mode, corner, "hold") in found:
                setup = found[(mode, corner, "setup")]
                hold = found[(mode, corner, "hold")]
                rows.append(("flat", mode, corner, f"{setup[0]:+.1f}", f"{setup[1]:.1f}",
                             f"{hold[0]:+.1f}", f"{hold[1]:.1f}"))
    if not rows:
        sys.exit("timing_summary: no flat timing line in " + " ".join(paths))
    return rows


def flat_paths(paths):
    slack_pattern = re.compile(r"^flat: (\w+) (\w+) (setup|hold) worst slack (-?[\d.]+) ps")
    path_pattern = re.compile(r"^flat: (\w+) (\w+) (setup|hold) worst path (\S+) to (\S+)$")
    slacks = {}
    ends = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = slack_pattern.match(line)
            if match:
                slacks[match.group(1, 2, 3)] = float(match.group(4))
            match = path_pattern.match(line)
            if match:
                ends[match.group(1, 2, 3)] = match.group(4, 5)
    rows = []
    for mode in MODES:
        for kind in ("setup", "hold"):
            keys = [key for key in slacks if key[0] == mode and key[2] == kind]
            if not keys:
                continue
            key = min(keys, key=lambda item: slacks[item])
            if key not in ends:
                sys.exit(f"timing_summary: no worst {kind} path for {mode} at {key[1]} in " + " ".join(paths))
            rows.append(("flat", mode, kind, key[1], f"{slacks[key]:+.1f}", *ends[key]))
    if not rows:
        sys.exit("timing_summary: no flat worst path in " + " ".join(paths))
    return rows


CLASSES = {
    "reg_to_reg": "register to register",
    "in_to_reg": "input to register",
    "reg_to_out": "register to output",
    "in_to_out": "input to output",
    "into_sram": "into an SRAM",
    "out_of_sram": "out of an SRAM",
    "into_partition": "into a partition",
    "out_of_partition": "out of a partition",
    "merge_loop": "merge loop",
    "merge_to_fire": "merge to fire FIFO",
}


def number(text):
    value = float(text)
    return f"{value + 0.0:.1f}" if abs(value) >= 0.05 else "0.0"


def class_paths(items):
    """Worst path of each class from the logs of tests/timing_paths.tcl"""
    found = re.compile(r"^paths: (\w+) (\w+) (\w+) (setup|hold) (\w+) slack ([-+]?[\d.]+) ps from (\S+) to (\S+); "
                       r"start ([-+]?[\d.]+) ps, cell ([-+]?[\d.]+) ps, wire ([-+]?[\d.]+) ps, skew (none|[-+][\d.]+ ps), "
                       r"check ([-+]?[\d.]+) ps$")
    empty = re.compile(r"^paths: (\w+) (\w+) (\w+) (setup|hold) (\w+) none$")
    rows = []
    merge = []
    for item in items:
        label, _, path = item.partition("=")
        if not path:
            sys.exit(f"timing_summary: --paths wants LABEL=LOG, not {item}")
        lines = Path(path).read_text().splitlines()
        if not any(line.startswith("check: PASS timing paths") for line in lines):
            sys.exit(f"timing_summary: {path} has no passing verdict")
        count = 0
        for line in lines:
            if not line.startswith("paths: ") or " func " not in line:
                continue
            match = found.match(line)
            if match:
                _, mode, corner, kind, name, slack, start, end, begin, cell, wire, skew, check = match.groups()
                if name not in CLASSES:
                    sys.exit(f"timing_summary: {path}: unknown class {name}")
                skew = "-" if skew == "none" else skew.removesuffix(" ps")
                rows.append((label, f"{kind} {corner}", CLASSES[name], f"{float(slack):+.1f}", start, end,
                             number(begin), number(cell), number(wire), skew, number(check)))
                if name == "merge_loop":
                    merge.append((label, corner, float(slack)))
                count += 1
                continue
            match = empty.match(line)
            if match:
                if match.group(5) not in CLASSES:
                    sys.exit(f"timing_summary: {path}: unknown class {match.group(5)}")
                rows.append((label, f"{match.group(4)} {match.group(3)}", CLASSES[match.group(5)], "none",
                             "-", "-", "-", "-", "-", "-", "-"))
                count += 1
                continue
            if re.match(r"^paths: \w+ func \w+ (setup|hold) ", line):
                sys.exit(f"timing_summary: {path}: unread line: {line}")
        if not count:
            sys.exit(f"timing_summary: no path class in {path}")
    return rows, merge


def merge_rows(merge, reserve):
    rows = []
    for label, corner, slack in merge:
        if corner != "SS":
            continue
        rows.append((label, f"{slack:+.1f}", f"{reserve:.0f}", "held" if slack >= reserve else "not held"))
    if not rows:
        sys.exit("timing_summary: no merge loop at SS in the path logs")
    return table(("Level", "Merge loop setup slack at SS (ps)", "Reserve (ps)", "Reserve"), rows)


def insertion_rows(paths):
    pattern = re.compile(r"^flat: (\w+) insertion ([\d.]+) ps against ([\d.]+) ps, skew ([\d.]+) ps against ([\d.]+) ps")
    rows = []
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = pattern.match(line)
            if match:
                corner, insertion, insertion_limit, skew, skew_limit = match.groups()
                rows.append((corner, insertion, insertion_limit, skew, skew_limit))
    if not rows:
        sys.exit("timing_summary: no insertion line in " + " ".join(paths))
    return table(("Corner", "Insertion (ps)", "Limit", "Skew (ps)", "Limit"), rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", action="append", default=[], metavar="LABEL=REPORT",
                        help="a sign-off report.json and the label of its level")
    parser.add_argument("--flat", action="append", default=[], help="a flat timing log")
    parser.add_argument("--insertion", action="append", default=[], help="a clock insertion log")
    parser.add_argument("--paths", action="append", default=[], metavar="LABEL=LOG",
                        help="a log of tests/timing_paths.tcl and the label of its level")
    parser.add_argument("--merge-reserve", type=float, default=50.0,
                        help="setup slack that the merge loop keeps at SS, in ps")
    args = parser.parse_args()
    rows = []
    worst_paths = []
    for item in args.signoff:
        label, _, path = item.partition("=")
        if not path:
            parser.error(f"--signoff wants LABEL=REPORT, not {item}")
        level_rows, _ = signoff_rows(label, path)
        rows.extend(level_rows)
        worst_paths.extend(signoff_paths(label, path))
    if args.flat:
        rows.extend(flat_rows(args.flat))
        worst_paths.extend(flat_paths(args.flat))
    if rows:
        print("\n".join(table(("Level", "Mode", "Corner", "Setup WNS (ps)", "Setup TNS (ps)",
                                "Hold WNS (ps)", "Hold TNS (ps)"), rows)))
    if worst_paths:
        print()
        print("\n".join(table(("Level", "Mode", "Check", "Corner", "Slack (ps)", "Startpoint", "Endpoint"),
                               worst_paths)))
    if args.insertion:
        print()
        print("\n".join(insertion_rows(args.insertion)))
    if args.paths:
        class_rows, merge = class_paths(args.paths)
        print()
        print("\n".join(table(("Level", "Check", "Class", "Slack (ps)", "Startpoint", "Endpoint", "Start (ps)",
                                "Cell (ps)", "Wire (ps)", "Skew (ps)", "Check (ps)"), class_rows)))
        if merge:
            print()
            print("\n".join(merge_rows(merge, args.merge_reserve)))


if __name__ == "__main__":
    main()
