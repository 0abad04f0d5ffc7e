#!/usr/bin/env python3
# Floorplan and scan targets of a placed partition
#
# Usage: openroad -python -exit tests/check_floorplan.py
#            (--placed PLACED.odb [--floorplan FLOORPLAN.odb] | --def LAYOUT.def)
#            --settings flow/NAME/config.mk --chains N --top-layer M6
#            [--spine south] [--spine-ports "upd_* clk rst_n"] [--tolerance 2]

import argparse
import fnmatch
import os
import re
import sys

import odb

failures = []


def report(ok, check, detail):
    print(f"{'PASS' if ok else 'FAIL'} {check}: {detail}", flush=True)
    if not ok:
        failures.append(check)


def read_settings(path, outline=True):
    settings = {}
    pattern = re.compile(r"^\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as config:
        for line in config:
            match = pattern.match(line)
            if match:
                settings[match.group(1)] = match.group(2)
    fragment = os.path.join(os.path.dirname(path), "outline.mk")
    if outline and os.path.exists(fragment):
        settings.update(read_settings(fragment, outline=False))
    return settings


def load(path, lefs):
    # Stop on a missing file here, because odb aborts on it
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: FAIL, {path} is missing")
    db = odb.dbDatabase.create()
    if path.endswith(".def"):
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    else:
        odb.read_db(db, path)
    block = db.getChip().getBlock()
    if block is None:
        sys.exit(f"check_floorplan: {path} holds no design")
    return block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def utilization(block):
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not (master.isFiller() or master.isEndCap() or "TAPCELL" in master.getName()):
            cells += master.getWidth() * master.getHeight()
    core = block.getCoreArea()
    return cells / (core.dx() * core.dy())


def edge_of(block, bterm):
    die = block.getDieArea()
    sides = []
    for pin in bterm.getBPins():
        box = pin.getBBox()
        if box.yMin() <= die.yMin():
            sides.append("south")
        elif box.yMax() >= die.yMax():
            sides.append("north")
        elif box.xMin() <= die.xMin():
            sides.append("west")
        elif box.xMax() >= die.xMax():
            sides.append("east")
        else:
            sides.append("inside")
    return sides[0] if sides and all(side == sides[0] for side in sides) else "unplaced"


def is_flop(master):
    return master.findMTerm("CLK") is not None and master.findMTerm("QN") is not None \
        and master.getName().startswith(("DFF", "SDF"))


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_buffer(inst):
    return re.match(r"^(BUF|HB)", inst.getMaster().getName()) is not None


def scan_loads(net, end_name, depth=8):
    """Scan inputs, and the end of the chain, reached from a net through buffers alone."""
    found = []
    reaches_end = net.getName() == end_name
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        if iterm.getMTerm().getName() == "SI":
            found.append(iterm.getInst())
        elif is_buffer(iterm.getInst()) and depth > 0:
            output = iterm.getInst().findITerm("Y").getNet()
            if output is not None:
                more, end = scan_loads(output, end_name, depth - 1)
                found.extend(more)
                reaches_end = reaches_end or end
    return found, reaches_end


def trace_chain(block, index):
    """Flops from scan_in[index] to scan_out[index], or an error."""
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")
    if scan_in is None or scan_out is None or scan_in.getNet() is None or scan_out.getNet() is None:
        return None, "ports missing or open"
    end_name = scan_out.getNet().getName()
    net = scan_in.getNet()
    flops = []
    seen = set()
    while True:
        loads, reaches_end = scan_loads(net, end_name)
        if reaches_end and not loads:
            return flops, None
        if len(loads) != 1 or reaches_end:
            return None, f"net {net.getName()} feeds {len(loads)} scan inputs" + (" and the scan output" if reaches_end else "")
        flop = loads[0]
        if flop.getName() in seen:
            return None, f"loops at {flop.getName()}"
        seen.add(flop.getName())
        flops.append(flop)
        net = flop.findITerm("QN").getNet()
        if net is None:
            return None, f"ends open at {flop.getName()}"


def follower_of(flop):
    """The flop whose D this flop's QN drives directly or through one buffer or inverter."""
    net = flop.findITerm("QN").getNet()
    if net is None:
        return None
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "D" and is_flop(inst.getMaster()):
            return inst
        if iterm.isInputSignal() and re.match(r"^(BUF|INV|HB)", inst.getMaster().getName()):
            output = inst.findITerm("Y").getNet()
            for next_iterm in output.getITerms() if output else []:
                if next_iterm.getMTerm().getName() == "D" and is_flop(next_iterm.getInst().getMaster()):
                    return next_iterm.getInst()
    return None


parser = argparse.ArgumentParser()
parser.add_argument("--placed")
parser.add_argument("--floorplan")
parser.add_argument("--def", dest="def_file")
parser.add_argument("--settings", required=True)
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--top-layer", required=True)
parser.add_argument("--spine", default="south")
parser.add_argument("--spine-ports", default="upd_* clk rst_n")
parser.add_argument("--tolerance", type=float, default=2.0, help="utilization, in points")
parser.add_argument("--min-rows", type=float, default=14.0, help="um of rows beside an SRAM, else flush")
args = parser.parse_args()
if not args.placed and not args.def_file:
    sys.exit("check_floorplan: give --placed or --def")

settings = read_settings(args.settings)
platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
lefs = [os.path.join(platform, name) for name in
        ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
         "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
         "fakeregfile_128x64.lef")]
layout = args.placed or args.def_file
print(f"check_floorplan: {layout}, settings {args.settings}", flush=True)
block = load(layout, lefs)
die = block.getDieArea()
core = block.getCoreArea()
print(f"check_floorplan: die {microns(block, die.dx()):.3f} x {microns(block, die.dy()):.3f} um, "
      f"core {microns(block, core.dx()):.3f} x {microns(block, core.dy()):.3f} um", flush=True)

# Routing layers
top = settings.get("MAX_ROUTING_LAYER")
report(top == args.top_layer, "routing layers", f"MAX_ROUTING_LAYER is {top}, target {args.top_layer}")
tech = block.getTech()
top_level = tech.findLayer(args.top_layer).getRoutingLevel()
high = set()
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.getTechLayer().getRoutingLevel() > top_level:
                high.add(bterm.getName())
for net in block.getNets():
    for wire in net.getSWires():
        for box in wire.getWires():
            layer = box.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > top_level:
                high.add(net.getName())
report(not high, "layers in use", f"{len(high)} pins or supply nets above {args.top_layer}" +
       (f" ({', '.join(sorted(high)[:5])})" if high else ""))
supply_pins = [pin for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")
               for pin in bterm.getBPins()]
on_top = [pin for pin in supply_pins
          if any(box.getTechLayer().getName() == args.top_layer for box in pin.getBoxes())]
report(len(on_top) > 0, "supply pins", f"{len(on_top)} of {len(supply_pins)} supply pins on {args.top_layer}")

# Starting utilization
target = float(settings.get("OUTLINE_UTILIZATION", "nan"))
start = load(args.floorplan, lefs) if args.floorplan else block
measured = utilization(start)
report(abs(measured - target) * 100 <= args.tolerance, "utilization at start",
       f"{100 * measured:.1f}% against {100 * target:.0f}% +/- {args.tolerance:.0f} points")

# SRAM orientation, facing pairs and keep-outs
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
print(f"check_floorplan: {len(macros)} macros", flush=True)
for inst in macros:
    orient = inst.getOrient()
    report(orient in ("R0", "MY"), "macro orientation",
           f"{inst.getName()} is {orient} ({'N' if orient == 'R0' else 'FN' if orient == 'MY' else 'turned or flipped'})")
for inst in macros:
    box = inst.getBBox()
    pins_west = inst.getOrient() == "R0"
    partners = []
    for other in macros:
        if other is inst or other.getOrient() not in ("R0", "MY"):
            continue
        other_box = other.getBBox()
        same_rows = other_box.yMin() == box.yMin() and other_box.yMax() == box.yMax()
        if pins_west and other.getOrient() == "MY" and other_box.xMax() <= box.xMin() and same_rows:
            partners.append((box.xMin() - other_box.xMax(), other))
        if not pins_west and other.getOrient() == "R0" and other_box.xMin() >= box.xMax() and same_rows:
            partners.append((other_box.xMin() - box.xMax(), other))
    if partners:
        gap, partner = min(partners, key=lambda entry: entry[0])
        report(True, "facing pair", f"{inst.getName()} faces {partner.getName()} across {microns(block, gap):.2f} um")
    else:
        report(False, "facing pair", f"{inst.getName()} has no SRAM facing its pins")
halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0")) * block.getDbUnitsPerMicron()
halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0")) * block.getDbUnitsPerMicron()
for inst in macros:
    box = inst.getBBox()
    left, bottom = box.xMin() - halo_x, box.yMin() - halo_y
    right, top = box.xMax() + halo_x, box.yMax() + halo_y
    rows = [row.getName() for row in block.getRows()
            if not (row.getBBox().xMax() <= left or row.getBBox().xMin() >= right
                    or row.getBBox().yMax() <= bottom or row.getBBox().yMin() >= top)]
    report(halo_x > 0 and halo_y > 0 and not rows, "keep-out",
           f"{inst.getName()}: {len(rows)} rows within {microns(block, halo_x):.1f} x {microns(block, halo_y):.1f} um")
    below = microns(block, box.yMin() - core.yMin())
    above = microns(block, core.yMax() - box.yMax())
    short = [gap for gap in (below, above) if 0.001 < gap < args.min_rows + microns(block, halo_y)]
    report(not short, "rows beside SRAM",
           f"{inst.getName()}: {below:.2f} um below, {above:.2f} um above (flush, or {args.min_rows:.0f} um of rows)")

# Pin sides
spine_patterns = args.spine_ports.split()
outer = {"south": "north", "north": "south", "west": "east", "east": "west"}[args.spine]
wrong = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    wanted = args.spine if any(fnmatch.fnmatchcase(name, pattern) for pattern in spine_patterns) else outer
    found = edge_of(block, bterm)
    if found != wanted:
        wrong.append(f"{name} on {found}")
report(not wrong, "pin sides", f"{len(wrong)} ports off their edge ({args.spine}: {args.spine_ports}; {outer}: the rest)"
       + (f": {', '.join(wrong[:6])}" if wrong else ""))
clock = block.findBTerm("clk")
if clock is not None and clock.getBPins():
    clock_box = clock.getBPins()[0].getBBox()
    offset = microns(block, (clock_box.xMin() + clock_box.xMax()) / 2 - (die.xMin() + die.xMax()) / 2)
    report(abs(offset) <= 0.5, "clock pin", f"clk {offset:+.2f} um from the centre of the {args.spine} edge")
else:
    report(False, "clock pin", "clk has no pin")

# Scan chains
chains = settings.get("SCAN_CHAINS", "").split()
configured = sum(int(count) for count in chains[1::2])
report(configured == args.chains, "chain count", f"SCAN_CHAINS sets {configured} chains, target {args.chains}")
plain = [inst.getName() for inst in block.getInsts()
         if is_flop(inst.getMaster()) and inst.getMaster().findMTerm("SI") is None]
report(not plain, "scan flops", f"{len(plain)} flops without scan" + (f": {', '.join(plain[:5])}" if plain else ""))
sync_patterns = settings.get("SCAN_SYNC_PATTERNS", "").split()
chained = {}
lengths = []
for index in range(args.chains):
    flops, error = trace_chain(block, index)
    if error:
        report(False, "chain", f"chain {index} {error}")
        continue
    lengths.append(len(flops))
    for flop in flops:
        chained[flop.getName()] = chained.get(flop.getName(), 0) + 1
    last = flops[-1] if flops else None
    ends_on_first_stage = last is not None \
        and any(fnmatch.fnmatchcase(last.getName(), pattern) for pattern in sync_patterns) \
        and follower_of(last) is not None
    report(bool(flops) and not ends_on_first_stage, "chain",
           f"chain {index}: {len(flops)} flops, last {last.getName() if last else 'none'}")
scan_flops = [inst.getName() for inst in block.getInsts() if is_flop(inst.getMaster())
              and inst.getMaster().findMTerm("SI") is not None]
missing = [name for name in scan_flops if chained.get(name, 0) != 1]
report(not missing, "every flop in one chain",
       f"{len(scan_flops) - len(missing)} of {len(scan_flops)} scan flops" + (f"; not: {', '.join(missing[:5])}" if missing else ""))
if lengths:
    spread = max(lengths) - min(lengths)
    report(spread <= max(2, 0.02 * max(lengths)), "chain balance", f"lengths {min(lengths)} to {max(lengths)}")

if failures:
    print(f"check_floorplan: FAIL, {len(failures)} checks failed", flush=True)
    sys.exit(1)
print("check_floorplan: PASS", flush=True)
