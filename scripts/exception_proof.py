#!/usr/bin/env python3
# Run as: python3 scripts/exception_proof.py --top-netlist FILE --lane-netlist FILE --func-sdc FILE
#           --shift-sdc FILE --report FILE
# Exit 0 when every proof holds, 1 when one fails, 2 when the check could not run.
import argparse
import glob
import gzip
import os
import re
import sys
import time

LIBERTY = "platforms/asap7/lib/NLDM/asap7sc7p5t_*_TT_nldm_*.lib*"
MACRO_LIBERTY = "platforms/asap7/lib/NLDM/{name}.lib"

LOCKUP_NAME = re.compile(r"^scan_lockup_")
LOCKUP_LATCH = re.compile(r"^D[HL]Lx\d+_ASAP7_75t_")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
SCAN_ENABLE = "scan_en"
RESET_PORTS = ("rst_core_n", "rst_adc_n")
EXCEPTION = re.compile(r"^\s*(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing)\b")

started = time.time()


class CannotRun(Exception):
    pass


# LIBERTY
# Only what the proofs need is read: pin directions and functions, and the ff and latch groups.
LIBERTY_ITEM = re.compile(
    r'^\s*(cell|pin|bus|ff|latch)\s*\(\s*"?([^)"]*?)"?\s*\)\s*\{'
    r'|^\s*(direction|function|next_state|clocked_on|enable|data_in)\s*:\s*"?([^";]*?)"?\s*;', re.M)


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = pin = group = None
        for match in LIBERTY_ITEM.finditer(text):
            kind, name, attribute, value = match.groups()
            if kind == "cell":
                cell = cells.setdefault(name, {"pins": {}, "ff": None, "latch": None, "library": path})
                pin = group = None
            elif cell is None:
                continue
            elif kind in ("pin", "bus"):
                pin = cell["pins"].setdefault(name, {})
                group = None
            elif kind in ("ff", "latch"):
                group = cell[kind] = {"variables": name}
                pin = None
            elif group is not None and attribute in ("next_state", "clocked_on", "enable", "data_in"):
                group[attribute] = value
            elif pin is not None and attribute in ("direction", "function"):
                pin[attribute] = value
    return cells


# BOOLEAN FUNCTIONS
# Liberty syntax: ! and ' invert, ^ is exclusive or, * & and a space are and, + | are or.
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise CannotRun(f"unparsed Liberty function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1] if index <= len(tokens) else None

    def primary():
        token = take()
        if token == "!":
            operand = primary()
            return lambda values: not operand(values)
        if token == "(":
            inner = either()
            if take() != ")":
                raise CannotRun(f"unbalanced Liberty function '{text}'")
            node = inner
        elif token in ("0", "1"):
            node = (lambda constant: lambda values: constant)(token == "1")
        elif token and re.match(r"[A-Za-z_]", token):
            node = (lambda name: lambda values: values[name])(token)
        else:
            raise CannotRun(f"unparsed Liberty function '{text}'")
        while peek() == "'":
            take()
            node = (lambda operand: lambda values: not operand(values))(node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = (lambda left, right: lambda values: left(values) != right(values))(node, primary())
        return node

    def both():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = (lambda left, right: lambda values: left(values) and right(values))(node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = (lambda left, right: lambda values: left(values) or right(values))(node, both())
        return node

    function = either()
    if index != len(tokens):
        raise CannotRun(f"unparsed Liberty function '{text}'")
    variables = sorted({token for token in tokens if re.match(r"[A-Za-z_]", token)})
    return function, variables


def assignments(variables):
    for number in range(2 ** len(variables)):
        yield {name: bool(number >> bit & 1) for bit, name in enumerate(variables)}


# NETLIST
# Structural Verilog as the flow writes it: port and wire declarations, assigns and cell
# instances with named connections. Anything else is an unparsed line.
VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|(\d+'[bB][01xzXZ_]+|\d+)|([A-Za-z_][\w$]*)|([()\[\]{}:;,.=])",
                           re.S)
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*")


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}    # port bit -> input or output
        self.widths = {}        # declared name -> bits, most significant first
        self.instances = {}     # name -> [type, {pin: [bits]}]
        self.assigns = []


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.modules = {}
        self.tokens = self.tokenize()
        self.token = next(self.tokens, None)
        while self.token is not None:
            self.module()

    def tokenize(self):
        position = 0
        for match in VERILOG_TOKEN.finditer(self.text):
            if match.start() != position:
                self.fail(position, "unexpected characters")
            position = match.end()
            escaped, number, name, symbol = match.groups()
            if escaped:
                name = escaped[1:] if SIMPLE_NAME.fullmatch(escaped[1:]) else escaped
                yield ("name", name, match.start())
            elif number:
                yield ("number", number, match.start())
            elif name:
                yield ("name", name, match.start())
            elif symbol:
                yield ("symbol", symbol, match.start())
        if position != len(self.text):
            self.fail(position, "unexpected characters")

    def fail(self, position, message):
        if position is None:
            position = len(self.text)
        line = self.text.count("\n", 0, position) + 1
        text = self.text[self.text.rfind("\n", 0, position) + 1:].split("\n", 1)[0].strip()
        raise CannotRun(f"{self.path}:{line}: {message}: '{text[:100]}'")

    def where(self):
        return self.token[2] if self.token else None

    def take(self, kind=None, text=None):
        token = self.token
        if token is None:
            raise CannotRun(f"{self.path}: ends inside a module")
        if (kind and token[0] != kind) or (text and token[1] != text):
            self.fail(token[2], f"expected {text or kind}")
        self.token = next(self.tokens, None)
        return token[1]

    def at(self, text):
        return self.token is not None and self.token[1] == text and self.token[0] == "symbol"

    def module(self):
        if self.take("name") != "module":
            self.fail(self.where(), "expected module")
        module = Module(self.take("name"))
        if self.at("("):
            self.take()
            while not self.at(")"):
                module.port_order.append(self.take("name"))
                if self.at(","):
                    self.take()
            self.take("symbol", ")")
        self.take("symbol", ";")
        while True:
            keyword = self.take("name")
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(module, keyword)
            elif keyword == "assign":
                left = self.expression(module)
                self.take("symbol", "=")
                right = self.expression(module)
                self.take("symbol", ";")
                if len(left) != len(right):
                    self.fail(self.where(), "assign of unequal widths")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module, keyword)
        self.modules[module.name] = module

    def declaration(self, module, keyword):
        bits = None
        if self.at("["):
            self.take()
            high = int(self.take("number"))
            self.take("symbol", ":")
            low = int(self.take("number"))
            self.take("symbol", "]")
            step = -1 if high >= low else 1
            bits = range(high, low + step, step)
        while True:
            name = self.take("name")
            names = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
            module.widths[name] = names
            if keyword != "wire":
                for bit in names:
                    module.directions[bit] = keyword
            if not self.at(","):
                break
            self.take()
        self.take("symbol", ";")

    def instance(self, module, cell_type):
        name = self.take("name")
        pins = {}
        self.take("symbol", "(")
        while not self.at(")"):
            self.take("symbol", ".")
            pin = self.take("name")
            self.take("symbol", "(")
            bits = [] if self.at(")") else self.expression(module)
            self.take("symbol", ")")
            if pin in pins:
                self.fail(self.where(), f"pin {pin} of {name} connected twice")
            pins[pin] = bits
            if self.at(","):
                self.take()
        self.take("symbol", ")")
        self.take("symbol", ";")
        if name in module.instances:
            self.fail(self.where(), f"instance {name} declared twice")
        module.instances[name] = [cell_type, pins]

    def expression(self, module):
        """Bits of a net expression, most significant first. Constants are 1'b0 and 1'b1."""
        if self.at("{"):
            self.take()
            bits = self.expression(module)
            while self.at(","):
                self.take()
                bits += self.expression(module)
            self.take("symbol", "}")
            return bits
        if self.token and self.token[0] == "number":
            text = self.take()
            if "'" not in text:
                self.fail(self.where(), "unsized constant")
            width, digits = text.split("'")
            digits = digits[1:].replace("_", "").rjust(int(width), "0")
            return [f"1'b{digit.lower()}" for digit in digits[-int(width):]]
        name = self.take("name")
        if not self.at("["):
            return list(module.widths.get(name, [name]))
        self.take()
        high = int(self.take("number"))
        low = high
        if self.at(":"):
            self.take()
            low = int(self.take("number"))
        self.take("symbol", "]")
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


# DESIGN
# Every module's nets with their pins, assigns folded in. A place in the hierarchy is a tuple
# of instance names from the top.
def is_constant(bit):
    return bit.startswith("1'b")


def shown(name):
    return name[1:] if name.startswith("\\") else name


class Design:
    def __init__(self, netlists, top, library):
        self.library = library
        self.modules = {}
        for netlist in netlists:
            for name, module in netlist.modules.items():
                if name in self.modules:
                    raise CannotRun(f"module {name} is in two netlists")
                self.modules[name] = module
        if top not in self.modules:
            raise CannotRun(f"no module {top} in the netlists")
        self.top = top
        self.kinds = {}
        for module in self.modules.values():
            self.connect(module)

    def connect(self, module):
        alias = {}

        def root(bit):
            while alias.get(bit, bit) != bit:
                bit = alias[bit]
            return bit

        module.constant = {}
        for left, right in module.assigns:
            if is_constant(right):
                module.constant[left] = right
            elif root(left) != root(right):
                alias[root(left)] = root(right)
        module.root = root
        module.constant = {root(bit): value for bit, value in module.constant.items()}
        module.pins = {}        # net -> [(instance, pin bit)]
        module.nets = {}        # instance -> {pin bit: net}
        for name, (cell_type, pins) in module.instances.items():
            connections = {}
            for pin, bits in pins.items():
                if cell_type in self.modules:
                    inner = self.modules[cell_type]
                    pin_bits = inner.widths.get(pin)
                    if pin not in inner.port_order or pin_bits is None:
                        raise CannotRun(f"{module.name}/{name}: {cell_type} has no port {pin}")
                    if bits and len(bits) != len(pin_bits):
                        raise CannotRun(f"{module.name}/{name}: {len(bits)} bits on {pin}, "
                                        f"{cell_type} has {len(pin_bits)}")
                elif len(bits) == 1:
                    pin_bits = [pin]
                else:
                    pin_bits = [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
                for pin_bit, bit in zip(pin_bits, bits):
                    net = bit if is_constant(bit) else root(bit)
                    connections[pin_bit] = net
                    if not is_constant(net):
                        module.pins.setdefault(net, []).append((name, pin_bit))
            module.nets[name] = connections
        module.port_nets = {}
        for bit, direction in module.directions.items():
            module.port_nets.setdefault(root(bit), []).append((bit, direction))

    def module_at(self, place):
        module = self.modules[self.top]
        for name in place:
            module = self.modules[module.instances[name][0]]
        return module

    def cell_type(self, place, instance):
        return self.module_at(place).instances[instance][0]

    def net(self, place, instance, pin):
        return self.module_at(place).nets[instance].get(pin)

    def direction(self, cell_type, pin):
        if cell_type in self.modules:
            return self.modules[cell_type].directions.get(pin)
        cell = self.library.get(cell_type)
        if cell is None:
            return None
        found = cell["pins"].get(pin) or cell["pins"].get(pin.split("[")[0]) or {}
        return found.get("direction")

    def pin_direction(self, module, instance, pin):
        cell_type = module.instances[instance][0]
        direction = self.direction(cell_type, pin)
        if direction is None:
            raise CannotRun(f"{module.name}/{shown(instance)}: no direction for pin {pin} of {cell_type}")
        return direction

    def kind(self, cell_type):
        """buffer or inverter for a cell with one input and one output that it copies or inverts."""
        if cell_type not in self.kinds:
            self.kinds[cell_type] = None
            cell = self.library.get(cell_type)
            if cell_type not in self.modules and cell is not None:
                inputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "input"]
                outputs = [data for data in cell["pins"].values() if data.get("direction") == "output"]
                if len(inputs) == 1 and len(outputs) == 1 and outputs[0].get("function"):
                    function, variables = parse_function(outputs[0]["function"])
                    if variables == inputs:
                        table = [function({inputs[0]: value}) for value in (False, True)]
                        self.kinds[cell_type] = {(False, True): "buffer", (True, False): "inverter"}.get(tuple(table))
        return self.kinds[cell_type]

    def single_pin(self, cell_type, direction):
        pins = [pin for pin, data in self.library[cell_type]["pins"].items() if data.get("direction") == direction]
        if len(pins) != 1:
            raise CannotRun(f"{cell_type} has {len(pins)} {direction} pins")
        return pins[0]

    def loads(self, place, net, through):
        """Load pins of a net, followed through the given kinds of cell and across the hierarchy.
        Returns the loads as (place, instance, pin, inversions) or (place, port, None, inversions)
        at the top, and the cells passed."""
        found = []
        passed = []
        stack = [(place, net, 0)]
        seen = set()
        while stack:
            place, net, inversions = stack.pop()
            if (place, net) in seen:
                continue
            seen.add((place, net))
            module = self.module_at(place)
            for instance, pin in module.pins.get(net, []):
                if self.pin_direction(module, instance, pin) == "output":
                    continue
                cell_type = module.instances[instance][0]
                if cell_type in self.modules:
                    stack.append((place + (instance,), self.modules[cell_type].root(pin), inversions))
                    continue
                kind = self.kind(cell_type)
                if kind in through:
                    output = self.net(place, instance, self.single_pin(cell_type, "output"))
                    passed.append((place, instance))
                    if output is not None and not is_constant(output):
                        stack.append((place, output, inversions + (kind == "inverter")))
                    continue
                found.append((place, instance, pin, inversions))
            for bit, direction in module.port_nets.get(net, []):
                if direction != "output":
                    continue
                if not place:
                    found.append((place, bit, None, inversions))
                    continue
                outer = place[:-1]
                outer_net = self.net(outer, place[-1], bit)
                if outer_net is not None and not is_constant(outer_net):
                    stack.append((outer, outer_net, inversions))
        return found, passed

    def driver(self, place, net):
        """The one driver of a net across the hierarchy: ("cell", place, instance, pin),
        ("port", name), ("constant", value), or ("drivers", count)."""
        while True:
            module = self.module_at(place)
            if is_constant(net) or net in module.constant:
                return ("constant", module.constant.get(net, net))
            drivers = [(instance, pin) for instance, pin in module.pins.get(net, [])
                       if self.pin_direction(module, instance, pin) == "output"]
            ports = [bit for bit, direction in module.port_nets.get(net, []) if direction == "input"]
            if len(drivers) + len(ports) != 1:
                return ("drivers", len(drivers) + len(ports))
            if ports:
                if not place:
                    return ("port", ports[0])
                place, net = place[:-1], self.net(place[:-1], place[-1], ports[0])
                if net is None:
                    return ("drivers", 0)
                continue
            instance, pin = drivers[0]
            cell_type = module.instances[instance][0]
            if cell_type in self.modules:
                place, net = place + (instance,), self.modules[cell_type].root(pin)
                continue
            return ("cell", place, instance, pin)

    def source(self, place, net, through):
        """The driver behind the given kinds of cell, and the inversions on the way."""
        inversions = 0
        while True:
            found = self.driver(place, net)
            if found[0] != "cell":
                return found, inversions
            _, place, instance, _ = found
            cell_type = self.cell_type(place, instance)
            kind = self.kind(cell_type)
            if kind not in through:
                return found, inversions
            inversions += kind == "inverter"
            net = self.net(place, instance, self.single_pin(cell_type, "input"))
            if net is None:
                return ("drivers", 0), inversions


def path_name(place, instance):
    return "/".join(shown(name) for name in place + (instance,))


def describe(found):
    if found[0] == "cell":
        return f"{path_name(found[1], found[2])}/{found[3]}"
    if found[0] == "port":
        return f"port {found[1]}"
    if found[0] == "constant":
        return f"constant {found[1]}"
    return f"{found[1]} drivers"


# REPORT
lines = []
failures = []


def say(text=""):
    lines.append(text)
    print(text)


def verdict(passed, text):
    say(f"{'PASS' if passed else 'FAIL'} {text}")
    if not passed:
        failures.append(text)


def write_report(path):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# SDC
def sdc_lines(path):
    """Commands of an SDC with their line numbers, continuation lines joined."""
    commands = []
    pending = ""
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not pending:
                start = number
            line = line.rstrip("\n")
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            commands.append((start, pending + line))
            pending = ""
    return commands


def exception_owner(command):
    if "$lockup_latches" in command:
        return "lockup latches"
    if "$reset_inputs" in command:
        return "reset inputs"
    return None


# LOCKUP LATCHES
def clock_source(design, place, instance):
    net = design.net(place, instance, "CLK")
    found = design.source(place, net, {"buffer", "inverter"})[0] if net else ("drivers", 0)
    return describe(found)


def prove_lockups(design, case_value):
    """Each latch's Q reaches through buffers one SI pin, of a scan flop whose SE is scan_en."""
    top = design.modules[design.top]
    latches = sorted(name for name in top.instances if LOCKUP_NAME.match(shown(name)))
    verdict(bool(latches), f"{len(latches)} lockup latches in {design.top}")
    verdict(case_value == "0", f"set_case_analysis 0 on {SCAN_ENABLE} in the functional SDC "
                               f"(read {case_value if case_value is not None else 'no such line'})")
    for cell_type in sorted({top.instances[latch][0] for latch in latches}):
        latch = (design.library.get(cell_type) or {}).get("latch")
        if latch:
            say(f"{cell_type}: latch, enable \"{latch.get('enable')}\", data_in \"{latch.get('data_in')}\"")

    flops = {}
    same_clock = proven = 0
    say()
    say(f"{'latch':<18} {'cell':<18} {'buffers':>7}  {'load':<56} {'SE source':<15} {'inv':>3}  "
        f"{'latch clock':<32} {'flop clock':<32} result")
    for latch in latches:
        cell_type = top.instances[latch][0]
        problems = []
        load_text = source_text = flop_clock = ""
        inversions = buffers = ""
        if not LOCKUP_LATCH.match(cell_type) or not (design.library.get(cell_type) or {}).get("latch"):
            problems.append(f"{cell_type} is not a DLL or DHL latch")
        else:
            output = design.net((), latch, design.single_pin(cell_type, "output"))
            loads, passed = design.loads((), output, {"buffer"}) if output and not is_constant(output) else ([], [])
            buffers = len(passed)
            load_text = ", ".join(f"{path_name(place, name)}/{pin}" if pin else f"port {name}"
                                  for place, name, pin, _ in loads) or "none"
            if len(loads) != 1:
                problems.append(f"{len(loads)} load pins")
            elif not loads[0][2] or loads[0][2] != "SI" or not SCAN_FLOP.match(design.cell_type(*loads[0][:2])):
                problems.append("the load is not the SI pin of a scan flop")
            else:
                place, flop = loads[0][:2]
                flops[(place, flop)] = design.cell_type(place, flop)
                flop_clock = clock_source(design, place, flop)
                enable = design.net(place, flop, "SE")
                found, inversions = design.source(place, enable, {"buffer", "inverter"}) if enable else (("drivers", 0), 0)
                source_text = describe(found)
                if found != ("port", SCAN_ENABLE):
                    problems.append(f"SE comes from {source_text}")
                elif inversions % 2:
                    problems.append(f"SE is {SCAN_ENABLE} inverted")
        result = "FAIL " + "; ".join(problems) if problems else "PASS"
        latch_clock = clock_source(design, (), latch)
        same_clock += latch_clock == flop_clock
        say(f"{shown(latch):<18} {cell_type:<18} {buffers!s:>7}  {load_text:<56} {source_text:<15} {inversions!s:>3}  "
            f"{latch_clock:<32} {flop_clock:<32} {result}")
        if problems:
            failures.append(f"{shown(latch)}: {'; '.join(problems)}")
        else:
            proven += 1
    say()
    say(f"{same_clock} latches take their clock from the same source as their flop, "
        f"{len(latches) - same_clock} from another")
    for name, module in sorted(design.modules.items()):
        own = sum(1 for instance in module.instances if LOCKUP_NAME.match(shown(instance)))
        if name != design.top and own:
            say(f"{name} holds {own} lockup latch{'es' if own != 1 else ''} of its own, which the top's exception does not name")
    lane_flops = sum(1 for place, _ in flops if place)
    verdict(proven == len(latches), f"{proven} of {len(latches)} lockup latches drive exactly one SI pin "
                                        f"of a scan flop whose SE is {SCAN_ENABLE} ({lane_flops} of them in a lane)")
    return len(latches), flops


def prove_scan_flop_function(design, flop_types):
    """With SE at 0 the next state must not depend on SI."""
    for cell_type in sorted(flop_types):
        cell = design.library.get(cell_type)
        if cell is None or cell["ff"] is None or "next_state" not in cell["ff"]:
            raise CannotRun(f"no ff next_state for {cell_type} in the kit's Liberty")
        text = cell["ff"]["next_state"]
        function, variables = parse_function(text)
        if "SE" not in variables or "SI" not in variables:
            verdict(False, f"{cell_type} next_state \"{text}\" does not name SE and SI")
            continue
        others = [name for name in variables if name not in ("SE", "SI")]
        held = all(function({**values, "SE": False, "SI": False}) == function({**values, "SE": False, "SI": True})
                   for values in assignments(others))
        selects = any(function({**values, "SE": True, "SI": False}) != function({**values, "SE": True, "SI": True})
                      for values in assignments(others))
        verdict(held and selects, f"{cell_type} next_state \"{text}\" ({os.path.basename(cell['library'])}): "
                                  f"with SE = 0 it does not depend on SI, so SI timing cannot change the state"
                                  f"{'' if selects else ', but with SE = 1 SI is not selected either'}")


# RESETS
def is_flop(design, place, instance):
    return bool((design.library.get(design.cell_type(place, instance)) or {}).get("ff"))


def prove_reset(design, port):
    """The port reaches through buffers only the D pins of first stages, each of which feeds the D
    pin of one second stage on the same clock. Returns the count of load pins and of flops."""
    top = design.modules[design.top]
    if port not in top.directions:
        verdict(False, f"{port} is no port of {design.top}")
        return 0, 0
    loads, buffers = design.loads((), top.root(port), {"buffer"})
    say(f"{port}: {len(loads)} load pins behind {len(buffers)} buffers")
    problems = []
    stages = []
    for place, instance, pin, _ in loads:
        name = path_name(place, instance)
        if pin is None:
            problems.append(f"reaches port {instance}")
            continue
        cell_type = design.cell_type(place, instance)
        if not is_flop(design, place, instance) or pin != "D":
            problems.append(f"reaches {name}/{pin} ({cell_type}), not the D pin of a flop")
            continue
        clock = clock_source(design, place, instance)
        say(f"  first stage   {name}/{pin} ({cell_type}), clock from {clock}")
        stages.append(name)
        output = design.net(place, instance, design.single_pin(cell_type, "output"))
        following = design.loads(place, output, {"buffer", "inverter"})[0] if output else []
        seconds = []
        following.sort(key=lambda load: not (load[2] == "D" and is_flop(design, load[0], load[1])))
        for where, flop, flop_pin, _ in following:
            text = f"{path_name(where, flop)}/{flop_pin}" if flop_pin else f"port {flop}"
            if flop_pin == "D" and is_flop(design, where, flop):
                seconds.append(path_name(where, flop))
                second_clock = clock_source(design, where, flop)
                say(f"  second stage  {text}, clock from {second_clock}")
                if second_clock != clock:
                    problems.append(f"{seconds[-1]} is on another clock than {name}")
            else:
                say(f"  also reached from the first stage: {text}")
        if len(seconds) != 1:
            problems.append(f"{name} feeds {len(seconds)} flop D pins, not one second stage")
        stages += seconds
    verdict(bool(loads) and not problems,
            f"{port} reaches through buffers only the D pin of its synchronizer's first stage"
            + (": " + "; ".join(problems) if problems else ""))
    return len(loads), len(stages)


# MAIN
def main(args):
    for path in (args.top_netlist, args.lane_netlist, args.func_sdc, args.shift_sdc):
        if not os.path.isfile(path):
            raise CannotRun(f"missing {path}")
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CannotRun("FLOW_HOME is not set, the kit's Liberty is not found")

    # Netlists and Liberty
    netlists = [Netlist(args.top_netlist), Netlist(args.lane_netlist)]
    library_paths = sorted(glob.glob(os.path.join(flow_home, LIBERTY)))
    if not library_paths:
        raise CannotRun(f"no Liberty under {os.path.join(flow_home, LIBERTY)}")
    used = {cell_type for netlist in netlists for module in netlist.modules.values()
            for cell_type, _ in module.instances.values()}
    for name in sorted(used):
        macro = os.path.join(flow_home, MACRO_LIBERTY.format(name=name))
        if os.path.isfile(macro):
            library_paths.append(macro)
    library = read_liberty(library_paths)
    design = Design(netlists, args.top, library)
    say(f"Netlists: {args.top_netlist}, {args.lane_netlist}")
    say(f"Liberty: {len(library_paths)} files at TT, {len(library)} cells")
    for name, module in sorted(design.modules.items()):
        say(f"  {name}: {len(module.instances)} instances")

    # Exceptions of both modes
    say()
    say("EXCEPTIONS")
    case_value = None
    for path in (args.func_sdc, args.shift_sdc):
        for number, command in sdc_lines(path):
            if path == args.func_sdc:
                match = re.match(rf"^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+{SCAN_ENABLE}\]\s*$", command)
                if match:
                    case_value = match.group(1)
            if EXCEPTION.match(command):
                owner = exception_owner(command)
                say(f"{os.path.basename(path)}:{number}: {command.strip()}")
                say(f"  {'proven below: ' + owner if owner else 'not proven here'}")

    say()
    say("LOCKUP LATCHES")
    latches, flops = prove_lockups(design, case_value)
    prove_scan_flop_function(design, set(flops.values()))

    say()
    say("RESETS")
    reset_pins = reset_flops = 0
    for port in RESET_PORTS:
        pins, flops_found = prove_reset(design, port)
        reset_pins += pins
        reset_flops += flops_found

    say()
    say(f"Found {latches} lockup latches with {len(flops)} SI pins of scan flops behind them, "
        f"{len(RESET_PORTS)} reset inputs with {reset_pins} load pins and {reset_flops} synchronizer flops")
    say(f"Wall time {time.time() - started:.1f} s")
    say(f"EXCEPTION PROOF {'FAIL' if failures else 'PASS'}: {len(failures)} failed")
    return 1 if failures else 0


# A crash is reported like any other reason why the check could not run.
if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Structural proof of the timing exceptions inside one clock.")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top", default="pfb_top")
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    try:
        status = main(arguments)
    except Exception as error:
        say(f"EXCEPTION PROOF ERROR {error if isinstance(error, CannotRun) else repr(error)}")
        say("EXCEPTION PROOF FAIL the check could not run")
        status = 2
    write_report(arguments.report)
    sys.exit(status)
