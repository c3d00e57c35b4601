#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import subprocess
import sys

TOP = "korhogo_acq"
SPARE_LOGIC = ["sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_a21oi_1", "sg13g2_xor2_1", "sg13g2_mux2_1",
               "sg13g2_inv_1", "sg13g2_inv_4", "sg13g2_buf_2", "sg13g2_buf_4"]
SPARE_FLOP = "sg13g2_sdfrbpq_1"
HELD_INPUTS = {"scan_en": 0, "scan_mode": 0}
REGISTER_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+_$")
EXHAUSTIVE_LIMIT = 16
# Substitutions of an old net x by a function of x and a net g: the value on
# vectors, the Verilog and the SMT-LIB forms, and the gates that it costs.
OPERATIONS = {
    "g": (lambda x, g, m: g, "{g}", "{g}", 0),
    "not_g": (lambda x, g, m: ~g & m, "~{g}", "(not {g})", 1),
    "and": (lambda x, g, m: x & g, "{x} & {g}", "(and {x} {g})", 1),
    "and_not": (lambda x, g, m: x & ~g & m, "{x} & ~{g}", "(and {x} (not {g}))", 1),
    "or": (lambda x, g, m: x | g, "{x} | {g}", "(or {x} {g})", 1),
    "or_not": (lambda x, g, m: (x | ~g) & m, "{x} | ~{g}", "(or {x} (not {g}))", 1),
    "xor": (lambda x, g, m: x ^ g, "{x} ^ {g}", "(xor {x} {g})", 1),
}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# LIBERTY
def read_liberty(path):
    cells = {}
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    depth = 0
    cell = pin = None
    cell_depth = pin_depth = None
    for raw in text.split("\n"):
        line = raw.strip()
        match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
        if match and cell is None:
            cell = {"pins": {}, "functions": {}, "clocks": set(), "sequential": False}
            cells[match.group(1)] = cell
            cell_depth = depth
        elif cell is not None:
            match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
            if match and pin is None:
                pin = match.group(1)
                pin_depth = depth
            elif re.match(r"(ff|latch|statetable)\s*\(", line):
                cell["sequential"] = True
            elif pin is not None and depth == pin_depth + 1:
                match = re.match(r'direction\s*:\s*"?(\w+)"?\s*;', line)
                if match:
                    cell["pins"][pin] = match.group(1)
                match = re.match(r'function\s*:\s*"([^"]*)"\s*;', line)
                if match:
                    cell["functions"][pin] = match.group(1)
                if re.match(r'clock\s*:\s*"?true"?\s*;', line):
                    cell["clocks"].add(pin)
        depth += raw.count("{") - raw.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    return cells


def compile_function(expression, inputs):
    """Liberty function to a Python function of a list of bit vectors."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()']|[01]", expression)
    code = []
    for token in tokens:
        if token in inputs:
            code.append(f"v[{inputs.index(token)}]")
        elif token == "!":
            code.append("~")
        elif token == "*":
            code.append("&")
        elif token == "+":
            code.append("|")
        elif token in "^()":
            code.append(token)
        elif token == "0":
            code.append("0")
        elif token == "1":
            code.append("-1")
        else:
            raise ValueError(f"cannot read function {expression!r}")
    return eval("lambda v, m: (" + " ".join(code) + ") & m")


def verilog_function(expression, names):
    text = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", lambda match: names[match.group(0)], expression)
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def smt_function(expression, names):
    """Liberty function to an SMT-LIB term over the given pin names."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()]|[01]", expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def chain(operator, symbol, lower):
        terms = [lower()]
        while peek() == symbol:
            take()
            terms.append(lower())
        return terms[0] if len(terms) == 1 else f"({operator} {' '.join(terms)})"

    def unary():
        token = take()
        if token == "!":
            return f"(not {unary()})"
        if token == "(":
            term = disjunction()
            if take() != ")":
                raise ValueError(f"cannot read function {expression!r}")
            return term
        if token == "0":
            return "false"
        if token == "1":
            return "true"
        return names[token]

    def exclusive():
        return chain("xor", "^", unary)

    def conjunction():
        return chain("and", "*", exclusive)

    def disjunction():
        return chain("or", "+", conjunction)

    term = disjunction()
    if peek() is not None:
        raise ValueError(f"cannot read function {expression!r}")
    return term


# NETLISTS
class Netlist:
    def __init__(self, path, liberty, libraries, work, tag):
        output = os.path.join(work, f"{tag}.json")
        script = "".join(f"read_liberty -lib {library}; " for library in libraries)
        script += f"read_verilog -sv {path}; hierarchy -top {TOP}; flatten -noscopeinfo -separator /; write_json {output}"
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode:
            fail(f"yosys could not read {path}:\n{result.stderr[-2000:]}")
        module = json.load(open(output))["modules"][TOP]
        self.tag = tag
        self.names = {}
        ports = set()
        self.inputs = {}
        self.outputs = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index + port.get('offset', 0)}]"
                if port["direction"] == "input":
                    self.inputs[label] = bit
                else:
                    self.outputs[label] = bit
                if isinstance(bit, int):
                    self.names[bit] = label
                    ports.add(bit)
        for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), item[0])):
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, int) or bit in ports:
                    continue
                label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
                self.names.setdefault(bit, label)
        self.combinational = {}
        self.sequential = {}
        self.drivers = {}
        self.loads = {}
        for name, cell in module["cells"].items():
            kind = cell["type"]
            model = liberty.get(kind)
            connections = {}
            directions = {}
            for pin, bits in cell["connections"].items():
                direction = model["pins"].get(pin) if model else cell.get("port_directions", {}).get(pin)
                for index, bit in enumerate(bits):
                    label = pin if len(bits) == 1 else f"{pin}[{index}]"
                    connections[label] = bit
                    directions[label] = direction
            if model is None or model["sequential"]:
                self.sequential[name] = {"type": kind, "pins": connections, "directions": directions,
                                         "clocks": model["clocks"] if model else set()}
                for pin, bit in connections.items():
                    if directions.get(pin) == "output":
                        self.drivers[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))
                continue
            outputs = [pin for pin, direction in model["pins"].items() if direction == "output"]
            inputs = sorted(pin for pin, direction in model["pins"].items() if direction == "input")
            for pin in inputs:
                self.loads.setdefault(connections.get(pin), []).append((name, pin))
            for pin in outputs:
                if pin not in connections:
                    continue
                function = model["functions"][pin]
                self.combinational[connections[pin]] = {
                    "cell": name, "type": kind, "pin": pin, "expression": function,
                    "inputs": inputs, "bits": [connections.get(input_pin, "x") for input_pin in inputs],
                    "function": compile_function(function, inputs)}
                self.drivers[connections[pin]] = (name, pin)
        self.order = self.topological_order()

    def topological_order(self):
        order = []
        state = {}
        for root in self.combinational:
            if root in state:
                continue
            stack = [(root, 0)]
            while stack:
                bit, index = stack.pop()
                gate = self.combinational[bit]
                if index == 0:
                    if state.get(bit) == 2:
                        continue
                    state[bit] = 1
                if index < len(gate["bits"]):
                    stack.append((bit, index + 1))
                    child = gate["bits"][index]
                    if child in self.combinational:
                        if state.get(child) == 1:
                            fail(f"{self.tag}: combinational loop through {self.names.get(child, child)}")
                        if child not in state:
                            stack.append((child, 0))
                else:
                    state[bit] = 2
                    order.append(bit)
        return order

    def simulate(self, free, width_mask, seed):
        values = {"0": 0, "1": width_mask, "x": 0, "z": 0}
        values.update(free)
        for bit in self.order:
            gate = self.combinational[bit]
            inputs = []
            for child in gate["bits"]:
                if child not in values:
                    values[child] = vector(f"{self.tag}:undriven:{self.name(child)}", seed)
                inputs.append(values[child])
            values[bit] = gate["function"](inputs, width_mask)
        return values

    def recompute(self, bit, values, overrides, width_mask):
        """Value of one net with some nets forced, from its fan-in cone only."""
        memo = dict(overrides)
        stack = [(bit, False)]
        while stack:
            current, done = stack.pop()
            if current in memo:
                continue
            gate = self.combinational.get(current) if isinstance(current, int) else None
            if gate is None:
                memo[current] = width_mask if current == "1" else values.get(current, 0)
                continue
            if done:
                memo[current] = gate["function"]([memo[child] for child in gate["bits"]], width_mask)
                continue
            stack.append((current, True))
            stack.extend((child, False) for child in gate["bits"] if child not in memo)
        return memo[bit]

    def name(self, bit):
        return self.names.get(bit, f"bit{bit}")


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


# RANDOM VECTORS
# Half the bits are fair coins, a quarter are ones with probability 1/8 and
# a quarter with 7/8, so that wide decodes and their complements are hit.
WIDTH = 2048


# Counterexamples from z3 are added as further columns: each one as found,
# and with every variable that it sets flipped with probability 1/16.
COUNTEREXAMPLES = []
COLUMNS_PER_COUNTEREXAMPLE = 32


def vector(label, seed):
    generator = random.Random(f"{seed}:{label}")
    quarter = WIDTH // 4
    fair = generator.getrandbits(2 * quarter)
    sparse = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
    dense = generator.getrandbits(quarter) | generator.getrandbits(quarter) | generator.getrandbits(quarter)
    value = fair | (sparse << (2 * quarter)) | (dense << (3 * quarter))
    for index, model in enumerate(COUNTEREXAMPLES):
        if label in model:
            bits = 0
            for column in range(COLUMNS_PER_COUNTEREXAMPLE):
                flip = column and generator.random() < 1 / 16
                bits |= (model[label] ^ flip) << column
        else:
            bits = generator.getrandbits(COLUMNS_PER_COUNTEREXAMPLE)
        value |= bits << (WIDTH + index * COLUMNS_PER_COUNTEREXAMPLE)
    return value


def vector_width():
    return WIDTH + len(COUNTEREXAMPLES) * COLUMNS_PER_COUNTEREXAMPLE


def data_pins(register):
    return sorted(pin for pin, direction in register["directions"].items()
                  if direction == "input" and pin not in register["clocks"] and pin not in ("SCD", "SCE")
                  and pin in register["pins"])


def cone_leaves(netlist, bit):
    """The bits behind a net that no gate of the cone drives, in search order."""
    found = {}
    seen = set()
    stack = [bit]
    while stack:
        current = stack.pop()
        if current in seen or not isinstance(current, int):
            continue
        seen.add(current)
        if current in netlist.combinational:
            stack.extend(netlist.combinational[current]["bits"])
        else:
            found[current] = None
    return list(found)


def gate_fanout(netlist, bit, within=None):
    """The gate outputs that a net reaches, through gates of a set where given."""
    found = set()
    stack = [bit]
    while stack:
        current = stack.pop()
        for cell, pin in netlist.loads.get(current, []):
            output = netlist.combinational_cells.get(cell)
            if output is not None and (within is None or output in within) and output not in found:
                found.add(output)
                stack.append(output)
    return found


def patterns_agree(new, old, new_bit, old_bit, inverted, new_label, old_label):
    """Both nets on every pattern of their joint support."""
    new_leaves = {bit: new_label(bit) for bit in cone_leaves(new, new_bit)}
    old_leaves = {bit: old_label(bit) for bit in cone_leaves(old, old_bit)}
    variables = sorted(set(new_leaves.values()) | set(old_leaves.values()))
    if len(variables) > 20:
        return False
    size = 1 << len(variables)
    width_mask = (1 << size) - 1
    patterns = {}
    for index, label in enumerate(variables):
        if label.startswith("port:") and label[5:] in HELD_INPUTS:
            patterns[label] = 0
            continue
        block = 1 << index
        pattern = 0
        for start in range(block, size, 2 * block):
            pattern |= ((1 << block) - 1) << start
        patterns[label] = pattern
    new_result = new.recompute(new_bit, {}, {bit: patterns[label] for bit, label in new_leaves.items()}, width_mask)
    old_result = old.recompute(old_bit, {}, {bit: patterns[label] for bit, label in old_leaves.items()}, width_mask)
    if inverted:
        old_result = ~old_result & width_mask
    return new_result == old_result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="routed netlist of the layout to be patched")
    parser.add_argument("--new", required=True, help="synthesised netlist of the patched RTL")
    parser.add_argument("--liberty", required=True, action="append", help="standard cells first, then macros")
    parser.add_argument("--chains", required=True, help="scan chain map of the layout to be patched")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", default="korhogo")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    if os.path.exists(arguments.plan):
        os.remove(arguments.plan)
    mask = (1 << WIDTH) - 1

    liberty = read_liberty(arguments.liberty[0])
    if SPARE_FLOP not in liberty or any(kind not in liberty for kind in SPARE_LOGIC):
        fail("the standard-cell Liberty lacks a spare type")
    old = Netlist(arguments.old, liberty, arguments.liberty, arguments.work, "old")
    new = Netlist(arguments.new, liberty, arguments.liberty, arguments.work, "new")
    print(f"old netlist: {len(old.combinational)} gates, {len(old.sequential)} registers, macros and gates")
    print(f"new netlist: {len(new.combinational)} gates, {len(new.sequential)} registers, macros and gates")
    for netlist in (old, new):
        kinds = {}
        for register in netlist.sequential.values():
            kinds[register["type"]] = kinds.get(register["type"], 0) + 1
        print(f"  {netlist.tag}: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))

    # REGISTERS
    # Spare cells and lockup latches have no counterpart in the new netlist.
    old_registers = {register_key(name): name for name in old.sequential
                     if not name.startswith("spare_") and not name.startswith("scan_lockup_")}
    new_registers = {register_key(name): name for name in new.sequential}
    for key in set(old_registers) & set(new_registers):
        if old.sequential[old_registers[key]]["type"].startswith("RM_") != \
                new.sequential[new_registers[key]]["type"].startswith("RM_"):
            fail(f"{key} is a macro in one netlist and not in the other")
    for name in HELD_INPUTS:
        if name not in old.inputs or name not in new.inputs:
            fail(f"input {name} is missing from one netlist")
    if set(old.inputs) != set(new.inputs) or set(old.outputs) != set(new.outputs):
        fail("the two netlists have different ports")

    # Registers that reach no port, macro or clock gate are left out on both
    # sides, because the flow removes them after synthesis.
    def live_registers(netlist, registers):
        live = set()
        stack = [bit for label, bit in netlist.outputs.items()]
        for name, register in netlist.sequential.items():
            if not register["type"].startswith("sg13g2_d") and not register["type"].startswith("sg13g2_sd"):
                stack.extend(bit for pin, bit in register["pins"].items() if register["directions"].get(pin) != "output")
        names = {}
        for name, register in netlist.sequential.items():
            for pin, bit in register["pins"].items():
                if register["directions"].get(pin) == "output":
                    names[bit] = name
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in netlist.combinational:
                stack.extend(netlist.combinational[bit]["bits"])
            elif bit in names and names[bit] not in live:
                live.add(names[bit])
                register = netlist.sequential[names[bit]]
                stack.extend(bit for pin, bit in register["pins"].items() if register["directions"].get(pin) != "output")
        dead = {key for key, name in registers.items() if name not in live}
        return {key: name for key, name in registers.items() if key not in dead}, dead

    old_registers, old_dead = live_registers(old, old_registers)
    new_registers, new_dead = live_registers(new, new_registers)
    print(f"registers that reach nothing: {len(old_dead)} old, {len(new_dead)} new, left out")
    pairs = {key: key for key in new_registers if key in old_registers}

    # FREE VARIABLES
    # Ports and register outputs are the free variables. A paired register's
    # output has one label on both sides; an open or unpaired one has a label
    # of its own side, so nothing that it feeds can match.
    def output_owners(netlist, registers):
        owners = {}
        for key, name in registers.items():
            register = netlist.sequential[name]
            for pin, bit in register["pins"].items():
                if register["directions"].get(pin) == "output":
                    owners[bit] = (key, pin)
        return owners

    old_owners = output_owners(old, old_registers)
    new_owners = output_owners(new, new_registers)
    old_ports = {bit: label for label, bit in old.inputs.items()}
    new_ports = {bit: label for label, bit in new.inputs.items()}

    def labellers(open_new, open_old):
        shared = {key: partner for key, partner in pairs.items() if key not in open_new and partner not in open_old}
        shared_old = set(shared.values())

        # A register of both netlists is labelled by its old name on both sides.
        def labeller(netlist, side, ports, owners, common):
            def label(bit):
                if bit in ports:
                    return "port:" + ports[bit]
                if bit in owners:
                    key, pin = owners[bit]
                    partner = common(key)
                    return f"reg:{partner}:{pin}" if partner is not None else f"{side}:{key}:{pin}"
                return f"{side}:net:{netlist.name(bit)}"
            return label
        return (labeller(old, "old", old_ports, old_owners, lambda key: key if key in shared_old else None),
                labeller(new, "new", new_ports, new_owners, shared.get))

    def held(label):
        return label.startswith("port:") and label[5:] in HELD_INPUTS

    def simulate(netlist, label):
        free = {}
        for bit in netlist.free_bits:
            name = label(bit)
            free[bit] = 0 if held(name) else vector(name, arguments.seed)
        return netlist.simulate(free, mask, arguments.seed)

    for netlist in (old, new):
        netlist.free_bits = set(netlist.inputs.values())
        for register in netlist.sequential.values():
            for pin, bit in register["pins"].items():
                if register["directions"].get(pin) == "output" and isinstance(bit, int):
                    netlist.free_bits.add(bit)
        for gate in netlist.combinational.values():
            for bit in gate["bits"]:
                if isinstance(bit, int) and bit not in netlist.combinational:
                    netlist.free_bits.add(bit)
        netlist.support_cache = {}

    def raw_support(netlist, bit):
        if bit in netlist.support_cache:
            return netlist.support_cache[bit]
        netlist.support_cache[bit] = frozenset(cone_leaves(netlist, bit))
        return netlist.support_cache[bit]

    def support(netlist, bit, label, leave_out=()):
        return frozenset(name for name in (label(item) for item in raw_support(netlist, bit) if item not in leave_out)
                         if not held(name))

    def clock_source(netlist, bit):
        for _ in range(200):
            if bit in netlist.combinational:
                gate = netlist.combinational[bit]
                if len(gate["bits"]) != 1:
                    return f"{netlist.tag}:gate:{netlist.name(bit)}"
                bit = gate["bits"][0]
                continue
            if bit in netlist.drivers:
                return "cell:" + register_key(netlist.drivers[bit][0])
            for label, port_bit in netlist.inputs.items():
                if port_bit == bit:
                    return "port:" + label
            return f"{netlist.tag}:open:{bit}"
        return f"{netlist.tag}:deep:{bit}"

    def clocks_of(netlist, register):
        return tuple(clock_source(netlist, register["pins"][pin]) for pin in sorted(register["clocks"])
                     if pin in register["pins"])

    def signature(netlist, values, label, name):
        register = netlist.sequential[name]
        pins = tuple((pin, values[register["pins"][pin]], support(netlist, register["pins"][pin], label))
                     for pin in data_pins(register))
        return pins, clocks_of(netlist, register)

    # Next state with the register's own output set to 0 and to 1
    def self_signature(netlist, values, label, name):
        register = netlist.sequential[name]
        outputs = {bit for pin, bit in register["pins"].items() if register["directions"].get(pin) == "output"}
        result = []
        for pin in data_pins(register):
            bit = register["pins"][pin]
            cofactors = tuple(netlist.recompute(bit, values, {item: constant for item in outputs}, mask)
                              for constant in (0, mask))
            result.append((pin, cofactors, support(netlist, bit, label, outputs)))
        return tuple(result), clocks_of(netlist, register)

    # PROOFS
    # Each query states that a new net and an old one differ, under optional
    # fixed values of free variables; z3 answers unsat when they never do.
    def symbol(label):
        return "|" + label.replace("|", "/").replace("\\", "/") + "|"

    def prove(queries, old_label, new_label, tag, models=None):
        lines = ["(set-option :timeout 20000)"]
        declared = set()
        defined = {old.tag: set(), new.tag: set()}

        def term(netlist, label, bit):
            if bit == "1":
                return "true"
            if not isinstance(bit, int):
                return "false"
            prefix = netlist.tag
            order = []
            stack = [(bit, False)]
            while stack:
                current, done = stack.pop()
                if not isinstance(current, int) or current in defined[prefix]:
                    continue
                if current not in netlist.combinational:
                    name = label(current)
                    defined[prefix].add(current)
                    if held(name):
                        lines.append(f"(define-fun {prefix}{current} () Bool false)")
                        continue
                    if name not in declared:
                        declared.add(name)
                        lines.append(f"(declare-const {symbol(name)} Bool)")
                    lines.append(f"(define-fun {prefix}{current} () Bool {symbol(name)})")
                    continue
                if done:
                    gate = netlist.combinational[current]
                    names = {}
                    for pin, child in zip(gate["inputs"], gate["bits"]):
                        names[pin] = f"{prefix}{child}" if isinstance(child, int) else ("true" if child == "1" else "false")
                    lines.append(f"(define-fun {prefix}{current} () Bool {smt_function(gate['expression'], names)})")
                    defined[prefix].add(current)
                    continue
                stack.append((current, True))
                stack.extend((child, False) for child in netlist.combinational[current]["bits"])
            return f"{prefix}{bit}"

        checks = []
        for new_bits, old_bits, inverted, fixes in queries:
            differences = []
            for new_bit, old_bit, flip in zip(new_bits, old_bits, inverted):
                left = term(new, new_label, new_bit)
                right = term(old, old_label, old_bit)
                if flip:
                    right = f"(not {right})"
                differences.append(f"(not (= {left} {right}))")
            assumptions = []
            for name, value in fixes.items():
                if name not in declared:
                    declared.add(name)
                    lines.append(f"(declare-const {symbol(name)} Bool)")
                assumptions.append(f"(= {symbol(name)} {'true' if value else 'false'})")
            checks.append((differences, assumptions))
        for differences, assumptions in checks:
            lines.append("(push)")
            for assumption in assumptions:
                lines.append(f"(assert {assumption})")
            lines.append(f"(assert (or {' '.join(differences)} false))")
            lines.append("(check-sat)")
            if models is not None:
                variables = " ".join(symbol(name) for name in sorted(declared))
                lines.append(f"(get-value ({variables}))")
            lines.append('(echo "end of query")')
            lines.append("(pop)")
        path = os.path.join(arguments.work, f"proof_{tag}.smt2")
        open(path, "w").write("\n".join(lines) + "\n")
        result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True)
        answers = []
        for block in result.stdout.split("end of query")[:-1]:
            words = block.strip().split(None, 1)
            answers.append(words[0] if words else "")
            if models is not None and words and words[0] == "sat":
                models.append({name: 1 if value == "true" else 0
                               for name, value in re.findall(r"\(\|([^|]*)\| (true|false)\)", block)})
        if len(answers) != len(queries):
            fail(f"z3 gave {len(answers)} answers to {len(queries)} queries ({path}): {result.stderr[-500:]}")
        return [answer == "unsat" for answer in answers]

    def add_counterexamples(found):
        nonlocal mask, old_values, new_values
        COUNTEREXAMPLES.extend(found)
        mask = (1 << vector_width()) - 1
        old_values, new_values = simulate(old, old_label), simulate(new, new_label)
        index_old_nets()

    # PAIRS OF REGISTERS
    # Pairs whose next state or its support differs, and unpaired registers,
    # are open. An open register of the new netlist is paired again with an
    # open one of the old when their next states with their own outputs set
    # to 0 and to 1 agree on the vectors and z3 proves them equal. The rounds
    # go on until no pair changes.
    renamed = 0
    open_new, open_old = set(), set()
    for round_number in range(20):
        old_label, new_label = labellers(open_new, open_old)
        old_values, new_values = simulate(old, old_label), simulate(new, new_label)
        mismatched = [key for key, partner in pairs.items()
                      if signature(new, new_values, new_label, new_registers[key]) !=
                      signature(old, old_values, old_label, old_registers[partner])]
        paired_old = set(pairs.values())
        open_new = {key for key in set(mismatched) | (set(new_registers) - set(pairs))
                    if not new.sequential[new_registers[key]]["type"].startswith("RM_")}
        open_old = {key for key in {pairs[key] for key in mismatched} | (set(old_registers) - paired_old)
                    if not old.sequential[old_registers[key]]["type"].startswith("RM_")}
        print(f"pairing round {round_number}: {len(pairs)} pairs, {len(mismatched)} with another next state, "
              f"{len(new_registers) - len(pairs)} new registers unpaired")
        if not open_new or not open_old:
            break
        old_label, new_label = labellers(open_new, open_old)
        old_values, new_values = simulate(old, old_label), simulate(new, new_label)
        old_index = {}
        for key in sorted(open_old):
            old_index.setdefault(self_signature(old, old_values, old_label, old_registers[key]), []).append(key)
        candidates = []
        for key in sorted(open_new):
            value = self_signature(new, new_values, new_label, new_registers[key])
            for partner in old_index.get(value, []):
                if pairs.get(key) != partner:
                    candidates.append((key, partner))
        queries = []
        for key, partner in candidates:
            new_register = new.sequential[new_registers[key]]
            old_register = old.sequential[old_registers[partner]]
            pins = data_pins(new_register)
            for constant in (0, 1):
                fixes = {}
                for pin, bit in new_register["pins"].items():
                    if new_register["directions"].get(pin) == "output":
                        fixes[new_label(bit)] = constant
                for pin, bit in old_register["pins"].items():
                    if old_register["directions"].get(pin) == "output":
                        fixes[old_label(bit)] = constant
                queries.append(([new_register["pins"][pin] for pin in pins], [old_register["pins"][pin] for pin in pins],
                                [False] * len(pins), fixes))
        proven = prove(queries, old_label, new_label, f"pairing_{round_number}") if queries else []
        changes = 0
        claimed_new, claimed_old = set(), set()
        for index, (key, partner) in enumerate(candidates):
            if not (proven[2 * index] and proven[2 * index + 1]) or key in claimed_new or partner in claimed_old:
                continue
            for other in [other for other, value in pairs.items() if value == partner]:
                del pairs[other]
            pairs[key] = partner
            claimed_new.add(key)
            claimed_old.add(partner)
            changes += 1
        print(f"  {len(candidates)} candidate pairs by next state, {changes} proved and paired")
        renamed += changes
        if not changes:
            break
        open_new, open_old = set(), set()

    old_label, new_label = labellers(set(), set())
    old_values, new_values = simulate(old, old_label), simulate(new, new_label)
    unpaired_old = sorted(set(old_registers) - set(pairs.values()))
    new_only = sorted(key for key in new_registers if key not in pairs)
    print(f"registers: {len(pairs)} paired ({renamed} pairings by next state), {len(new_only)} new, "
          f"{len(unpaired_old)} old ones unpaired and left in place")
    for key in unpaired_old:
        print(f"  old register without a counterpart: {old_registers[key]}")
    for key in new_only:
        if new.sequential[new_registers[key]]["type"] not in ("sg13g2_dfrbpq_1", SPARE_FLOP):
            fail(f"new cell {new_registers[key]} ({new.sequential[new_registers[key]]['type']}) has no spare type")

    # NETS OF THE OLD NETLIST BY SIGNATURE
    # Spare cells, their tie nets and clock nets are never offered.
    excluded = set()
    for name, register in old.sequential.items():
        for pin in register["clocks"]:
            if pin in register["pins"]:
                excluded.add(register["pins"][pin])
    for bit in list(excluded):
        while bit in old.combinational and len(old.combinational[bit]["bits"]) == 1:
            bit = old.combinational[bit]["bits"][0]
            excluded.add(bit)
    old_by_signature = {}

    def index_old_nets():
        old_by_signature.clear()
        for bit, value in old_values.items():
            if not isinstance(bit, int) or bit in excluded or old.name(bit).startswith("spare_"):
                continue
            if bit in old.drivers and old.drivers[bit][0].startswith("spare_"):
                continue
            if value in (0, mask):
                continue
            old_by_signature.setdefault(value, []).append(bit)

    index_old_nets()

    # CHANGED ENDPOINTS
    # (new bit, target) pairs: a target is an old pin to move, a new
    # register's pin or an output port. An endpoint counts as unchanged when
    # its value on every vector and its support agree with its partner's.
    endpoints = []
    for key, partner in sorted(pairs.items()):
        new_register = new.sequential[new_registers[key]]
        old_register = old.sequential[old_registers[partner]]
        for pin in data_pins(new_register):
            new_bit = new_register["pins"][pin]
            old_bit = old_register["pins"].get(pin)
            if old_bit is None:
                fail(f"{old_registers[partner]} has no pin {pin}")
            if new_values[new_bit] != old_values[old_bit] or \
                    support(new, new_bit, new_label) != support(old, old_bit, old_label):
                endpoints.append((new_bit, ("move", f"{old_registers[partner]}/{pin}", old.name(old_bit))))
        if clocks_of(new, new_register) != clocks_of(old, old_register):
            fail(f"{new_registers[key]} changed its clock ({clocks_of(old, old_register)} to {clocks_of(new, new_register)})")
    for label, bit in sorted(new.outputs.items()):
        if label.startswith("scan_out"):
            continue
        old_bit = old.outputs[label]
        if new_values[bit] != old_values[old_bit] or support(new, bit, new_label) != support(old, old_bit, old_label):
            endpoints.append((bit, ("port", label, old.name(old_bit))))
    new_flops = {}
    for key in new_only:
        register = new.sequential[new_registers[key]]
        new_flops[key] = register
        for pin in data_pins(register):
            endpoints.append((register["pins"][pin], ("flop", key, pin)))
    # An endpoint that differs in support only gets a counterexample from z3,
    # so that the vectors show the change.
    queries = []
    for bit, target in endpoints:
        if target[0] == "move":
            cell, pin = target[1].rsplit("/", 1)
            old_bit = old.sequential[cell]["pins"][pin]
            if new_values[bit] == old_values[old_bit]:
                queries.append(([bit], [old_bit], [False], {}))
    if queries:
        found = []
        answers = prove(queries, old_label, new_label, "endpoints", found)
        for (new_bits, old_bits, _, _), answer in zip(queries, answers):
            if answer:
                print(f"  {new.name(new_bits[0])} differs in support only and is proved unchanged")
                endpoints = [item for item in endpoints if item[0] != new_bits[0]]
        add_counterexamples(found)
        print(f"{len(found)} counterexamples added to the vectors, now {vector_width()} wide")
    print(f"changed endpoints: {len(endpoints)}")
    for bit, target in endpoints:
        print(f"  {target[0]} {target[1]} {'' if target[0] == 'port' else target[2]} <- new net {new.name(bit)}")

    # PATCH CONE
    # The walk from each endpoint stops at nets that the old netlist has, at
    # constants and at the outputs of new registers. An old net is taken when
    # it agrees on every vector and in support, and then only once it is
    # proved equal, on every pattern where the support is small and by z3
    # otherwise. A net that fails the proof is walked through.
    flop_outputs = {}
    for key, register in new_flops.items():
        for pin, bit in register["pins"].items():
            if register["directions"].get(pin) == "output":
                flop_outputs[bit] = (key, pin)
    refused = {}
    proved = by_patterns = 0
    for attempt in range(50):
        boundary = {}
        cone = {}
        stack = [bit for bit, _ in endpoints]
        while stack:
            bit = stack.pop()
            if bit in cone or bit in boundary:
                continue
            value = new_values.get(bit, 0)
            driver = new.combinational.get(bit)
            if not isinstance(bit, int) or (driver is not None and not driver["bits"]):
                boundary[bit] = ("constant", 1 if value == mask else 0)
                continue
            if bit in flop_outputs:
                boundary[bit] = ("flop", flop_outputs[bit])
                continue
            wanted = support(new, bit, new_label)
            found = None
            for inverted, key in ((False, value), (True, ~value & mask)):
                matches = [item for item in old_by_signature.get(key, [])
                           if item not in refused.get(bit, set()) and support(old, item, old_label) == wanted]
                if matches:
                    found = (matches, inverted)
                    break
            if found is not None:
                boundary[bit] = ("old", found[0], found[1])
                continue
            if bit not in new.combinational:
                fail(f"new net {new.name(bit)} is neither in the old netlist nor driven by a gate")
            cone[bit] = new.combinational[bit]
            stack.extend(cone[bit]["bits"])
        pending = [(bit, entry) for bit, entry in boundary.items() if entry[0] == "old" and not entry[1][0] in
                   refused.get(("proved", bit), set())]
        queries = []
        asked = []
        for bit, entry in pending:
            if len(support(new, bit, new_label)) <= EXHAUSTIVE_LIMIT:
                if patterns_agree(new, old, bit, entry[1][0], entry[2], new_label, old_label):
                    refused.setdefault(("proved", bit), set()).add(entry[1][0])
                    by_patterns += 1
                else:
                    refused.setdefault(bit, set()).add(entry[1][0])
                continue
            queries.append(([bit], [entry[1][0]], [entry[2]], {}))
            asked.append((bit, entry))
        answers = prove(queries, old_label, new_label, f"boundary_{attempt}") if queries else []
        failed = 0
        for (bit, entry), answer in zip(asked, answers):
            if answer:
                refused.setdefault(("proved", bit), set()).add(entry[1][0])
                proved += 1
            else:
                refused.setdefault(bit, set()).add(entry[1][0])
                failed += 1
        failed += sum(1 for bit, entry in pending if entry[1][0] in refused.get(bit, set()))
        if not failed:
            break
        print(f"  boundary round {attempt}: {failed} matches refused by the proof, walking on")
    else:
        fail("the patch cone did not settle in 50 rounds")
    print(f"patch cone: {len(cone)} gates of the new netlist, {len(boundary)} boundary nets")
    print(f"boundary nets: {by_patterns} proved on every pattern, {proved} proved by z3")

    # REMAP ONTO THE SPARE TYPES
    # Each endpoint is mapped alone, as the new cone (direct) and as
    # substitutions in the old cone, and the smaller form is kept. All kept
    # forms are then mapped together, so that they share logic.
    symbols = {}
    for bit, entry in boundary.items():
        if entry[0] == "old":
            for item in entry[1]:
                symbols[item] = (f"a{entry[1][0]}", entry[1])
    inputs = {}

    def old_symbol(item):
        if item not in symbols:
            candidates = [other for other in old_by_signature.get(old_values.get(item), []) if other == item] or [item]
            symbols[item] = (f"a{item}", candidates)
        name, candidates = symbols[item]
        inputs[name] = ("old", candidates)
        return name

    def new_wire(bit, lines, done):
        stack = [bit]
        while stack:
            current = stack.pop()
            if current in done:
                continue
            done.add(current)
            name = f"n{current}"
            entry = boundary.get(current)
            if entry is not None:
                if entry[0] == "constant":
                    lines.append(f"  wire {name} = 1'b{entry[1]};")
                elif entry[0] == "flop":
                    inputs[f"f{current}"] = ("flop", entry[1][0])
                    lines.append(f"  wire {name} = f{current};")
                else:
                    symbol_name = old_symbol(entry[1][0])
                    lines.append(f"  wire {name} = {'~' if entry[2] else ''}{symbol_name};")
                continue
            gate = cone[current]
            names = {pin: f"n{child}" for pin, child in zip(gate["inputs"], gate["bits"])}
            lines.append(f"  wire {name} = {verilog_function(gate['expression'], names)};")
            stack.extend(gate["bits"])
        return f"n{bit}"

    dont_use = " ".join(f"-dont_use {kind}" for kind in sorted(liberty) if kind not in SPARE_LOGIC)

    def term_verilog(term, lines, done_new):
        if term[0] == "and":
            return f"({term_verilog(term[1], lines, done_new)} & {term_verilog(term[2], lines, done_new)})"
        source = term[1]
        text = old_symbol(source[1]) if source[0] == "old" else new_wire(source[1], lines, done_new)
        return f"~{text}" if term[2] else text

    def remap(name, forms):
        inputs.clear()
        lines = []
        done_new, done_old = set(), set()
        outputs = []
        for form in forms:
            if form[0] == "direct":
                outputs.append((f"o{len(outputs)}", new_wire(form[1], lines, done_new)))
                continue
            for x_bit, operation, term in form[2]:
                operand = term_verilog(term, lines, done_new)
                x_name = old_symbol(x_bit)
                expression = OPERATIONS[operation][1].format(x=x_name, g=operand)
                outputs.append((f"o{len(outputs)}", expression))
        outputs = [f"  assign {port} = {expression};" for port, expression in outputs]
        ports = sorted(inputs) + [f"o{index}" for index in range(len(outputs))]
        text = [f"module patch ({', '.join(ports)});"]
        text += [f"  input {item};" for item in sorted(inputs)]
        text += [f"  output o{index};" for index in range(len(outputs))]
        text += lines + outputs + ["endmodule"]
        source = os.path.join(arguments.work, f"{name}.v")
        open(source, "w").write("\n".join(text) + "\n")
        mapped = os.path.join(arguments.work, f"{name}_mapped.json")
        script = (f"read_verilog {source}; synth -top patch -flatten -noabc; "
                  f"abc -liberty {arguments.liberty[0]} {dont_use}; opt_clean -purge; "
                  f"write_json {mapped}; stat -liberty {arguments.liberty[0]}")
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        open(os.path.join(arguments.work, f"{name}_remap.log"), "w").write(result.stdout + result.stderr)
        if result.returncode:
            fail(f"the remap onto the spare types failed ({name}):\n{result.stderr[-2000:]}")
        module = json.load(open(mapped))["modules"]["patch"]
        return module, dict(inputs)

    # SUBSTITUTION IN THE OLD CONE
    # An old net x inside the cone that only the endpoint reads may be
    # replaced, at all its loads, by a function of x and one net g (an old
    # net, a net of the new cone or a new register's output), in up to two
    # steps. A step is chosen on the vectors, where x is observed at the
    # endpoint, and the result is proved by z3 before it is used.
    def exclusive_cone(netlist, root):
        cone_bits = []
        seen = set()
        stack = [root]
        while stack:
            current = stack.pop()
            if current in seen or not isinstance(current, int) or current not in netlist.combinational:
                continue
            seen.add(current)
            cone_bits.append(current)
            stack.extend(netlist.combinational[current]["bits"])
        inside = {root}
        changed = True
        while changed:
            changed = False
            for current in cone_bits:
                if current in inside:
                    continue
                loads = netlist.loads.get(current, [])
                if loads and all(cell in netlist.combinational_cells and
                                 netlist.combinational_cells[cell] in inside for cell, pin in loads):
                    inside.add(current)
                    changed = True
        return [current for current in cone_bits if current in inside], cone_bits

    for netlist in (old,):
        netlist.combinational_cells = {gate["cell"]: bit for bit, gate in netlist.combinational.items()}

    def new_cost(bit):
        count = 0
        seen = set()
        stack = [bit]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in cone:
                count += 1
                stack.extend(cone[current]["bits"])
        return count

    def substituted_value(root, overrides):
        return old.recompute(root, old_values, overrides, mask)

    def prove_substitution(new_bit, old_bit, substitutions, tag):
        lines = ["(set-option :timeout 60000)"]
        declared = set()

        def leaf(netlist, label, bit):
            name = label(bit)
            if held(name):
                return "false"
            if name not in declared:
                declared.add(name)
                lines.append(f"(declare-const {symbol(name)} Bool)")
            return symbol(name)

        def plain(netlist, label, bit, prefix, overrides, defined):
            if bit == "1":
                return "true"
            if not isinstance(bit, int):
                return "false"
            stack = [(bit, False)]
            while stack:
                current, done = stack.pop()
                if not isinstance(current, int) or current in defined:
                    continue
                if current not in netlist.combinational:
                    lines.append(f"(define-fun {prefix}{current} () Bool {leaf(netlist, label, current)})")
                    defined.add(current)
                    continue
                if not done:
                    stack.append((current, True))
                    stack.extend((child, False) for child in netlist.combinational[current]["bits"])
                    continue
                gate = netlist.combinational[current]
                names = {pin: f"{prefix}{child}" if isinstance(child, int) else ("true" if child == "1" else "false")
                         for pin, child in zip(gate["inputs"], gate["bits"])}
                body = smt_function(gate["expression"], names)
                if current in overrides:
                    lines.append(f"(define-fun {prefix}x{current} () Bool {body})")
                    x_bit, operation, term = overrides[current]
                    body = OPERATIONS[operation][2].format(x=f"{prefix}x{current}", g=term_smt(term))
                lines.append(f"(define-fun {prefix}{current} () Bool {body})")
                defined.add(current)
            return f"{prefix}{bit}"

        def term_smt(term):
            if term[0] == "and":
                return f"(and {term_smt(term[1])} {term_smt(term[2])})"
            source = term[1]
            if source[0] == "old":
                text = plain(old, old_label, source[1], "q", {}, defined_plain_old)
            else:
                text = plain(new, new_label, source[1], "n", {}, defined_plain_new)
            return f"(not {text})" if term[2] else text

        defined_plain_old, defined_plain_new = set(), set()
        overrides = {x_bit: (x_bit, operation, term) for x_bit, operation, term in substitutions}
        left = plain(new, new_label, new_bit, "n", {}, defined_plain_new)
        right = plain(old, old_label, old_bit, "s", overrides, set())
        lines.append(f"(assert (not (= {left} {right})))")
        lines.append("(check-sat)")
        lines.append(f"(get-value ({' '.join(symbol(name) for name in sorted(declared))}))")
        path = os.path.join(arguments.work, f"proof_{tag}.smt2")
        open(path, "w").write("\n".join(lines) + "\n")
        result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True)
        words = result.stdout.split()
        if words and words[0] == "unsat":
            return True, None
        if words and words[0] == "sat":
            return False, {name: 1 if value == "true" else 0
                           for name, value in re.findall(r"\(\|([^|]*)\| (true|false)\)", result.stdout)}
        return False, None

    # A term is a net of the old or new netlist, possibly inverted, or the
    # AND of two such literals.
    def term_value(term):
        if term[0] == "and":
            return term_value(term[1]) & term_value(term[2])
        value = old_values[term[1][1]] if term[1][0] == "old" else new_values[term[1][1]]
        return ~value & mask if term[2] else value

    def rectify(new_bit, old_bit, attempt=0):
        target = new_values[new_bit]
        inside, old_cone = exclusive_cone(old, old_bit)
        inside = inside[:400]
        cone_set = set(old_cone)
        sources = {}
        for item in old_cone[:600]:
            sources[("old", item)] = 0
        for bit, entry in boundary.items():
            if entry[0] == "old":
                sources[("old", entry[1][0])] = 0
            elif entry[0] == "flop":
                sources[("new", bit)] = 0
        for bit in cone:
            sources.setdefault(("new", bit), new_cost(bit))

        def old_nets_used(source):
            if source[0] == "old":
                return {source[1]}
            used = set()
            seen = set()
            stack = [source[1]]
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current in cone:
                    stack.extend(cone[current]["bits"])
                elif current in boundary and boundary[current][0] == "old":
                    used.add(boundary[current][1][0])
            return used

        used_by_source = {source: old_nets_used(source) for source in sources}
        for source in list(sources):
            if used_by_source[source] & modified:
                del sources[source]
        inside = [x_bit for x_bit in inside
                  if not any(group <= gate_fanout(old, x_bit) for group in relied)]
        literals = []
        for source, cost in sources.items():
            value = old_values[source[1]] if source[0] == "old" else new_values[source[1]]
            literals.append((value, cost, ("lit", source, False)))
            literals.append((~value & mask, cost + 1, ("lit", source, True)))
        literals.sort(key=lambda item: item[1])

        # (g_on, g_off) on the observed set for each form, or None when the
        # form cannot give the wanted value
        def requirements(operation, x_value, wanted, observed):
            high = observed & wanted
            low = observed & ~wanted & mask
            if operation == "g":
                return high, low
            if operation == "not_g":
                return low, high
            if operation in ("and", "and_not"):
                if high & ~x_value:
                    return None
                return (high, observed & x_value & ~wanted & mask) if operation == "and" else \
                    (observed & x_value & ~wanted & mask, high)
            if operation in ("or", "or_not"):
                if low & x_value:
                    return None
                return (high & ~x_value & mask, low) if operation == "or" else (low, high & ~x_value & mask)
            difference = (x_value ^ wanted) & observed
            return difference, observed & ~difference & mask

        def full_fixes(overrides, limit):
            found = []
            for x_bit in inside:
                x_value = overrides.get(x_bit, substituted_value(x_bit, overrides))
                ones = substituted_value(old_bit, {**overrides, x_bit: mask})
                zeros = substituted_value(old_bit, {**overrides, x_bit: 0})
                observed = ones ^ zeros
                if not observed or (target ^ zeros) & ~observed & mask:
                    continue
                wanted = ~(target ^ ones) & mask
                downstream = gate_fanout(old, x_bit, cone_set) | {x_bit}
                usable = [item for item in literals if not used_by_source[item[2][1]] & downstream]
                for operation, (_, _, _, gates) in OPERATIONS.items():
                    if operation == "not_g":
                        continue
                    needed = requirements(operation, x_value, wanted, observed)
                    if needed is None:
                        continue
                    high, low = needed
                    if not high:
                        continue
                    covering = [item for item in usable if not high & ~item[0]]
                    for value, cost, term in covering:
                        if not value & low:
                            found.append((cost + gates, x_bit, operation, term))
                    covering.sort(key=lambda item: ((item[0] & low).bit_count(), item[1]))
                    covering = covering[:40]
                    for first in range(len(covering)):
                        for second in range(first + 1, len(covering)):
                            if not covering[first][0] & covering[second][0] & low:
                                term = ("and", covering[first][2], covering[second][2])
                                found.append((covering[first][1] + covering[second][1] + 1 + gates, x_bit, operation, term))
            found.sort(key=lambda item: item[0])
            return found[:limit]

        def partial_fixes(overrides, limit):
            current_error = (substituted_value(old_bit, overrides) ^ target).bit_count()
            found = []
            for x_bit in inside:
                x_value = overrides.get(x_bit, substituted_value(x_bit, overrides))
                ones = substituted_value(old_bit, {**overrides, x_bit: mask})
                zeros = substituted_value(old_bit, {**overrides, x_bit: 0})
                if not ones ^ zeros:
                    continue
                downstream = gate_fanout(old, x_bit, cone_set) | {x_bit}
                for value, cost, term in literals:
                    if cost > 2 or used_by_source[term[1]] & downstream:
                        continue
                    for operation, (function, _, _, gates) in OPERATIONS.items():
                        if operation in ("g", "not_g"):
                            continue
                        candidate = function(x_value, value, mask)
                        result = (candidate & ones) | (~candidate & zeros & mask)
                        error = (result ^ target).bit_count()
                        if error < current_error:
                            found.append((error, cost + gates, x_bit, operation, term, candidate))
            found.sort(key=lambda item: (item[0], item[1]))
            return found[:limit]

        options = []
        for cost, x_bit, operation, term in full_fixes({}, 20):
            options.append((cost, [(x_bit, operation, term)]))
        for error, cost, x_bit, operation, term, candidate in partial_fixes({}, 8):
            for second_cost, second_x, second_operation, second_term in full_fixes({x_bit: candidate}, 5):
                options.append((cost + second_cost, [(x_bit, operation, term), (second_x, second_operation, second_term)]))
        if not options:
            return None
        options.sort(key=lambda item: item[0])

        # Options are proved cheapest first. A counterexample joins the
        # vectors and drops every option that it refutes.
        def reproduces(substitutions):
            overrides = {}
            for x_bit, operation, term in substitutions:
                x_value = overrides.get(x_bit, substituted_value(x_bit, overrides))
                overrides[x_bit] = OPERATIONS[operation][0](x_value, term_value(term), mask)
            return substituted_value(old_bit, overrides) == new_values[new_bit]

        proofs = 0
        while options and proofs < 40:
            cost, substitutions = options.pop(0)
            if not reproduces(substitutions):
                continue
            proofs += 1
            proved, model = prove_substitution(new_bit, old_bit, substitutions,
                                               f"substitution_{new.name(new_bit)}".replace("/", "_"))
            if proved:
                return substitutions
            if model is None:
                continue
            add_counterexamples([model])
        if attempt == 2:
            print(f"  no substitution for {new.name(new_bit)} proved in {attempt + 1} searches")
            return None
        return rectify(new_bit, old_bit, attempt + 1)

    unique_endpoints = []
    for bit, target in endpoints:
        if bit not in [item[0] for item in unique_endpoints]:
            old_bit = None
            if target[0] == "move":
                old_bit = old.sequential[target[1].rsplit("/", 1)[0]]["pins"][target[1].rsplit("/", 1)[1]]
            unique_endpoints.append((bit, old_bit))
    # Each substitution changes the old nets after its x, and every form
    # relies on the old nets that it reads. No form may read a net that
    # another one changes, so the new registers' forms come first and later
    # substitutions avoid what the earlier forms read.

    modified = set()
    relied = []

    def reads(used):
        return [set(entry[1]) for entry in used.values() if entry[0] == "old"]

    forms = []
    unique_endpoints.sort(key=lambda item: item[1] is not None)
    for index, (bit, old_bit) in enumerate(unique_endpoints):
        direct = remap(f"patch_{index}_direct", [("direct", bit)])
        choice = (len(direct[0]["cells"]), ("direct", bit), direct[1])
        substitutions = rectify(bit, old_bit) if old_bit is not None else None
        if substitutions is not None:
            substituted = remap(f"patch_{index}_substituted", [("substitute", bit, substitutions)])
            if len(substituted[0]["cells"]) < choice[0]:
                choice = (len(substituted[0]["cells"]), ("substitute", bit, substitutions), substituted[1])
            print(f"  endpoint {new.name(bit)}: {len(direct[0]['cells'])} cells direct, "
                  f"{len(substituted[0]['cells'])} cells by substitution in the old cone, {choice[1][0]} kept")
        else:
            print(f"  endpoint {new.name(bit)}: {choice[0]} cells direct")
        for group in reads(choice[2]):
            if group <= modified:
                fail(f"endpoint {new.name(bit)} reads {old.name(min(group))}, which a substitution changes")
            relied.append(group)
        if choice[1][0] == "substitute":
            for x_bit, operation, term in choice[1][2]:
                modified |= gate_fanout(old, x_bit)
        forms.append(choice[1])
    module, used_inputs = remap("patch", forms)
    port_of_bit = {}
    for name, port in module["ports"].items():
        port_of_bit.setdefault(port["bits"][0], []).append(name)
    output_of_endpoint = {}
    substitution_outputs = []
    position = 0
    for form in forms:
        if form[0] == "direct":
            output_of_endpoint[form[1]] = f"o{position}"
            position += 1
        else:
            for x_bit, operation, source in form[2]:
                substitution_outputs.append((x_bit, f"o{position}"))
                position += 1

    # PLAN
    # Nets of the old netlist are given by database name, with every old net
    # of the same function as an alternative. New nets are named eco_b_*.
    net_names = {}

    def flop_net(key):
        return "eco_b_" + re.sub(r"[^A-Za-z0-9]+", "_", key).strip("_")

    def plan_net(bit):
        if bit in ("0", "1"):
            return "const" + bit
        if bit in net_names:
            return net_names[bit]
        for name in port_of_bit.get(bit, []):
            if name in used_inputs:
                entry = used_inputs[name]
                if entry[0] == "flop":
                    net_names[bit] = flop_net(entry[1])
                else:
                    kept = [item for item in entry[1] if item not in modified]
                    if not kept:
                        fail(f"every old net of {old.name(entry[1][0])} is changed by a substitution")
                    net_names[bit] = "|".join(old.name(item) for item in kept)
                return net_names[bit]
        net_names[bit] = f"eco_b_n{len(net_names)}"
        return net_names[bit]

    plan = ["# Metal-only patch plan, generated by scripts/eco_patch.py. Do not edit."]
    counts = {}
    for index, (name, cell) in enumerate(sorted(module["cells"].items())):
        kind = cell["type"]
        if kind not in SPARE_LOGIC:
            fail(f"the remap left a {kind}, which is no spare type")
        model = liberty[kind]
        fields = ["gate", f"g{index}", kind]
        for pin in sorted(cell["connections"]):
            bit = cell["connections"][pin][0]
            net = plan_net(bit)
            if net.startswith("const"):
                fail(f"the remap left a constant on {kind} {pin}")
            fields.append(f"{pin}={net}")
        counts[kind] = counts.get(kind, 0) + 1
        plan.append("\t".join(fields))
        del model

    # Output of the patch module for each endpoint; an output that ABC tied
    # straight to an input names the old net or the new register's output.
    def endpoint_net(bit):
        port = module["ports"].get(output_of_endpoint.get(bit))
        if port is None:
            fail(f"the remapped patch has no output for {new.name(bit)}")
        return plan_net(port["bits"][0])

    chain_clock = {}
    if not os.path.exists(arguments.chains):
        fail(f"no scan chain map {arguments.chains}")
    for line in open(arguments.chains):
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 4 and fields[0] != "chain":
            chain_clock[fields[2].replace("\\", "")] = fields[3]

    for bit, target in endpoints:
        if target[0] == "move" and bit not in output_of_endpoint:
            continue
        net = endpoint_net(bit)
        if target[0] == "move":
            if net.startswith("const"):
                fail(f"{target[1]} would move to a constant")
            plan.append("\t".join(["move", target[1], target[2], net]))
        elif target[0] == "port":
            fail(f"output port {target[1]} changed, which the metal-only stage does not move")
    for x_bit, port_name in substitution_outputs:
        net = plan_net(module["ports"][port_name]["bits"][0])
        for cell, pin in old.loads.get(x_bit, []):
            plan.append("\t".join(["move", f"{cell}/{pin}", old.name(x_bit), net]))

    # A new register takes its clock and reset from the paired registers
    # that share its clock source and reset function, nearest in name first.
    for key, register in new_flops.items():
        clock_pin = sorted(register["clocks"])[0]
        source = clock_source(new, register["pins"][clock_pin])
        reset_value = new_values[register["pins"]["RESET_B"]]
        references = []
        for other, partner in pairs.items():
            other_register = new.sequential[new_registers[other]]
            if other_register["type"].startswith("RM_") or "RESET_B" not in other_register["pins"]:
                continue
            if clock_source(new, other_register["pins"][clock_pin]) != source:
                continue
            if new_values[other_register["pins"]["RESET_B"]] != reset_value:
                continue
            stem = os.path.commonprefix([other, key])
            references.append((-len(stem), other, old_registers[partner]))
        if not references:
            fail(f"new register {key} has no paired register of the same clock and reset")
        references.sort()
        domains = {chain_clock.get(item[2]) for item in references[:20]} - {None}
        if len(domains) != 1:
            fail(f"new register {key}: its reference registers are in scan domains {sorted(domains)}")
        fields = ["flop", flop_net(key), key, SPARE_FLOP,
                  f"D={endpoint_net(register['pins']['D'])}", f"Q={flop_net(key)}",
                  "REFERENCE=" + "|".join(item[2] for item in references[:20]), f"DOMAIN={domains.pop()}"]
        plan.append("\t".join(fields))
        counts[SPARE_FLOP] = counts.get(SPARE_FLOP, 0) + 1

    open(arguments.plan, "w").write("\n".join(plan) + "\n")
    print("patch cells by spare type: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
    print(f"plan written to {arguments.plan}")


if __name__ == "__main__":
    main()
