#!/usr/bin/env python3
"""SLVT share of the cells at each level and over the chip"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PCT = 28.0
FLAVOURS = ("SL", "L", "R", "SRAM")
CELL = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
MACRO = re.compile(r"^fake(ram|regfile)_\d+x\d+$")

# Physical-only cells carry no logic. The target is a share of the design's
# cells, the count that the cell estimates and the size limit use, so these
# are left out wherever a netlist lists them.
PHYSICAL = re.compile(r"^(TAPCELL|TAPCELL_WITH_FILLER|FILLER|FILLERxp5|DECAPx\d+b?)_ASAP7_75t_")

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign"}
TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S",
                   re.S)


class NetlistError(Exception):
    pass


def statements(path):
    """Yield the statements of a netlist as token lists, with module and endmodule on their own"""
    text = Path(path).read_text()
    current = []
    depth = 0
    for token in TOKEN.findall(text):
        if token.startswith(("//", "/*", "(*")):
            continue
        if token == "endmodule" and not current:
            yield [token]
            continue
        if token in ("(", "{", "["):
            depth += 1
        elif token in (")", "}", "]"):
            depth -= 1
        if token == ";" and depth == 0:
            yield current
            current = []
        else:
            current.append(token)
    if current:
        raise NetlistError(f"{path}: text after the last statement: {' '.join(current[:8])}")


def read_netlist(path):
    """Modules of a gate-level netlist, each a Counter of instance types"""
    modules = {}
    name = None
    for statement in statements(path):
        head = statement[0]
        if head == "module":
            if name is not None:
                raise NetlistError(f"{path}: module {statement[1]} inside module {name}")
            name = statement[1]
            modules[name] = Counter()
        elif head == "endmodule":
            if name is None:
                raise NetlistError(f"{path}: endmodule without module")
            name = None
        elif name is None:
            raise NetlistError(f"{path}: statement outside a module: {' '.join(statement[:8])}")
        elif head in DECLARATIONS:
            continue
        elif re.match(r"[A-Za-z_]", head) and len(statement) >= 3 and statement[2] == "(" \
                and re.match(r"[A-Za-z_\\]", statement[1]):
            modules[name][head] += 1
        elif re.match(r"[A-Za-z_]", head) and len(statement) >= 2 and statement[1] == "#":
            raise NetlistError(f"{path}: parameterized instance of {head} in {name}")
        else:
            raise NetlistError(f"{path}: unparsed statement in {name}: {' '.join(statement[:8])}")
    if name is not None:
        raise NetlistError(f"{path}: module {name} has no endmodule")
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def flatten(modules, name, stop=()):
    """Leaf instance types under one module, with the modules in stop kept as leaves"""
    if name not in modules:
        raise NetlistError(f"module {name} is not defined")
    total = Counter()
    for kind, count in modules[name].items():
        if kind in modules and kind not in stop:
            for leaf, leaf_count in flatten(modules, kind, stop).items():
                total[leaf] += count * leaf_count
        else:
            total[kind] += count
    return total


def classify(instances, partition):
    """Cells by flavour, with macros, partitions and physical-only cells counted apart"""
    flavours = Counter()
    other = Counter()
    for kind, count in instances.items():
        if kind == partition:
            other["partitions"] += count
        elif MACRO.match(kind):
            other["macros"] += count
        elif PHYSICAL.match(kind):
            other["physical-only"] += count
        elif CELL.search(kind):
            flavours[CELL.search(kind).group(1)] += count
        else:
            raise NetlistError(f"cell {kind} is neither a kit cell, an SRAM nor {partition}")
    return flavours, other


def share(label, flavours, limit):
    cells = sum(flavours.values())
    if cells == 0:
        print(f"slvt: {label}: no cells, FAIL")
        return False
    percent = 100.0 * flavours["SL"] / cells
    passed = percent <= limit
    split = ", ".join(f"{flavour} {flavours[flavour]}" for flavour in FLAVOURS if flavours[flavour])
    print(f"slvt: {label}: {flavours['SL']} of {cells} cells SLVT, {percent:.1f}% against {limit:.0f}% "
          f"({split}), {'PASS' if passed else 'FAIL'}")
    return passed, percent


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="final netlist of the partition")
    parser.add_argument("--top", required=True, help="final netlist of the top")
    parser.add_argument("--partition-module", default="sdu_bank")
    parser.add_argument("--top-module", default="sdu_top")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="percent")
    args = parser.parse_args()

    print("slvt: physical-only cells (tap, fill, decap) are not counted, because the target is a share "
          "of the design's cells")

    # Read both netlists
    try:
        levels = {}
        for label, path, module in (("partition", args.partition, args.partition_module),
                                    ("top", args.top, args.top_module)):
            print(f"slvt: reading {path}")
            if not Path(path).is_file():
                raise NetlistError(f"{path} is missing")
            modules = read_netlist(path)
            instances = flatten(modules, module, stop=(args.partition_module,) if label == "top" else ())
            levels[label] = classify(instances, args.partition_module)
            flavours, other = levels[label]
            extra = "".join(f", {kind} {count}" for kind, count in sorted(other.items()))
            print(f"slvt: {module}: cells {sum(flavours.values())}{extra}")
    except (NetlistError, OSError, ValueError, RecursionError) as error:
        print(f"slvt: {error}")
        print("check: FAIL slvt, a netlist could not be read")
        return 1

    # Count the copies of the partition
    copies = levels["top"][1]["partitions"]
    if levels["partition"][1]["partitions"] or copies == 0:
        print(f"slvt: {args.top_module} holds {copies} copies of {args.partition_module}")
        print("check: FAIL slvt, the hierarchy is not a top with partitions")
        return 1

    # Compare each level and the chip with the limit
    chip = Counter()
    for flavour, count in levels["partition"][0].items():
        chip[flavour] += copies * count
    chip.update(levels["top"][0])
    results = [share(args.partition_module, levels["partition"][0], args.limit),
               share(args.top_module, levels["top"][0], args.limit),
               share(f"chip ({copies} x {args.partition_module} + {args.top_module})", chip, args.limit)]
    figures = ", ".join(f"{name} {result[1]:.1f}%" for name, result in
                        zip((args.partition_module, args.top_module, "chip"), results) if result)
    if all(result and result[0] for result in results):
        print(f"check: PASS slvt, {figures}, at most {args.limit:.0f}%")
        return 0
    print(f"check: FAIL slvt, {figures or 'no cells'}, at most {args.limit:.0f}%")
    return 1


if __name__ == "__main__":
    sys.exit(main())
