#!/usr/bin/env python3
"""Partition abstract pins against the frozen abstract"""

import argparse
import re
import sys
from pathlib import Path

MACRO = "sdu_bank"


def nanometres(value):
    return round(float(value) * 1000)


def shapes(body):
    found = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            found.append((layer, words[0], tuple(nanometres(value) for value in words[1:])))
        elif words[0] == "VIA":
            found.append((words[-1], words[0], tuple(nanometres(value) for value in words[1:3])))
    return sorted(found)


def read_abstract(path):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO\s+{MACRO}\s*$(.*?)^END\s+{MACRO}\s*$", text, re.S | re.M)
    if not macro:
        raise ValueError(f"{path} has no macro {MACRO}")
    body = macro.group(1)

    # Outline, origin and foreign reference
    outline = {}
    for key in ("SIZE", "ORIGIN", "FOREIGN", "CLASS", "SYMMETRY"):
        match = re.search(rf"^\s*{key}\s+([^;]*);", body, re.M)
        outline[key] = " ".join(match.group(1).split()) if match else None

    # Direction, use and port shapes of every pin
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, text_of_pin = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", text_of_pin)
        use = re.search(r"USE\s+(\w+)", text_of_pin)
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else None,
            "shapes": shapes(text_of_pin),
        }
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    return outline, pins, shapes(obstruction.group(1)) if obstruction else []


def describe(pin):
    drawn = "; ".join(f"{layer} {kind} {' '.join(str(value) for value in points)}"
                      for layer, kind, points in pin["shapes"])
    return f"{pin['direction']} {pin['use']} [{drawn}]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--eco", required=True)
    args = parser.parse_args()

    # Read both abstracts
    try:
        frozen_outline, frozen_pins, frozen_obstruction = read_abstract(args.frozen)
        eco_outline, eco_pins, eco_obstruction = read_abstract(args.eco)
    except (OSError, ValueError) as error:
        print(f"lef_pins: FAIL, {error}")
        return 1
    print(f"lef_pins: {len(frozen_pins)} pins in {args.frozen}, {len(eco_pins)} in {args.eco}")
    if not frozen_pins:
        print("lef_pins: FAIL, the frozen abstract has no pin")
        return 1
    failures = 0

    # Compare the outline
    for key, value in frozen_outline.items():
        if eco_outline[key] != value:
            print(f"lef_pins: {key} differs: frozen {value}, eco {eco_outline[key]}")
            failures += 1

    # Compare every pin, shapes in nm
    for name in sorted(set(frozen_pins) | set(eco_pins)):
        if name not in eco_pins:
            print(f"lef_pins: {name} is missing from the ECO abstract")
            failures += 1
        elif name not in frozen_pins:
            print(f"lef_pins: {name} is new in the ECO abstract")
            failures += 1
        elif frozen_pins[name] != eco_pins[name]:
            print(f"lef_pins: {name} differs: frozen {describe(frozen_pins[name])}, eco {describe(eco_pins[name])}")
            failures += 1

    # Blockages are reported but not judged
    if frozen_obstruction != eco_obstruction:
        print(f"lef_pins: note, the blockages differ ({len(frozen_obstruction)} shapes frozen, {len(eco_obstruction)} eco)")

    if failures:
        print(f"lef_pins: FAIL, differences in outline or pins: {failures}")
        return 1
    print(f"lef_pins: PASS, outline and all {len(frozen_pins)} pins identical")
    return 0


if __name__ == "__main__":
    sys.exit(main())
