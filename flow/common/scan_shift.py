#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODELS = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]
MACRO_MODELS = ["macros/fakeregfile_32x46.sv", "macros/fakeram7_128x64.sv"]
SCAN_LIMIT = 500

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(L|R|SL)$")
LATCH = re.compile(r"^(DLL|DHL)x\d+_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(L|R|SL)$")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DLL|DHL)\w*$")
FIRST_SYNC_STAGE = re.compile(r"u_sync[^.]*\.stage1")


# netlist reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


class Instance:
    __slots__ = ("master", "name", "pins")

    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.aliases = {}

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise SyntaxError("expected %r, found %r near token %d" % (expected, token, self.position))
        self.position += 1
        return token

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if re.match(r"\d+'", token):
            width, value = token.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]))[2:]
            digits = digits.zfill(int(width))[-int(width):]
            return ["1'b" + digit for digit in digits]
        name = token
        if self.peek() == "[" and not name.startswith("\\"):
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, i) for i in range(high, low + step, step)]
            self.take("]")
            return ["%s[%d]" % (name, high)]
        return module.bits(name)

    def modules(self):
        modules = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(self.take())
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
            self.take(";")
            self.items(module)
            modules[module.name] = module
        return modules

    def items(self, module):
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                bounds = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if bounds:
                        module.ranges[name] = bounds
                    if token != "wire":
                        module.direction[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                for a, b in zip(left, right):
                    module.aliases[a] = b
            else:
                instance = Instance(token, self.take())
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    bits = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                    instance.pins[pin] = bits
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append(instance)


def read_netlist(path):
    with open(path) as source:
        return Parser(tokenize(source.read())).modules()


# pin directions of cells and macros

def kit_cells():
    cells = {}
    for name in KIT_FILES + ["empty.v"]:
        with open(os.path.join(CELL_MODELS, name)) as source:
            text = source.read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(\(([^)]*)\))?\s*;(.*?)\bendmodule", text, re.S):
            ports = [p.strip() for p in (match.group(3) or "").split(",") if p.strip()]
            direction = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", match.group(4), re.M):
                for port in declaration.group(2).split(","):
                    direction[port.strip()] = declaration.group(1)
            cells[match.group(1)] = (ports, direction)
    return cells


def macro_cells():
    cells = {}
    for name in MACRO_MODELS:
        with open(os.path.join(ROOT, name)) as source:
            text = source.read()
        module = re.search(r"module\s+(\w+)", text).group(1)
        direction = {}
        ports = []
        for match in re.finditer(r"\b(input|output)\s+logic\s*(\[(\d+):(\d+)\])?\s*(\w+)", text):
            ports.append(match.group(5))
            if match.group(2):
                msb, lsb = int(match.group(3)), int(match.group(4))
                for i in range(min(msb, lsb), max(msb, lsb) + 1):
                    direction["%s[%d]" % (match.group(5), i)] = match.group(1)
            else:
                direction[match.group(5)] = match.group(1)
        cells[module] = (ports, direction)
    return cells


def twin(master):
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)


class Design:
    """One netlist module with its connectivity, bit by bit."""

    def __init__(self, module, modules, cells):
        self.module = module
        self.modules = modules
        self.parent = {}
        for a, b in module.aliases.items():
            self.union(a, b)
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.pin_net = []
        for index, instance in enumerate(module.instances):
            nets = {}
            if instance.master in modules:
                child = modules[instance.master]
                declared = []
                for pin, bits in instance.pins.items():
                    names = child.bits(pin)
                    if len(names) != len(bits):
                        raise SyntaxError("%s.%s: %d bits on a %d-bit port" % (instance.name, pin, len(bits), len(names)))
                    for name, bit in zip(names, bits):
                        nets[name] = self.find(bit)
                        declared.append((name, child.direction.get(pin)))
                directions = dict(declared)
            else:
                master = instance.master
                if master not in cells:
                    master = twin(master)
                if master not in cells:
                    raise KeyError("no model of %s (%s)" % (instance.master, instance.name))
                ports, directions = cells[master]
                for pin, bits in instance.pins.items():
                    if len(bits) == 1:
                        nets[pin] = self.find(bits[0])
                    else:
                        for offset, bit in enumerate(bits):
                            nets["%s[%d]" % (pin, len(bits) - 1 - offset)] = self.find(bit)
            for pin, net in nets.items():
                if directions.get(pin) == "output":
                    self.drivers[net].append((index, pin))
                else:
                    self.loads[net].append((index, pin))
            self.pin_net.append(nets)
        self.inputs = {}
        self.outputs = {}
        for port in module.ports:
            for bit in module.bits(port):
                if module.direction.get(port) == "input":
                    self.inputs[self.find(bit)] = bit
                else:
                    self.outputs.setdefault(self.find(bit), []).append(bit)
        self.clock_roots = {}

    def find(self, bit):
        parent = self.parent
        while bit in parent and parent[bit] != bit:
            bit = parent[bit]
        return bit

    def union(self, a, b):
        ra, rb = self.find(a), self.find(b)
        if ra != rb:
            self.parent[ra] = rb

    def net(self, index, pin):
        return self.pin_net[index].get(pin)

    # the input port behind a clock pin, through buffers, inverters and clock gates
    def clock_root(self, net):
        path = []
        while net not in self.clock_roots:
            path.append(net)
            if net in self.inputs:
                root = self.inputs[net]
                break
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                root = None
                break
            index, pin = drivers[0]
            master = self.module.instances[index].master
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.net(index, "A")
            elif CLOCK_GATE.match(master):
                net = self.net(index, "CLK")
            else:
                root = None
                break
            if net is None or len(path) > 200:
                root = None
                break
        else:
            root = self.clock_roots[net]
        for step in path:
            self.clock_roots[step] = root
        return root


class ChainError(Exception):
    pass


class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.designs = {}
        self.traces = {}

    def design(self, name):
        if name not in self.designs:
            self.designs[name] = Design(self.modules[name], self.modules, self.cells)
        return self.designs[name]

    # chain successors of a net, through buffers and inverters
    def successors(self, design, net):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in design.outputs.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("out", port, parity))
            for index, pin in design.loads.get(net, []):
                instance = design.module.instances[index]
                master = instance.master
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", index, parity))
                elif master in self.modules and pin.startswith("scan_in["):
                    found.append(("block", (index, int(pin[8:-1])), parity))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    out = design.net(index, "Y")
                    if out is not None:
                        stack.append((out, parity ^ (1 if INVERTER.match(master) else 0)))
                elif LATCH.match(master) and pin == "D":
                    found.append(("latch", index, parity))
        return found

    def trace(self, module_name, chain):
        key = (module_name, chain)
        if key in self.traces:
            return self.traces[key]
        design = self.design(module_name)
        target = "scan_out[%d]" % chain
        start = "scan_in[%d]" % chain
        net = design.find(start)
        if start not in design.module.bits("scan_in"):
            raise ChainError("no port %s" % start)
        flops = []
        latches = []
        blocks = []
        parity = 0
        seen = set()
        while True:
            found = self.successors(design, net)
            if not found:
                raise ChainError("ends after %d flops at net %s" % (len(flops), net))
            if len(found) > 1:
                raise ChainError("forks after %d flops at net %s" % (len(flops), net))
            kind, item, inversions = found[0]
            parity ^= inversions
            if kind == "out":
                if item != target:
                    raise ChainError("reaches %s after %d flops" % (item, len(flops)))
                break
            if kind == "flop":
                instance = design.module.instances[item]
                if item in seen:
                    raise ChainError("loops at %s" % instance.name)
                seen.add(item)
                root = design.clock_root(design.net(item, "CLK"))
                flops.append((instance.name, root, item))
                parity ^= 1
                net = design.net(item, "QN")
            elif kind == "latch":
                instance = design.module.instances[item]
                root = design.clock_root(design.net(item, "CLK"))
                latches.append((instance.name, root, len(flops)))
                net = design.net(item, "Q")
            else:
                index, inner = item
                if (index, inner) in seen:
                    raise ChainError("loops at %s chain %d" % (design.module.instances[index].name, inner))
                seen.add((index, inner))
                instance = design.module.instances[index]
                try:
                    result = self.trace(instance.master, inner)
                except ChainError as error:
                    raise ChainError("in %s chain %d: %s" % (instance.name, inner, error))
                for name, root, child_index in result["flops"]:
                    parent_root = None
                    if root is not None:
                        parent_root = design.clock_root(design.net(index, root))
                    flops.append((instance.name + "/" + name, parent_root, None))
                for name, root, position in result["latches"]:
                    latches.append((instance.name + "/" + name, root, len(flops)))
                blocks.append((instance.name, inner, len(result["flops"])))
                parity ^= result["parity"]
                net = design.net(index, "scan_out[%d]" % inner)
            if net is None:
                raise ChainError("output pin open after %d flops" % len(flops))
        result = {"flops": flops, "latches": latches, "blocks": blocks, "parity": parity}
        self.traces[key] = result
        return result


def trace_all(tracer, module_name):
    results = {}
    errors = {}
    for chain in range(len(tracer.modules[module_name].bits("scan_in"))):
        try:
            results[chain] = tracer.trace(module_name, chain)
        except ChainError as error:
            errors[chain] = str(error)
    return results, errors


# every scan flop must sit on exactly one chain, every block chain be passed once
def coverage(tracer, module_name, results):
    problems = []
    design = tracer.design(module_name)
    counts = defaultdict(int)
    passes = defaultdict(int)
    for result in results.values():
        for name, root, index in result["flops"]:
            if index is not None:
                counts[index] += 1
        for block, inner, length in result["blocks"]:
            passes[(block, inner)] += 1
    missing = []
    for index, instance in enumerate(design.module.instances):
        if SCAN_FLOP.match(instance.master) and counts[index] == 0:
            missing.append(instance.name)
        elif SCAN_FLOP.match(instance.master) and counts[index] > 1:
            problems.append("%s is on %d chains" % (instance.name, counts[index]))
        elif instance.master in tracer.modules:
            for inner in range(len(tracer.modules[instance.master].bits("scan_in"))):
                if passes[(instance.name, inner)] != 1:
                    problems.append("%s chain %d is passed %d times" % (instance.name, inner, passes[(instance.name, inner)]))
    if missing:
        problems.append("%d scan flops on no traced chain, the first %s" % (len(missing), missing[0]))
    return problems


# own models for cells the kit has only in RVT, and scan flops with a launch delay

def write_models(path, modules, cells, macros):
    used = set()
    for module in modules.values():
        for instance in module.instances:
            if instance.master not in modules and instance.master not in macros:
                used.add(instance.master)
    lines = ["`timescale 1ns/10ps", ""]
    for master in sorted(used):
        base = twin(master)
        if base not in cells:
            raise KeyError("no model of %s" % master)
        ports, direction = cells[base]
        if master in cells and ports and not SEQUENTIAL.match(master):
            continue
        lines.append("module %s (%s);" % (master, ", ".join(ports)))
        for port in ports:
            lines.append("  %s %s;" % (direction[port], port))
        if SEQUENTIAL.match(master):
            # Flops and latches launch 10 ps after the clock edge, so that a flop
            # whose clock passes more zero-delay gates still samples the old data.
            outputs = [p for p in ports if direction[p] == "output"]
            for port in outputs:
                lines.append("  wire %s_launch;" % port)
            connections = [".%s(%s)" % (p, p + "_launch" if p in outputs else p) for p in ports]
            lines.append("  kit_%s model (%s);" % (base, ", ".join(connections)))
            for port in outputs:
                lines.append("  assign #0.01 %s = %s_launch;" % (port, port))
        elif ports:
            lines.append("  %s model (%s);" % (base, ", ".join(".%s(%s)" % (p, p) for p in ports)))
        lines.append("endmodule")
        lines.append("")
    with open(path, "w") as out:
        out.write("\n".join(lines))


# The kit's flops and latches are renamed kit_* in a copy in the work folder, so
# that the models with a launch delay can take their names in every flavor.
def write_kit_sequential(path):
    with open(os.path.join(CELL_MODELS, "asap7sc7p5t_SEQ_RVT_TT_220101.v")) as source:
        text = source.read()
    text = re.sub(r"\bmodule\s+((SDF|DFF|DLL|DHL)\w*_ASAP7_75t_R)\b", r"module kit_\1", text)
    with open(path, "w") as out:
        out.write(text)


# reporting and checks

def describe(results, errors, ports, failing, simulated):
    lines = ["%-6s %-6s %-9s %-9s %-7s %s" % ("chain", "flops", "clock", "inverted", "result", "last flop")]
    for chain in range(ports):
        if chain in errors:
            lines.append("%-6d %-6s %-9s %-9s %-7s %s" % (chain, "-", "-", "-", "broken", errors[chain]))
            continue
        result = results[chain]
        roots = sorted(set(str(root) for name, root, index in result["flops"]))
        last = result["flops"][-1][0].replace("\\", "") if result["flops"] else "-"
        verdict = "FAIL" if chain in failing else ("pass" if simulated else "not run")
        lines.append("%-6d %-6d %-9s %-9s %-7s %s" % (chain, len(result["flops"]), "+".join(roots),
                                                     "yes" if result["parity"] else "no", verdict, last))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--db", help="database of the level")
    parser.add_argument("--netlist", help="netlist of the level instead of the database")
    parser.add_argument("--slice-db", help="slice database, for the top")
    parser.add_argument("--slice-netlist", help="slice netlist instead of the database, for the top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--check-bits", type=int, default=128)
    args = parser.parse_args()

    started = time.time()
    os.makedirs(args.work, exist_ok=True)
    top_name = "stlf_slice" if args.level == "slice" else "stlf"

    # netlists
    def netlist(db, given, name):
        if given:
            return given
        if not db:
            sys.exit("scan: give a database or a netlist for the %s" % name)
        path = os.path.join(args.work, name + ".v")
        env = dict(os.environ, STLF_DB=db, STLF_NETLIST=path)
        subprocess.run(["openroad", "-threads", "1", "-no_init", "-exit",
                        os.path.join(ROOT, "flow", "common", "scan_shift.tcl")],
                       env=env, check=True, stdout=subprocess.DEVNULL)
        return path

    files = [netlist(args.db, args.netlist, args.level)]
    if args.level == "top":
        files.append(netlist(args.slice_db, args.slice_netlist, "slice"))
    modules = {}
    for path in files:
        modules.update(read_netlist(path))
    if top_name not in modules:
        sys.exit("scan: no module %s in %s" % (top_name, " ".join(files)))
    for module in list(modules):
        if module not in (top_name, "stlf_slice"):
            sys.exit("scan: unexpected module %s in the netlists" % module)
    if args.level == "top" and "stlf_slice" not in modules:
        sys.exit("scan: the slice netlist has no module stlf_slice")
    read_time = time.time()

    # chains
    cells = kit_cells()
    macros = macro_cells()
    cells.update(macros)
    tracer = Tracer(modules, cells)
    top = modules[top_name]
    ports = len(top.bits("scan_in"))
    if len(top.bits("scan_out")) != ports:
        sys.exit("scan: %d scan_in but %d scan_out ports" % (ports, len(top.bits("scan_out"))))
    results, errors = trace_all(tracer, top_name)
    problems = coverage(tracer, top_name, results)
    if args.level == "top":
        slice_results, slice_errors = trace_all(tracer, "stlf_slice")
        problems += ["stlf_slice: " + p for p in coverage(tracer, "stlf_slice", slice_results)]
        problems += ["stlf_slice: chain %d broken: %s" % item for item in sorted(slice_errors.items())]

    # own chains first, the last of them on ring_clk, then 16 for every slice
    own_count = ports - (64 if args.level == "top" else 0)
    expected_clock = {}
    for chain in range(ports):
        if chain < own_count:
            expected_clock[chain] = "ring_clk" if chain == own_count - 1 else "clk"
        else:
            slice_index, inner = divmod(chain - own_count, 16)
            expected_clock[chain] = "ring_clk" if inner == 15 else "clk"
            if chain in results:
                blocks = results[chain]["blocks"]
                wanted = ("u_slice%d" % slice_index, inner)
                if [(name, number) for name, number, length in blocks] != [wanted]:
                    problems.append("chain %d passes %s, not %s chain %d" % (
                        chain, ", ".join("%s chain %d" % (n, j) for n, j, l in blocks) or "no slice", *wanted))

    for chain, result in sorted(results.items()):
        flops = result["flops"]
        roots = set(root for name, root, index in flops)
        if len(flops) == 0:
            problems.append("chain %d holds no flop" % chain)
        if len(flops) > SCAN_LIMIT:
            problems.append("chain %d holds %d flops, more than %d" % (chain, len(flops), SCAN_LIMIT))
        if len(roots) > 1:
            problems.append("chain %d mixes clocks %s" % (chain, ", ".join(sorted(str(r) for r in roots))))
        elif roots and roots != {expected_clock[chain]}:
            problems.append("chain %d is clocked by %s, expected %s" % (chain, roots.pop(), expected_clock[chain]))
        if flops and FIRST_SYNC_STAGE.search(flops[-1][0]):
            problems.append("chain %d ends on the first synchronizer stage %s" % (chain, flops[-1][0]))
        for name, root, position in result["latches"]:
            problems.append("chain %d holds latch %s after flop %d" % (chain, name, position))

    for chain, message in sorted(errors.items()):
        problems.append("chain %d broken: %s" % (chain, message))
    trace_time = time.time()

    # simulation
    chain_file = os.path.join(args.work, "chains.txt")
    with open(chain_file, "w") as out:
        for chain in range(ports):
            if chain in results:
                result = results[chain]
                clock = 1 if result["flops"] and result["flops"][0][1] == "ring_clk" else 0
                out.write("%d %d %d %d\n" % (chain, len(result["flops"]), result["parity"], clock))
    models = os.path.join(args.work, "cell_models.v")
    write_models(models, modules, cells, macros)
    sequential = os.path.join(args.work, "kit_sequential.v")
    write_kit_sequential(sequential)

    simulation = os.path.join(args.work, "scan_shift.vvp")
    sources = [os.path.join(ROOT, "tb", "scan", "scan_shift_tb.sv")] + files + [models, sequential]
    sources += [os.path.join(CELL_MODELS, name) for name in KIT_FILES if "SEQ" not in name]
    sources += [os.path.join(ROOT, name) for name in MACRO_MODELS]
    compile_log = os.path.join(args.work, "compile.log")
    with open(compile_log, "w") as log:
        status = subprocess.run(["iverilog", "-g2012", "-o", simulation, "-s", "scan_shift_tb",
                                 "-DSCAN_DUT=%s" % top_name, "-DSCAN_PORTS=%d" % ports] + sources,
                                stdout=log, stderr=subprocess.STDOUT).returncode
    compile_time = time.time()
    if status != 0:
        print("scan: compilation failed, see %s" % compile_log)
        sys.exit(1)

    sim_log = os.path.join(args.work, "simulation.log")
    with open(sim_log, "w") as log:
        status = subprocess.run(["vvp", "-n", simulation, "+chains=" + chain_file,
                                 "+seed=%d" % args.seed, "+check_bits=%d" % args.check_bits],
                                stdout=log, stderr=subprocess.STDOUT).returncode
    sim_time = time.time()
    with open(sim_log) as log:
        sim_lines = log.read().splitlines()
    passed = status == 0 and any(line.startswith("SHIFT PASS") for line in sim_lines)

    summary = [
        "scan shift, level %s, %d scan ports, %d chains traced, %d flops on them" % (
            args.level, ports, len(results), sum(len(r["flops"]) for r in results.values())),
        "netlists: %s" % ", ".join(files),
    ]
    failing = set(int(line.split()[1]) for line in sim_lines if re.match(r"chain \d+ FAIL", line))
    complete = any(line.startswith("SHIFT ") for line in sim_lines)
    summary += describe(results, errors, ports, failing, complete)
    summary.append("")
    summary += ["simulation: " + line for line in sim_lines if line.startswith(("SHIFT", "chain"))]
    summary.append("")
    summary.append("times: netlist %.0f s, trace %.0f s, compile %.0f s, simulation %.0f s" % (
        read_time - started, trace_time - read_time, compile_time - trace_time, sim_time - compile_time))
    for problem in problems[:40]:
        summary.append("FAIL " + problem)
    if len(problems) > 40:
        summary.append("FAIL and %d more" % (len(problems) - 40))
    if not passed:
        summary.append("FAIL simulation%s, see %s" % (" (exit %d)" % status if status else "", sim_log))
    ok = passed and not problems
    summary.append("SCAN %s" % ("PASS" if ok else "FAIL"))
    with open(os.path.join(args.work, "scan_shift.txt"), "w") as out:
        out.write("\n".join(summary) + "\n")
    print("\n".join(summary))
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
