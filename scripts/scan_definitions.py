import argparse
import gzip
import hashlib
import itertools
import re
import sys

import sim_cells

SHIFT_PERIOD_NS = 5.0
GROUP_OFFSET_NS = 1.25
SHIFT = {"test_mode": 1, "scan_en": 1}
CAPTURE = {"test_mode": 1, "scan_en": 0}


class Fault(Exception):
    pass


# netlist

token_pattern = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{}.,;:=#])
  | (?P<other>.)
""", re.X | re.S)

directions = ("input", "output", "inout")
types = ("wire", "reg", "logic", "signed")


def tokens_of(text, path):
    found = []
    position = 0
    for match in token_pattern.finditer(text):
        if match.start() != position:
            raise Fault(f"{path}: cannot read the text at {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        found.append((kind, value))
    if position != len(text):
        raise Fault(f"{path}: cannot read the text at {text[position:position + 40]!r}")
    return found


def constant_bits(text):
    size, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    if any(digit in "xXzZ" for digit in digits):
        raise Fault(f"the constant {text} holds an unknown bit")
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    width = int(size) if size else 32
    return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]


class Stream:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, ahead=0):
        index = self.index + ahead
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None or (expected is not None and value != expected):
            raise Fault(f"{self.path}: expected {expected!r}, found {value!r} at token {self.index}")
        self.index += 1
        return value

    def number(self):
        kind, value = self.peek()
        if kind != "number":
            raise Fault(f"{self.path}: expected a number, found {value!r}")
        self.index += 1
        return int(value)


def bit_names(name, bounds):
    if bounds is None:
        return [name]
    first, last = bounds
    step = -1 if first >= last else 1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.bounds = {}
        self.instances = {}

    def pin_bits(self, pin):
        return bit_names(pin, self.bounds.get(pin))


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


def read_range(stream):
    if stream.peek()[1] != "[":
        return None
    stream.take("[")
    first = stream.number()
    stream.take(":")
    last = stream.number()
    stream.take("]")
    return first, last


def read_declaration(stream, module):
    keyword = stream.take()
    while stream.peek()[1] in types:
        stream.take()
    bounds = read_range(stream)
    while True:
        kind, name = stream.peek()
        if kind != "name" or name in directions:
            break
        stream.take()
        module.bounds[name] = bounds
        if keyword in directions:
            module.ports[name] = keyword
        if stream.peek()[1] == ",":
            stream.take(",")
            if stream.peek()[1] in directions:
                break
            continue
        break
    if stream.peek()[1] == ";":
        stream.take(";")


def read_expression(stream, module):
    kind, value = stream.peek()
    if value == ")":
        return []
    if value == "{":
        stream.take("{")
        bits = []
        while True:
            bits += read_expression(stream, module)
            if stream.peek()[1] == ",":
                stream.take(",")
                continue
            stream.take("}")
            return bits
    if kind == "constant":
        stream.take()
        return constant_bits(value)
    if kind == "name":
        stream.take()
        if stream.peek()[1] == "[":
            stream.take("[")
            first = stream.number()
            if stream.peek()[1] == ":":
                stream.take(":")
                last = stream.number()
                stream.take("]")
                return bit_names(value, (first, last))
            stream.take("]")
            return [f"{value}[{first}]"]
        return bit_names(value, module.bounds.get(value))
    raise Fault(f"{stream.path}: cannot read the connection {value!r}")


def read_modules(path, bodies=True):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        stream = Stream(tokens_of(handle.read(), path), path)
    modules = {}
    while stream.peek()[0] is not None:
        if stream.take() != "module":
            continue
        module = Module(stream.take())
        modules[module.name] = module
        if stream.peek()[1] == "#":
            raise Fault(f"{path}: module {module.name} has parameters, which are not read")
        stream.take("(")
        while stream.peek()[1] != ")":
            if stream.peek()[1] in directions:
                read_declaration(stream, module)
            else:
                stream.take()
        stream.take(")")
        stream.take(";")
        while stream.peek()[1] != "endmodule":
            kind, value = stream.peek()
            if value in directions or value == "wire":
                read_declaration(stream, module)
            elif value == "assign":
                raise Fault(f"{path}: module {module.name} holds an assign, which is not read")
            elif not bodies:
                stream.take()
            elif kind == "name" and stream.peek(1)[0] == "name" and stream.peek(2)[1] == "(":
                instance = Instance(stream.peek(1)[1], value)
                stream.index += 3
                while stream.peek()[1] != ")":
                    stream.take(".")
                    pin = stream.take()
                    stream.take("(")
                    instance.pins[pin] = read_expression(stream, module)
                    stream.take(")")
                    if stream.peek()[1] == ",":
                        stream.take(",")
                stream.take(")")
                stream.take(";")
                module.instances[instance.name] = instance
            else:
                raise Fault(f"{path}: cannot read {value!r} in module {module.name}")
        stream.take("endmodule")
    return modules


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# cells

class Function:
    def __init__(self, text, names):
        expression = sim_cells.verilog_of(text, {name: name for name in names})
        self.inputs = sorted(set(re.findall(r"[A-Za-z_]\w*", expression.replace("1'b", ""))))
        self.code = compile(expression.replace("1'b", ""), text, "eval")

    def __call__(self, values):
        return eval(self.code, {}, dict(values)) & 1


class Library:
    def __init__(self, paths, blocks):
        self.cells = {}
        for path in paths:
            for name, cell in sim_cells.read_cells(path).items():
                self.cells.setdefault(name, cell)
        self.blocks = blocks
        self.kinds = {}

    def direction(self, master, pin):
        if master in self.cells:
            entry = self.cells[master].pins.get(pin)
            return entry.direction if entry else None
        if master in self.blocks:
            return self.blocks[master].ports.get(pin)
        raise Fault(f"no Liberty cell or module for {master}")

    def pin_bits(self, master, pin):
        if master in self.blocks:
            return self.blocks[master].pin_bits(pin)
        return [pin]

    def kind(self, master):
        if master not in self.kinds:
            self.kinds[master] = self.classify(master)
        return self.kinds[master]

    def classify(self, master):
        if master in self.blocks:
            return {"kind": "block"}
        cell = self.cells[master]
        inputs = [p for p in cell.order if cell.pins[p].direction == "input"]
        outputs = [p for p in cell.order if cell.pins[p].direction == "output"]
        if cell.clock_gate:
            roles = {pin.gate_role: pin.name for pin in cell.pins.values() if pin.gate_role}
            return {"kind": "clock_gate", "clock": roles.get("clock"), "test": roles.get("test"),
                    "output": roles.get("out")}
        if cell.state:
            return self.classify_state(cell, inputs, outputs)
        functions = {p: Function(cell.pins[p].function, inputs) for p in outputs if cell.pins[p].function}
        if len(inputs) == 1 and len(functions) == 1:
            output, function = next(iter(functions.items()))
            values = [function({inputs[0]: bit}) for bit in (0, 1)]
            if values in ([0, 1], [1, 0]):
                return {"kind": "buffer", "input": inputs[0], "output": output, "inverts": values[0]}
        return {"kind": "logic", "inputs": inputs, "functions": functions}

    # the scan data pin of a state cell, its output and whether the output inverts it
    def classify_state(self, cell, inputs, outputs):
        state = cell.state
        stored = state.names[0]
        complement = state.names[1] if len(state.names) > 1 else None

        def outputs_for(value):
            values = {stored: value}
            if complement:
                values[complement] = 1 - value
            return {pin: Function(cell.pins[pin].function, list(values))(values)
                    for pin in outputs if cell.pins[pin].function}

        if state.kind == "ff" and "SI" in inputs and "SE" in inputs:
            data_pin = "SI"
            next_state = Function(state.attributes["next_state"], inputs)
            clock = Function(state.attributes["clocked_on"], inputs)
            edge = "rise" if clock({clock.inputs[0]: 1}) else "fall"
        elif state.kind == "latch":
            data_pin = state.attributes["data_in"].strip("!() ")
            next_state = Function(state.attributes["data_in"], inputs)
            clock = Function(state.attributes["enable"], inputs)
            edge = "high" if clock({clock.inputs[0]: 1}) else "low"
        else:
            return {"kind": "register"}

        stored_for = {}
        for bit, others in itertools.product((0, 1), itertools.product((0, 1), repeat=len(inputs))):
            values = dict(zip(inputs, others))
            values.update({"SE": 1, data_pin: bit})
            stored_for.setdefault(bit, set()).add(next_state(values))
        if any(len(found) != 1 for found in stored_for.values()):
            raise Fault(f"{cell.name}: in shift the state does not follow {data_pin} alone")
        low, high = outputs_for(stored_for[0].pop()), outputs_for(stored_for[1].pop())
        followers = [pin for pin in outputs if low.get(pin) != high.get(pin)]
        if not followers:
            raise Fault(f"{cell.name}: no output follows {data_pin}")
        return {"kind": "flop" if state.kind == "ff" else "latch", "input": data_pin, "output": followers[0],
                "inverts": low[followers[0]], "clock": clock.inputs[0], "edge": edge}


class Design:
    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.drivers = {}
        self.loads = {}
        self.pin_net = {}
        for port, direction in module.ports.items():
            for bit in module.pin_bits(port):
                if direction == "input":
                    self.drivers.setdefault(bit, []).append(("port", bit))
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))
        for instance in module.instances.values():
            for pin, nets in instance.pins.items():
                direction = library.direction(instance.master, pin)
                if direction is None:
                    raise Fault(f"{instance.master} has no pin {pin} ({instance.name})")
                bits = library.pin_bits(instance.master, pin)
                if nets and len(nets) != len(bits):
                    raise Fault(f"{instance.name}/{pin}: {len(nets)} nets for {len(bits)} pins")
                for bit, net in zip(bits, nets):
                    self.pin_net[(instance.name, bit)] = net
                    table = self.drivers if direction == "output" else self.loads
                    table.setdefault(net, []).append((instance.name, bit))
        self.constants = {}

    def master(self, name):
        return self.module.instances[name].master

    def net(self, instance, pin):
        return self.pin_net.get((instance, pin))

    def driver(self, net):
        if net in ("1'b0", "1'b1"):
            return ("constant", net)
        found = self.drivers.get(net, [])
        if len(found) != 1:
            raise Fault(f"net {net} has {len(found)} drivers")
        return found[0]

    # the value a net holds under fixed port values, or None
    def constant(self, net, ports, depth=0):
        key = (net, tuple(sorted(ports.items())))
        if key in self.constants:
            return self.constants[key]
        value = None
        source, pin = self.driver(net)
        if source == "constant":
            value = int(pin[-1])
        elif source == "port":
            value = ports.get(pin)
        elif depth < 40:
            kind = self.library.kind(self.master(source))
            if kind["kind"] == "buffer":
                value = self.constant(self.net(source, kind["input"]), ports, depth + 1)
                if value is not None:
                    value ^= kind["inverts"]
            elif kind["kind"] == "logic" and pin in kind["functions"]:
                value = self.logic_constant(source, kind["functions"][pin], ports, depth)
        self.constants[key] = value
        return value

    def logic_constant(self, instance, function, ports, depth):
        known = {}
        for name in function.inputs:
            known[name] = self.constant(self.net(instance, name), ports, depth + 1)
        free = [name for name, value in known.items() if value is None]
        results = set()
        for values in itertools.product((0, 1), repeat=len(free)):
            trial = dict(known)
            trial.update(zip(free, values))
            results.add(function(trial))
        return results.pop() if len(results) == 1 else None

    # ports that clock a pin under fixed port values, with the inversion on the way
    def clock_sources(self, net, ports, path=()):
        source, pin = self.driver(net)
        if source == "constant":
            return set()
        if source == "port":
            return set() if pin in ports else {(pin, 0)}
        if len(path) > 60:
            raise Fault(f"the clock path through {source} is too deep")
        kind = self.library.kind(self.master(source))
        if kind["kind"] == "buffer":
            return {(port, inverted ^ kind["inverts"])
                    for port, inverted in self.clock_sources(self.net(source, kind["input"]), ports, path + (source,))}
        if kind["kind"] == "clock_gate":
            if self.constant(self.net(source, kind["test"]), ports) != 1:
                raise Fault(f"clock gate {source} is not held open by its test pin")
            return self.clock_sources(self.net(source, kind["clock"]), ports, path + (source,))
        if kind["kind"] == "logic" and pin in kind["functions"]:
            function = kind["functions"][pin]
            known = {name: self.constant(self.net(source, name), ports) for name in function.inputs}
            free = [name for name, value in known.items() if value is None]
            found = set()
            for name in free:
                others = [other for other in free if other != name]
                senses = set()
                for values in itertools.product((0, 1), repeat=len(others)):
                    trial = dict(known)
                    trial.update(zip(others, values))
                    trial[name] = 0
                    low = function(trial)
                    trial[name] = 1
                    if function(trial) != low:
                        senses.add(low)
                if len(senses) > 1:
                    raise Fault(f"the clock passes {source} ({self.master(source)}) both ways through pin {name}")
                for sense in senses:
                    found |= {(port, inverted ^ sense)
                              for port, inverted in self.clock_sources(self.net(source, name), ports, path + (source,))}
            return found
        raise Fault(f"the clock is driven by {source}/{pin} ({self.master(source)})")

    def clock_of(self, instance, pin, ports):
        sources = self.clock_sources(self.net(instance, pin), ports)
        if len(sources) != 1:
            names = ", ".join(sorted(f"{'!' if inverted else ''}{port}" for port, inverted in sources)) or "none"
            raise Fault(f"{instance}/{pin} is clocked by {names}")
        return sources.pop()

    # scan loads of a net through buffers and inverters, with their inversion
    def scan_loads(self, net, inverted=0, depth=0):
        found = []
        if depth > 60:
            raise Fault(f"the buffers after {net} run too deep")
        for load, pin in self.loads.get(net, []):
            if load == "port":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inverted))
                continue
            kind = self.library.kind(self.master(load))
            if kind["kind"] in ("flop", "latch") and pin == kind["input"]:
                found.append((load, pin, inverted))
            elif kind["kind"] == "block" and pin.startswith("scan_in["):
                found.append((load, pin, inverted))
            elif kind["kind"] == "buffer" and pin == kind["input"]:
                found += self.scan_loads(self.net(load, kind["output"]), inverted ^ kind["inverts"], depth + 1)
        return found

    def enable_loads(self, net, inverted=0):
        found = []
        for load, pin in self.loads.get(net, []):
            if load == "port":
                continue
            kind = self.library.kind(self.master(load))
            if kind["kind"] == "buffer":
                found += self.enable_loads(self.net(load, kind["output"]), inverted ^ kind["inverts"])
            else:
                found.append((load, pin, inverted))
        return found


# chains

class Element:
    def __init__(self, kind, instance, cell, input_pin, output_pin, clock, edge):
        self.kind = kind
        self.instance = instance
        self.cell = cell
        self.input_pin = input_pin
        self.output_pin = output_pin
        self.clock = clock
        self.edge = edge
        self.first = 0
        self.position = 0
        self.inversion = 0
        self.slice_chain = None


class Chain:
    def __init__(self, number, scan_in):
        self.number = number
        self.scan_in = scan_in
        self.scan_out = None
        self.elements = []
        self.inversion = 0

    @property
    def flops(self):
        return self.elements[-1].position if self.elements else 0

    @property
    def latches(self):
        return sum(1 for element in self.elements if element.kind == "latch")


def trace_chain(design, number, slices, faults):
    chain = Chain(number, f"scan_in[{number}]")
    net = chain.scan_in
    inversion = 0
    position = 0
    seen = set()
    while True:
        loads = design.scan_loads(net)
        after = chain.elements[-1].instance if chain.elements else chain.scan_in
        if len(loads) != 1:
            names = ", ".join(f"{load}/{pin}" if load != "port" else pin for load, pin, _ in loads) or "nothing"
            faults.append(f"chain {number}: {after} drives {len(loads)} scan loads ({names})")
            return chain
        load, pin, inverted = loads[0]
        inversion ^= inverted
        if load == "port":
            chain.scan_out = pin
            chain.inversion = inversion
            return chain
        if load in seen:
            faults.append(f"chain {number}: {after} leads back to {load}")
            return chain
        seen.add(load)
        master = design.master(load)
        kind = design.library.kind(master)
        if kind["kind"] == "block":
            reference = slices.get(pin) if slices else None
            if reference is None:
                faults.append(f"chain {number}: {load}/{pin} starts no chain of the slice definitions")
                return chain
            port, inverted_clock = design.clock_of(load, "clk", SHIFT)
            edge = reference["edge"] if not inverted_clock else {"rise": "fall", "fall": "rise"}[reference["edge"]]
            element = Element("slice", load, master, pin, reference["scan_out"], port, edge)
            element.slice_chain = reference["number"]
            element.first = position + 1
            position += reference["flops"]
            inversion ^= reference["inversion"]
            output_net = design.net(load, reference["scan_out"])
        else:
            port, inverted_clock = design.clock_of(load, kind["clock"], SHIFT)
            if kind["kind"] == "flop":
                edge = kind["edge"] if not inverted_clock else {"rise": "fall", "fall": "rise"}[kind["edge"]]
                position += 1
                element = Element("flop", load, master, pin, kind["output"], port, edge)
                element.first = position
            else:
                edge = kind["edge"] if not inverted_clock else {"low": "high", "high": "low"}[kind["edge"]]
                element = Element("latch", load, master, pin, kind["output"], port, edge)
                element.first = position
            inversion ^= kind["inverts"]
            output_net = design.net(load, kind["output"])
        element.position = position
        element.inversion = inversion
        chain.elements.append(element)
        if output_net is None:
            faults.append(f"chain {number}: {load} drives no net")
            return chain
        net = output_net


def check_crossings(chain, faults):
    previous = None
    for element in chain.elements:
        if element.kind == "latch":
            if previous is None or previous.kind == "latch" or element.clock != previous.clock:
                faults.append(f"chain {chain.number}: lockup latch {element.instance} is not clocked by the "
                              f"element before it")
            elif element.edge != "low":
                faults.append(f"chain {chain.number}: lockup latch {element.instance} is open while its clock is high")
        elif previous is not None and previous.kind != "latch" and previous.clock != element.clock:
            faults.append(f"chain {chain.number}: {previous.instance} on {previous.clock} drives {element.instance} "
                          f"on {element.clock} without a lockup latch")
        previous = element


def group_of(clock):
    match = re.fullmatch(r"scan_clk(\d+)", clock)
    return int(match.group(1)) if match else 0


# definition files

def read_definitions(path):
    header = {}
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip()
            if not text or text.lstrip().startswith("#"):
                continue
            words = text.split()
            if not line.startswith(" "):
                if words[0] == "chain":
                    fields = dict(zip(words[2::2], words[3::2]))
                    chains.append({"number": int(words[1]), "scan_in": fields["in"], "scan_out": fields["out"],
                                   "flops": int(fields["flops"]), "latches": int(fields["latches"]),
                                   "inversion": int(fields["inversion"]), "elements": []})
                elif words[0] == "end":
                    continue
                else:
                    header.setdefault(words[0], []).append(words[1:])
                continue
            if not chains or len(words) < 8:
                raise Fault(f"{path}:{number}: cannot read {text.strip()!r}")
            first, _, last = words[0].partition("-")
            element = {"first": int(first), "position": int(last or first), "kind": words[1], "clock": words[2],
                       "edge": words[3], "inversion": int(words[4]), "cell": words[5], "pins": words[6],
                       "instance": words[7]}
            if element["kind"] == "slice":
                if len(words) != 10 or words[8] != "chain":
                    raise Fault(f"{path}:{number}: a slice needs its chain, as in 'chain 3'")
                element["slice_chain"] = int(words[9])
            elif len(words) != 8:
                raise Fault(f"{path}:{number}: cannot read {text.strip()!r}")
            chains[-1]["elements"].append(element)
    if not chains:
        raise Fault(f"{path}: no chains")
    return header, chains


def slice_references(path, digest):
    header, chains = read_definitions(path)
    stated = header.get("netlist_sha256", [[None]])[0]
    if digest is not None and stated[:1] != [digest]:
        raise Fault(f"{path} was written from another slice netlist than the one given")
    for chain in chains:
        edges = {element["edge"] for element in chain["elements"]}
        if len(edges) != 1:
            raise Fault(f"{path}: chain {chain['number']} shifts on {' and '.join(sorted(edges))} edges")
        chain["edge"] = edges.pop()
    return {chain["scan_in"]: chain for chain in chains}


def element_line(element, width):
    position = str(element.position)
    if element.kind == "slice":
        position = f"{element.first}-{element.position}"
    pins = f"{element.input_pin}>{element.output_pin}"
    line = (f"  {position:<9} {element.kind:<5} {element.clock:<9} {element.edge:<4} {element.inversion} "
            f"{element.cell:<18} {pins:<{width}} {element.instance}")
    if element.kind == "slice":
        line += f" chain {element.slice_chain}"
    return line


def latch_places(path, names):
    places = {}
    if not path:
        return places
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = 1000
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match and match.group(1).replace("\\", "") in names:
                    places[match.group(1).replace("\\", "")] = (int(match.group(2)) / units,
                                                                int(match.group(3)) / units)
    return places


def write_definitions(path, design, chains, arguments, facts):
    name = design.module.name
    top = facts["slices"] is not None
    lines = [
        f"# Scan chain definitions of {name}, generated by scripts/scan_definitions.py, which traces them in the",
        "# routed netlist whose digest is given below. Do not edit: make -f flow/sim.mk scan-definitions writes",
        "# the file anew.",
        "#",
        "# An element line gives its position, kind, clock port, clock edge (a latch: the level at which it is",
        "# open), inversion at its output, cell, scan pins and instance. After n shift cycles the element at",
        "# position p holds the bit applied at scan-in in cycle n - p + 1, complemented where the inversion is 1.",
        "# A lockup latch takes the position of the flop before it, because it adds no shift cycle. Instance",
        "# names are those of the netlist without the escape character, so a name with dots is one instance.",
    ]
    if top:
        lines += [
            "# A slice line stands for the slice's chain of that number, listed flop by flop in the slice",
            "# definitions, at positions first-last, with the inversion given at the slice's scan output.",
        ]
    lines += [
        "",
        f"design {name}",
        f"netlist_sha256 {file_digest(arguments.netlist)}",
    ]
    if top:
        lines.append(f"slice_definitions_sha256 {file_digest(arguments.slice_definitions)}")
    lines += [
        f"chains {len(chains)}",
        f"scan_flops {facts['scan_flops']}",
        f"lockup_latches {sum(chain.latches for chain in chains)}",
        f"scan_enable scan_en active 1 pins {facts['enable_pins']}",
        f"mode shift test_mode {SHIFT['test_mode']} scan_en {SHIFT['scan_en']}",
        f"mode capture test_mode {CAPTURE['test_mode']} scan_en {CAPTURE['scan_en']}",
    ]
    for clock in sorted(facts["clocks"], key=group_of):
        group = group_of(clock)
        members = " ".join(facts["clocks"][clock])
        if top:
            lines.append(f"clock {clock} group {group} period_ns {SHIFT_PERIOD_NS:g} "
                         f"shift_rise_ns {group * GROUP_OFFSET_NS:g} members {members}")
        else:
            lines.append(f"clock {clock} period_ns {SHIFT_PERIOD_NS:g} shift_rise_ns 0 members {members}")
    if top:
        lines += [
            f"shift_rule every scan clock runs at {SHIFT_PERIOD_NS:g} ns, group g rising g x {GROUP_OFFSET_NS:g} ns "
            "after group 0",
            "capture_rule one group's scan clock pulses at a time while the other three stay low",
        ]
        places = latch_places(arguments.def_file, {e.instance for c in chains for e in c.elements
                                                   if e.kind == "latch"})
        for chain in chains:
            for before, latch, after in zip(chain.elements, chain.elements[1:], chain.elements[2:]):
                if latch.kind != "latch":
                    continue
                place = places.get(latch.instance)
                where = f" at_um {place[0]:.3f} {place[1]:.3f}" if place else ""
                if arguments.def_file and not place:
                    raise Fault(f"lockup latch {latch.instance} is not placed in {arguments.def_file}")
                lines.append(f"lockup {latch.instance} chain {chain.number} after {before.instance} "
                             f"before {after.instance} open_while {latch.clock} {latch.edge}{where}")
    else:
        lines += [
            f"shift_rule clk runs at {SHIFT_PERIOD_NS:g} ns; inside bmu it is the scan clock of the slice's group",
            "capture_rule clk pulses once; inside bmu only one group's scan clock pulses at a time",
        ]
    width = max(len(element.input_pin) + len(element.output_pin) + 1 for chain in chains for element in chain.elements)
    for chain in chains:
        lines += [
            "",
            f"chain {chain.number} in {chain.scan_in} out {chain.scan_out} flops {chain.flops} "
            f"latches {chain.latches} inversion {chain.inversion}",
        ]
        lines += [element_line(element, width) for element in chain.elements]
        lines.append(f"end chain {chain.number}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="scan chain definitions traced from a routed netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--blocks", nargs="*", default=[], help="netlists or models of the blocks and macros")
    parser.add_argument("--slice-netlist", help="the slice netlist that the slice definitions were written from")
    parser.add_argument("--slice-definitions")
    parser.add_argument("--def", dest="def_file", help="placed DEF, for the lockup latches' places")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        blocks = {}
        for path in arguments.blocks + ([arguments.slice_netlist] if arguments.slice_netlist else []):
            blocks.update(read_modules(path, bodies=False))
        modules = read_modules(arguments.netlist)
        if arguments.top not in modules:
            raise Fault(f"no module {arguments.top} in {arguments.netlist}")
        design = Design(modules[arguments.top], Library(arguments.lib, blocks))

        slices = None
        if arguments.slice_definitions:
            digest = file_digest(arguments.slice_netlist) if arguments.slice_netlist else None
            slices = slice_references(arguments.slice_definitions, digest)

        faults = []
        chains = [trace_chain(design, number, slices, faults) for number in range(arguments.chains)]
        for chain in chains:
            check_crossings(chain, faults)
            if chain.scan_out and chain.scan_out != f"scan_out[{chain.number}]":
                faults.append(f"chain {chain.number} ends at {chain.scan_out}")

        scan_flops = {name for name, instance in design.module.instances.items()
                      if design.library.kind(instance.master)["kind"] == "flop"}
        on_chains = {element.instance for chain in chains for element in chain.elements}
        missing = sorted(scan_flops - on_chains)
        if missing:
            faults.append(f"{len(missing)} scan flops are on no chain, such as {', '.join(missing[:3])}")

        enables = {}
        for load, pin, inverted in design.enable_loads("scan_en"):
            enables[(load, pin)] = inverted
        wanted = [(name, "SE") for name in scan_flops]
        wanted += [(name, "scan_en") for name, instance in design.module.instances.items()
                   if instance.master in blocks and "scan_en" in blocks[instance.master].ports]
        for load, pin in wanted:
            if enables.get((load, pin)) != 0:
                faults.append(f"{load}/{pin} does not follow scan_en")
                if len(faults) > 40:
                    break

        clocks = {}
        for chain in chains:
            for element in chain.elements:
                members = clocks.setdefault(element.clock, [])
                label = "flops" if element.kind == "flop" else element.instance
                if element.kind != "latch" and label not in members:
                    members.append(label)
        if faults:
            for fault in faults[:10]:
                print("FAIL  " + fault)
            if len(faults) > 10:
                print(f"FAIL  and {len(faults) - 10} more")
            sys.exit(f"scan definitions: {len(faults)} faults in {arguments.netlist}, nothing written")

        facts = {"slices": slices, "scan_flops": len(scan_flops), "enable_pins": len(enables), "clocks": clocks}
        write_definitions(arguments.output, design, chains, arguments, facts)
    except Fault as fault:
        sys.exit(f"scan definitions: {fault}")

    lengths = [chain.flops for chain in chains]
    print(f"scan definitions: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(chain.latches for chain in chains)} lockup latches, {len(scan_flops)} scan flops of {arguments.top} "
          f"in {arguments.output}")


if __name__ == "__main__":
    main()
