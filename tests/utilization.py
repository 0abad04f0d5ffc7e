#!/usr/bin/env python3
# Partition utilization at the start and when routed
#
# Usage: openroad -python -exit tests/utilization.py --synth 1_synth.odb
#            (--floorplan 2_floorplan.odb | --outline outline.mk | both) [--final 6_final.odb]

import argparse
import math
import re
import sys
import traceback
from pathlib import Path

import odb

TARGET_PCT = 52

# Utilization counts the standard cells and the SRAMs against the core, as
# the outline is derived in the specification. Taps, fill and decaps are left
# out, since they only fill what the design leaves free.
PHYSICAL = re.compile(r"^(TAPCELL|TAPCELL_WITH_FILLER|FILLER|FILLERxp5|DECAPx\d+b?)_ASAP7_75t_")


class InputError(Exception):
    pass


def load(path):
    if not Path(path).is_file():
        raise InputError(f"{path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise InputError(f"{path} holds no design")
    return chip.getBlock()


def areas(block):
    """Standard-cell, SRAM and physical-only area in um2, and the standard-cell count"""
    dbu = block.getDbUnitsPerMicron()
    cells = macros = physical = 0.0
    count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros += area
        elif master.isFiller() or master.isEndCap() or PHYSICAL.match(master.getName()):
            physical += area
        else:
            cells += area
            count += 1
    return cells, macros, physical, count


def core_of_block(block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    if core.dx() <= 0 or core.dy() <= 0:
        raise InputError(f"{block.getName()} has no core area")
    return tuple(value / dbu for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))


def core_of_outline(path):
    if not Path(path).is_file():
        raise InputError(f"{path} is missing")
    match = re.search(r"^\s*export\s+CORE_AREA\s*=\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$",
                      Path(path).read_text(), re.M)
    if not match:
        raise InputError(f"{path} sets no CORE_AREA")
    return tuple(float(value) for value in match.groups())


def size(core):
    return core[2] - core[0], core[3] - core[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="synthesized database")
    parser.add_argument("--floorplan", help="floorplan database, for the core")
    parser.add_argument("--outline", help="outline fragment, for the core")
    parser.add_argument("--final", help="routed database, reported for information")
    args = parser.parse_args()
    if not args.floorplan and not args.outline:
        print("utilization: give --floorplan or --outline")
        print("check: FAIL utilization, no core area")
        return 1

    print(f"utilization: standard cells and SRAMs over the core area, taps, fill and decaps left out; "
          f"the start must round to {TARGET_PCT}%")

    # Read the synthesized area
    print(f"utilization: reading {args.synth}", flush=True)
    cells, macros, physical, count = areas(load(args.synth))
    print(f"utilization: synthesized {count} cells {cells:.1f} um2, SRAMs {macros:.1f} um2")
    if cells <= 0 or macros <= 0:
        print("check: FAIL utilization, the synthesized netlist has no cells or no SRAMs")
        return 1

    # Take the core from the floorplan and the outline, which must agree
    cores = {}
    if args.floorplan:
        print(f"utilization: reading {args.floorplan}", flush=True)
        cores[args.floorplan] = core_of_block(load(args.floorplan))
    if args.outline:
        print(f"utilization: reading {args.outline}", flush=True)
        cores[args.outline] = core_of_outline(args.outline)
    for source, core in cores.items():
        width, height = size(core)
        print(f"utilization: core from {source}: {width:.3f} x {height:.3f} um, {width * height:.1f} um2")
    core = next(iter(cores.values()))
    if any(max(abs(a - b) for a, b in zip(core, other)) > 0.001 for other in cores.values()):
        print("check: FAIL utilization, the floorplan's core is not the outline's")
        return 1
    core_area = size(core)[0] * size(core)[1]

    # Compare the start with the specification's figure
    start = 100.0 * (cells + macros) / core_area
    print(f"utilization: at the start {start:.2f}% ({cells:.1f} + {macros:.1f} um2 over {core_area:.1f} um2), "
          f"standard cells alone {100.0 * cells / core_area:.2f}%, "
          f"{100.0 * cells / (core_area - macros):.2f}% of the core outside the SRAMs")

    # Report the routed design for information
    if args.final:
        print(f"utilization: reading {args.final}", flush=True)
        final = load(args.final)
        final_cells, final_macros, final_physical, final_count = areas(final)
        final_area = size(core_of_block(final))[0] * size(core_of_block(final))[1]
        print(f"utilization: routed {100.0 * (final_cells + final_macros) / final_area:.2f}% "
              f"({final_count} cells {final_cells:.1f} um2, SRAMs {final_macros:.1f} um2), "
              f"taps, fill and decaps {final_physical:.1f} um2, for information")

    if math.floor(start + 0.5) == TARGET_PCT:
        print(f"check: PASS utilization, {start:.2f}% at the start, rounds to {TARGET_PCT}%")
        return 0
    print(f"check: FAIL utilization, {start:.2f}% at the start, does not round to {TARGET_PCT}%")
    return 1


if __name__ == "__main__":
    try:
        status = main()
    except InputError as error:
        print(f"utilization: {error}")
        print("check: FAIL utilization, an input could not be read")
        status = 1
    except Exception:
        traceback.print_exc()
        print("check: FAIL utilization, the script stopped")
        status = 1
    sys.stdout.flush()
    sys.exit(status)
