#!/usr/bin/env python3
"""usage: eco_patch.py BASE.v PATCHED.v PATCH [--copy] --lef LEF... --lib LIBERTY... [--hold PORT=VALUE...]
                    [--inserted PORT...]

Compares the netlist synthesized from the patched RTL with the netlist of the base layout and writes
PATCH, the cells and connections that bring every changed cone into the layout. Registers, macros and
ports are matched by name. An input of a register, clock gate, macro or output port has changed where its
response to random patterns on registers, macros and ports differs, with the --hold ports at their values,
or where its fan-in holds a new register; the equivalence check of the result proves that nothing else
changed. A changed cone is copied back to registers, macros and ports, but where a net of the cone has
the same response as a net of the layout under both sets of patterns, the layout's net is taken instead
and the cone stops there. Random patterns alone cannot show two nets equal, so a net is taken over only
where its response holds at least MIXED ones and zeros in each set (a rare term, such as a wide AND, is
copied), and the equivalence check of the ECO netlist against the patched RTL is the proof. --copy
turns the take-over off. Hold only the ports that the equivalence check holds: a net taken over under a
port held here that the check leaves free (scan_mode, say) differs there. --inserted names output ports
that the layout adds or rewires (the scan outputs), which are not compared."""

import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
# buffers that synthesis made are left to the repair; a buffer that the RTL instantiates is copied
SYNTHESIZED = re.compile(r"^_\d+_$")
DRIVE = re.compile(r"^(.+?)x(?:\d+p\d+|p\d+|\d+)f?_ASAP7_75t_(?:R|L|SL)$")
REGISTER_SUFFIX = re.compile(r"\$_\w+$")
CLOCK_PINS = ("CLK", "clk")
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\[\s*\d+\s*(?::\s*\d+\s*)?\])|(\S)")


def function(master):
    match = DRIVE.match(master)
    return match.group(1) if match else master


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


def read_lef(paths):
    """Pin directions of every master, and the masters that are blocks."""
    pins = defaultdict(dict)
    blocks = set()
    for path in paths:
        macro = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return pins, blocks


class Netlist:
    def __init__(self, path):
        self.path = path
        self.insts = {}
        self.ports = {}
        self.ranges = {}
        self.aliases = {}
        with open(path) as file:
            text = file.read()
        header = re.search(r"\bmodule\s+\S+\s*\(.*?\);", text, re.S)
        if not header:
            raise ValueError("%s holds no module" % path)
        self.parse(self.tokens(text[header.end():]))

    @staticmethod
    def tokens(text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        found = []
        for escaped, plain, number, select, other in TOKEN.findall(text):
            if escaped or plain:
                found.append(("name", escaped or plain))
            elif number:
                found.append(("const", number))
            elif select:
                found.append(("select", select.replace(" ", "")))
            else:
                found.append(("mark", other))
        return found

    def parse(self, tokens):
        statement = []
        for token in tokens:
            if token == ("mark", ";"):
                self.statement(statement)
                statement = []
            else:
                statement.append(token)
        if any(token != ("name", "endmodule") for token in statement):
            raise ValueError("%s ends inside a statement" % self.path)

    def statement(self, tokens):
        if not tokens:
            return
        if tokens[0] == ("name", "endmodule"):
            tokens = tokens[1:]
            if not tokens:
                return
        head = tokens[0][1]
        if head in ("input", "output", "inout", "wire"):
            width = None
            rest = tokens[1:]
            if rest and rest[0][0] == "select":
                width = [int(value) for value in rest[0][1][1:-1].split(":")]
                rest = rest[1:]
            for kind, value in rest:
                if kind != "name":
                    continue
                if width and len(width) == 2:
                    self.ranges[value] = width
                if head != "wire":
                    self.ports[value] = head
            return
        if head == "assign":
            names = self.expression(tokens[1:tokens.index(("mark", "="))])
            values = self.expression(tokens[tokens.index(("mark", "=")) + 1:])
            for name, value in zip(names, values):
                self.aliases[name] = value
            return
        if len(tokens) < 3 or tokens[0][0] != "name" or tokens[1][0] != "name" or tokens[2] != ("mark", "("):
            raise ValueError("%s: cannot read the statement %s" % (self.path, " ".join(v for _, v in tokens[:8])))
        master, name = tokens[0][1], tokens[1][1].replace("\\[", "[").replace("\\]", "]")
        pins = {}
        at = 3
        while at < len(tokens):
            if tokens[at] == ("mark", "."):
                pin = tokens[at + 1][1]
                depth = 0
                start = at + 3
                end = start
                while True:
                    if tokens[end] == ("mark", "("):
                        depth += 1
                    elif tokens[end] == ("mark", ")"):
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                nets = self.expression(tokens[start:end])
                if len(nets) == 1 and not self.is_bus(tokens[start:end]):
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(nets):
                        pins["%s[%d]" % (pin, len(nets) - 1 - index)] = net
                at = end + 1
            else:
                at += 1
        self.insts[name] = (master, pins)

    def is_bus(self, tokens):
        if any(token == ("mark", "{") for token in tokens):
            return True
        return len(tokens) == 1 and tokens[0][1] in self.ranges

    def expression(self, tokens):
        nets = []
        at = 0
        while at < len(tokens):
            kind, value = tokens[at]
            if kind == "name":
                if at + 1 < len(tokens) and tokens[at + 1][0] == "select":
                    bits = [int(v) for v in tokens[at + 1][1][1:-1].split(":")]
                    if len(bits) == 1:
                        nets.append("%s[%d]" % (value, bits[0]))
                    else:
                        step = -1 if bits[0] >= bits[1] else 1
                        nets += ["%s[%d]" % (value, bit) for bit in range(bits[0], bits[1] + step, step)]
                    at += 2
                    continue
                if value in self.ranges:
                    high, low = self.ranges[value]
                    step = -1 if high >= low else 1
                    nets += ["%s[%d]" % (value, bit) for bit in range(high, low + step, step)]
                else:
                    nets.append(value)
            elif kind == "const":
                width, digits = value.split("'")
                bits = bin(int(digits[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[digits[0].lower()]))[2:]
                bits = bits.zfill(int(width))
                nets += ["1'b" + bit for bit in bits]
            at += 1
        return nets


class Expression:
    """A Liberty function, read into a tree of ('not', x), ('and', a, b), ('or', a, b), ('xor', a, b), pins and constants."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!()*+^&|']", text)
        self.at = 0
        self.tree = self.either()
        if self.at != len(self.tokens):
            raise ValueError("cannot read the function %s" % text)

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self):
        self.at += 1
        return self.tokens[self.at - 1]

    def either(self):
        tree = self.exclusive()
        while self.peek() in ("+", "|"):
            self.take()
            tree = ("or", tree, self.exclusive())
        return tree

    def exclusive(self):
        tree = self.both()
        while self.peek() == "^":
            self.take()
            tree = ("xor", tree, self.both())
        return tree

    def both(self):
        tree = self.unary()
        while self.peek() not in (None, "+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            tree = ("and", tree, self.unary())
        return tree

    def unary(self):
        token = self.take()
        if token == "!":
            tree = ("not", self.unary())
        elif token == "(":
            tree = self.either()
            if self.take() != ")":
                raise ValueError("unbalanced function")
        elif token in ("0", "1"):
            tree = ("const", int(token))
        else:
            tree = ("pin", token)
        while self.peek() == "'":
            self.take()
            tree = ("not", tree)
        return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask ^ evaluate(tree[1], values, mask)
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def read_liberty(paths):
    """Functions of the output pins of every combinational cell."""
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as file:
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[cell][pin] = Expression(match.group(1)).tree
    return functions


# patterns in segments of rising and falling density, so that wide AND and OR terms are taken both ways.
# A second set, drawn apart with other densities, confirms each match that the first one finds.
SEGMENT = 512
# least count of ones and of zeros in each set of patterns for a net that is taken over from the layout
MIXED = 64
PATTERNS = {"first": (0, 0, 1, -1, 2, -2, 4, -4), "second": (0, 3, -3, 5, -5, 6, -6, 1, -1, 2, -2, 0)}


def leaf_pattern(key, densities):
    random_bits = random.Random(hashlib.sha256(key.encode()).digest())
    value = 0
    for index, density in enumerate(densities):
        bits = random_bits.getrandbits(SEGMENT)
        for _ in range(abs(density)):
            other = random_bits.getrandbits(SEGMENT)
            bits = bits & other if density > 0 else bits | other
        value |= bits << (index * SEGMENT)
    return value


class Design:
    """A netlist with its drivers and the response of every net to patterns on registers, macros and ports."""

    def __init__(self, netlist, directions, blocks, functions, held=None, patterns="first"):
        self.netlist = netlist
        self.held = held or {}
        self.densities = PATTERNS[patterns]
        self.salt = patterns
        self.width = SEGMENT * len(self.densities)
        self.mask = (1 << self.width) - 1
        self.directions = directions
        self.blocks = blocks
        self.functions = functions
        self.driver = {}
        self.by_key = {}
        for name, (master, pins) in netlist.insts.items():
            if master not in directions:
                raise ValueError("%s: no LEF for %s" % (netlist.path, master))
            if self.boundary(name):
                key = register_key(name)
                if key in self.by_key:
                    raise ValueError("%s: registers %s and %s share a name" % (netlist.path, self.by_key[key], name))
                self.by_key[key] = name
            elif master not in functions:
                raise ValueError("%s: no Liberty function for %s" % (netlist.path, master))
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise ValueError("%s: %s has no pin %s" % (netlist.path, master, pin))
                if direction == "OUTPUT":
                    self.driver[self.alias(net)] = (name, pin)
        self.values = {}

    def alias(self, net):
        seen = 0
        while net in self.netlist.aliases and seen < 64:
            net = self.netlist.aliases[net]
            seen += 1
        return net

    def master(self, name):
        return self.netlist.insts[name][0]

    def pins(self, name):
        return self.netlist.insts[name][1]

    def boundary(self, name):
        master = self.master(name)
        return bool(SEQUENTIAL.match(master)) or master in self.blocks

    def inputs(self, name):
        return sorted(pin for pin, direction in self.directions[self.master(name)].items() if direction == "INPUT")

    def net_of(self, name, pin):
        net = self.pins(name).get(pin)
        return None if net is None else self.alias(net)

    def leaf(self, net):
        """The pattern of a net that no gate drives, or None."""
        driver = self.driver.get(net)
        if net.startswith("1'b"):
            return self.mask if net[3:] == "1" else 0
        if driver is None:
            if net in self.held:
                return self.mask if self.held[net] else 0
            return leaf_pattern("%s port %s" % (self.salt, net), self.densities)
        name, pin = driver
        if self.boundary(name):
            return leaf_pattern("%s pin %s %s" % (self.salt, register_key(name), pin), self.densities)
        return None

    def value(self, net):
        """Response of a net; an input left open reads 0."""
        if net is None:
            return 0
        stack = [net]
        visiting = set()
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            value = self.leaf(current)
            if value is not None:
                self.values[current] = value
                stack.pop()
                continue
            name, pin = self.driver[current]
            nets = {input_pin: self.net_of(name, input_pin) for input_pin in self.inputs(name)}
            waiting = [each for each in nets.values() if each is not None and each not in self.values]
            if waiting:
                if current in visiting:
                    raise ValueError("%s: combinational loop through %s" % (self.netlist.path, current))
                visiting.add(current)
                stack += waiting
                continue
            values = {input_pin: self.values[each] if each is not None else 0 for input_pin, each in nets.items()}
            self.values[current] = evaluate(self.functions[self.master(name)][pin], values, self.mask)
            visiting.discard(current)
            stack.pop()
        return self.values[net]


def quoted(*words):
    return " ".join("{%s}" % word for word in words)


class Patch:
    def __init__(self, base, patched, base_check=None, patched_check=None):
        self.base = base
        self.patched = patched
        self.base_check = base_check
        self.patched_check = patched_check
        self.signatures = None
        self.taken = 0
        self.lines = []
        self.copies = {}
        self.outputs = {}
        self.resolved = {}
        self.constants = {}
        self.count = 0
        self.new_flops = []

    def name(self, kind):
        self.count += 1
        return "eco_%s_%d" % (kind, self.count)

    def constant(self, value):
        if value not in self.constants:
            cell = self.name("tie")
            net = self.name("net")
            pin = "H" if value == "1" else "L"
            self.lines.append("cell " + quoted(cell, "TIE%sx1_ASAP7_75t_R" % ("HI" if value == "1" else "LO")))
            self.lines.append("net " + quoted(net))
            self.lines.append("connect " + quoted(cell, pin) + " {net %s}" % net)
            self.constants[value] = "net %s" % net
        return self.constants[value]

    def mixed(self, value, width):
        ones = value.bit_count()
        return ones >= MIXED and width - ones >= MIXED

    def layout_net(self, net):
        """A pin of the layout whose net answers both sets of patterns as the patched net does, or None.
        Of several such nets, one driven by a gate that is not a buffer is taken first, then by name."""
        if self.base_check is None:
            return None
        if self.signatures is None:
            self.signatures = {}
            for each in sorted(self.base.driver):
                name, pin = self.base.driver[each]
                key = (self.base.value(each), self.base_check.value(each))
                if not (self.mixed(key[0], self.base.width) and self.mixed(key[1], self.base_check.width)):
                    continue
                rank = 1 if BUFFER.match(function(self.base.master(name))) else 0
                if key not in self.signatures or rank < self.signatures[key][0]:
                    self.signatures[key] = (rank, name, pin)
        key = (self.patched.value(net), self.patched_check.value(net))
        found = self.signatures.get(key)
        if found is None:
            return None
        return "pin %s %s" % (found[1], found[2])

    def resolve(self, net):
        """The layout's net for a net of the patched netlist, made of new cells where the layout has none."""
        patched = self.patched
        if net is None:
            return None
        if net in self.resolved:
            return self.resolved[net]
        if net.startswith("1'b"):
            reference = self.constant(net[3:])
        elif net not in patched.driver:
            if patched.netlist.ports.get(net.split("[")[0]) != "input":
                raise ValueError("%s is driven by nothing in the patched netlist" % net)
            if net.split("[")[0] not in self.base.netlist.ports:
                raise ValueError("the patched netlist has the new port %s" % net)
            reference = "port %s" % net
        else:
            name, pin = patched.driver[net]
            master = patched.master(name)
            if patched.boundary(name):
                key = register_key(name)
                base_name = self.base.by_key.get(key)
                if base_name is not None:
                    if self.base.net_of(base_name, pin) is None:
                        raise ValueError("the layout has no net on %s/%s" % (base_name, pin))
                    reference = "pin %s %s" % (base_name, pin)
                else:
                    reference = "net %s" % self.output_net(name, pin)
            elif BUFFER.match(function(master)) and SYNTHESIZED.match(name):
                reference = self.resolve(patched.net_of(name, patched.inputs(name)[0]))
            else:
                reference = self.layout_net(net)
                if reference is None:
                    reference = "net %s" % self.output_net(name, pin)
                else:
                    self.taken += 1
        self.resolved[net] = reference
        return reference

    def copy(self, name):
        """A new cell for an instance of the patched netlist, with its inputs resolved."""
        if name in self.copies:
            return self.copies[name]
        patched = self.patched
        master = patched.master(name)
        if patched.boundary(name):
            match = re.match(r"^DFF([HL])QNx(\d)_ASAP7_75t_(R|L|SL)$", master)
            if not match:
                raise ValueError("no scan twin for the new register %s (%s)" % (name, master))
            edge, size, flavour = match.groups()
            cell = name
            master = "SDF%sx%d_ASAP7_75t_%s" % (edge, min(int(size), 4), flavour)
            self.new_flops.append(name)
        else:
            cell = self.name("cell")
        self.copies[name] = cell
        self.lines.append("cell " + quoted(cell, master))
        for pin in patched.inputs(name):
            if pin in CLOCK_PINS and patched.boundary(name):
                continue
            reference = self.resolve(patched.net_of(name, pin))
            if reference is not None:
                self.lines.append("connect " + quoted(cell, pin) + " {%s}" % reference)
        return cell

    def output_net(self, name, pin):
        if (name, pin) not in self.outputs:
            cell = self.copy(name)
            # a register in a loop of its own meets its output while its inputs are resolved
            if (name, pin) in self.outputs:
                return self.outputs[(name, pin)]
            net = self.name("net")
            self.outputs[(name, pin)] = net
            self.lines.append("net " + quoted(net))
            self.lines.append("connect " + quoted(cell, pin) + " {net %s}" % net)
        return self.outputs[(name, pin)]


def reaches(design, net, registers):
    """Whether the combinational fan-in of a net holds one of the registers."""
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current is None or current in seen or current not in design.driver:
            continue
        seen.add(current)
        name, pin = design.driver[current]
        if design.boundary(name):
            if name in registers:
                return True
            continue
        stack += [design.net_of(name, input_pin) for input_pin in design.inputs(name)]
    return False


def clock_source(design, name):
    """Port or clock gate output that clocks a register, through buffers."""
    net = design.net_of(name, "CLK") or design.net_of(name, "clk")
    while net in design.driver:
        driver, pin = design.driver[net]
        if BUFFER.match(function(design.master(driver))):
            net = design.net_of(driver, "A")
            continue
        return "pin %s %s" % (driver, pin)
    return "port %s" % net


def split_arguments(arguments):
    lists = {"--lef": [], "--lib": [], "--hold": [], "--inserted": []}
    plain = []
    target = plain
    for argument in arguments:
        if argument in lists:
            target = lists[argument]
        else:
            target.append(argument)
    return plain, lists["--lef"], lists["--lib"], lists["--hold"], lists["--inserted"]


def main(arguments):
    plain, lefs, libs, holds, inserted = split_arguments(arguments)
    take_over = "--copy" not in plain
    plain = [each for each in plain if each != "--copy"]
    if len(plain) != 3 or not lefs or not libs:
        print(__doc__.strip())
        return 2
    base_path, patched_path, patch_path = plain
    try:
        held = {port: int(value) for port, value in (hold.split("=") for hold in holds)}
        directions, blocks = read_lef(lefs)
        functions = read_liberty(libs)
        base_netlist = Netlist(base_path)
        patched_netlist = Netlist(patched_path)
        base = Design(base_netlist, directions, blocks, functions, held)
        patched = Design(patched_netlist, directions, blocks, functions, held)
        base_check = Design(base_netlist, directions, blocks, functions, held, "second")
        patched_check = Design(patched_netlist, directions, blocks, functions, held, "second")
    except (OSError, ValueError) as error:
        print("ERROR: %s" % error)
        return 1

    for port, direction in patched.netlist.ports.items():
        if base.netlist.ports.get(port) != direction:
            print("ERROR: port %s differs from the base netlist" % port)
            return 1

    patch = Patch(base, patched, base_check, patched_check) if take_over else Patch(base, patched)
    fresh = set(name for name in patched.netlist.insts if patched.boundary(name) and register_key(name) not in base.by_key)
    changed = []
    clocks = []
    try:
        # registers, clock gates and macros: inputs whose fan-in differs, or that are new
        for name in sorted(patched.netlist.insts):
            if not patched.boundary(name):
                continue
            base_name = base.by_key.get(register_key(name))
            if base_name is None:
                if patched.master(name) in blocks or patched.master(name).startswith("ICG"):
                    raise ValueError("the patch adds %s (%s), which the ECO cannot place" % (name, patched.master(name)))
                patch.copy(name)
                for pin in patched.inputs(name):
                    if pin in CLOCK_PINS:
                        clocks.append("clock " + quoted(name, pin) + " {%s}" % clock_source(patched, name))
                changed.append(name)
                continue
            # the layout's flops are the scan twins of the synthesized ones
            kinds = [re.sub(r"^SDF([HL])$", r"DFF\1QN", function(design.master(each)))
                     for design, each in ((base, base_name), (patched, name))]
            if kinds[0] != kinds[1]:
                raise ValueError("%s changes from %s to %s" % (name, base.master(base_name), patched.master(name)))
            for pin in patched.inputs(name):
                before = (base.value(base.net_of(base_name, pin)), base_check.value(base_check.net_of(base_name, pin)))
                after = (patched.value(patched.net_of(name, pin)), patched_check.value(patched_check.net_of(name, pin)))
                if pin in CLOCK_PINS:
                    if clock_source(base, base_name) != clock_source(patched, name):
                        raise ValueError("the clock of %s changes" % name)
                    continue
                if before != after or reaches(patched, patched.net_of(name, pin), fresh):
                    reference = patch.resolve(patched.net_of(name, pin))
                    patch.lines.append("connect " + quoted(base_name, pin) + " {%s}" % reference)
                    changed.append("%s/%s" % (base_name, pin))

        # output ports
        for name, direction in sorted(patched.netlist.ports.items()):
            if direction != "output" or name in inserted:
                continue
            high_low = patched.netlist.ranges.get(name)
            bits = [name] if not high_low else ["%s[%d]" % (name, bit) for bit in range(min(high_low), max(high_low) + 1)]
            for bit in bits:
                if (base.value(base.alias(bit)), base_check.value(base.alias(bit))) != \
                        (patched.value(patched.alias(bit)), patched_check.value(patched.alias(bit))) \
                        or reaches(patched, patched.alias(bit), fresh):
                    reference = patch.resolve(patched.alias(bit))
                    patch.lines.append("drive " + quoted(bit) + " {%s}" % reference)
                    changed.append(bit)

        # registers that the patched design no longer has
        removed = sorted(name for key, name in base.by_key.items() if key not in patched.by_key)
        for name in removed:
            patch.lines.append("remove " + quoted(name))
    except ValueError as error:
        print("ERROR: %s" % error)
        return 1

    cells = sum(1 for line in patch.lines if line.startswith("cell "))
    with open(patch_path, "w") as file:
        file.write("\n".join(patch.lines + clocks) + "\n")
    print("eco patch: %d changed inputs and ports, %d new registers, %d new cells, %d registers removed, "
          "%d nets of the layout taken over" % (len(changed), len(patch.new_flops), cells, len(removed), patch.taken))
    for name in changed:
        print("  changed %s" % name)
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    sys.exit(main(sys.argv[1:]))
