#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import subprocess
import sys
import time
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^DFF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")
SHIFT_HIGH = ("scan_en", "test_mode")
SHIFT_PERIOD_NS = 10
RANDOM_CYCLES = 64


class CheckError(Exception):
    pass


# NETLIST READER
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=#]")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)
    leftover = TOKEN.sub(" ", text).split()
    if leftover:
        raise CheckError(f"netlist: cannot read {leftover[0]!r}")
    return tokens


def statements(tokens):
    current = []
    for token in tokens:
        if token == ";":
            yield current
            current = []
        elif token == "endmodule":
            if current:
                raise CheckError("netlist: statement left open before endmodule")
            yield [token]
        else:
            current.append(token)
    if current:
        raise CheckError("netlist: text after the last statement")


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "").lower()
    if any(c in "xz?" for c in digits):
        raise CheckError(f"netlist: unknown constant {token}")
    number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(width)))]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []       # (cell, name, {pin bit: net})
        self.aliases = []          # (left net, right net)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction for bit in self.bits(port)]


def parse_expression(module, tokens):
    if not tokens:
        return []
    if tokens[0] == "{":
        if tokens[-1] != "}":
            raise CheckError(f"netlist: unclosed concatenation in {module.name}")
        bits, depth, start = [], 0, 1
        for index, token in enumerate(tokens[1:-1], 1):
            if token in ("{", "["):
                depth += 1
            elif token in ("}", "]"):
                depth -= 1
            elif token == "," and depth == 0:
                bits += parse_expression(module, tokens[start:index])
                start = index + 1
        return bits + parse_expression(module, tokens[start:-1])
    if "'" in tokens[0] and len(tokens) == 1:
        return constant_bits(tokens[0])
    name = tokens[0]
    if len(tokens) == 1:
        return module.bits(name)
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return [f"{name}[{tokens[2]}]"]
    if len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":" and tokens[5] == "]":
        msb, lsb = int(tokens[2]), int(tokens[4])
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    raise CheckError(f"netlist: cannot read expression {' '.join(tokens)} in {module.name}")


def parse_connections(module, tokens):
    if tokens[0] != "(" or tokens[-1] != ")":
        raise CheckError(f"netlist: bad connection list in {module.name}")
    body = tokens[1:-1]
    connections = []
    index = 0
    while index < len(body):
        if body[index] == ",":
            index += 1
            continue
        if body[index] != "." or body[index + 2] != "(":
            raise CheckError(f"netlist: only named connections are read ({module.name})")
        pin = body[index + 1]
        depth, end = 0, index + 2
        while True:
            depth += body[end] == "("
            depth -= body[end] == ")"
            if depth == 0:
                break
            end += 1
        connections.append((pin, parse_expression(module, body[index + 3:end])))
        index = end + 1
    return connections


def parse_netlist(text):
    modules = {}
    module = None
    for statement in statements(tokenize(text)):
        head = statement[0]
        if head == "module":
            module = Module(statement[1])
            module.ports = [t for t in statement[2:] if t not in "(),"]
            modules[module.name] = module
        elif module is None:
            raise CheckError(f"netlist: {head} outside a module")
        elif head == "endmodule":
            module = None
        elif head in ("input", "output", "inout", "wire"):
            rest = statement[1:]
            if rest and rest[0] == "[":
                module_range = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            else:
                module_range = None
            for name in (t for t in rest if t != ","):
                if module_range:
                    module.ranges[name] = module_range
                if head != "wire":
                    module.directions[name] = head
        elif head == "assign":
            equal = statement.index("=")
            left = parse_expression(module, statement[1:equal])
            right = parse_expression(module, statement[equal + 1:])
            if len(left) != len(right):
                raise CheckError(f"netlist: assign of unequal widths in {module.name}")
            module.aliases += zip(left, right)
        else:
            cell, rest = head, statement[1:]
            if rest and rest[0] == "#":
                raise CheckError(f"netlist: parameters on {cell} are not read")
            name, connections = rest[0], parse_connections(module, rest[1:])
            pins = {}
            for pin, bits in connections:
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for position, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
            module.instances.append((cell, name, pins))
    return modules


def read_output_pins(paths):
    outputs = defaultdict(set)
    for path in paths:
        text = re.sub(r"//[^\n]*", " ", open(path).read())
        for body in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            for match in re.finditer(r"\boutput\b\s*(?:wire|logic|reg)?\s*(\[[^\]]*\])?\s*([A-Za-z_]\w*)", body.group(2)):
                outputs[body.group(1)].add(match.group(2))
    return outputs


# CONNECTIVITY
class Design:
    def __init__(self, module, outputs):
        self.module = module
        self.alias = {}
        for left, right in module.aliases:
            self.union(left, right)
        self.cells = {}
        self.driver = {}
        for port in module.port_bits("input"):
            self.drive(self.find(port), ("port", port, None))
        for cell, name, pins in module.instances:
            self.cells[name] = (cell, {pin: self.find(net) for pin, net in pins.items()})
            for pin, net in self.cells[name][1].items():
                if pin.split("[")[0] in outputs.get(cell, ()):
                    self.drive(net, ("cell", name, pin))

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            if left.startswith("1'b"):
                left, right = right, left
            self.alias[left] = right

    def drive(self, net, source):
        if net in self.driver and self.driver[net] != source:
            raise CheckError(f"net {net} has two drivers: {describe(self.driver[net])} and {describe(source)}")
        self.driver[net] = source

    def trace_back(self, net, through_gates=False):
        """Follows a net back through buffers and inverters, and through clock gates if asked."""
        inversions = 0
        seen = set()
        while True:
            if net.startswith("1'b"):
                return ("constant", net, None), inversions
            source = self.driver.get(net)
            if source is None or source[0] == "port":
                return source or ("undriven", net, None), inversions
            name = source[1]
            cell, pins = self.cells[name]
            if name in seen:
                return ("loop", name, None), inversions
            seen.add(name)
            if BUFFER.match(cell) and "A" in pins:
                net = pins["A"]
            elif INVERTER.match(cell) and "A" in pins:
                net = pins["A"]
                inversions += 1
            elif through_gates and CLOCK_GATE.match(cell) and "CLK" in pins:
                net = pins["CLK"]
            else:
                return source, inversions


def plain(name):
    return name[1:] if name.startswith("\\") else name


def describe(source):
    kind, name, pin = source
    if kind == "cell":
        return f"{plain(name)}/{pin}"
    return f"{kind} {name}"


# CHAIN TRACING
class Chain:
    def __init__(self, scan_in):
        self.scan_in = scan_in
        self.scan_out = None
        self.members = []          # flop names, or (box, chain) for a partition's own chain
        self.length = 0
        self.inversions = 0
        self.clocks = set()


def port_index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


def trace_chains(design, boxes, max_length):
    """Returns the chains, the plain flops and a list of faults."""
    faults = []
    scan_flops = {name for name, (cell, _) in design.cells.items() if SCAN_FLOP.match(cell)}
    plain_flops = sorted(name for name, (cell, _) in design.cells.items() if PLAIN_FLOP.match(cell))

    def clock_of(name, pin):
        net = design.cells[name][1].get(pin)
        if net is None:
            return "unconnected"
        source, inversions = design.trace_back(net, through_gates=True)
        root = source[1] if source[0] == "port" else describe(source)
        return f"~{root}" if inversions % 2 else root

    # links: from each chain source to the sink that it feeds
    links = {}

    def link(sink, sink_net):
        source, inversions = design.trace_back(sink_net)
        if source[0] == "cell":
            cell = design.cells[source[1]][0]
            if SCAN_FLOP.match(cell) and source[2] == "QN":
                key = ("flop", source[1])
                inversions += 1
            elif source[1] in boxes and source[2].startswith("scan_out["):
                key = ("box", source[1], port_index(source[2]))
            else:
                faults.append(f"{sink_name(sink)} is fed by {describe(source)}, not by a scan output")
                return
        elif source[0] == "port" and source[1].startswith("scan_in"):
            key = ("scan_in", source[1])
        else:
            faults.append(f"{sink_name(sink)} is fed by {describe(source)}, not by a scan output")
            return
        if key in links:
            faults.append(f"{key_name(key)} feeds both {sink_name(links[key][0])} and {sink_name(sink)}")
            return
        links[key] = (sink, inversions)

    for name in sorted(scan_flops):
        pins = design.cells[name][1]
        if "SI" not in pins:
            faults.append(f"{plain(name)} has no SI connection")
            continue
        link(("flop", name), pins["SI"])
        source, inversions = design.trace_back(pins.get("SE", "1'b0"))
        if source != ("port", "scan_en", None) or inversions % 2:
            faults.append(f"SE of {plain(name)} comes from {describe(source)}"
                          f"{' inverted' if inversions % 2 else ''}, not from scan_en")
    for box, chain_map in boxes.items():
        pins = design.cells[box][1]
        for index in chain_map:
            bit = f"scan_in[{index}]"
            if bit not in pins:
                faults.append(f"{box}/{bit} is not connected")
            else:
                link(("box", box, index), pins[bit])
    for bit in design.module.port_bits("output"):
        if bit.startswith("scan_out"):
            link(("scan_out", bit), design.find(bit))

    # walk each chain from its scan input
    chains = []
    visited = set()
    for bit in sorted(design.module.port_bits("input"), key=port_index):
        if not bit.startswith("scan_in"):
            continue
        chain = Chain(bit)
        key = ("scan_in", bit)
        while key in links:
            sink, inversions = links[key]
            chain.inversions += inversions
            if sink[0] == "scan_out":
                chain.scan_out = sink[1]
                break
            if sink in visited:
                faults.append(f"chain from {bit} runs into {sink_name(sink)} twice")
                break
            visited.add(sink)
            if sink[0] == "flop":
                chain.members.append(sink[1])
                chain.length += 1
                chain.clocks.add(clock_of(sink[1], "CLK"))
                key = ("flop", sink[1])
            else:
                _, box, index = sink
                inner = boxes[box][index]
                chain.members.append((box, index))
                chain.length += inner.length
                chain.inversions += inner.inversions
                chain.clocks |= {clock_of(box, clock) for clock in inner.clocks}
                key = ("box", box, port_index(inner.scan_out))
        if chain.scan_out is None and chain.members:
            faults.append(f"chain from {bit} stops after {chain.length} flops at {key_name(key)}")
        elif chain.scan_out is None:
            faults.append(f"{bit} feeds no chain")
        elif not chain.members:
            faults.append(f"{bit} reaches {chain.scan_out} through no flop")
        chains.append(chain)
        if chain.length > max_length:
            faults.append(f"chain from {bit} has {chain.length} flops, over {max_length}")
        if len(chain.clocks) > 1:
            faults.append(f"chain from {bit} mixes clocks {', '.join(sorted(chain.clocks))}")

    off_chain = sorted(name for name in scan_flops if ("flop", name) not in visited)
    if off_chain:
        sample = ", ".join(plain(name) for name in off_chain[:5])
        faults.append(f"{len(off_chain)} scan flops are on no chain ({sample})")
    for box, chain_map in boxes.items():
        for index in chain_map:
            if ("box", box, index) not in visited:
                faults.append(f"{box}/scan_in[{index}] is on no chain")
    return chains, plain_flops, faults


def sink_name(sink):
    if sink[0] == "flop":
        return f"SI of {plain(sink[1])}"
    if sink[0] == "box":
        return f"{sink[1]}/scan_in[{sink[2]}]"
    return sink[1]


def key_name(key):
    if key[0] == "flop":
        return f"QN of {plain(key[1])}"
    if key[0] == "box":
        return f"{key[1]}/scan_out[{key[2]}]"
    return key[1]


# CELL MODELS
def kit_liberty(platform_dir):
    paths = []
    for group in ("SIMPLE", "AO", "OA", "INVBUF", "SEQ"):
        for flavour in ("LVT", "SLVT"):
            found = sorted(glob.glob(f"{platform_dir}/lib/NLDM/asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if not found:
                raise CheckError(f"no {group} {flavour} Liberty under {platform_dir}")
            paths.append(found[-1])
    return paths


def build_cell_models(platform_dir, folder):
    models = os.path.join(folder, "cells.v")
    if os.path.exists(models):
        return models
    os.makedirs(folder, exist_ok=True)
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in kit_liberty(platform_dir))
    script += f"write_verilog -noattr {models}.{os.getpid()}\n"
    script_path = os.path.join(folder, f"cells.{os.getpid()}.ys")
    with open(script_path, "w") as handle:
        handle.write(script)
    run = subprocess.run(["yosys", "-q", "-s", script_path], capture_output=True, text=True,
                         env={**os.environ, "TMPDIR": "/tmp"})
    if run.returncode != 0:
        raise CheckError(f"cell models: yosys ended with {run.returncode}: {run.stderr.strip()[-300:]}")
    os.replace(f"{models}.{os.getpid()}", models)
    os.remove(script_path)
    return models


def physical_only_cells(modules, known, folder):
    """Writes empty models for cells without pins (taps, fillers), and fails on any other missing model."""
    empty = set()
    for module in modules:
        for cell, name, pins in module.instances:
            if cell in known:
                continue
            if pins:
                raise CheckError(f"no simulation model for {cell} ({plain(name)})")
            empty.add(cell)
    path = os.path.join(folder, "physical_cells.v")
    with open(path, "w") as handle:
        for cell in sorted(empty):
            handle.write(f"module {cell}();\nendmodule\n")
    return path


# TESTBENCH
def shift_streams(chains, seed):
    """Walking one across the chains first, then random bits, long enough to flush the longest chain."""
    longest = max(chain.length for chain in chains)
    cycles = len(chains) + RANDOM_CYCLES + longest + 1
    generator = random.Random(seed)
    streams = {}
    for order, chain in enumerate(chains):
        walking = [int(cycle == order) for cycle in range(len(chains))]
        streams[chain.scan_in] = walking + [generator.getrandbits(1) for _ in range(cycles - len(chains))]
    return streams, cycles


def write_testbench(folder, module, chains, streams, cycles, clocks):
    in_bits = module.bits("scan_in")
    out_bits = module.bits("scan_out")
    for port, bits in (("scan_in", in_bits), ("scan_out", out_bits)):
        if bits != [f"{port}[{index}]" for index in reversed(range(len(bits)))]:
            raise CheckError(f"{port} must be declared as [{len(bits) - 1}:0]")
    stimulus = [["0"] * len(in_bits) for _ in range(cycles)]
    expected = [["x"] * len(out_bits) for _ in range(cycles)]
    for chain in chains:
        stream = streams[chain.scan_in]
        column_in = in_bits.index(chain.scan_in)
        column_out = out_bits.index(chain.scan_out)
        for cycle in range(cycles):
            stimulus[cycle][column_in] = str(stream[cycle])
            if cycle >= chain.length:
                expected[cycle][column_out] = str(stream[cycle - chain.length] ^ (chain.inversions % 2))
    stimulus_path = os.path.abspath(os.path.join(folder, "stimulus.mem"))
    expected_path = os.path.abspath(os.path.join(folder, "expected.mem"))
    with open(stimulus_path, "w") as handle:
        handle.writelines("".join(row) + "\n" for row in stimulus)
    with open(expected_path, "w") as handle:
        handle.writelines("".join(row) + "\n" for row in expected)

    connections = []
    for port in module.ports:
        direction = module.directions[port]
        if port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "output":
            connections.append(f".{port}()")
        elif port in clocks:
            connections.append(f".{port}({port})")
        elif port in SHIFT_HIGH or port.endswith("rst_n"):
            connections.append(f".{port}('1)")
        else:
            connections.append(f".{port}('0)")
    chain_names = "\n".join(f"    names[{port_index(c.scan_out)}] = \"{c.scan_in} to {c.scan_out}\";"
                            for c in chains)
    in_width, out_width = len(in_bits), len(out_bits)
    half = SHIFT_PERIOD_NS // 2
    text = f"""`timescale 1ns/1ps
module scan_tb;
  localparam int CYCLES = {cycles};

  logic {' , '.join(clocks)};
  logic [{in_width - 1}:0] scan_in;
  wire [{out_width - 1}:0] scan_out;
  logic [{in_width - 1}:0] stimulus [CYCLES];
  logic [{out_width - 1}:0] expected [CYCLES];
  string names [{out_width}];
  int mismatches = 0;
  int unknowns = 0;
  int compared = 0;

  {module.name} dut (
    {(','+chr(10)+'    ').join(connections)}
  );

  // ALL CLOCKS IN PHASE
  initial begin
{chr(10).join(f'    {clock} = 0;' for clock in clocks)}
    forever begin
      #{half};
{chr(10).join(f'      {clock} = ~{clock};' for clock in clocks)}
    end
  end

  // SHIFT AND COMPARE
  // Inputs change at the falling edge and outputs are sampled 1 ns before the
  // rising edge, so the sample at cycle t has seen t rising edges.
  initial begin
{chain_names}
    $readmemb("{stimulus_path}", stimulus);
    $readmemb("{expected_path}", expected);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #{half - 1};
      for (int bit_index = 0; bit_index < {out_width}; bit_index++) begin
        if (expected[cycle][bit_index] === 1'bx) continue;
        compared++;
        if (scan_out[bit_index] !== expected[cycle][bit_index]) begin
          if ($isunknown(scan_out[bit_index])) unknowns++;
          mismatches++;
          if (mismatches <= 20)
            $display("MISMATCH cycle %0d scan_out[%0d] (%s): got %b, expected %b", cycle, bit_index,
                     names[bit_index], scan_out[bit_index], expected[cycle][bit_index]);
        end
      end
      #{half + 1};
    end
    if (compared == 0) $display("SCAN FAIL: nothing compared");
    else if (mismatches == 0) $display("SCAN PASS: %0d bits compared over %0d cycles", compared, CYCLES);
    else $display("SCAN FAIL: %0d of %0d bits wrong, %0d of them unknown", mismatches, compared, unknowns);
    if (compared == 0 || mismatches != 0) $fatal(1, "scan shift failed");
    $finish;
  end
endmodule
"""
    path = os.path.join(folder, "scan_tb.sv")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def run_simulation(simulator, folder, files, timeout):
    with open(os.path.join(folder, "files.f"), "w") as handle:
        handle.writelines(os.path.abspath(path) + "\n" for path in files)
    start = time.time()
    try:
        run = subprocess.run([simulator, folder], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation did not end within {timeout} s")
    seconds = time.time() - start
    log_path = os.path.join(folder, "sim.log")
    log = open(log_path).read() if os.path.exists(log_path) else ""
    verdicts = [line for line in log.splitlines() if line.startswith("SCAN ")]
    mismatches = [line for line in log.splitlines() if line.startswith("MISMATCH")]
    for line in mismatches[:10]:
        print(f"  {line}")
    if len(verdicts) == 1 and not verdicts[0].startswith("SCAN PASS"):
        raise CheckError(f"simulation {verdicts[0][5:]}")
    if run.returncode != 0:
        tail = (run.stdout + run.stderr + log).strip().splitlines()[-5:]
        raise CheckError(f"simulator ended with {run.returncode} after {seconds:.1f} s: {' / '.join(tail)}")
    if len(verdicts) != 1:
        raise CheckError(f"simulation gave no verdict, see {log_path}")
    return verdicts[0], seconds


# MAIN
def check_netlist(path, top, outputs, box_netlists, max_length):
    if not os.path.exists(path):
        raise CheckError(f"no netlist {path}")
    modules = parse_netlist(open(path).read())
    if top not in modules:
        raise CheckError(f"{path} has no module {top}")
    module = modules[top]
    box_chains = {}
    box_modules = []
    box_faults = []
    for box_name, box_path in box_netlists.items():
        box_module, chains, _, faults, _ = check_netlist(box_path, box_name, outputs, {}, max_length)
        box_faults += [f"inside {box_name}: {fault}" for fault in faults]
        box_modules.append(box_module)
        box_chains[box_name] = {port_index(chain.scan_in): chain for chain in chains}
        outputs[box_name] = {port for port in box_module.ports if box_module.directions[port] == "output"}
    design = Design(module, outputs)
    boxes = {name: box_chains[cell] for name, (cell, _) in design.cells.items() if cell in box_chains}
    chains, plain_flops, faults = trace_chains(design, boxes, max_length)
    return module, chains, plain_flops, box_faults + faults, box_modules


def report(chains, plain_flops):
    lines = [f"{'scan_in':<13} {'scan_out':<13} {'clock':<14} {'flops':>6} {'inversions':>11}  {'polarity':<9} through"]
    for chain in chains:
        clocks = ",".join(sorted(chain.clocks)) or "-"
        polarity = "inverted" if chain.inversions % 2 else "same"
        through = ",".join(sorted({member[0] for member in chain.members if isinstance(member, tuple)})) or "-"
        lines.append(f"{chain.scan_in:<13} {chain.scan_out or '-':<13} {clocks:<14} {chain.length:>6} "
                     f"{chain.inversions:>11}  {polarity:<9} {through}")
    lengths = [chain.length for chain in chains]
    if lengths:
        lines.append(f"{len(chains)} chains, {sum(lengths)} scan flops, {min(lengths)} to {max(lengths)} long")
    names = ", ".join(plain(name) for name in plain_flops)
    lines.append(f"{len(plain_flops)} flops without scan{': ' + names if names else ''}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Trace and shift the scan chains of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, help="folder for the bench and the log")
    parser.add_argument("--box", action="append", default=[], metavar="MODULE=NETLIST",
                        help="netlist of a hardened partition, traced and simulated inside the top")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro or cell")
    parser.add_argument("--cells", default="build/scan/cells", help="folder of the kit's generated cell models")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--simulator", default="tools/scan_sim.sh")
    parser.add_argument("--max-length", type=int, default=512)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    start = time.time()
    try:
        os.makedirs(args.work, exist_ok=True)
        cell_models = build_cell_models(args.platform, args.cells)
        outputs = read_output_pins([cell_models] + args.model)
        boxes = dict(item.split("=", 1) for item in args.box)
        module, chains, plain_flops, faults, box_modules = check_netlist(args.netlist, args.top, outputs, boxes,
                                                                         args.max_length)
        if not chains:
            faults.append("no scan chain found")
        lines = report(chains, plain_flops)
        lines += [f"FAIL chains: {fault}" for fault in faults]
        with open(os.path.join(args.work, "chains.txt"), "w") as handle:
            handle.writelines(line + "\n" for line in lines)
        print("\n".join(lines))
        print(f"traced in {time.time() - start:.1f} s")
        if faults:
            return 1

        netlists = [args.netlist] + list(boxes.values())
        all_modules = [module] + box_modules
        known = set(outputs) | {m.name for m in all_modules}
        known |= {name for path in args.model for name in re.findall(r"\bmodule\s+(\w+)", open(path).read())}
        physical = physical_only_cells(all_modules, known, args.work)
        clocks = sorted({clock for chain in chains for clock in chain.clocks})
        if any(clock.startswith("~") or clock not in module.directions for clock in clocks):
            raise CheckError(f"chain clocks are not all input ports: {', '.join(clocks)}")
        streams, cycles = shift_streams(chains, args.seed)
        bench = write_testbench(args.work, module, chains, streams, cycles, clocks)
        verdict, seconds = run_simulation(args.simulator, args.work,
                                          [cell_models, physical] + args.model + netlists + [bench], args.timeout)
        print(f"{verdict} ({seconds:.1f} s in the simulator)")
    except CheckError as error:
        print(f"FAIL scan: {error}")
        return 1
    print(f"PASS scan shift of {args.top} in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
