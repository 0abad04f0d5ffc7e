#!/usr/bin/env python3
"""Partition sites and pins of sdu_top against a reference top"""

import argparse
import re
import sys
import traceback
from pathlib import Path

PARTITION = "sdu_bank"
INSTANCES = [f"u_bank{index}" for index in range(4)]
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)\b")


class InputError(Exception):
    pass


def entries(text, name, path):
    """Statements of one DEF section, each on one line, checked against its count"""
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise InputError(f"{path} has no {name} section")
    found = [" ".join(entry.split()) for entry in match.group(2).split(";")]
    found = [entry for entry in found if entry]
    if len(found) != int(match.group(1)):
        raise InputError(f"{path}: {name} declares {match.group(1)} statements, {len(found)} read")
    for entry in found:
        if not entry.startswith("- ") or len(entry.split()) < 3:
            raise InputError(f"{path}: cannot read '{entry[:80]}' in {name}")
    return found


def read_top(path):
    print(f"sites: reading {path}", flush=True)
    if not Path(path).is_file():
        raise InputError(f"{path} is missing")
    text = Path(path).read_text()

    # Read the units and the die area
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise InputError(f"{path} has no UNITS line")
    die = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    if not die:
        raise InputError(f"{path} has no DIEAREA line")
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))
    if len(points) < 2 or re.sub(r"\(\s*-?\d+\s+-?\d+\s*\)", "", die.group(1)).strip():
        raise InputError(f"{path}: cannot read DIEAREA {die.group(1).strip()}")

    # Read the placement of every partition
    partitions = {}
    for entry in entries(text, "COMPONENTS", path):
        name, master = entry.split()[1:3]
        if master != PARTITION:
            continue
        placement = PLACEMENT.search(entry)
        if not placement:
            raise InputError(f"{path}: {name} has no placement: {entry}")
        x, y, orient = placement.groups()
        partitions[name.replace("\\", "")] = (int(x), int(y), orient)

    # Keep every pin as its whole statement
    pins = {}
    for entry in entries(text, "PINS", path):
        name = entry.split()[1]
        if name in pins:
            raise InputError(f"{path}: pin {name} is given twice")
        pins[name] = entry
    return {"units": int(units.group(1)), "die": [(int(x), int(y)) for x, y in points],
            "partitions": partitions, "pins": pins}


def microns(point, units):
    return "( " + " ".join(f"{value / units:.3f}" for value in point) + " )"


def site(placement, units):
    return f"{microns(placement[:2], units)} {placement[2]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="DEF of the top whose sites are kept")
    parser.add_argument("--design", required=True, help="DEF of the top to compare")
    args = parser.parse_args()

    # Read both tops
    tops = {}
    for label, path in (("reference", args.reference), ("design", args.design)):
        top = read_top(path)
        tops[label] = top
        print(f"sites: {label}: die {' '.join(microns(point, top['units']) for point in top['die'])} um, "
              f"{len(top['partitions'])} partitions, {len(top['pins'])} pins", flush=True)
    reference, design = tops["reference"], tops["design"]
    missing = [name for name in INSTANCES if name not in reference["partitions"]]
    if missing:
        raise InputError(f"the reference holds no {', '.join(missing)}")
    if reference["units"] != design["units"]:
        raise InputError(f"the units differ: {reference['units']} and {design['units']} per um")
    units = reference["units"]
    differences = 0

    # Compare the die area
    if design["die"] == reference["die"]:
        print("sites: die area equal", flush=True)
    else:
        print(f"sites: die area differs: reference {' '.join(microns(point, units) for point in reference['die'])}, "
              f"design {' '.join(microns(point, units) for point in design['die'])}", flush=True)
        differences += 1

    # Compare every partition's site
    for name in sorted(set(reference["partitions"]) | set(design["partitions"])):
        placed = reference["partitions"].get(name), design["partitions"].get(name)
        if placed[0] == placed[1]:
            print(f"sites: {name} at {site(placed[0], units)} in both", flush=True)
            continue
        described = [site(placement, units) if placement else "absent" for placement in placed]
        print(f"sites: {name} differs: reference {described[0]}, design {described[1]}", flush=True)
        differences += 1

    # Compare every pin
    pin_differences = 0
    pins_equal = 0
    for name in sorted(set(reference["pins"]) | set(design["pins"])):
        statements = reference["pins"].get(name), design["pins"].get(name)
        if statements[0] == statements[1]:
            pins_equal += 1
            continue
        pin_differences += 1
        if pin_differences <= 10:
            described = [statement[:200] if statement else "absent" for statement in statements]
            print(f"sites: pin {name} differs: reference '{described[0]}', design '{described[1]}'", flush=True)
    if pin_differences > 10:
        print(f"sites: {pin_differences - 10} more pins differ", flush=True)
    print(f"sites: {pins_equal} of {len(reference['pins'])} pins equal", flush=True)
    differences += pin_differences

    if differences:
        noun = "difference" if differences == 1 else "differences"
        print(f"check: FAIL top sites, {differences} {noun} from {args.reference}")
        return 1
    print(f"check: PASS top sites, die, {len(reference['partitions'])} partitions and "
          f"{len(reference['pins'])} pins as in {args.reference}")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except InputError as error:
        print(f"sites: {error}")
        print("check: FAIL top sites, an input could not be read")
        status = 1
    except Exception:
        traceback.print_exc()
        print("check: FAIL top sites, the script stopped")
        status = 1
    sys.stdout.flush()
    sys.exit(status)
