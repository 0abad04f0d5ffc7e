#!/usr/bin/env python3
"""Synthesized partition before and after the change, module by module."""

import argparse
import collections
import re

MODULE = re.compile(r"^module\s+(\S+)\s*\(", re.M)
CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def read_netlist(path):
    text = open(path).read()
    starts = [(match.start(), match.group(1)) for match in MODULE.finditer(text)]
    modules = {}
    for number, (start, name) in enumerate(starts):
        end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
        cells = collections.Counter()
        registers = set()
        for cell in CELL.finditer(text, start, end):
            kind, instance = cell.group(1), cell.group(2).lstrip("\\")
            if kind in KEYWORDS:
                continue
            cells[kind] += 1
            if kind.startswith(("DFF", "SDF")):
                registers.add(instance)
        short = name.lstrip("\\").split("$")[0]
        modules[short] = (cells, registers)
    return modules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("frozen")
    parser.add_argument("changed")
    args = parser.parse_args()

    frozen = read_netlist(args.frozen)
    changed = read_netlist(args.changed)
    print(f"{'module':28s} {'cells':>7s} {'after':>7s} {'change':>7s} {'flops':>6s} {'after':>6s}")
    for name in sorted(set(frozen) | set(changed)):
        cells_before, flops_before = frozen.get(name, (collections.Counter(), set()))
        cells_after, flops_after = changed.get(name, (collections.Counter(), set()))
        before = sum(cells_before.values())
        after = sum(cells_after.values())
        print(f"{name:28s} {before:7d} {after:7d} {after - before:+7d} {len(flops_before):6d} {len(flops_after):6d}")
        for register in sorted(flops_before - flops_after):
            print(f"  register only before: {register}")
        for register in sorted(flops_after - flops_before):
            print(f"  register only after: {register}")


if __name__ == "__main__":
    main()
