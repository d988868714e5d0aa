#!/usr/bin/env python3
# Scan shift simulation

import argparse
import fnmatch
import gzip
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
RAM_MODEL = ROOT / "rtl" / "macros" / "fakeregfile_128x64.sv"
GENERATOR = "scripts/scan_sim.py"

# Library groups and versions as the platform lists them
LIBERTY_GROUPS = [
    ("AO", "211120", ".lib.gz"),
    ("INVBUF", "220122", ".lib.gz"),
    ("OA", "211120", ".lib.gz"),
    ("SIMPLE", "211120", ".lib.gz"),
    ("SEQ", "220123", ".lib"),
]
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Scan flop pins, as the stitching script uses them
SCAN_IN_PIN = "SI"
SCAN_ENABLE_PIN = "SE"

# Time-outs in seconds
YOSYS_TIMEOUT = 600
BUILD_TIMEOUT = 3600
RUN_TIMEOUT = 1800


class ScanError(Exception):
    pass


log = None


def say(message):
    print(f"scan-sim: {message}", flush=True)
    if log is not None:
        log.write(message + "\n")
        log.flush()


# Liberty expressions

def parse_expression(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!'()*&+|^01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def operand():
        token = take()
        if token == "!":
            node = ("not", operand())
        elif token == "(":
            node = alternatives()
            if take() != ")":
                raise ScanError(f"unbalanced Liberty function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise ScanError(f"unexpected {token!r} in Liberty function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = operand()
        while peek() == "^":
            take()
            node = ("xor", node, operand())
        return node

    def product():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def alternatives():
        node = product()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, product())
        return node

    tree = alternatives()
    if position != len(tokens):
        raise ScanError(f"trailing text in Liberty function {text!r}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "pin":
        return values[tree[1]]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def verilog_expression(tree):
    kind = tree[0]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "pin":
        return tree[1]
    if kind == "not":
        return f"~{verilog_expression(tree[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_expression(tree[1])} {operator} {verilog_expression(tree[2])})"


# Liberty cells

def liberty_files(cells):
    vts = set()
    for name in cells:
        match = re.search(r"_ASAP7_75t_([A-Z]+)$", name)
        if match:
            vts.add(match.group(1))
    files = []
    for vt in sorted(vts):
        if vt not in VT_NAMES:
            raise ScanError(f"unknown threshold voltage suffix _{vt}")
        for group, version, extension in LIBERTY_GROUPS:
            path = PLATFORM / "lib" / "NLDM" / f"asap7sc7p5t_{group}_{VT_NAMES[vt]}_TT_nldm_{version}{extension}"
            if not path.exists():
                raise ScanError(f"missing Liberty file {path}")
            files.append(path)
    return files


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        cell = None
        group = None
        table = None
        with opener(path, "rt") as handle:
            for line in handle:
                if table is not None:
                    table["text"] += line
                    if table["text"].count('"') >= 2:
                        cell["statetable"] = table
                        table = None
                    continue
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    name = match.group(1)
                    cell = {"pins": {}, "ff": None, "icg": False, "statetable": None} if name in wanted else None
                    if cell is not None:
                        cells[name] = cell
                    group = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    group = cell["pins"].setdefault(match.group(1), {"direction": None, "function": None})
                    continue
                match = re.match(r'\s*ff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)', line)
                if match:
                    group = cell["ff"] = {"state": match.group(1), "inverse": match.group(2)}
                    continue
                match = re.match(r'\s*statetable\s*\(\s*"([^"]*)"\s*,\s*"([^"]*)"\s*\)', line)
                if match:
                    table = {"inputs": match.group(1).split(), "state": match.group(2), "text": ""}
                    group = None
                    continue
                if re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    cell["icg"] = True
                    continue
                match = re.match(r'\s*(direction|function|state_function|clocked_on|next_state)\s*:\s*"?([^";]*)"?\s*;', line)
                if match and group is not None:
                    group[match.group(1)] = match.group(2).strip()
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise ScanError(f"no Liberty cell for {', '.join(missing[:10])}")
    return cells


class CellKind:
    def __init__(self, name, cell):
        self.name = name
        self.inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
        self.outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
        self.kind = "logic"
        self.through = None
        self.inverting = 0
        if cell["icg"]:
            self.kind = "clock_gate"
            self.through = "CLK"
        elif cell["ff"] is not None:
            self.kind = "scan_flop" if SCAN_IN_PIN in self.inputs else "flop"
            if self.kind == "scan_flop":
                self.inverting = self.scan_inversion(cell)
        elif len(self.inputs) == 1 and len(self.outputs) == 1:
            function = cell["pins"][self.outputs[0]]["function"] or ""
            tree = parse_expression(function)
            if tree == ("pin", self.inputs[0]):
                self.kind = "buffer"
            elif tree == ("not", ("pin", self.inputs[0])):
                self.kind = "buffer"
                self.inverting = 1
            if self.kind == "buffer":
                self.through = self.inputs[0]

    def scan_inversion(self, cell):
        # Evaluate the flop in shift: the stored state and then the output, for both SI values
        flop = cell["ff"]
        next_state = parse_expression(flop["next_state"])
        if len(self.outputs) != 1:
            raise ScanError(f"{self.name} has {len(self.outputs)} outputs")
        output = parse_expression(cell["pins"][self.outputs[0]]["function"])
        results = set()
        for data in (0, 1):
            for scan in (0, 1):
                values = {pin: 0 for pin in self.inputs}
                values.update({"D": data, SCAN_IN_PIN: scan, SCAN_ENABLE_PIN: 1})
                state = evaluate(next_state, values)
                values.update({flop["state"]: state, flop["inverse"]: 1 - state})
                results.add(evaluate(output, values) ^ scan)
        if len(results) != 1:
            raise ScanError(f"{self.name} does not shift SI to its output with {SCAN_ENABLE_PIN} high")
        return results.pop()


def clock_gate_model(name, cell):
    table = cell["statetable"]
    if table is None:
        raise ScanError(f"clock gate {name} has no statetable")
    rows = re.sub(r'[\\"]', " ", table["text"].split(":", 1)[1]).rsplit(";", 1)[0]
    inputs = table["inputs"]
    state = table["state"]
    conditions = []
    for row in rows.split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs):
            raise ScanError(f"unparsed statetable row {row.strip()!r} of {name}")
        levels, _, result = fields
        if result == ["N"]:
            continue
        if result not in (["L"], ["H"]):
            raise ScanError(f"unexpected next state {result} in the statetable of {name}")
        terms = [f"{pin} == 1'b{'1' if level == 'H' else '0'}" for pin, level in zip(inputs, levels) if level != "-"]
        conditions.append((" && ".join(terms) or "1'b1", "1'b1" if result == ["H"] else "1'b0"))
    output = next(pin for pin in cell["pins"] if cell["pins"][pin]["direction"] == "output")
    function = verilog_expression(parse_expression(cell["pins"][output]["state_function"]))
    ports = [pin for pin in cell["pins"] if cell["pins"][pin]["direction"] in ("input", "output")]
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in ports:
        lines.append(f"  {cell['pins'][pin]['direction']} {pin};")
    lines.append(f"  reg {state};")
    lines.append("  always_latch begin")
    for index, (condition, value) in enumerate(conditions):
        keyword = "if" if index == 0 else "else if"
        lines.append(f"    {keyword} ({condition}) {state} = {value};")
    lines.append("  end")
    lines.append(f"  assign {output} = {function};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Structural Verilog

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]|\S", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.ranges = {}
        self.instances = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for name in self.order if self.ports[name] == direction for bit in self.bits(name)]


def read_netlist(path):
    text = path.read_text()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    position = 0
    modules = {}

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ScanError(f"{path}: unexpected end of file")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise ScanError(f"{path}: expected {expected!r}, found {token!r} near token {position}")
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def number():
        token = take()
        if not token.isdigit():
            raise ScanError(f"{path}: expected a number, found {token!r}")
        return int(token)

    def expression(module):
        token = take()
        if token == "{":
            bits = expression(module)
            while peek() == ",":
                take()
                bits += expression(module)
            take("}")
            return bits
        match = re.match(r"(\d+)'([bBhHdD])([0-9a-fA-FxXzZ_]+)$", token)
        if match:
            width = int(match.group(1))
            base = {"b": 2, "h": 16, "d": 10}[match.group(2).lower()]
            value = int(match.group(3).replace("_", ""), base)
            return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]
        if token.startswith("\\"):
            return [token]
        if not re.match(r"[A-Za-z_]", token):
            raise ScanError(f"{path}: unexpected {token!r} in a connection")
        if peek() == "[":
            take()
            msb = number()
            lsb = msb
            if peek() == ":":
                take()
                lsb = number()
            take("]")
            step = -1 if msb >= lsb else 1
            return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
        return module.bits(token)

    while position < len(tokens):
        take("module")
        module = Module(take())
        take("(")
        while take() != ")":
            pass
        take(";")
        while True:
            keyword = take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                span = None
                if peek() == "[":
                    take()
                    msb = number()
                    take(":")
                    lsb = number()
                    take("]")
                    span = (msb, lsb)
                while True:
                    name = take()
                    if span is not None:
                        module.ranges[name] = span
                    if keyword != "wire":
                        module.ports[name] = keyword
                        module.order.append(name)
                    if take() == ";":
                        break
                continue
            if keyword == "assign":
                target = expression(module)
                take("=")
                source = expression(module)
                take(";")
                if len(target) != len(source):
                    raise ScanError(f"{path}: assignment of {len(source)} bits to {len(target)}")
                for index, (left, right) in enumerate(zip(target, source)):
                    module.instances[f"assign{len(module.instances)}_{index}"] = ("=", {"A": [right], "Y": [left]})
                continue
            master = keyword
            if peek() == "#":
                raise ScanError(f"{path}: parameters on {master} are not expected in a gate netlist")
            name = take()
            take("(")
            pins = {}
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                pins[pin] = [] if peek() == ")" else expression(module)
                take(")")
                if peek() == ",":
                    take()
            take(")")
            take(";")
            if name in module.instances:
                raise ScanError(f"{path}: instance {name} appears twice")
            module.instances[name] = (master, pins)
        modules[module.name] = module
    if not modules:
        raise ScanError(f"{path}: no module")
    return modules


def read_port_ranges(path, module_name):
    # Port widths of a behavioural model, from its ANSI header
    text = path.read_text()
    header = re.search(rf"module\s+{module_name}\s*\((.*?)\);", text, re.S)
    if not header:
        raise ScanError(f"{path}: no module {module_name}")
    module = Module(module_name)
    for match in re.finditer(r"(input|output)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header.group(1)):
        direction, msb, lsb, name = match.groups()
        module.ports[name] = direction
        module.order.append(name)
        if msb is not None:
            module.ranges[name] = (int(msb), int(lsb))
    return module


# Connectivity of one module

class View:
    def __init__(self, module, kinds, blocks):
        self.module = module
        self.kinds = kinds
        self.blocks = blocks
        self.driver = {}
        self.loads = {}
        self.pins = {}
        for name, (master, connections) in module.instances.items():
            bound = {}
            for pin, bits in connections.items():
                width = self.pin_width(master, pin)
                if bits and len(bits) != width:
                    raise ScanError(f"{name}: pin {pin} of {master} has {width} bits, {len(bits)} connected")
                names = self.pin_bits(master, pin)
                for pin_bit, net in zip(names, bits):
                    bound[pin_bit] = net
                    if self.direction(master, pin) == "output":
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
            self.pins[name] = bound
        for bit in module.port_bits("input"):
            self.driver[bit] = (None, bit)

    def pin_width(self, master, pin):
        return len(self.pin_bits(master, pin))

    def pin_bits(self, master, pin):
        if master in self.blocks:
            return self.blocks[master].bits(pin)
        return [pin]

    def direction(self, master, pin):
        if master == "=":
            return "output" if pin == "Y" else "input"
        if master in self.blocks:
            return self.blocks[master].ports.get(pin)
        kind = self.kinds[master]
        return "output" if pin in kind.outputs else "input"

    def master(self, instance):
        return self.module.instances[instance][0]

    def output_net(self, instance):
        master = self.master(instance)
        if master == "=":
            return self.pins[instance].get("Y")
        return self.pins[instance].get(self.kinds[master].outputs[0])

    def follow(self, net, scan_outputs):
        # Scan inputs that a net reaches through buffers and inverters, with the inversion on the way
        found = []
        pending = [(net, 0)]
        seen = {}
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                if seen[current] != inverted:
                    raise ScanError(f"net {current} is reached with both polarities")
                continue
            seen[current] = inverted
            if current in scan_outputs:
                found.append(("port", current, inverted))
            for instance, pin in self.loads.get(current, []):
                master = self.master(instance)
                if master == "=":
                    pending.append((self.pins[instance]["Y"], inverted))
                elif master in self.blocks:
                    if pin.startswith("scan_in["):
                        found.append(("block", (instance, pin), inverted))
                else:
                    kind = self.kinds[master]
                    if kind.kind == "buffer":
                        output = self.output_net(instance)
                        if output is not None:
                            pending.append((output, inverted ^ kind.inverting))
                    elif kind.kind == "scan_flop" and pin == SCAN_IN_PIN:
                        found.append(("flop", instance, inverted))
        return found

    def clock_root(self, net, cache):
        path = []
        while net not in cache:
            if net in path:
                root = f"a loop through {net}"
                break
            path.append(net)
            instance, pin = self.driver.get(net, (None, None))
            if instance is None:
                root = pin if pin is not None else f"undriven net {net}"
                break
            master = self.master(instance)
            if master == "=":
                net = self.pins[instance]["A"]
                continue
            kind = self.kinds.get(master)
            if kind is None or kind.through is None:
                root = f"{master} {instance}"
                break
            net = self.pins[instance].get(kind.through)
        else:
            root = cache[net]
        for step in path:
            cache[step] = root
        return root


class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.inverting = 0
        self.flops = []
        self.blocks = []
        self.domains = set()
        self.last = None
        self.error = None


def trace_chains(view, count, block_chains):
    scan_outputs = {f"scan_out[{index}]" for index in range(count)}
    clock_cache = {}
    owner = {}
    block_owner = {}
    chains = []
    for index in range(count):
        chain = Chain(index)
        chains.append(chain)
        net = f"scan_in[{index}]"
        if net not in view.driver:
            chain.error = f"no port {net}"
            continue
        while True:
            found = view.follow(net, scan_outputs)
            if len(found) != 1:
                where = chain.last or net
                what = "reaches no scan input" if not found else f"reaches {len(found)} scan inputs"
                chain.error = f"broken after {where}: it {what}"
                break
            kind, target, inverted = found[0]
            chain.inverting ^= inverted
            if kind == "port":
                if target != f"scan_out[{index}]":
                    chain.error = f"ends on {target}"
                break
            if kind == "flop":
                if target in owner:
                    chain.error = f"reaches {target} of chain {owner[target]} again"
                    break
                owner[target] = index
                master = view.master(target)
                chain.flops.append(target)
                chain.length += 1
                chain.inverting ^= view.kinds[master].inverting
                chain.domains.add(view.clock_root(view.pins[target]["CLK"], clock_cache))
                chain.last = target
                net = view.output_net(target)
            else:
                instance, pin = target
                sub_index = int(re.search(r"\[(\d+)\]", pin).group(1))
                sub_chain = block_chains[sub_index]
                if target in block_owner:
                    chain.error = f"reaches chain {sub_index} of {instance}, which chain {block_owner[target]} has taken"
                    break
                block_owner[target] = index
                if sub_chain.error:
                    chain.error = f"runs into the broken chain {sub_index} of {instance}"
                    break
                chain.blocks.append((instance, sub_index))
                chain.length += sub_chain.length
                chain.inverting ^= sub_chain.inverting
                clock_pin = view.pins[instance].get("core_clk")
                for domain in sub_chain.domains:
                    chain.domains.add(view.clock_root(clock_pin, clock_cache) if domain == "core_clk" else domain)
                chain.last = f"{instance}/{sub_chain.last}"
                net = view.pins[instance].get(f"scan_out[{sub_index}]")
                if net is None:
                    chain.error = f"scan_out[{sub_index}] of {instance} is unconnected"
                    break
    scan_flops = [name for name, (master, _) in view.module.instances.items()
                  if master in view.kinds and view.kinds[master].kind == "scan_flop"]
    off_chain = sorted(name for name in scan_flops if name not in owner)
    for name, (master, _) in view.module.instances.items():
        if master in view.blocks and master != "fakeregfile_128x64":
            off_chain += [f"{name}/chain {sub}" for sub in range(len(block_chains))
                          if (name, f"scan_in[{sub}]") not in block_owner]
    plain_flops = sorted(name for name, (master, _) in view.module.instances.items()
                         if master in view.kinds and view.kinds[master].kind == "flop")
    return chains, off_chain, plain_flops


# Shift mode from the constraints

def shift_mode(sdc):
    clocks = []
    period = None
    held = {}
    for line in sdc.read_text().splitlines():
        line = line.split("#", 1)[0]
        match = re.match(r"\s*create_clock\b.*-period\s+([\d.]+).*\[get_ports\s+\{?([^\]}]*)\}?\]", line)
        if match:
            period = float(match.group(1))
            clocks += match.group(2).split()
        match = re.match(r"\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?([^\]}]*)\}?\]", line)
        if match:
            for port in match.group(2).split():
                held[port] = int(match.group(1))
    if not clocks or period is None:
        raise ScanError(f"{sdc}: no shift clock")
    return clocks, period, held


def sync_first_stage(level):
    for path in sorted((ROOT / "flow" / level).glob("*.mk")):
        match = re.search(r"^\s*export\s+EDB_SYNC_FIRST_STAGE\s*=\s*(\S+)", path.read_text(), re.M)
        if match:
            return match.group(1)
    raise ScanError(f"no EDB_SYNC_FIRST_STAGE in flow/{level}")


# Files for the simulator

def write_bench(path, module, clocks, period, held, chains, cycles):
    lines = [
        f"// Generated by {GENERATOR} for {module.name}",
        "`timescale 1ps/1ps",
        "",
        "module scan_tb;",
        f"  localparam int Cycles = {cycles};",
        f"  localparam int HalfPeriod = {int(round(period / 2))};",
        "",
        "  logic clock = 1'b0;",
        f"  logic [{chains - 1}:0] stimulus [Cycles];",
        f"  logic [{chains - 1}:0] scan_in;",
        f"  wire [{chains - 1}:0] scan_out;",
        "  int response;",
        "",
        f"  {module.name} dut (",
    ]
    connections = []
    for name in module.order:
        direction = module.ports[name]
        if name in ("scan_in", "scan_out"):
            value = name
        elif direction == "output":
            value = ""
        elif name in clocks:
            value = "clock"
        elif name in held:
            value = f"1'b{held[name]}"
        # Hold the resets inactive and every other input low
        elif re.search(r"rst_n$", name):
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"    .{name}({value})")
    lines.append(",\n".join(connections))
    lines += [
        "  );",
        "",
        "  // Shift one pattern bit a cycle and record scan_out before each rising edge",
        "  initial begin",
        '    $readmemb("stimulus.txt", stimulus);',
        '    response = $fopen("response.txt", "w");',
        f'    $fwrite(response, "// scan_out of {module.name}, written by scan_tb\\n");',
        "    for (int cycle = 0; cycle < Cycles; cycle++) begin",
        '      $fwrite(response, "%b\\n", scan_out);',
        "      scan_in = stimulus[cycle];",
        "      #HalfPeriod clock = 1'b1;",
        "      #HalfPeriod clock = 1'b0;",
        "    end",
        "    $fclose(response);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def patterns(chains, span):
    streams = []
    for index in range(chains):
        generator = random.Random(1000 + index)
        stream = [0] * span + [1] * span + [generator.randint(0, 1) for _ in range(span)] + [0] * span
        streams.append(stream)
    return streams


def write_stimulus(path, streams):
    chains = len(streams)
    lines = [f"// Generated by {GENERATOR}"]
    for cycle in range(len(streams[0])):
        lines.append("".join(str(streams[index][cycle]) for index in reversed(range(chains))))
    path.write_text("\n".join(lines) + "\n")


def read_response(path, chains, cycles):
    rows = [line.strip() for line in path.read_text().splitlines() if line.strip() and not line.startswith("//")]
    if len(rows) != cycles:
        raise ScanError(f"{path}: {len(rows)} cycles recorded, {cycles} expected")
    streams = [[] for _ in range(chains)]
    for row in rows:
        if len(row) != chains:
            raise ScanError(f"{path}: unparsed line {row!r}")
        for index in range(chains):
            bit = row[chains - 1 - index]
            streams[index].append(int(bit) if bit in "01" else None)
    return streams


def as_integer(stream):
    return sum(1 << cycle for cycle, bit in enumerate(stream) if bit)


def measured_shift(stimulus, response):
    # Every shift and polarity that explains the whole response
    cycles = len(stimulus)
    if None in response:
        return []
    driven = as_integer(stimulus)
    seen = as_integer(response)
    matches = []
    for shift in range(1, cycles // 2):
        mask = (1 << (cycles - shift)) - 1
        for inverting in (0, 1):
            if (seen >> shift) & mask == (driven ^ (mask if inverting else 0)) & mask:
                matches.append((shift, inverting))
    return matches


def run(command, log, timeout, cwd=None, environment=None):
    # Run in a session of its own, so that a time-out also ends the compilers that the tool started
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, env=environment,
                                       start_new_session=True)
        except FileNotFoundError:
            raise ScanError(f"{command[0]} not found")
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise ScanError(f"{command[0]} timed out after {timeout} s, see {log}")
    if code != 0:
        raise ScanError(f"{command[0]} ended with {code}, see {log}")


# One level

def simulate(arguments):
    started = time.monotonic()
    timings = []

    def lap(step, since):
        now = time.monotonic()
        timings.append((step, now - since))
        return now

    level = arguments.level
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("chains.tsv", "response.txt"):
        (out / stale).unlink(missing_ok=True)

    # Copy the netlists, since the flow may rewrite them during the run
    netlists = {}
    for name, source in ((level, arguments.netlist), ("edb_lane", arguments.lane_netlist)):
        if source is None or name in netlists:
            continue
        if not source.is_file():
            raise ScanError(f"missing netlist {source}")
        copy = out / f"{name}.v"
        if source.resolve() != copy:
            shutil.copyfile(source, copy)
        netlists[name] = copy
        say(f"{name} netlist {source} ({source.stat().st_size} bytes), copied to {copy}")
    if level == "edb_top" and "edb_lane" not in netlists:
        raise ScanError("the top needs --lane-netlist")

    # Read the netlists
    since = time.monotonic()
    modules = {}
    for name, path in netlists.items():
        read = read_netlist(path)
        if name not in read:
            raise ScanError(f"{path} does not define {name}")
        modules[name] = read[name]
    top = modules[level]
    blocks = {"edb_lane": modules["edb_lane"]} if level == "edb_top" else {}
    blocks["fakeregfile_128x64"] = read_port_ranges(RAM_MODEL, "fakeregfile_128x64")
    masters = {master for module in modules.values() for master, _ in module.instances.values()}
    cell_names = sorted(masters - set(blocks) - {"="})
    liberty = liberty_files(cell_names)
    cells = read_liberty(liberty, set(cell_names))
    kinds = {name: CellKind(name, cell) for name, cell in cells.items()}
    counts = {module.name: len(module.instances) for module in modules.values()}
    say("instances: " + ", ".join(f"{name} {count}" for name, count in counts.items()))
    since = lap("read netlists and Liberty", since)

    # Trace the chains
    sync_pattern = sync_first_stage(level)
    block_chains = []
    off_chain = []
    if level == "edb_top":
        lane_view = View(modules["edb_lane"], kinds, {"fakeregfile_128x64": blocks["fakeregfile_128x64"]})
        block_chains, lane_off, _ = trace_chains(lane_view, len(modules["edb_lane"].bits("scan_in")), [])
        off_chain += [f"edb_lane/{name}" for name in lane_off]
        lane_pattern = sync_first_stage("edb_lane")
        for chain in block_chains:
            if chain.error:
                say(f"lane chain {chain.index}: {chain.error}")
            elif fnmatch.fnmatch(chain.last.lstrip("\\"), lane_pattern):
                say(f"WARNING: lane chain {chain.index} ends on {chain.last}, a synchronizer's first stage")
    view = View(top, kinds, blocks)
    count = len(top.bits("scan_in"))
    if len(top.bits("scan_out")) != count:
        raise ScanError(f"{level} has {count} scan inputs and {len(top.bits('scan_out'))} scan outputs")
    chains, top_off, plain = trace_chains(view, count, block_chains)
    off_chain += top_off
    since = lap("trace chains", since)
    say(f"{count} chains traced, {sum(chain.length for chain in chains)} scan flops on them")
    if plain:
        say(f"{len(plain)} flops without scan: {', '.join(plain[:8])}{' ...' if len(plain) > 8 else ''}")
    if off_chain:
        say(f"FAIL: {len(off_chain)} scan flops on no chain: {', '.join(off_chain[:8])}")

    # Build the cell models
    models = out / "cells.v"
    script = out / "cells.ys"
    plain_cells = [name for name in cell_names if kinds[name].kind != "clock_gate"]
    gates = [name for name in cell_names if kinds[name].kind == "clock_gate"]
    script.write_text(
        f"# Generated by {GENERATOR}\n"
        + "".join(f"read_liberty -ignore_miss_func {path}\n" for path in liberty)
        + f"select {' '.join(plain_cells)}\n"
        + f"write_verilog -noattr -selected {out / 'cells_yosys.v'}\n")
    run(["yosys", "-q", "-s", str(script)], out / "yosys.log", YOSYS_TIMEOUT)
    written = (out / "cells_yosys.v").read_text()
    absent = [name for name in plain_cells if not re.search(rf"^module {re.escape(name)}\(", written, re.M)]
    if absent:
        raise ScanError(f"yosys wrote no model for {', '.join(absent[:10])}")
    gate_models = "".join(clock_gate_model(name, cells[name]) for name in gates)
    models.write_text(f"// Generated by {GENERATOR} with yosys read_liberty and the clock gates' statetables\n"
                      + written + "\n" + gate_models)
    say(f"models of {len(plain_cells)} cells from Liberty and {len(gates)} clock gates from their statetables")
    since = lap("cell models", since)

    # Write the bench and the patterns
    clocks, period, held = shift_mode(arguments.sdc)
    say(f"shift mode: scan clock on {', '.join(clocks)} at {period:g} ps, "
        + ", ".join(f"{port} = {value}" for port, value in held.items()))
    longest = max([chain.length for chain in chains] + [1])
    span = longest + 16
    streams = patterns(count, span)
    cycles = len(streams[0])
    write_bench(out / "scan_tb.sv", top, clocks, period, held, count, cycles)
    write_stimulus(out / "stimulus.txt", streams)

    # Build and run the simulation
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    sources = [str(models), str(RAM_MODEL)] + [str(path) for path in netlists.values()] + [str(out / "scan_tb.sv")]
    shutil.rmtree(out / "obj", ignore_errors=True)
    say(f"building the simulation with verilator ({cycles} cycles)")

    # Compile without optimization, which halves the build, since the run itself takes under a second
    run(["verilator", "--binary", "--timing", "-j", "2", "--threads", "1", "--top-module", "scan_tb",
         "--timescale", "1ps/1ps", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O0",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
         "--x-assign", "unique", "--x-initial", "unique",
         "-Mdir", str(out / "obj"), "-o", "scan_tb"] + sources,
        out / "verilator.log", BUILD_TIMEOUT, environment=environment)
    since = lap("verilator build", since)
    say("running the simulation")
    run([str(out / "obj" / "scan_tb"), "+verilator+rand+reset+2", "+verilator+seed+7"],
        out / "simulation.log", RUN_TIMEOUT, cwd=out)
    since = lap("simulation", since)
    responses = read_response(out / "response.txt", count, cycles)

    # Compare every chain with its traced length and polarity
    failures = len(off_chain)
    rows = []
    for chain in chains:
        stimulus = streams[chain.index]
        response = responses[chain.index]
        matches = measured_shift(stimulus, response)
        measured = ", ".join(f"{shift}{' inverted' if inverting else ''}" for shift, inverting in matches) or "none"
        notes = []
        if chain.error:
            notes.append(chain.error)
            if not matches:
                notes.append("no shift and polarity explain scan_out")
        else:
            wrong = [cycle for cycle in range(chain.length, cycles)
                     if response[cycle] != stimulus[cycle - chain.length] ^ chain.inverting]
            if wrong:
                notes.append(f"{len(wrong)} of {cycles - chain.length} cycles differ, first at cycle {wrong[0]}")
            if matches != [(chain.length, chain.inverting)]:
                notes.append(f"measured shift {measured}")
        if chain.last and fnmatch.fnmatch(chain.last.split("/")[-1].lstrip("\\"), sync_pattern):
            say(f"WARNING: chain {chain.index} ends on {chain.last}, a synchronizer's first stage")
        result = "FAIL" if notes else "PASS"
        failures += result == "FAIL"
        owner = ", ".join(f"{instance} chain {sub}" for instance, sub in chain.blocks) or "own"
        rows.append((chain.index, chain.length, "inverted" if chain.inverting else "true", owner,
                     "+".join(sorted(chain.domains)) or "-", (chain.last or "-").replace("\\", ""),
                     measured, result, "; ".join(notes)))
        say(f"chain {chain.index}: {result}, {chain.length} flops, output {rows[-1][2]}, "
            f"measured {measured}{', ' + '; '.join(notes) if notes else ''}")

    # Report
    report = out / "chains.tsv"
    with open(report, "w") as handle:
        handle.write(f"# Generated by {GENERATOR} from {netlists[level].name}\n")
        handle.write("chain\tlength\tscan_out\tsource\tclock\tlast_flop\tmeasured\tresult\tnote\n")
        for row in rows:
            handle.write("\t".join(str(field) for field in row) + "\n")
    lap("compare", since)
    for step, seconds in timings:
        say(f"time {step}: {seconds:.1f} s")
    say(f"{level}: {count - sum(row[7] == 'FAIL' for row in rows)} of {count} chains pass, "
        f"{len(off_chain)} scan flops on no chain, {time.monotonic() - started:.0f} s in all")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a gate netlist")
    parser.add_argument("level", choices=["edb_lane", "edb_top"])
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--lane-netlist", type=Path, help="netlist that the top's lane instances link to")
    parser.add_argument("--sdc", type=Path, required=True, help="shift mode constraints")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    global log
    arguments.out.mkdir(parents=True, exist_ok=True)
    log = open(arguments.out / "scan_sim.log", "w")
    try:
        failures = simulate(arguments)
    except ScanError as error:
        say(f"FAIL: {error}")
        return 1
    if failures:
        say(f"FAIL: {arguments.level}")
        return 1
    say(f"PASS: {arguments.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
