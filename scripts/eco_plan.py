#!/usr/bin/env python3
"""Plan a metal-only change of a routed netlist on its spare gates."""
import argparse
import fnmatch
import gzip
import hashlib
import itertools
import math
import re
import sys
from pathlib import Path

WIDTH = 2048
MASK = (1 << WIDTH) - 1

# LIBERTY


def liberty_expression(text):
    """Liberty function to a Python expression over the dict p and the mask M."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!*+^&|()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        parts = [parse_and()]
        while peek() in ("+", "|"):
            take()
            parts.append(parse_and())
        return parts[0] if len(parts) == 1 else "(" + " | ".join(parts) + ")"

    def parse_and():
        parts = [parse_xor()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            parts.append(parse_xor())
        return parts[0] if len(parts) == 1 else "(" + " & ".join(parts) + ")"

    def parse_xor():
        parts = [parse_unary()]
        while peek() == "^":
            take()
            parts.append(parse_unary())
        return parts[0] if len(parts) == 1 else "(" + " ^ ".join(parts) + ")"

    def parse_unary():
        if peek() == "!":
            take()
            return f"(M ^ {parse_unary()})"
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(f"liberty function {text!r}: unbalanced")
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            value = f"p[{token!r}]"
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    value = parse_or()
    if position != len(tokens):
        raise ValueError(f"liberty function {text!r}: left over {tokens[position:]}")
    return value


def read_liberty(paths):
    """Cells as name -> {inputs, outputs: {pin: expr}, state: (var, var2, next) or None, opaque}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            direction = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    cell = {"inputs": [], "outputs": {}, "state": None, "opaque": False}
                    cells[match.group(1)] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    direction = None
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin is not None:
                    direction = match.group(1)
                    if direction == "input":
                        cell["inputs"].append(pin)
                    elif direction == "output":
                        cell["outputs"].setdefault(pin, None)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and pin is not None and direction == "output":
                    cell["outputs"][pin] = match.group(1)
                    continue
                match = re.match(r"\s*ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell["state"] = [match.group(1), match.group(2), None]
                    continue
                match = re.match(r"\s*next_state\s*:\s*\"(.*)\"", line)
                if match and cell["state"] is not None:
                    cell["state"][2] = match.group(1)
                    continue
                if re.match(r"\s*(latch|statetable)\s*\(", line):
                    cell["opaque"] = True
    models = {}
    for name, cell in cells.items():
        if cell["opaque"] or any(function is None for function in cell["outputs"].values()):
            models[name] = {"kind": "box", "inputs": cell["inputs"], "outputs": list(cell["outputs"])}
            continue
        outputs = {pin: compile(liberty_expression(function), f"{name}/{pin}", "eval")
                   for pin, function in cell["outputs"].items()}
        model = {"kind": "logic", "inputs": cell["inputs"], "outputs": list(cell["outputs"]), "functions": outputs}
        if cell["state"] is not None:
            var, var_inverse, next_state = cell["state"]
            model["kind"] = "register"
            model["state"] = (var, var_inverse, compile(liberty_expression(next_state), f"{name}/next", "eval"))
            data_pins = [pin for pin in cell["inputs"] if pin == "D"]
            model["data_pin"] = data_pins[0] if data_pins else None
        models[name] = model
    return models


# NETLIST


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text.replace(" ", "")


class Netlist:
    def __init__(self, path, models, skip=("FILLER", "TAPCELL")):
        self.path = path
        self.cells = {}       # name -> (type, {pin: [bits]})
        self.vectors = {}     # name -> (msb, lsb)
        self.inputs = []
        self.outputs = []
        self.aliases = {}
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        declarations = []
        for statement in body.split(";"):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "wire", "inout"):
                declarations.append((keyword, words[1] if len(words) > 1 else ""))
            elif keyword == "assign":
                left, right = words[1].split("=", 1)
                declarations.append(("assign", (left, right)))
            elif keyword.startswith(skip):
                continue
            else:
                declarations.append(("cell", statement))
        for keyword, rest in declarations:
            if keyword in ("input", "output", "wire", "inout"):
                match = re.match(r"\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)", rest, re.S)
                names = match.group(3) if match else rest
                for name in re.findall(r"\\\S+|[^\s,]+", names):
                    name = net_name(name)
                    if match:
                        self.vectors[name] = (int(match.group(1)), int(match.group(2)))
                    if keyword == "input":
                        self.inputs.append(name)
                    elif keyword == "output":
                        self.outputs.append(name)
        self.input_bits = [bit for name in self.inputs for bit in self.expand_name(name)]
        self.output_bits = [bit for name in self.outputs for bit in self.expand_name(name)]
        for keyword, rest in declarations:
            if keyword == "assign":
                left = self.bits(rest[0])
                right = self.bits(rest[1])
                for target, source in zip(left, right):
                    self.aliases[target] = source
            elif keyword == "cell":
                match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", rest, re.S)
                if not match:
                    raise SystemExit(f"{path}: cannot read {rest[:80]!r}")
                kind, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
                pins = {}
                for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)", connections):
                    if expression.strip():
                        pins[pin] = self.bits(expression)
                self.cells[name] = (kind, pins)
        self.models = models

    def expand_name(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def bits(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            inner = expression[1:expression.rindex("}")]
            result = []
            for part in re.findall(r"\\\S+\s|[^,\s][^,]*", inner):
                result.extend(self.bits(part))
            return result
        match = re.match(r"(\d+)'[bB]([01xz_]+)$", expression)
        if match:
            digits = match.group(2).replace("_", "")
            return [f"1'b{digit}" for digit in digits.rjust(int(match.group(1)), "0")]
        if expression.startswith("\\"):
            return [net_name(expression)]
        match = re.match(r"(\S+?)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]$", expression)
        if match:
            msb, lsb = int(match.group(2)), int(match.group(3))
            step = -1 if msb >= lsb else 1
            return [f"{match.group(1)}[{bit}]" for bit in range(msb, lsb + step, step)]
        name = expression.replace(" ", "")
        return self.expand_name(name)

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net


# SIMULATION


def random_word(name, seed):
    digest = hashlib.sha256(f"{seed}:{name}".encode()).digest()
    value = int.from_bytes(digest, "little")
    words = [value]
    while len(words) * 256 < WIDTH:
        digest = hashlib.sha256(digest).digest()
        words.append(int.from_bytes(digest, "little"))
    total = 0
    for index, word in enumerate(words):
        total |= word << (256 * index)
    return total & MASK


class Simulation:
    """Bit-parallel values of every net, with registers, block outputs and
    primary inputs as free variables named alike in both netlists."""

    def __init__(self, netlist, constants, seed, ignore):
        self.netlist = netlist
        self.seed = seed
        self.values = {}
        self.free = {}
        self.drivers = {}
        self.compare = {}
        models = netlist.models
        for name, (kind, pins) in netlist.cells.items():
            model = models.get(kind)
            if model is None:
                raise SystemExit(f"{netlist.path}: no Liberty model of {kind} ({name})")
            for pin, bits in pins.items():
                is_output = pin in model["outputs"]
                for index, bit in enumerate(bits):
                    bit = netlist.resolve(bit)
                    if is_output:
                        self.drivers[bit] = (name, pin, index)
        for bit in netlist.input_bits:
            port = bit.split("[")[0]
            value = constants.get(port)
            if value is None:
                self.set_free(bit, f"port:{bit}")
            else:
                self.values[bit] = MASK if value else 0
        self.values["1'b0"] = 0
        self.values["1'b1"] = MASK
        # Spare gates are evaluated like any other, so that those that an
        # earlier change took drive their nets; spare flops stay out of the
        # compare.
        order = []
        for name, (kind, pins) in netlist.cells.items():
            model = models.get(kind)
            if ignore(name) and model["kind"] != "logic":
                continue
            if model["kind"] == "box":
                for pin, bits in pins.items():
                    if pin not in model["outputs"]:
                        continue
                    for index, bit in enumerate(bits):
                        bit = netlist.resolve(bit)
                        if bit in self.drivers and self.drivers[bit][0] == name:
                            self.set_free(bit, f"box:{name}/{pin}[{len(bits) - 1 - index}]")
            elif model["kind"] == "register":
                for pin in model["outputs"]:
                    for bit in pins.get(pin, []):
                        self.set_free(netlist.resolve(bit), f"reg:{name}/{pin}")
            else:
                order.append(name)
        self.evaluate(order)
        # Compare points: the next state of each register, the inputs of
        # blocks, and the primary outputs.
        for name, (kind, pins) in netlist.cells.items():
            if ignore(name):
                continue
            model = models.get(kind)
            if model["kind"] == "register":
                self.compare[f"reg:{name}"] = self.next_state(name)
            elif model["kind"] == "box":
                for pin, bits in pins.items():
                    if pin not in model["inputs"]:
                        continue
                    for index, bit in enumerate(bits):
                        bit = netlist.resolve(bit)
                        self.compare[f"pin:{name}/{pin}[{len(bits) - 1 - index}]"] = self.value(bit)
        for bit in netlist.output_bits:
            self.compare[f"port:{bit}"] = self.value(netlist.resolve(bit))

    def set_free(self, bit, key):
        self.free[bit] = key
        self.values[bit] = random_word(key, self.seed)

    def value(self, bit):
        if bit not in self.values:
            # An undriven net reads 0, as in the proof.
            self.values[bit] = 0
        return self.values[bit]

    def evaluate(self, order):
        netlist = self.netlist
        pending = {}
        waiting = {}
        ready = []
        for name in order:
            kind, pins = netlist.cells[name]
            model = netlist.models[kind]
            count = 0
            for pin in model["inputs"]:
                for bit in pins.get(pin, []):
                    bit = netlist.resolve(bit)
                    if bit not in self.values and bit in self.drivers:
                        count += 1
                        waiting.setdefault(bit, []).append(name)
            pending[name] = count
            if count == 0:
                ready.append(name)
        done = 0
        while ready:
            name = ready.pop()
            done += 1
            kind, pins = netlist.cells[name]
            model = netlist.models[kind]
            values = {pin: self.value(netlist.resolve(pins[pin][0])) if pin in pins else 0 for pin in model["inputs"]}
            for pin in model["outputs"]:
                if pin not in pins:
                    continue
                bit = netlist.resolve(pins[pin][0])
                self.values[bit] = eval(model["functions"][pin], {"M": MASK}, {"p": values}) & MASK
                for load in waiting.pop(bit, []):
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
        if done != len(order):
            stuck = [name for name in order if pending[name] > 0][:5]
            raise SystemExit(f"{netlist.path}: combinational loop or unread cells near {stuck}")

    def register_function(self, name, data_value=None):
        netlist = self.netlist
        kind, pins = netlist.cells[name]
        model = netlist.models[kind]
        var, var_inverse, next_code = model["state"]
        values = {pin: self.value(netlist.resolve(pins[pin][0])) if pin in pins else 0 for pin in model["inputs"]}
        if data_value is not None:
            values[model["data_pin"]] = data_value
        state = eval(next_code, {"M": MASK}, {"p": values}) & MASK
        output = model["outputs"][0]
        return eval(model["functions"][output], {"M": MASK}, {"p": {var: state, var_inverse: MASK ^ state}}) & MASK

    def next_state(self, name):
        return self.register_function(name)


# SPARES


def read_placement(def_path):
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = 1000
    with open(def_path) as handle:
        section = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                section = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not section or "FILLER" in line or "TAPCELL" in line:
                continue
            match = pattern.match(line)
            if match:
                places[re.sub(r"\\(.)", r"\1", match.group(1))] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


SPARE = re.compile(r"^spare_(\d+)_(\d+)_(\d+|tie)$")


def free_spares(netlist):
    """Free spare gates by cluster: inputs still on the cluster's tie net and outputs open."""
    clusters = {}
    for name, (kind, pins) in netlist.cells.items():
        match = SPARE.match(name)
        if not match or match.group(3) == "tie":
            continue
        cluster = f"spare_{match.group(1)}_{match.group(2)}"
        model = netlist.models.get(kind)
        if model is None or model["kind"] != "logic":
            continue
        tie_cell = netlist.cells.get(f"{cluster}_tie")
        if tie_cell is None:
            continue
        tie = [bit for bits in tie_cell[1].values() for bit in bits]
        inputs_tied = all(pins.get(pin) == tie for pin in model["inputs"])
        outputs_open = all(pin not in pins for pin in model["outputs"])
        if inputs_tied and outputs_open:
            clusters.setdefault(cluster, []).append((name, kind))
    return clusters


def gate_type(kind):
    return re.sub(r"_ASAP7.*$", "", kind)


# SEARCH
# Networks are built top-down against a target with a care mask. Every binary
# node has at least one input from the candidate nets, which keeps the search
# linear in them at each level.

GATES = {
    "INVx2": ("inv", 1),
    "BUFx2": ("buf", 1),
    "NAND2x1": ("nand", 2),
    "NOR2x1": ("nor", 2),
    "AOI22x1": ("aoi22", 4),
    "OAI22x1": ("oai22", 4),
    "AO22x1": ("ao22", 4),
    "XOR2x1": ("xor", 2),
}


class Search:
    def __init__(self, leaves, limits, node_limit=2_000_000):
        self.leaves = leaves          # [(name, signature)], the tie first
        self.limits = limits          # gate type -> count available
        self.used = {kind: 0 for kind in limits}
        self.failed = set()
        self.nodes = 0
        self.node_limit = node_limit

    def take(self, kind):
        if self.used.get(kind, 0) >= self.limits.get(kind, 0):
            return False
        self.used[kind] += 1
        return True

    def give(self, kind):
        self.used[kind] -= 1

    def leaf(self, target, care):
        for name, signature in self.leaves:
            if (signature ^ target) & care == 0:
                return ("leaf", name)
        return None

    def solve(self, target, care, budget):
        self.nodes += 1
        if self.nodes > self.node_limit:
            raise TimeoutError
        found = self.leaf(target, care)
        if found or budget == 0:
            return found
        key = (target & care, care, budget, tuple(sorted(self.used.items())))
        if key in self.failed:
            return None
        inverse = MASK ^ target
        for kind, (role, _) in GATES.items():
            if not self.take(kind):
                continue
            try:
                if role == "inv":
                    child = self.solve(inverse, care, budget - 1)
                    result = ("gate", kind, [child]) if child else None
                elif role == "nand":
                    result = self.pair(kind, "and", inverse, care, budget - 1)
                elif role == "nor":
                    result = self.pair(kind, "or", inverse, care, budget - 1)
                elif role == "ao22":
                    result = self.double(kind, target, care, budget - 1)
                elif role == "aoi22":
                    result = self.double(kind, inverse, care, budget - 1)
                elif role == "oai22":
                    result = self.double(kind, inverse, care, budget - 1, dual=True)
                elif role == "xor":
                    result = None
                    for name, signature in self.leaves:
                        child = self.solve(target ^ signature, care, budget - 1)
                        if child:
                            result = ("gate", kind, [("leaf", name), child])
                            break
                else:
                    result = None
            finally:
                self.give(kind)
            if result:
                return result
        self.failed.add(key)
        return None

    def pair(self, kind, operation, target, care, budget):
        onset = target & care
        offset = (MASK ^ target) & care
        for name, signature in self.leaves:
            if operation == "and" and onset & ~signature:
                continue
            if operation == "or" and offset & signature:
                continue
            rest = care & signature if operation == "and" else care & ~signature
            child = self.solve(target, rest, budget)
            if child:
                return ("gate", kind, [("leaf", name), child])
        return None

    def double(self, kind, target, care, budget, dual=False):
        """(a&b)|(c&d) equal to target on care, or (a|b)&(c|d) with dual."""
        onset = target & care
        offset = (MASK ^ target) & care
        for (name_a, sig_a), (name_b, sig_b) in itertools.combinations_with_replacement(self.leaves, 2):
            if dual:
                term = sig_a | sig_b
                if onset & ~term:
                    continue
                rest = care & term
                found = self.pair_inner("or", target, rest, budget)
            else:
                term = sig_a & sig_b
                if offset & term or not (onset & term):
                    continue
                rest = care & ~term
                found = self.pair_inner("and", target, rest, budget)
            if found:
                return ("gate", kind, [("leaf", name_a), ("leaf", name_b)] + found)
        return None

    def pair_inner(self, operation, target, care, budget):
        onset = target & care
        offset = (MASK ^ target) & care
        for name, signature in self.leaves:
            if operation == "and" and onset & ~signature:
                continue
            if operation == "or" and offset & signature:
                continue
            rest = care & signature if operation == "and" else care & ~signature
            child = self.solve(target, rest, budget)
            if child:
                return [("leaf", name), child]
        return None


def network_gates(network):
    if network[0] == "leaf":
        return []
    gates = [network[1]]
    for child in network[2]:
        gates.extend(network_gates(child))
    return gates


def evaluate_network(network, values):
    if network[0] == "leaf":
        return values(network[1])
    inputs = [evaluate_network(child, values) for child in network[2]]
    kind = network[1]
    if kind == "INVx2":
        return MASK ^ inputs[0]
    if kind == "BUFx2":
        return inputs[0]
    if kind == "NAND2x1":
        return MASK ^ (inputs[0] & inputs[1])
    if kind == "NOR2x1":
        return MASK ^ (inputs[0] | inputs[1])
    if kind == "AO22x1":
        return (inputs[0] & inputs[1]) | (inputs[2] & inputs[3])
    if kind == "AOI22x1":
        return MASK ^ ((inputs[0] & inputs[1]) | (inputs[2] & inputs[3]))
    if kind == "OAI22x1":
        return MASK ^ ((inputs[0] | inputs[1]) & (inputs[2] | inputs[3]))
    if kind == "XOR2x1":
        return inputs[0] ^ inputs[1]
    raise ValueError(kind)


# CONE


def fanin(simulation, start, depth):
    """Nets within depth gates of start, nearest first."""
    netlist = simulation.netlist
    found = [start]
    frontier = [start]
    seen = {start}
    for _ in range(depth):
        following = []
        for net in frontier:
            driver = simulation.drivers.get(net)
            if driver is None or net in simulation.free:
                continue
            kind, pins = netlist.cells[driver[0]]
            model = netlist.models.get(kind)
            if model is None or model["kind"] != "logic":
                continue
            for pin in model["inputs"]:
                for bit in pins.get(pin, []):
                    bit = netlist.resolve(bit)
                    if bit not in seen:
                        seen.add(bit)
                        found.append(bit)
                        following.append(bit)
        frontier = following
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="routed netlist of the start")
    parser.add_argument("patched", help="netlist synthesised from the changed RTL")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the start, for places")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file of the cells")
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE held in both netlists")
    parser.add_argument("--inserted", action="append", default=[],
                        help="port pattern that the layout flow added or rewired, left out of the compare")
    parser.add_argument("--tcl", required=True, help="plan for the layout stage to apply")
    parser.add_argument("--report", required=True, help="plain report of the cone and the spares")
    parser.add_argument("--max-gates", type=int, default=4)
    parser.add_argument("--depth", type=int, default=4, help="gate levels of fan-in searched for inputs")
    args = parser.parse_args()

    constants = {}
    for item in args.constant:
        port, value = item.split("=")
        constants[port] = int(value)
    models = read_liberty(args.lib)

    def spare(name):
        return SPARE.match(name) is not None

    report = []
    routed = Netlist(args.routed, models)
    patched = Netlist(args.patched, models)
    old = Simulation(routed, constants, 1, spare)
    new = Simulation(patched, constants, 1, spare)

    # Free variables must pair by name, or the two netlists are not comparable.
    old_free = set(old.free.values())
    new_free = set(new.free.values())
    only_new = sorted(new_free - old_free)
    if only_new:
        sys.exit(f"eco plan: {len(only_new)} sources of the patched netlist are missing in the routed one, "
                 f"such as {only_new[:5]}")

    changed = []
    missing = []
    for point, signature in sorted(new.compare.items()):
        if any(fnmatch.fnmatchcase(point, f"port:{pattern}") for pattern in args.inserted):
            continue
        if point not in old.compare:
            missing.append(point)
        elif old.compare[point] != signature:
            changed.append(point)
    report.append(f"compare points: {len(new.compare)} in the patched netlist, {len(old.compare)} in the routed one")
    if missing:
        sys.exit(f"eco plan: {len(missing)} compare points of the patched netlist are missing in the routed one, "
                 f"such as {missing[:5]}")
    if not changed:
        sys.exit("eco plan: no compare point differs, so there is nothing to change")
    report.append(f"changed: {' '.join(changed)}")
    not_registers = [point for point in changed if not point.startswith("reg:")]
    if not_registers:
        sys.exit(f"eco plan: only register next states can change in metal here, but {not_registers} differ")

    places = read_placement(args.def_path)
    clusters = free_spares(routed)
    report.append(f"free spares: {sum(len(cells) for cells in clusters.values())} gates in {len(clusters)} clusters")

    net_by_signature = {}
    for net, value in old.values.items():
        if net.startswith("1'b") or net.startswith("spare_"):
            continue
        net_by_signature.setdefault(value, []).append(net)

    edits = []
    new_nets = []
    taken = set()
    summary = []
    for point in changed:
        register = point[4:]
        kind, pins = routed.cells[register]
        model = models[kind]
        data_pin = model["data_pin"]
        old_data = routed.resolve(pins[data_pin][0])
        target = new.compare[point]
        with_one = old.register_function(register, MASK)
        with_zero = old.register_function(register, 0)
        care = with_one ^ with_zero
        want = MASK ^ (target ^ with_one)
        if (target ^ with_one) & (target ^ with_zero) & MASK:
            sys.exit(f"eco plan: {register} cannot reach its new next state through {data_pin}")

        # Candidates: the fan-in of the old data net, and nets of the routed
        # netlist equal to a net in the patched cone.
        candidates = fanin(old, old_data, args.depth)
        patched_register = patched.cells[register][1]
        patched_data = patched.resolve(patched_register[models[patched.cells[register][0]]["data_pin"]][0])
        for net in fanin(new, patched_data, args.depth + 2):
            value = new.value(net)
            for match in net_by_signature.get(value, [])[:4]:
                candidates.append(match)
        leaves = [("TIE", 0)]
        seen_signatures = {0}
        for net in candidates:
            if net.startswith("spare_"):
                continue
            driver = old.drivers.get(net)
            if driver and routed.cells[driver[0]][0].startswith(("ICG", "CKINV")):
                continue
            value = old.value(net)
            if value in seen_signatures:
                continue
            seen_signatures.add(value)
            leaves.append((net, value))
        report.append(f"{register}: {data_pin} from {old_data}, {len(leaves) - 1} candidate input nets")

        # The nearest clusters first, each tried with its own free gates.
        register_place = places.get(register, (0.0, 0.0))
        order = []
        for cluster, cells in clusters.items():
            positions = [places[name] for name, _ in cells if name in places]
            if not positions:
                continue
            centre = (sum(x for x, _ in positions) / len(positions), sum(y for _, y in positions) / len(positions))
            order.append((math.dist(centre, register_place), cluster, cells))
        order.sort()
        network = None
        for gates in range(0, args.max_gates + 1):
            for distance, cluster, cells in order[:3]:
                limits = {}
                for name, cell_kind in cells:
                    if name in taken:
                        continue
                    limits[gate_type(cell_kind)] = limits.get(gate_type(cell_kind), 0) + 1
                search = Search(leaves, limits)
                try:
                    network = search.solve(want, care, gates)
                except TimeoutError:
                    network = None
                if network:
                    break
            if network:
                break
        if network is None:
            sys.exit(f"eco plan: no network of up to {args.max_gates} spare gates gives the next state of {register}")

        # Second check on fresh random values.
        check_old = Simulation(routed, constants, 2, spare)
        check_new = Simulation(patched, constants, 2, spare)
        fresh = lambda name: 0 if name == "TIE" else check_old.value(name)
        built = evaluate_network(network, fresh)
        target_fresh = check_new.compare[point]
        one = check_old.register_function(register, MASK)
        zero = check_old.register_function(register, 0)
        reached = ((built & one) | (~built & zero)) & MASK
        if (reached ^ target_fresh) & MASK:
            sys.exit(f"eco plan: the network for {register} fails on fresh values")

        # Spare instances of the chosen cluster, in module order.
        available = {}
        for name, cell_kind in sorted(cells, key=lambda item: int(item[0].rsplit("_", 1)[1])):
            if name not in taken:
                available.setdefault(gate_type(cell_kind), []).append((name, cell_kind))
        stem = re.sub(r"[^A-Za-z0-9]+", "_", register.split("$")[0].split(".")[-1])
        counter = itertools.count(1)
        lines = []

        def build(node):
            if node[0] == "leaf":
                return None if node[1] == "TIE" else node[1]
            name, cell_kind = available[node[1]].pop(0)
            taken.add(name)
            gate_model = models[cell_kind]
            output = f"eco_{stem}_{next(counter)}"
            new_nets.append(output)
            for pin, child in zip(gate_model["inputs"], node[2]):
                source = build(child)
                if source is not None:
                    edits.append(("connect", name, pin, source))
                lines.append(f"  {name} ({gate_type(cell_kind)}) {pin} <- {source or cluster + '_tie'}")
            edits.append(("connect", name, gate_model["outputs"][0], output))
            lines.append(f"  {name} ({gate_type(cell_kind)}) {gate_model['outputs'][0]} -> {output}")
            return output

        root = build(network)
        if root is None:
            sys.exit(f"eco plan: the next state of {register} would be a constant")
        edits.append(("connect", register, data_pin, root))
        used = network_gates(network)
        report.append(f"{register}: {len(used)} spare gates in {cluster}, {distance:.1f} um from the register")
        report.extend(lines)
        report.append(f"  {register} {data_pin} <- {root} (was {old_data})")
        summary.append((register, cluster, used))

    with open(args.tcl, "w") as out:
        out.write("set ::eco_nets [list " + " ".join("{" + net + "}" for net in new_nets) + "]\n")
        out.write("set ::eco_edits [list \\\n")
        for action, instance, pin, net in edits:
            out.write(f"  [list {action} {{{instance}}} {pin} {{{net}}}] \\\n")
        out.write("]\n")
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
