#!/usr/bin/env python3
"""Spare cells and kept flops of a routed netlist against an ECO's needs."""

import argparse
import fnmatch
import re
import sys
import tomllib

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def cell_type(master):
    return re.sub(r"x[0-9p]+f?_ASAP7_75t_[A-Z]+$", "", master)


def read_instances(path):
    text = open(path).read()
    instances = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        instances[name.lstrip("\\").strip()] = (master, pins)
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--needs", required=True)
    args = parser.parse_args()

    needs = tomllib.load(open(args.needs, "rb"))
    instances = read_instances(args.netlist)
    print(f"spares: {len(instances)} instances in {args.netlist}")
    if not instances:
        print("check: FAIL spares, no instance read from the netlist")
        return 1
    failed = False

    # Count the free spares of each group by type
    for group in needs.get("group", []):
        prefix = group["prefix"]
        low = prefix + "_low"
        free = {}
        used = []
        for name, (master, pins) in instances.items():
            if not name.startswith(prefix + "_") or name.endswith("_tie"):
                continue
            kind = cell_type(master)
            if kind.startswith("SDFH"):
                inputs = [net for pin, net in pins.items() if pin == "D"]
            else:
                inputs = [net for pin, net in pins.items() if pin not in ("Y", "QN", "Q")]
            if inputs and all(net == low for net in inputs):
                free[kind] = free.get(kind, 0) + 1
            else:
                used.append(name)
        summary = ", ".join(f"{kind} {count}" for kind, count in sorted(free.items()))
        print(f"spares: {prefix}: free {summary or 'none'}; in use {len(used)}")
        for kind, count in sorted(group.get("cells", {}).items()):
            have = free.get(kind, 0)
            verdict = "ok" if have >= count else "SHORT"
            print(f"spares: {prefix}: {kind} needed {count}, free {have}, {verdict}")
            if have < count:
                failed = True

    # Find the kept flops
    for kept in needs.get("kept", []):
        found = [name for name, (master, _) in instances.items()
                 if fnmatch.fnmatchcase(name, kept["pattern"]) and cell_type(master).startswith(("SDFH", "DFFHQN"))]
        verdict = "ok" if len(found) >= kept["count"] else "SHORT"
        print(f"spares: kept flops {kept['pattern']}: needed {kept['count']}, found {len(found)}, {verdict}")
        if len(found) < kept["count"]:
            failed = True

    if failed:
        print("check: FAIL spares, the netlist lacks cells that the ECO needs")
        return 1
    print("check: PASS spares, every cell that the ECO needs is in the netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main())
