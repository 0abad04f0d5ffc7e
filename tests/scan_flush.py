#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import gzip
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTBENCH = os.path.join(ROOT, "tests", "scan_flush_tb.sv")
MACRO_MODELS = sorted(glob.glob(os.path.join(ROOT, "rtl", "macros", "*.sv")))
LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
LIBRARY_FLAVOURS = ["RVT", "LVT", "SLVT"]
MARGIN = 32

BUFFER = re.compile(r"^(BUFx|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INVx|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{},;:.=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)
PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class ScanError(Exception):
    pass


def say(message):
    print(f"scan: {message}", flush=True)


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, cell, name, start):
        self.cell = cell
        self.name = name
        self.start = start
        self.end = start
        self.pins = {}


class Parser:
    """Reads the structural Verilog that the flow writes."""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.source = handle.read()
        self.tokens = []
        for match in TOKEN.finditer(self.source):
            kind = match.lastgroup
            if kind == "space":
                continue
            if kind == "other":
                line = self.source.count("\n", 0, match.start()) + 1
                raise ScanError(f"{path}:{line}: '{match.group()}' is not expected in a netlist")
            self.tokens.append((kind, match.group(), match.start()))
        self.position = 0

    def peek(self):
        if self.position >= len(self.tokens):
            raise ScanError(f"{self.path}: unexpected end of file")
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            line = self.source.count("\n", 0, token[2]) + 1
            raise ScanError(f"{self.path}:{line}: expected '{expected}', found '{token[1]}'")
        self.position += 1
        return token

    def identifier(self):
        kind, text, _ = self.take()
        if kind == "escaped":
            name = text[1:]
            return name if PLAIN_NAME.match(name) else "\\" + name
        if kind != "name":
            raise ScanError(f"{self.path}: expected a name, found '{text}'")
        return text

    def modules(self):
        found = {}
        while self.position < len(self.tokens):
            if self.take()[1] == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.identifier(), self.path)
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] == ",":
                    self.take()
                    continue
                module.ports.append(self.identifier())
            self.take(")")
        self.take(";")
        while True:
            text = self.peek()[1]
            if text == "endmodule":
                self.take()
                return module
            if text in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif text == "assign":
                self.take()
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                module.assigns.append((target, source))
            else:
                self.instance(module)

    def bit_range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def declaration(self, module):
        kind = self.take()[1]
        span = self.bit_range() if self.peek()[1] == "[" else None
        while True:
            name = self.identifier()
            if span is not None:
                module.ranges[name] = span
            if kind != "wire":
                module.directions[name] = kind
            if self.take()[1] == ";":
                return

    def instance(self, module):
        cell_token = self.take()
        cell = cell_token[1]
        if self.peek()[1] == "#":
            raise ScanError(f"{self.path}: parameterized instance of {cell} is not expected in a netlist")
        instance = Instance(cell, self.identifier(), cell_token[2])
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(".")
            pin = self.identifier()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
        self.take(")")
        instance.end = self.take(";")[2] + 1
        module.instances.append(instance)

    def expression(self, module):
        kind, text, _ = self.peek()
        if text == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        if kind == "constant":
            self.take()
            return constant_bits(text)
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            low = high
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take()[1])
            self.take("]")
            return [f"{name}[{index}]" for index in index_order(high, low)]
        if name in module.ranges:
            high, low = module.ranges[name]
            return [f"{name}[{index}]" for index in index_order(high, low)]
        return [name]


def index_order(high, low):
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def constant_bits(text):
    width, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if d == "x" else "zzzz" if d == "z" else format(int(d, 16), "04b") for d in digits)
    else:
        bits = format(int(digits, 8 if base == "o" else 10), "b")
    size = int(width) if width else len(bits)
    bits = bits.rjust(size, "0")[-size:]
    return [f"'{bit}" for bit in bits]


def port_bits(module, port):
    if port in module.ranges:
        high, low = module.ranges[port]
        return [f"{port}[{index}]" for index in index_order(high, low)]
    return [port]


class Tracer:
    """Follows each chain through buffers, inverters, scan flops and child blocks."""

    def __init__(self, modules):
        self.modules = modules
        self.results = {}

    def loads(self, module):
        table = {}
        for instance in module.instances:
            child = self.modules.get(instance.cell)
            for pin, bits in instance.pins.items():
                if child is not None:
                    if child.directions.get(pin) != "input":
                        continue
                    for bit, child_bit in zip(bits, port_bits(child, pin)):
                        table.setdefault(bit, []).append((instance, child_bit))
                elif (pin == "SI" and SCAN_FLOP.match(instance.cell)) or \
                        (pin == "A" and (BUFFER.match(instance.cell) or INVERTER.match(instance.cell))):
                    table.setdefault(bits[0], []).append((instance, pin))
        for target, source in module.assigns:
            for target_bit, source_bit in zip(target, source):
                table.setdefault(source_bit, []).append((None, target_bit))
        return table

    def scan_flops(self, module):
        count = sum(1 for instance in module.instances if SCAN_FLOP.match(instance.cell))
        for instance in module.instances:
            if instance.cell in self.modules:
                count += self.scan_flops(self.modules[instance.cell])
        return count

    def trace(self, module):
        if module.name in self.results:
            return self.results[module.name]
        for port in ("scan_in", "scan_out"):
            if port not in module.directions:
                raise ScanError(f"{module.name} has no port {port}")
        loads = self.loads(module)
        outputs = set(port_bits(module, "scan_out"))
        chains = []
        for start in reversed(port_bits(module, "scan_in")):
            chains.append(self.follow(module, loads, outputs, start))
        self.results[module.name] = chains
        return chains

    def follow(self, module, loads, outputs, start):
        chain = {"start": start, "end": None, "flops": [], "length": 0, "inversions": 0, "error": None}
        net = start
        seen = set()
        while True:
            endpoints = []
            pending = [(net, 0)]
            visited = set()
            while pending:
                current, inversions = pending.pop()
                if current in visited:
                    continue
                visited.add(current)
                if current in outputs and current != net:
                    endpoints.append(("port", current, inversions))
                for instance, pin in loads.get(current, []):
                    if instance is None:
                        pending.append((pin, inversions))
                    elif instance.cell in self.modules:
                        if pin.startswith("scan_in"):
                            endpoints.append(("child", (instance, pin), inversions))
                    elif pin == "SI":
                        endpoints.append(("flop", instance, inversions))
                    else:
                        step = 1 if INVERTER.match(instance.cell) else 0
                        output = instance.pins.get("Y", [])
                        if output:
                            pending.append((output[0], inversions + step))
            if net in outputs and net != start:
                endpoints = [("port", net, 0)] + endpoints
            if len(endpoints) != 1:
                where = "no scan flop or scan_out" if not endpoints else \
                    "several loads (" + ", ".join(describe(endpoint) for endpoint in endpoints[:4]) + ")"
                chain["error"] = f"net {net} after {chain['length']} flops reaches {where}"
                return chain
            kind, target, inversions = endpoints[0]
            chain["inversions"] += inversions
            if kind == "port":
                chain["end"] = target
                return chain
            if kind == "flop":
                if target.name in seen:
                    chain["error"] = f"loop at {target.name}"
                    return chain
                seen.add(target.name)
                chain["flops"].append(target)
                chain["length"] += 1
                chain["inversions"] += 1
                output = target.pins.get("QN", [])
                if not output:
                    chain["error"] = f"{target.name} has no QN net"
                    return chain
                net = output[0]
                continue
            instance, pin = target
            child = self.modules[instance.cell]
            inner = {chain_result["start"]: chain_result for chain_result in self.trace(child)}[pin]
            if inner["error"]:
                chain["error"] = f"inside {instance.name} from {pin}: {inner['error']}"
                return chain
            chain["length"] += inner["length"]
            chain["inversions"] += inner["inversions"]
            chain.setdefault("through", []).append(f"{instance.name}.{pin}")
            port = inner["end"].split("[")[0]
            outside = dict(zip(port_bits(child, port), instance.pins.get(port, [])))
            if inner["end"] not in outside:
                chain["error"] = f"{instance.name}.{inner['end']} is not connected"
                return chain
            net = outside[inner["end"]]


def describe(endpoint):
    kind, target, _ = endpoint
    if kind == "flop":
        return target.name
    if kind == "child":
        return f"{target[0].name}.{target[1]}"
    return target


def chain_index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


# Netlist faults of the bad cases
def read_case(path):
    case = {"design": None, "edits": [], "fails": None}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "design" and len(words) == 2:
                case["design"] = words[1]
            elif words[0] in ("open", "skip") and len(words) == 3:
                case["edits"].append((words[0], int(words[1]), int(words[2])))
            elif words[0] == "fails" and len(words) == 2:
                case["fails"] = int(words[1])
            else:
                raise ScanError(f"{path}:{number}: cannot read '{line.strip()}'")
    if case["design"] is None or case["fails"] is None or not case["edits"]:
        raise ScanError(f"{path}: a case needs a design, at least one edit and the failing chain")
    return case


def apply_case(case, chains, copy_path):
    with open(copy_path) as handle:
        text = handle.read()
    replacements = []
    for operation, chain_number, position in case["edits"]:
        flops = chains[chain_number]["flops"]
        lowest = 1 if operation == "open" else 2
        if not lowest <= position <= len(flops):
            raise ScanError(f"chain {chain_number} has {len(flops)} flops, no position {position} to {operation}")
        flop = flops[position - 1]
        statement = text[flop.start:flop.end]
        pin = re.search(r"\.SI\s*\((.*?)\)\s*[,)]", statement, re.DOTALL)
        if pin is None:
            raise ScanError(f"cannot find the SI pin of {flop.name} in {copy_path}")
        if operation == "open":
            new = ""
            say(f"case: open the scan input of {flop.name}, flop {position} of chain {chain_number}")
        else:
            before = flops[position - 2]
            earlier = re.search(r"\.SI\s*\((.*?)\)\s*[,)]", text[before.start:before.end], re.DOTALL)
            new = earlier.group(1)
            say(f"case: feed {flop.name}, flop {position} of chain {chain_number}, "
                f"from the scan input of {before.name}, which leaves the chain")
        replacements.append((flop.start + pin.start(1), flop.start + pin.end(1), new))
    for start, end, new in sorted(replacements, reverse=True):
        text = text[:start] + new + text[end:]
    with open(copy_path, "w") as handle:
        handle.write(text)


# Standard cell models from the kit's Liberty
def build_cells(folder):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise ScanError("FLOW_HOME is not set")
    library_folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    os.makedirs(folder, exist_ok=True)
    commands = []
    for group in LIBRARY_GROUPS:
        for flavour in LIBRARY_FLAVOURS:
            found = sorted(glob.glob(os.path.join(library_folder, f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*")))
            if len(found) != 1:
                raise ScanError(f"expected one {group} {flavour} TT library in {library_folder}, found {len(found)}")
            target = os.path.join(folder, os.path.basename(found[0]).removesuffix(".gz"))
            opener = gzip.open if found[0].endswith(".gz") else open
            with opener(found[0], "rb") as source, open(target, "wb") as copy:
                shutil.copyfileobj(source, copy)
            commands.append(f"read_liberty -ignore_miss_func {target}")
    cells = os.path.join(folder, "cells.v")
    commands.append(f"write_verilog -noattr {cells}")
    run(["yosys", "-q", "-l", os.path.join(folder, "yosys.log"), "-p", "; ".join(commands)],
        "Yosys cannot read the Liberty files", os.path.join(folder, "yosys.out"))
    with open(cells) as handle:
        if re.search(r"^module ICG", handle.read(), re.MULTILINE):
            raise ScanError("the Liberty models now contain a clock gate, which the testbench also defines")
    return cells


def run(command, failure, log, timeout=None):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=dict(os.environ, TMPDIR="/tmp"))
    except FileNotFoundError:
        raise ScanError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise ScanError(f"{failure}: time-out after {timeout} s, see {log}")
    if result.returncode != 0:
        with open(log) as handle:
            lines = [line.rstrip() for line in handle if "error" in line.lower()]
        for line in lines[:10]:
            print(line)
        raise ScanError(f"{failure}, see {log}")


# Testbench wrapper around the design
def write_wrapper(module, path):
    for port in ("clk", "scan_en", "scan_in", "scan_out"):
        if port not in module.directions:
            raise ScanError(f"{module.name} has no port {port}")
    driven = {"clk", "pclk", "rst_n", "presetn", "scan_en", "scan_in"}
    chains = len(port_bits(module, "scan_in"))
    if len(port_bits(module, "scan_out")) != chains:
        raise ScanError(f"{module.name} has {chains} scan inputs and {len(port_bits(module, 'scan_out'))} scan outputs")
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        width = len(port_bits(module, port))
        if port in driven or port == "scan_out":
            connections.append(f"    .{port} ({port})")
        elif direction == "input":
            connections.append(f"    .{port} ({width}'b0)")
        else:
            connections.append(f"    .{port} ()")
    with open(path, "w") as handle:
        handle.write("module scan_flush_dut (\n"
                     "  input clk,\n  input pclk,\n  input rst_n,\n  input presetn,\n  input scan_en,\n"
                     f"  input [{chains - 1}:0] scan_in,\n  output [{chains - 1}:0] scan_out\n);\n\n"
                     f"  {module.name} u_design (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")
    return chains


# Zero fill, walking one, alternating bits and a random pattern
# Each chain gets a random pattern of its own, so that two crossed chains fail.
def write_stimulus(chains, fill, path):
    columns = []
    for chain in range(chains):
        pattern = [0] * fill + [1] + [0] * fill
        pattern += [(step + 1) % 2 for step in range(fill)]
        generator = random.Random(7919 * (chain + 1))
        pattern += [generator.randint(0, 1) for _ in range(fill)]
        columns.append(pattern)
    with open(path, "w") as handle:
        for cycle in range(len(columns[0])):
            handle.write("".join(str(columns[chain][cycle]) for chain in reversed(range(chains))) + "\n")
    return columns


def judge_chain(chain, stimulus, responses, fill, expected):
    port = f"scan_out[{chain}]"
    first = fill - 1
    unknown = [cycle for cycle in range(first, len(responses)) if responses[cycle][chain] not in "01"]
    if unknown:
        return None, None, (f"{port} is unknown ({responses[unknown[0]][chain]}) in {len(unknown)} of "
                            f"{len(responses) - first} cycles after the fill of {fill} cycles, first in cycle {unknown[0]}")
    polarity = int(responses[first][chain])

    # Find the walking one
    length = None
    for cycle in range(fill, 2 * fill + 1):
        if int(responses[cycle][chain]) != polarity:
            length = cycle - fill
            break
    if length is None:
        return None, polarity, f"the walking one does not reach {port} within {fill} cycles"
    if length == 0:
        return 0, polarity, f"{port} follows scan_in[{chain}] in the same cycle (chain of length 0)"

    # Compare every cycle after the fill
    mismatches = []
    for cycle in range(first, len(responses)):
        wanted = (stimulus[cycle - length] if cycle >= length else 0) ^ polarity
        if int(responses[cycle][chain]) != wanted:
            mismatches.append((cycle, wanted))
    if mismatches:
        cycle, wanted = mismatches[0]
        return length, polarity, (f"wrong pattern at {port}, {len(mismatches)} bits differ, first in cycle {cycle} "
                                  f"(expected {wanted}, got {responses[cycle][chain]})")

    # Hold the flush to the netlist
    if expected is not None:
        if expected["error"]:
            return length, polarity, f"the netlist trace fails: {expected['error']}"
        if expected["end"] != port:
            return length, polarity, f"the netlist trace ends at {expected['end']}"
        if expected["length"] != length or expected["inversions"] % 2 != polarity:
            sense = "inverting" if polarity else "non-inverting"
            return length, polarity, (f"the flush gives {length} flops, {sense}, where the netlist traces "
                                      f"{expected['length']} flops and {expected['inversions']} inversions")
    return length, polarity, None


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a gate-level netlist")
    parser.add_argument("--design", required=True, help="top module of the simulation")
    parser.add_argument("--netlist", action="append", required=True, help="netlist file, once per level")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--case", help="netlist fault that the flush must catch")
    parser.add_argument("--timeout", type=int, default=7200, help="simulation limit in seconds")
    arguments = parser.parse_args()

    name = os.path.splitext(os.path.basename(arguments.case))[0] if arguments.case else arguments.design
    try:
        failures, verdicts = flush(arguments)
    except ScanError as error:
        say(f"FAIL {name}: {error}")
        return 1

    if arguments.case:
        case = read_case(arguments.case)
        others = [chain for chain, verdict in verdicts.items() if verdict and chain != case["fails"]]
        if not verdicts.get(case["fails"]):
            say(f"FAIL bad case {name}: the flush does not fail on chain {case['fails']}")
            return 1
        if others:
            say(f"FAIL bad case {name}: the flush also fails on chains {others}")
            return 1
        say(f"PASS bad case {name}: the flush fails on chain {case['fails']} ({verdicts[case['fails']]})")
        return 0
    if failures:
        say(f"FAIL {arguments.design}: " + "; ".join(failures))
        return 1
    say(f"PASS {arguments.design}: {len(verdicts)} chains flushed")
    return 0


def flush(arguments):
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise ScanError(f"{tool} is not installed")
    for path in arguments.netlist + [TESTBENCH] + ([arguments.case] if arguments.case else []):
        if not os.path.isfile(path):
            raise ScanError(f"{path} does not exist")
    if len(MACRO_MODELS) != 3:
        raise ScanError("expected three SRAM models in rtl/macros")

    # Copy the netlists, which the flow can rewrite during the run
    copies = []
    for number, path in enumerate(arguments.netlist):
        copy = os.path.join(out, f"netlist{number}_{os.path.basename(path)}")
        shutil.copyfile(path, copy)
        copies.append(copy)
        say(f"netlist {path}")

    # Trace the chains in the netlists
    modules = {}
    for copy in copies:
        for module in Parser(copy).modules().values():
            if module.name in modules:
                raise ScanError(f"module {module.name} is defined twice")
            modules[module.name] = module
    if arguments.design not in modules:
        raise ScanError(f"no netlist defines {arguments.design}")
    design = modules[arguments.design]
    tracer = Tracer(modules)
    traced = {chain_index(chain["start"]): chain for chain in tracer.trace(design)}
    flop_count = tracer.scan_flops(design)
    say(f"{arguments.design} holds {flop_count} scan flops")
    for chain, result in sorted(traced.items()):
        route = " through " + ", ".join(result["through"]) if result.get("through") else ""
        if result["error"]:
            say(f"netlist chain {chain}: {result['error']}")
        else:
            say(f"netlist chain {chain}: {result['start']} to {result['end']}{route}, "
                f"{result['length']} flops, {result['inversions']} inversions")

    # Break the netlist for a bad case
    if arguments.case:
        case = read_case(arguments.case)
        if case["design"] != arguments.design:
            raise ScanError(f"{arguments.case} applies to {case['design']}, not {arguments.design}")
        if any(chain["error"] for chain in traced.values()):
            raise ScanError("the chains of the netlist are broken before the edit")
        source = [copy for copy in copies if design.path == copy][0]
        apply_case(case, traced, source)

    # Size the stimulus from the longest chain
    lengths = [chain["length"] for chain in traced.values() if not chain["error"]]
    fill = (max(lengths) if len(lengths) == len(traced) else flop_count) + MARGIN
    chains = write_wrapper(design, os.path.join(out, "dut.v"))
    stimulus = write_stimulus(chains, fill, os.path.join(out, "stimulus.txt"))
    cycles = len(stimulus[0])
    say(f"{chains} chains, fill {fill} cycles, {cycles} cycles in all")

    # Compile and run
    say("deriving cell models from the Liberty files")
    cells = build_cells(os.path.join(out, "cells"))
    say("compiling with Icarus")
    program = os.path.join(out, "scan_flush.vvp")
    run(["iverilog", "-g2012", "-o", program, "-s", "scan_flush_tb",
         f"-Pscan_flush_tb.CHAINS={chains}", f"-Pscan_flush_tb.CYCLES={cycles}",
         cells, *MACRO_MODELS, *copies, os.path.join(out, "dut.v"), TESTBENCH],
        "Icarus cannot compile the netlist", os.path.join(out, "compile.log"))
    say("simulating")
    responses_path = os.path.join(out, "response.txt")
    if os.path.exists(responses_path):
        os.remove(responses_path)
    simulation_log = os.path.join(out, "simulation.log")
    with open(simulation_log, "w") as log:
        try:
            process = subprocess.Popen(["vvp", "-n", program, f"+stimulus={os.path.join(out, 'stimulus.txt')}",
                                        f"+response={responses_path}"], stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True)
        except FileNotFoundError:
            raise ScanError("vvp is not installed")
        for line in process.stdout:
            log.write(line)
            if line.startswith("scan:"):
                print(line.rstrip(), flush=True)
        try:
            process.wait(timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            raise ScanError(f"simulation time-out after {arguments.timeout} s")
    if process.returncode != 0:
        raise ScanError(f"the simulation stops with code {process.returncode}, see {simulation_log}")
    if not os.path.isfile(responses_path):
        raise ScanError(f"the simulation writes no response, see {simulation_log}")
    with open(responses_path) as handle:
        responses = [line.strip()[::-1] for line in handle if line.strip()]
    if len(responses) != cycles or any(len(line) != chains for line in responses):
        raise ScanError(f"the response has {len(responses)} lines for {cycles} cycles")

    # Judge each chain
    failures = []
    verdicts = {}
    total = 0
    for chain in range(chains):
        length, polarity, problem = judge_chain(chain, stimulus[chain], responses, fill, traced.get(chain))
        total += length or 0
        sense = {None: "unknown polarity", 0: "non-inverting", 1: "inverting"}[polarity]
        if problem:
            say(f"chain {chain} FAIL: {problem}")
            failures.append(f"chain {chain}")
        else:
            say(f"chain {chain}: scan_in[{chain}] to scan_out[{chain}], {length} flops, {sense}, PASS")
        verdicts[chain] = problem
    if not failures and total != flop_count:
        failures.append(f"the chains hold {total} flops, the netlist {flop_count} scan flops")
        say(f"FAIL: {failures[-1]}")
    return failures, verdicts


if __name__ == "__main__":
    sys.exit(main())
