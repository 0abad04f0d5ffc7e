#!/usr/bin/env python3
"""Partition interface tables for the integration notes"""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path


def bus(port):
    return re.sub(r"\[\d+\]$", "", port)


def width(names):
    return len(names)


def port_table(rows, budget):
    """Worst outside part of each bus over every copy, both sides"""
    groups = defaultdict(lambda: {"ports": set(), "direction": "", "setup": None, "hold": None,
                                  "setup_at": "", "hold_at": ""})
    for row in rows:
        group = groups[bus(row["port"])]
        group["ports"].add(row["port"])
        group["direction"] = row["direction"]
        if row["setup_side_ps"]:
            value = float(row["setup_side_ps"])
            if group["setup"] is None or value > group["setup"]:
                group["setup"] = value
                group["setup_at"] = f"{row['copy']}/{row['port']}"
        if row["hold_side_ps"]:
            value = float(row["hold_side_ps"])
            if group["hold"] is None or value < group["hold"]:
                group["hold"] = value
                group["hold_at"] = f"{row['copy']}/{row['port']}"
    lines = []
    header = ("Port", "Bits", "Dir", "Setup side (ps)", "Hold side (ps)")
    body = []
    for name in sorted(groups, key=lambda key: (groups[key]["direction"], key)):
        group = groups[name]
        setup = "" if group["setup"] is None else f"{group['setup']:.1f}"
        hold = "" if group["hold"] is None else f"{group['hold']:.1f}"
        body.append((f"``{name}``", str(width(group["ports"])), group["direction"], setup, hold))
    widths = [max(len(header[index]), *(len(row[index]) for row in body)) for index in range(len(header))]
    rule = "  ".join("=" * size for size in widths)
    lines.append(rule)
    lines.append("  ".join(text.ljust(size) for text, size in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in body:
        lines.append("  ".join(text.ljust(size) for text, size in zip(row, widths)).rstrip())
    lines.append(rule)
    worst_setup = max((group["setup"] for group in groups.values() if group["setup"] is not None))
    worst_hold = min((group["hold"] for group in groups.values() if group["hold"] is not None))
    print(f"interface_tables: {len(rows)} port copies in {len(groups)} buses, worst setup side "
          f"{worst_setup:.1f} ps and hold side {worst_hold:.1f} ps against 0 to {budget:.1f} ps", file=sys.stderr)
    return lines


def lef_pins(path):
    text = Path(path).read_text()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        raise ValueError(f"{path} has no SIZE")
    width_um, height_um = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        layer = re.search(r"LAYER\s+(\S+)", body)
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
        use = re.search(r"USE\s+(\S+)", body)
        if not layer or not rect:
            raise ValueError(f"{path}: pin {name} has no shape")
        left, bottom, right, top = (float(value) for value in rect.groups())
        pins[name] = (layer.group(1), left, bottom, right, top, use.group(1) if use else "SIGNAL")
    return width_um, height_um, pins


def pin_table(path):
    width_um, height_um, pins = lef_pins(path)
    groups = defaultdict(lambda: {"count": 0, "low": None, "high": None})
    for name, (layer, left, bottom, right, top, use) in pins.items():
        if use in ("POWER", "GROUND"):
            edge = "grid"
        elif top >= height_um - 0.001:
            edge = "north"
        elif bottom <= 0.001:
            edge = "south"
        elif left <= 0.001:
            edge = "west"
        elif right >= width_um - 0.001:
            edge = "east"
        else:
            edge = "inside"
        key = (edge, layer, bus(name))
        group = groups[key]
        group["count"] += 1
        along = (left + right) / 2 if edge in ("north", "south") else (bottom + top) / 2
        group["low"] = along if group["low"] is None else min(group["low"], along)
        group["high"] = along if group["high"] is None else max(group["high"], along)
    header = ("Edge", "Layer", "Port", "Pins", "From (um)", "To (um)")
    body = []
    order = {"north": 0, "south": 1, "west": 2, "east": 3, "grid": 4, "inside": 5}
    for (edge, layer, name) in sorted(groups, key=lambda key: (order[key[0]], key[1], groups[key]["low"])):
        group = groups[(edge, layer, name)]
        low = "" if edge == "grid" else f"{group['low']:.3f}"
        high = "" if edge == "grid" else f"{group['high']:.3f}"
        body.append((edge, layer, f"``{name}``", str(group["count"]), low, high))
    widths = [max(len(header[index]), *(len(row[index]) for row in body)) for index in range(len(header))]
    rule = "  ".join("=" * size for size in widths)
    lines = [rule, "  ".join(text.ljust(size) for text, size in zip(header, widths)).rstrip(), rule]
    for row in body:
        lines.append("  ".join(text.ljust(size) for text, size in zip(row, widths)).rstrip())
    lines.append(rule)
    print(f"interface_tables: {len(pins)} pins of {path} on a {width_um} x {height_um} um outline",
          file=sys.stderr)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--budgets", action="append", default=[],
                        help="port budget table (CSV) of the flat check, once for each corner")
    parser.add_argument("--budget-ps", type=float, default=705.6)
    parser.add_argument("--lef", help="partition abstract")
    args = parser.parse_args()
    if not args.budgets and not args.lef:
        parser.error("give --budgets, --lef or both")
    if args.budgets:
        rows = []
        for path in args.budgets:
            with open(path, newline="") as handle:
                found = list(csv.DictReader(handle))
            if not found:
                sys.exit(f"interface_tables: {path} has no rows")
            rows.extend(found)
        print("\n".join(port_table(rows, args.budget_ps)))
    if args.lef:
        if args.budgets:
            print()
        print("\n".join(pin_table(args.lef)))


if __name__ == "__main__":
    main()
