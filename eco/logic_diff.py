#!/usr/bin/env python3
# =============================================================================
# logic_diff.py    Logic difference of two netlists, mapped onto spares
# =============================================================================

import fnmatch
import json
import os
import random
import re
import subprocess
import sys
import zlib

# Patterns: random words, and the solver's differing states
WIDTH    = 4096
ALL      = (1 << WIDTH) - 1
PATTERNS = 24

# Search for the patch
MAX_DEPTH   = 10
BRANCHES    = 60
MAX_TERMS   = 4
ROUNDS      = 20
PROOF_BATCH = 60

# Load of a tapped net against its driver's transition at the slow corner.
# The wire figure allows for detours over the half perimeter: at 0.15 and
# 0.2 fF/um the trials of run r16 left o21ai_0 and nor3_1 drivers at 0.79
# to 0.88 ns against the 0.75 ns limit.
WIRE_FF_PER_UM = 0.3
PIN_FF         = 2.0
INPUT_SLEW     = 0.3
SLEW_TARGET    = 0.7


def fail(message):
    print(f"LOGIC DIFF FAIL {message}")
    sys.exit(1)


# =============================================================================
# Liberty
# =============================================================================

def parse_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        body = text[match.end():position]
        cell = {"inputs": [], "outputs": {}, "next_state": None, "sequential": False}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{8}\}', body, re.S):
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin.group(2))
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin.group(2))
            if direction and direction.group(1) == "input":
                cell["inputs"].append(pin.group(1))
            elif direction and direction.group(1) == "output":
                cell["outputs"][pin.group(1)] = function.group(1) if function else None
                cell.setdefault("max_load", {})[pin.group(1)] = slew_load(pin.group(2))
        flop = re.search(r'\bff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', body, re.S)
        if flop:
            cell["sequential"] = True
            cell["state"] = (flop.group(1), flop.group(2))
            cell["next_state"] = re.search(r'next_state\s*:\s*"([^"]*)"', flop.group(3)).group(1)
        if re.search(r'\b(latch|statetable)\s*\(', body):
            cell["sequential"] = True
        cells[name] = cell
    return cells


def slew_load(body):
    """Largest load in pF at which every output transition table of a pin
    stays within SLEW_TARGET for an input transition of INPUT_SLEW"""
    limit = None
    for table in re.findall(r'(?:rise|fall)_transition\s*\(\s*"[^"]*"\s*\)\s*\{(.*?)\}', body, re.S):
        first = re.search(r'index_1\s*\(\s*"([^"]*)"', table)
        second = re.search(r'index_2\s*\(\s*"([^"]*)"', table)
        if not first or not second:
            continue
        slews = [float(value) for value in first.group(1).split(",")]
        loads = [float(value) for value in second.group(1).split(",")]
        rows = [[float(value) for value in row.split(",")]
                for row in re.findall(r'"([^"]*)"', re.search(r'values\s*\((.*?)\)\s*;', table, re.S).group(1))]
        row = rows[min(range(len(slews)), key=lambda index: abs(slews[index] - INPUT_SLEW))]
        reach = 0.0
        for index in range(1, len(loads)):
            if row[index] <= SLEW_TARGET:
                reach = loads[index]
                continue
            if row[index - 1] <= SLEW_TARGET:
                share = (SLEW_TARGET - row[index - 1]) / (row[index] - row[index - 1])
                reach = loads[index - 1] + share * (loads[index] - loads[index - 1])
            break
        limit = reach if limit is None else min(limit, reach)
    return limit


def compile_function(expression):
    """Liberty function to a Python expression over the dict v, on WIDTH-bit words"""
    tokens = re.findall(r"[A-Za-z_]\w*|[!'&*|+^()01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("|", "+"):
            take()
            terms.append(parse_xor())
        return "(" + " | ".join(terms) + ")"

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return "(" + " ^ ".join(terms) + ")"

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            terms.append(parse_unary())
        return "(" + " & ".join(terms) + ")"

    def parse_unary():
        if peek() == "!":
            take()
            return "(ALL ^ " + parse_unary() + ")"
        token = take()
        if token == "(":
            result = parse_or()
            take()
        elif token == "1":
            result = "ALL"
        elif token == "0":
            result = "0"
        else:
            result = f"v['{token}']"
        while peek() == "'":
            take()
            result = "(ALL ^ " + result + ")"
        return result

    source = parse_or()
    if position != len(tokens):
        raise ValueError(f"unparsed function {expression}")
    return eval("lambda v: " + source, {"ALL": ALL})


def smt_function(expression):
    """Liberty function to an SMT-LIB template with {PIN} fields"""
    tokens = re.findall(r"[A-Za-z_]\w*|[!'&*|+^()01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def join(operator, terms):
        return terms[0] if len(terms) == 1 else f"({operator} {' '.join(terms)})"

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("|", "+"):
            take()
            terms.append(parse_xor())
        return join("or", terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return join("xor", terms)

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            terms.append(parse_unary())
        return join("and", terms)

    def parse_unary():
        if peek() == "!":
            take()
            return f"(not {parse_unary()})"
        token = take()
        if token == "(":
            result = parse_or()
            take()
        elif token in ("0", "1"):
            result = "true" if token == "1" else "false"
        else:
            result = "{" + token + "}"
        while peek() == "'":
            take()
            result = f"(not {result})"
        return result

    return parse_or()


class Cones:
    """SMT-LIB definitions of nets of one netlist, leaves named as in simulate"""

    def __init__(self, tag, ports, instances, library, held):
        self.tag = tag
        self.instances = instances
        self.library = library
        self.drivers = {}
        self.leaves = {}
        self.defined = {}
        self.lines = []
        self.free = set()
        for port in ports["input"]:
            self.leaves[port] = ("true" if held[port] else "false") if port in held else self.leaf(port)
        for name, (cell, pins) in instances.items():
            model = library.get(cell)
            if model is None:
                continue
            for pin in pins:
                if pin in model["outputs"]:
                    self.drivers[pins[pin]] = (name, pin)
        for name, (cell, pins) in instances.items():
            model = library.get(cell)
            if model is None:
                for pin, net in pins.items():
                    if net not in self.drivers and net not in self.leaves:
                        self.leaves[net] = self.leaf(f"{name}/{pin}")
                continue
            if not model["sequential"]:
                continue
            for pin, function in model["outputs"].items():
                if pin not in pins:
                    continue
                if "state" in model and function == model["state"][0]:
                    self.leaves[pins[pin]] = self.leaf(name)
                elif "state" in model and function == model["state"][1]:
                    self.leaves[pins[pin]] = f"(not {self.leaf(name)})"
                else:
                    self.leaves[pins[pin]] = self.leaf(f"{name}/{pin}")

    def variant(self, tag, overrides):
        """The same netlist under another tag, with some nets given as terms"""
        other = Cones.__new__(Cones)
        other.tag = tag
        other.instances = self.instances
        other.library = self.library
        other.drivers = self.drivers
        other.leaves = self.leaves
        other.free = self.free
        other.defined = dict(overrides)
        other.lines = []
        return other

    def leaf(self, name):
        self.free.add(name)
        return f"|v:{name}|"

    def net(self, net):
        """The symbol of a net, defining its cone first"""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.defined or current in self.leaves:
                stack.pop()
                continue
            if current not in self.drivers:
                self.leaves[current] = "false"
                stack.pop()
                continue
            name, pin = self.drivers[current]
            cell, pins = self.instances[name]
            model = self.library[cell]
            missing = [pins[input_pin] for input_pin in model["inputs"] if input_pin in pins
                       and pins[input_pin] not in self.defined and pins[input_pin] not in self.leaves]
            if missing:
                stack.extend(missing)
                continue
            fields = {input_pin: self.symbol(pins.get(input_pin)) for input_pin in model["inputs"]}
            symbol = f"|{self.tag}:{current}|"
            self.lines.append(f"(define-fun {symbol} () Bool {smt_function(model['outputs'][pin]).format(**fields)})")
            self.defined[current] = symbol
            stack.pop()
        return self.symbol(net)

    def symbol(self, net):
        if net is None:
            return "false"
        return self.defined.get(net) or self.leaves[net]

    def next_state(self, register):
        cell, pins = self.instances[register]
        model = self.library[cell]
        fields = {pin: self.net(pins[pin]) if pin in pins else "false" for pin in model["inputs"]}
        return smt_function(model["next_state"]).format(**fields)


# =============================================================================
# Netlists
# =============================================================================

def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def parse_netlist(path):
    text = open(path).read()
    ports = {"input": [], "output": []}
    for direction, body in re.findall(r"^\s*(input|output)\s+(.*?);", text, re.M):
        body = body.strip()
        bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", body)
        if bus:
            high, low, names = int(bus.group(1)), int(bus.group(2)), bus.group(3)
            for name in names.split(","):
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[direction].append(f"{clean(name)}[{bit}]")
        else:
            ports[direction].extend(clean(name) for name in body.split(","))
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        cell, name, body = match.group(1), clean(match.group(2)), match.group(3)
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, bits in re.findall(r"\.(\w+)\(\s*\{(.*?)\}\s*\)", body, re.S):
            names = [clean(bit) for bit in re.findall(r"\\\S+\s|[\w\[\]]+", bits)]
            for index, net in enumerate(names):
                pins[f"{pin}[{len(names) - 1 - index}]"] = net
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[\w\[\]]+)?\s*\)", body):
            if net:
                pins[pin] = clean(net)
        instances[name] = (cell, pins)
    return ports, instances


FORCED = {}


def free_value(name):
    word = random.Random(zlib.crc32(name.encode())).getrandbits(WIDTH)
    for bit, value in FORCED.get(name, {}).items():
        word = word | (1 << bit) if value else word & ~(1 << bit)
    return word


def simulate(ports, instances, library, held):
    """Word values of every net, and each register's next state and net at D"""
    values = {}
    for port in ports["input"]:
        values[port] = ALL if held.get(port) == 1 else 0 if port in held else free_value(port)
    functions = {}
    drivers = {}
    for name, (cell, pins) in instances.items():
        model = library.get(cell)
        for pin, net in pins.items():
            if model is None:
                continue
            if pin in model["outputs"]:
                drivers[net] = (name, pin)
    # Free outputs: registers, latches, clock gates and macros
    for name, (cell, pins) in instances.items():
        model = library.get(cell)
        if model is None:
            for pin, net in pins.items():
                if net not in values and net not in drivers:
                    values[net] = free_value(f"{name}/{pin}")
            continue
        if not model["sequential"]:
            continue
        state = free_value(name)
        for pin, function in model["outputs"].items():
            if pin not in pins:
                continue
            if "state" in model and function == model["state"][0]:
                values[pins[pin]] = state
            elif "state" in model and function == model["state"][1]:
                values[pins[pin]] = ALL ^ state
            else:
                values[pins[pin]] = free_value(f"{name}/{pin}")

    def evaluate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in drivers:
                values[current] = 0
                stack.pop()
                continue
            name, pin = drivers[current]
            cell, pins = instances[name]
            model = library[cell]
            missing = [pins[input_pin] for input_pin in model["inputs"]
                       if input_pin in pins and pins[input_pin] not in values]
            if missing:
                stack.extend(missing)
                continue
            key = (cell, pin)
            if key not in functions:
                functions[key] = compile_function(model["outputs"][pin])
            inputs = {input_pin: values.get(pins.get(input_pin), 0) for input_pin in model["inputs"]}
            result = functions[key](inputs) & ALL
            for output_pin, output_net in pins.items():
                if output_pin == pin:
                    values[output_net] = result
            stack.pop()
        return values[net]

    registers = {}
    for name, (cell, pins) in instances.items():
        model = library.get(cell)
        if model is None or not model["next_state"]:
            continue
        key = (cell, "next_state")
        if key not in functions:
            functions[key] = compile_function(model["next_state"])
        inputs = {pin: evaluate(pins[pin]) if pin in pins else 0 for pin in model["inputs"]}
        registers[name] = (functions[key](inputs) & ALL, pins.get("D"))
    for port in ports["output"]:
        evaluate(port)
    for net in list(drivers):
        evaluate(net)
    return values, registers, drivers


# =============================================================================
# Placement
# =============================================================================

def parse_def(path):
    locations = {}
    units = 1000
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    locations[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return locations


STACK = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]


def parse_vias(paths):
    """Layers of each via of the technology LEF and the DEF's own"""
    vias = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^VIA\s+(\S+).*?\n(.*?)^END\s+\1", text, re.M | re.S):
            vias[name] = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M))
        section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.M | re.S)
        if section:
            for name, body in re.findall(r"-\s+(\S+)(.*?);", section.group(1), re.S):
                layers = set(re.findall(r"\+\s*RECT\s+(\S+)", body))
                for group in re.findall(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body):
                    layers.update(group)
                vias[name] = layers
    return vias


def parse_routes(path, vias):
    """Layers of each routed net of a DEF"""
    routes = {}
    with open(path) as handle:
        inside = False
        net = None
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1).replace("\\", "")
                routes[net] = set()
            for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", line):
                routes[net].add(layer)
            for token in re.findall(r"\)\s+(\S+)", line):
                if token in vias:
                    routes[net] |= vias[token]
    return routes


def parse_spares(path):
    spares = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "cell" and fields[4] != "tie":
                spares.append({"cluster": fields[1], "inst": fields[2], "cell": fields[3], "function": fields[4]})
    return spares


# =============================================================================
# Patch search
# =============================================================================

def popcount(word):
    return bin(word).count("1")


def run_solver(path, free, definitions, queries):
    """Each query is (key, term, variables): returns key -> None when the term
    is unsatisfiable, else a dict of variable values"""
    lines = ["(set-option :produce-models true)"]
    lines += [f"(declare-const |v:{name}| Bool)" for name in sorted(free)]
    lines += definitions
    for key, term, variables in queries:
        lines.append(f'(echo "query {key}")')
        lines.append("(push 1)")
        lines.append(f"(assert {term})")
        lines.append("(check-sat)")
        if variables:
            lines.append("(get-value (" + " ".join(f"|v:{name}|" for name in variables) + "))")
        lines.append("(pop 1)")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    result = subprocess.run(["z3", "-T:900", path], capture_output=True, text=True)
    answers = {}
    current = None
    for line in result.stdout.splitlines():
        if line.startswith("query "):
            current = line.split(" ", 1)[1]
        elif line in ("sat", "unsat") and current is not None:
            answers[current] = {} if line == "sat" else None
        elif current is not None and answers.get(current) is not None:
            for name, value in re.findall(r"\|v:([^|]+)\|\s+(true|false)", line):
                answers[current][name] = value == "true"
        elif "model is not available" in line and current is not None and answers.get(current, 1) is None:
            continue
        elif line.startswith("(error") or line == "unknown" or line == "timeout":
            fail(f"the solver could not decide {current}: {line}")
    missing = [key for key, _, _ in queries if key not in answers]
    if missing:
        fail(f"the solver gave no answer for {missing[:3]} ({result.stderr[-300:]})")
    return answers


def cone_leaves(cones, net):
    """Free variables under a net"""
    found = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in cones.leaves:
            found.update(re.findall(r"\|v:([^|]+)\|", cones.leaves[current]))
            continue
        if current not in cones.drivers:
            continue
        name, pin = cones.drivers[current]
        cell, pins = cones.instances[name]
        stack.extend(pins[input_pin] for input_pin in cones.library[cell]["inputs"] if input_pin in pins)
    return found


def main():
    library = parse_liberty(os.environ["LIBERTY"])
    held = json.loads(os.environ.get("HELD", '{"scan_en": 0, "test_mode": 0}'))
    scope = os.environ.get("SCOPE", "u_axil_regs.*")
    base_ports, base = parse_netlist(os.environ["BASE_NETLIST"])
    new_ports, new = parse_netlist(os.environ["NEW_NETLIST"])
    locations = parse_def(os.environ["BASE_DEF"])
    routes = parse_routes(os.environ["BASE_DEF"], parse_vias([os.environ["TECH_LEF"], os.environ["BASE_DEF"]]))
    top_layer = os.environ.get("TOP_LAYER", "met2")
    allowed = set(STACK[:STACK.index(top_layer) + 1])

    def held_layers(net):
        """Whether routing a net again leaves the layers above the patch's as they were"""
        return routes.get(net, set()) <= allowed
    spares = parse_spares(os.environ["SPARE_LIST"])
    cluster = os.environ.get("SPARE_CLUSTER", "spare_regs")
    out_dir = os.environ["PATCH_DIR"]
    os.makedirs(out_dir, exist_ok=True)

    # Registers of both netlists by name, compared over random words
    base_values, base_registers, base_drivers = simulate(base_ports, base, library, held)
    new_values, new_registers, _ = simulate(new_ports, new, library, held)
    common = sorted(set(base_registers) & set(new_registers))
    only_new = sorted(set(new_registers) - set(base_registers))
    only_base = sorted(name for name in set(base_registers) - set(new_registers) if not name.startswith("spare_"))
    print(f"registers: {len(common)} in both, {len(only_new)} only in the new netlist, "
          f"{len(only_base)} only in the base besides spares")
    if only_new or only_base:
        fail(f"unpaired registers: {' '.join((only_new + only_base)[:10])}")
    in_scope = [name for name in common if fnmatch.fnmatchcase(name, scope)]
    outside = [name for name in common if name not in in_scope and base_registers[name][0] != new_registers[name][0]]
    outputs = [port for port in base_ports["output"] if not port.startswith("scan_out")
               and base_values.get(port) != new_values.get(port)]
    print(f"random words: {len(outside)} registers outside {scope} and {len(outputs)} outputs differ")
    if outside or outputs:
        fail(f"a change outside {scope}: {' '.join((outside + outputs)[:10])}")

    # Each register of the scope by proof
    base_cones = Cones("b", base_ports, base, library, held)
    new_cones = Cones("n", new_ports, new, library, held)
    queries = []
    terms = {}
    for name in in_scope:
        terms[name] = (base_cones.net(base_registers[name][1]), new_cones.next_state(name))
        queries.append((name, f"(distinct {terms[name][0]} {terms[name][1]})", []))
    free = base_cones.free | new_cones.free
    definitions = base_cones.lines + new_cones.lines
    answers = run_solver(os.path.join(out_dir, "scope.smt2"), free, definitions, queries)
    changed = [name for name in in_scope if answers[name] is not None]
    print(f"proved: {len(in_scope) - len(changed)} of {len(in_scope)} registers of {scope} unchanged")
    print(f"registers whose next state differs: {len(changed)}")
    for name in changed:
        print(f"  {name}")
    if not changed:
        fail("no register differs")

    # Patterns where each changed register differs, with random values of
    # some variables pinned so that they spread
    queries = []
    for name in changed:
        variables = sorted(cone_leaves(base_cones, base_registers[name][1]) | cone_leaves(new_cones, new_registers[name][1] or ""))
        variables = sorted(set(variables) | {variable for variable in free if variable in variables})
        chooser = random.Random(zlib.crc32(name.encode()))
        for index in range(PATTERNS):
            pinned = [f"(= |v:{variable}| {'true' if chooser.random() < 0.5 else 'false'})"
                      for variable in variables if chooser.random() < 0.3]
            term = f"(and (distinct {terms[name][0]} {terms[name][1]}) {' '.join(pinned)})"
            queries.append((f"{name}#{index}", term, variables))
    answers = run_solver(os.path.join(out_dir, "patterns.smt2"), free, definitions, queries)
    bit = 0
    for key, model in answers.items():
        if model is None:
            continue
        for variable, value in model.items():
            FORCED.setdefault(variable, {})[bit] = value
        bit += 1
        if bit >= WIDTH // 2:
            break
    print(f"patterns from the solver: {bit}")
    base_values, base_registers, base_drivers = simulate(base_ports, base, library, held)
    new_values, new_registers, _ = simulate(new_ports, new, library, held)

    # Loads of each net, and the combinational fan-out of a net up to the
    # registers, ports and macros that it reaches
    loads = {}
    for name, (cell, pins) in base.items():
        model = library.get(cell)
        for pin, net in pins.items():
            if model is None or pin not in model["outputs"]:
                loads.setdefault(net, []).append((name, pin))

    def fanout(net):
        nets, reached, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current in nets:
                continue
            nets.add(current)
            if current in base_ports["output"]:
                reached.add(current)
            for name, pin in loads.get(current, []):
                cell, pins = base[name]
                model = library.get(cell)
                if model is None or model["sequential"]:
                    reached.add(name)
                    continue
                stack.extend(net_out for pin_out, net_out in pins.items() if pin_out in model["outputs"])
        return nets, reached

    def evaluate_with(forced, region):
        """Words of the nets in region with forced nets overridden"""
        values = dict(forced)

        def value(net):
            if net in values:
                return values[net]
            if net not in region or net not in base_drivers:
                return base_values.get(net, 0)
            name, pin = base_drivers[net]
            cell, pins = base[name]
            model = library[cell]
            key = (cell, pin)
            if key not in compiled:
                compiled[key] = compile_function(model["outputs"][pin])
            result = compiled[key]({input_pin: value(pins.get(input_pin)) if input_pin in pins else 0
                                    for input_pin in model["inputs"]}) & ALL
            values[net] = result
            return result
        return value

    def next_with(register, value):
        cell, pins = base[register]
        model = library[cell]
        key = (cell, "next_state")
        if key not in compiled:
            compiled[key] = compile_function(model["next_state"])
        return compiled[key]({pin: value(pins[pin]) if pin in pins else 0 for pin in model["inputs"]}) & ALL

    compiled = {}
    cluster_spares = [spare for spare in spares if spare["cluster"] == cluster]
    if not cluster_spares:
        fail(f"no spare cells in the cluster {cluster}")
    anchor = (sum(locations[spare["inst"]][0] for spare in cluster_spares) / len(cluster_spares),
              sum(locations[spare["inst"]][1] for spare in cluster_spares) / len(cluster_spares))
    clock_nets = {pins.get(pin) for cell, pins in base.values() for pin in ("CLK", "GCLK")}
    candidates = [net for net, (driver, pin) in base_drivers.items()
                  if not driver.startswith("spare_") and net not in clock_nets
                  and base_values.get(net) not in (None, 0, ALL)]

    def distance(point, other):
        return abs(point[0] - other[0]) + abs(point[1] - other[1])

    def reach(net):
        """Wire of a tapped net, which is routed again whole: its pins' half
        perimeter with the cluster, and two um a pin"""
        points = [locations[name] for name, pin in loads.get(net, []) if name in locations]
        if net in base_drivers and base_drivers[net][0] in locations:
            points.append(locations[base_drivers[net][0]])
        if not points:
            return 1000.0
        xs = [anchor[0]] + [point[0] for point in points]
        ys = [anchor[1]] + [point[1] for point in points]
        return (max(xs) - min(xs)) + (max(ys) - min(ys)) + 2.0 * len(points)

    def word(term):
        return base_values[term[0]] if term[1] else ALL ^ base_values[term[0]]

    def drives(net, length):
        """Whether the net's driver keeps its transition within the target
        on an estimate of the wire and pins"""
        name, pin = base_drivers[net]
        limit = library[base[name][0]].get("max_load", {}).get(pin)
        load = WIRE_FF_PER_UM * length + PIN_FF * (len(loads.get(net, [])) + 1)
        return limit is not None and load <= limit * 1000.0

    def smt_literal(term):
        symbol = base_cones.net(term[0])
        return symbol if term[1] else f"(not {symbol})"

    # Rectification points: input pins of gates in the cone of a changed
    # register whose gate reaches changed registers alone. The net n at such
    # a pin is replaced there by n | T or n & ~T, with T a conjunction of
    # literals of the base, so the net's other loads keep it.
    points = [(base_registers[name][1], name, "D") for name in changed]
    seen = set()
    for name in changed:
        frontier = [(base_registers[name][1], 0)]
        while frontier:
            net, depth = frontier.pop()
            if net in seen or net not in base_drivers or depth > MAX_DEPTH:
                continue
            seen.add(net)
            driver, pin = base_drivers[net]
            cell, pins = base[driver]
            model = library[cell]
            if model["sequential"] or driver.startswith("spare_") or len(model["outputs"]) != 1:
                continue
            for input_pin in model["inputs"]:
                if input_pin in pins and pins[input_pin] in base_drivers:
                    points.append((pins[input_pin], driver, input_pin))
                    frontier.append((pins[input_pin], depth + 1))
    print(f"rectification points in the cones of the changed registers: {len(points)}")

    def gate_override(gate, pin, value, base_value=None):
        """The gate's output word with one input given"""
        cell, pins = base[gate]
        model = library[cell]
        output = next(iter(model["outputs"]))
        key = (cell, output)
        if key not in compiled:
            compiled[key] = compile_function(model["outputs"][output])
        inputs = {input_pin: base_values.get(pins.get(input_pin), 0) for input_pin in model["inputs"]}
        inputs[pin] = value
        return pins[output], compiled[key](inputs) & ALL

    options = []
    for net, gate, gate_pin in points:
        if gate in base_registers:
            region, reached = set(), {gate}
            low_value = evaluate_with({net: 0}, region)
            high_value = evaluate_with({net: ALL}, region)
        else:
            output_net = gate_override(gate, gate_pin, 0)[0]
            region, reached = fanout(output_net)
            if not reached or not reached <= set(changed):
                continue
            low_value = evaluate_with(dict([gate_override(gate, gate_pin, 0)]), region)
            high_value = evaluate_with(dict([gate_override(gate, gate_pin, ALL)]), region)
        keep_low, keep_high = ALL, ALL
        for register in reached:
            target = new_registers[register][0]
            keep_low &= ALL ^ (next_with(register, low_value) ^ target)
            keep_high &= ALL ^ (next_with(register, high_value) ^ target)
        if keep_low | keep_high != ALL:
            continue
        point_value = base_values[net]
        must_high = keep_high & ~keep_low & ALL
        must_low = keep_low & ~keep_high & ALL
        for form in ("or", "and"):
            if form == "or":
                if must_low & point_value:
                    continue
                difference, forbidden = must_high & ~point_value & ALL, must_low & ~point_value & ALL
            else:
                if must_high & ~point_value & ALL:
                    continue
                difference, forbidden = must_low & point_value, must_high & point_value
            if not difference:
                continue
            if not drives(net, reach(net)) or not held_layers(net):
                continue
            covering = [(literal, polarity) for literal in candidates if literal not in region for polarity in (1, 0)
                        if difference & ~word((literal, polarity)) == 0 and drives(literal, reach(literal))
                        and held_layers(literal)]
            covering.sort(key=lambda term: (popcount(word(term) & forbidden), reach(term[0])))
            for first in covering[:BRANCHES]:
                chosen_terms = [first]
                remaining = word(first) & forbidden
                while remaining and len(chosen_terms) < MAX_TERMS:
                    best = min(covering, key=lambda term: (popcount(remaining & word(term)), reach(term[0])))
                    if popcount(remaining & word(best)) == popcount(remaining):
                        break
                    chosen_terms.append(best)
                    remaining &= word(best)
                if remaining:
                    continue
                wire = reach(net) + distance(anchor, locations.get(gate, anchor)) \
                    + sum(reach(term[0]) for term in chosen_terms)
                cost = wire + 10.0 * len(chosen_terms)
                key = ((net, gate, gate_pin), form, tuple(sorted(chosen_terms)))
                if all(option[1:4] != key for option in options):
                    options.append((cost, (net, gate, gate_pin), form, tuple(sorted(chosen_terms)), sorted(reached)))
    options.sort(key=lambda option: option[0])

    # Each option proved on every register that it reaches, cheapest first
    def literal_term(terms_used):
        literal = " ".join(smt_literal(term) for term in terms_used)
        return literal if len(terms_used) == 1 else f"(and {literal})"

    chosen = {}
    for round_index in range(ROUNDS):
        open_registers = [name for name in changed if name not in chosen]
        if not open_registers:
            break
        batch = []
        for register in open_registers:
            own = [option for option in options if register in option[4] and set(option[4]) <= set(open_registers)]
            batch += [option for option in own[:PROOF_BATCH // len(open_registers)] if option not in batch]
        if not batch:
            fail(f"no rectification covers {' '.join(open_registers)}")
        queries = []
        variant_lines = []
        for index, (cost, (net, gate, gate_pin), form, terms_used, reached) in enumerate(batch):
            symbol = base_cones.net(net)
            literal = literal_term(terms_used)
            replaced = f"(or {symbol} {literal})" if form == "or" else f"(and {symbol} (not {literal}))"
            cell, pins = base[gate]
            model = library[cell]
            if gate in base_registers:
                variant = base_cones.variant(f"c{round_index}_{index}", {net: replaced})
            else:
                output = next(iter(model["outputs"]))
                fields = {input_pin: base_cones.net(pins[input_pin]) if input_pin in pins else "false"
                          for input_pin in model["inputs"]}
                fields[gate_pin] = replaced
                variant = base_cones.variant(f"c{round_index}_{index}",
                                             {pins[output]: smt_function(model["outputs"][output]).format(**fields)})
            parts = [f"(distinct {variant.next_state(register)} {new_cones.next_state(register)})" for register in reached]
            variant_lines += variant.lines
            queries.append((str(index), parts[0] if len(parts) == 1 else f"(or {' '.join(parts)})", []))
        answers = run_solver(os.path.join(out_dir, "patch.smt2"), base_cones.free | new_cones.free,
                             base_cones.lines + new_cones.lines + variant_lines, queries)
        proved = [index for index in range(len(batch)) if answers[str(index)] is None]
        print(f"round {round_index + 1}: {len(batch)} options, {len(proved)} proved")
        for index in proved:
            option = batch[index]
            if any(register in chosen for register in option[4]):
                continue
            for register in option[4]:
                chosen[register] = option
        failed = set(id(option) for index, option in enumerate(batch) if index not in proved)
        options = [option for option in options if id(option) not in failed]
    if set(chosen) != set(changed):
        fail(f"no proved patch for {' '.join(sorted(set(changed) - set(chosen)))}")

    # Spares nearest the point's driver
    used = set()
    edits = []
    report = []
    created = 0
    done = set()
    inverted = {}
    for register in changed:
        option = chosen[register]
        if id(option) in done:
            continue
        done.add(id(option))
        cost, (point, gate, gate_pin), form, terms_used, reached = option
        target = locations.get(base_drivers[point][0], anchor)
        gate_function = "or2" if form == "or" else "and2"

        def take(function):
            free_spares = [spare for spare in cluster_spares if spare["function"] == function and spare["inst"] not in used
                           and all(held_layers(net) for pin, net in base[spare["inst"]][1].items())]
            if not free_spares:
                fail(f"no free {function} spare in {cluster}")
            free_spares.sort(key=lambda spare: distance(locations[spare["inst"]], target))
            used.add(free_spares[0]["inst"])
            return free_spares[0]

        def new_net():
            nonlocal created
            created += 1
            return f"eco_patch_{created}"

        def gate_output(function, cell_pin, inputs):
            spare = take(function)
            output = new_net()
            edits.append(["spare", spare["inst"], spare["cell"], dict(zip(("A", "B"), inputs)), [cell_pin, output]])
            return output

        def positive(term):
            if term[1]:
                return term[0]
            if term[0] not in inverted:
                inverted[term[0]] = gate_output("inverter", "Y", [term[0]])
            return inverted[term[0]]

        # T as a chain of two-input gates; the last one gives ~T directly in
        # the AND form
        signals = list(terms_used)
        while len(signals) > 2 or (len(signals) == 2 and form == "or"):
            first, second = signals.pop(0), signals.pop(0)
            if not first[1] and not second[1]:
                signals.insert(0, (gate_output("nor2", "Y", [first[0], second[0]]), 1))
            else:
                signals.insert(0, (gate_output("and2", "X", [positive(first), positive(second)]), 1))
        if form == "or":
            term_net = positive(signals[0])
        elif len(signals) == 1:
            term_net = positive((signals[0][0], 1 - signals[0][1]))
        elif not signals[0][1] and not signals[1][1]:
            term_net = gate_output("or2", "X", [signals[0][0], signals[1][0]])
        else:
            term_net = gate_output("nand2", "Y", [positive(signals[0]), positive(signals[1])])
        moved = [(gate, gate_pin)]
        patched = gate_output(gate_function, "X", [point, term_net])
        for name, pin in moved:
            edits.append(["load", name, pin, point, patched])
        report.append({
            "registers": reached, "point": point, "pin": f"{gate}/{gate_pin}", "driver": "/".join(base_drivers[point]), "form": form,
            "patched_net": patched, "loads": [f"{name}/{pin}" for name, pin in moved],
            "terms": [{"net": net, "polarity": polarity, "driver": "/".join(base_drivers[net])} for net, polarity in terms_used],
            "cost_um": round(cost, 1),
        })

    # The patched base against the new netlist: every register over the
    # words, and each register of the scope by proof
    patched_base = {name: (cell, dict(pins)) for name, (cell, pins) in base.items()}
    for edit in edits:
        if edit[0] == "spare":
            _, inst, cell, inputs, (pin, net) = edit
            patched_base[inst][1].update(inputs)
            patched_base[inst][1][pin] = net
        else:
            _, inst, pin, old_net, net = edit
            patched_base[inst][1][pin] = net
    patched_values, patched_registers, _ = simulate(base_ports, patched_base, library, held)
    wrong = [name for name in common if patched_registers[name][0] != new_registers[name][0]]
    if wrong:
        fail(f"the patched base differs from the new netlist at {' '.join(wrong[:5])}")
    patched_cones = Cones("p", base_ports, patched_base, library, held)
    queries = [(name, f"(distinct {patched_cones.next_state(name)} {new_cones.next_state(name)})", []) for name in in_scope]
    answers = run_solver(os.path.join(out_dir, "patched.smt2"), patched_cones.free | new_cones.free,
                         patched_cones.lines + new_cones.lines, queries)
    unproved = [name for name in in_scope if answers[name] is not None]
    if unproved:
        fail(f"the patched base is not proved equal at {' '.join(unproved[:5])}")
    print(f"patched base: {len(common)} registers equal over {WIDTH} patterns, {len(in_scope)} of {scope} proved equal")

    placed = {inst: locations[inst] for inst in sorted(used)}
    json.dump({"scope": scope, "patches": report, "edits": edits, "spares": placed},
              open(os.path.join(out_dir, "patch.json"), "w"), indent=2)
    with open(os.path.join(out_dir, "used_spares.txt"), "w") as handle:
        handle.write("".join(f"{inst}\n" for inst in sorted(used)))
    with open(os.path.join(out_dir, "patch.tcl"), "w") as handle:
        handle.write("# Generated by eco/logic_diff.py from the base and new netlists\n")
        handle.write("set eco_edits {\n")
        for edit in edits:
            if edit[0] == "spare":
                _, inst, cell, inputs, (pin, net) = edit
                pairs = " ".join(f"{input_pin} {{{input_net}}}" for input_pin, input_net in inputs.items())
                handle.write(f"    {{spare {{{inst}}} {{{pairs}}} {pin} {{{net}}}}}\n")
            else:
                _, inst, pin, old_net, net = edit
                handle.write(f"    {{load {{{inst}}} {pin} {{{old_net}}} {{{net}}}}}\n")
        handle.write("}\n")
    for item in report:
        literal = " & ".join(("" if term["polarity"] else "~") + term["net"] for term in item["terms"])
        operator = "|" if item["form"] == "or" else "& ~"
        print(f"PATCH {' '.join(item['registers'])}: {item['point']} ({item['driver']}) at {item['pin']} becomes "
              f"{item['point']} {operator}({literal}), about {item['cost_um']} um of wire")
    for edit in edits:
        print("EDIT", edit)
    print(f"LOGIC DIFF PASS {len(changed)} registers, {len(report)} patches, {len(used)} spares")


if __name__ == "__main__":
    main()
