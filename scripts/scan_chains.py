#!/usr/bin/env python3
import argparse
import bisect
import hashlib
import os
import re
import sys

CHAIN_COUNT = 16
CHAIN_SPREAD = 0.01
SCAN_ENABLE = "scan_en"
SCAN_CLOCKS = ("clk", "ul_clk")
SHIFT_PERIOD_NS = 10
GENERATOR = "scripts/scan_chains.py"

# Pins that the tester holds in each scan mode. The TAP is not scanned and stays in reset, and the core
# and uplink resets stay released from the first shift edge through capture.
MODE_PINS = ("scan_en", "test_mode", "rst_n", "ul_rst_n", "trst_n")
MODES = {
    "shift": {"scan_en": 1, "test_mode": 1, "rst_n": 1, "ul_rst_n": 1, "trst_n": 0},
    "capture": {"scan_en": 0, "test_mode": 1, "rst_n": 1, "ul_rst_n": 1, "trst_n": 0},
}
# The mode files of the constraints set the same scan_en and test_mode under these names.
MODE_VARIABLES = {"scan_enable": "scan_en", "test_mode": "test_mode"}

SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP = re.compile(r"^DLL")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_MERGE = re.compile(r"^(OR2|AND2)x")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
DRIVER_FAULT = {"none": "no driver", "constant": "a constant driver", "several": "several drivers"}


class Failure(Exception):
    pass


# VERILOG TOKENS
TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<directive>`[A-Za-z_]\w*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<symbol>.)
""", re.VERBOSE | re.DOTALL)


class Lexer:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                self.text = handle.read()
        except OSError as error:
            raise Failure("cannot read %s: %s" % (path, error.strerror))
        self.lines = [match.start() for match in re.finditer("\n", self.text)]
        self.tokens = self._scan()
        self.ahead = None

    def _scan(self):
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind != "skip":
                yield kind, match.group(), match.start()

    def line(self, position):
        return bisect.bisect_right(self.lines, position) + 1

    def peek(self):
        if self.ahead is None:
            self.ahead = next(self.tokens, ("end", "", len(self.text)))
        return self.ahead

    def next(self):
        token = self.peek()
        self.ahead = None
        return token

    def fail(self, token, message):
        where = "at the end of the file" if token[0] == "end" else "at '%s'" % token[1]
        raise Failure("%s:%d: %s (%s)" % (self.path, self.line(token[2]), message, where))

    def expect(self, text):
        token = self.next()
        if token[1] != text:
            self.fail(token, "expected '%s'" % text)
        return token

    def identifier(self):
        token = self.next()
        if token[0] == "name":
            return token[1]
        if token[0] == "escaped":
            return plain_name(token[1])
        self.fail(token, "expected a name")

    def integer(self):
        token = self.next()
        if token[0] != "number" or not token[1].isdigit():
            self.fail(token, "expected an integer")
        return int(token[1])


def plain_name(escaped):
    name = escaped[1:]
    return name if SIMPLE_NAME.match(name) else escaped


def display(name):
    return name[1:] if name.startswith("\\") else name


# CELL MODELS
# Only the port directions of each module are taken; bodies, primitives and specify blocks are skipped.
def read_models(paths):
    directions = {}
    for path in paths:
        lexer = Lexer(path)
        while True:
            token = lexer.next()
            if token[0] == "end":
                break
            if token[1] in ("primitive", "table"):
                closing = "end" + token[1]
                while token[1] != closing:
                    token = lexer.next()
                    if token[0] == "end":
                        lexer.fail(token, "no %s" % closing)
            elif token[1] == "module":
                name = lexer.identifier()
                directions[name] = read_model_ports(lexer)
    return directions


def read_model_ports(lexer):
    ports = {}
    direction = None
    depth = 0
    while True:
        token = lexer.next()
        text = token[1]
        if token[0] == "end":
            lexer.fail(token, "no endmodule")
        if text == "endmodule":
            return ports
        if text in ("input", "output", "inout"):
            direction = text
        elif text == ";":
            direction = None
        elif text == "(":
            depth += 1
        elif text == ")":
            depth -= 1
            if depth <= 0:
                direction = None
        elif text == "[":
            while lexer.next()[1] != "]":
                pass
        elif direction and token[0] in ("name", "escaped") and text not in ("wire", "reg", "logic", "signed"):
            ports[plain_name(text) if token[0] == "escaped" else text] = direction


def read_file_list(path):
    models = []
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise Failure("cannot read %s: %s" % (path, error.strerror))
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("//"):
            continue
        if words[0] == "-v" and len(words) == 2:
            models.append(words[1])
        elif len(words) == 1 and not words[0].startswith(("-", "+")):
            models.append(words[0])
        else:
            raise Failure("%s:%d: cannot read '%s'" % (path, number, line.strip()))
    if not models:
        raise Failure("%s lists no model files" % path)
    return models


# NETLIST
class Instance:
    __slots__ = ("master", "name", "pins")

    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.aliases = []
        self.instances = []


def read_netlist(path):
    lexer = Lexer(path)
    modules = {}
    while True:
        token = lexer.next()
        if token[0] == "end":
            break
        if token[1] != "module":
            lexer.fail(token, "expected a module")
        module = read_module(lexer)
        modules[module.name] = module
    if not modules:
        raise Failure("%s holds no module" % path)
    used = {instance.master for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise Failure("%s: expected one top module, found %s" % (path, ", ".join(tops) or "none"))
    top = modules[tops[0]]
    inner = sorted({instance.master for instance in top.instances if instance.master in modules})
    if inner:
        raise Failure("%s: hierarchical netlist, %s is instantiated in %s" % (path, inner[0], top.name))
    return top


def read_module(lexer):
    module = Module(lexer.identifier())
    if lexer.peek()[1] == "(":
        lexer.next()
        while lexer.peek()[1] != ")":
            token = lexer.peek()
            if token[1] in ("input", "output", "inout"):
                lexer.fail(token, "port declarations in the module header are not read")
            lexer.identifier()
            if lexer.peek()[1] == ",":
                lexer.next()
        lexer.next()
    lexer.expect(";")

    while True:
        token = lexer.next()
        keyword = token[1]
        if token[0] == "end":
            lexer.fail(token, "no endmodule")
        if keyword == "endmodule":
            return module
        if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            read_declaration(lexer, module, keyword)
        elif keyword == "assign":
            read_assign(lexer, module)
        elif token[0] in ("name", "escaped"):
            read_instance(lexer, module, plain_name(keyword) if token[0] == "escaped" else keyword, token)
        else:
            lexer.fail(token, "unexpected statement")


def read_range(lexer):
    if lexer.peek()[1] != "[":
        return None
    lexer.next()
    msb = lexer.integer()
    lexer.expect(":")
    lsb = lexer.integer()
    lexer.expect("]")
    return msb, lsb


def bits(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def read_declaration(lexer, module, keyword):
    width = read_range(lexer)
    while True:
        name = lexer.identifier()
        if width:
            module.ranges[name] = width
        if keyword in ("input", "output", "inout"):
            module.ports[name] = keyword
        token = lexer.next()
        if token[1] == ";":
            return
        if token[1] != ",":
            lexer.fail(token, "expected ',' or ';'")


def read_assign(lexer, module):
    while True:
        target = read_expression(lexer, module)
        lexer.expect("=")
        source = read_expression(lexer, module)
        if len(target) != len(source):
            lexer.fail(lexer.peek(), "assign of %d bits from %d" % (len(target), len(source)))
        module.aliases.extend(zip(target, source))
        token = lexer.next()
        if token[1] == ";":
            return
        if token[1] != ",":
            lexer.fail(token, "expected ',' or ';'")


def read_instance(lexer, module, master, start):
    if lexer.peek()[1] == "#":
        lexer.next()
        lexer.expect("(")
        depth = 1
        while depth:
            token = lexer.next()
            if token[0] == "end":
                lexer.fail(start, "unclosed parameter list")
            depth += {"(": 1, ")": -1}.get(token[1], 0)
    instance = Instance(master, lexer.identifier())
    if lexer.peek()[1] == "[":
        lexer.fail(lexer.peek(), "instance arrays are not read")
    lexer.expect("(")
    while lexer.peek()[1] != ")":
        token = lexer.next()
        if token[1] != ".":
            lexer.fail(token, "only named pin connections are read")
        pin = lexer.identifier()
        lexer.expect("(")
        nets = [] if lexer.peek()[1] == ")" else read_expression(lexer, module)
        lexer.expect(")")
        if len(nets) == 1:
            instance.pins[pin] = nets[0]
        else:
            for index, net in enumerate(reversed(nets)):
                instance.pins["%s[%d]" % (pin, index)] = net
        if lexer.peek()[1] == ",":
            lexer.next()
    lexer.next()
    lexer.expect(";")
    module.instances.append(instance)


def read_expression(lexer, module):
    token = lexer.next()
    if token[1] == "{":
        if lexer.peek()[0] == "number" and lexer.peek()[1].isdigit():
            count = lexer.integer()
            lexer.expect("{")
            inner = read_concatenation(lexer, module)
            lexer.expect("}")
            return inner * count
        return read_concatenation(lexer, module)
    if token[0] == "number":
        return constant_bits(lexer, token)
    if token[0] not in ("name", "escaped"):
        lexer.fail(token, "expected a net")
    name = plain_name(token[1]) if token[0] == "escaped" else token[1]
    if lexer.peek()[1] == "[":
        lexer.next()
        msb = lexer.integer()
        lsb = msb
        if lexer.peek()[1] == ":":
            lexer.next()
            lsb = lexer.integer()
        lexer.expect("]")
        return ["%s[%d]" % (name, index) for index in bits(msb, lsb)]
    if name in module.ranges:
        return ["%s[%d]" % (name, index) for index in bits(*module.ranges[name])]
    return [name]


def read_concatenation(lexer, module):
    nets = read_expression(lexer, module)
    while lexer.peek()[1] == ",":
        lexer.next()
        nets += read_expression(lexer, module)
    lexer.expect("}")
    return nets


def constant_bits(lexer, token):
    match = re.match(r"^(\d+)'[sS]?([bBhHoOdD])\s*([0-9a-fA-FxXzZ_?]+)$", token[1])
    if not match:
        lexer.fail(token, "constants need a width")
    width, base, digits = int(match.group(1)), match.group(2).lower(), match.group(3).replace("_", "").lower()
    if base == "d":
        if not digits.isdigit():
            lexer.fail(token, "unknown decimal constant")
        text = bin(int(digits))[2:]
    else:
        size = {"b": 1, "o": 3, "h": 4}[base]
        text = ""
        for digit in digits:
            text += digit * size if digit in "xz?" else bin(int(digit, 16))[2:].zfill(size)
    text = text.rjust(width, "0")[-width:]
    return ["'" + bit.replace("?", "z") for bit in text]


# CONNECTIVITY
class Design:
    def __init__(self, module, directions):
        self.parent = {}
        for target, source in module.aliases:
            self.join(target, source)

        self.input_ports = {}
        for port, direction in module.ports.items():
            names = ["%s[%d]" % (port, index) for index in bits(*module.ranges[port])] \
                if port in module.ranges else [port]
            for name in names:
                if direction == "input":
                    self.input_ports.setdefault(self.net(name), []).append(name)

        self.drivers = {}
        missing = set()
        for instance in module.instances:
            if not instance.pins:
                continue
            ports = directions.get(instance.master)
            if ports is None:
                missing.add(instance.master)
                continue
            for pin, net in instance.pins.items():
                direction = ports.get(pin.split("[")[0])
                if direction is None:
                    raise Failure("pin %s of %s is not in the model of %s" % (
                        pin, display(instance.name), instance.master))
                if direction != "input" and not net.startswith("'"):
                    self.drivers.setdefault(self.net(net), []).append((instance, pin))
        if missing:
            raise Failure("no cell model for %s" % ", ".join(sorted(missing)))
        self.clocks = {}
        self.enables = {}

    def net(self, name):
        root = name
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while name != root:
            self.parent[name], name = root, self.parent.get(name, name)
        return root

    def join(self, first, second):
        first, second = self.net(first), self.net(second)
        if first != second:
            if first.startswith("'"):
                first, second = second, first
            self.parent[first] = second

    def driver(self, name):
        net = self.net(name)
        if net.startswith("'"):
            return "constant", net[1:]
        sources = [("port", port) for port in self.input_ports.get(net, [])] + \
            [("pin", source) for source in self.drivers.get(net, [])]
        if not sources:
            return "none", None
        if len(sources) > 1:
            return "several", sources
        return sources[0]

    def clock(self, name, depth=0):
        """Clock ports behind a net, with the parity of inverters on the way."""
        net = self.net(name)
        if net in self.clocks:
            return self.clocks[net]
        if depth > 200:
            raise Failure("clock net %s: no end after 200 cells" % display(net))
        kind, source = self.driver(net)
        if kind == "port":
            found = frozenset([(source, 0)])
        elif kind == "pin":
            instance, pin = source
            master = instance.master
            if BUFFER.match(master) or INVERTER.match(master):
                flip = 1 if INVERTER.match(master) else 0
                found = frozenset((port, parity ^ flip)
                                  for port, parity in self.clock(instance.pins.get("A", "'z"), depth + 1))
            elif CLOCK_GATE.match(master):
                found = self.clock(instance.pins.get("CLK", "'z"), depth + 1)
            elif CLOCK_MERGE.match(master):
                found = frozenset().union(*(self.clock(net_in, depth + 1) for pin_in, net_in in instance.pins.items()
                                            if pin_in != pin))
            else:
                raise Failure("clock net %s is driven by %s %s" % (display(net), master, display(instance.name)))
        else:
            raise Failure("clock net %s has %s" % (display(net), DRIVER_FAULT[kind]))
        self.clocks[net] = found
        return found

    def enable_source(self, name):
        """What drives a scan enable pin, seen through buffers and inverters."""
        start = self.net(name)
        if start in self.enables:
            return self.enables[start]
        net = start
        parity = 0
        for _ in range(200):
            kind, source = self.driver(net)
            if kind == "port":
                found = source + (" inverted" if parity else "")
                break
            if kind != "pin":
                found = "a net with " + DRIVER_FAULT[kind]
                break
            instance, _ = source
            if not (BUFFER.match(instance.master) or INVERTER.match(instance.master)):
                found = "%s %s" % (instance.master, display(instance.name))
                break
            parity ^= 1 if INVERTER.match(instance.master) else 0
            net = self.net(instance.pins.get("A", "'z"))
        else:
            found = "a path of over 200 buffers"
        self.enables[start] = found
        return found


# CHAIN TRACE
# Each chain is followed back from its scan output, net by net, through the single driver of each net.
class Chain:
    def __init__(self, index):
        self.index = index
        self.cells = []
        self.lockups = []
        self.inversion = 0
        self.buffers = 0
        self.inverters = 0
        self.errors = []

    @property
    def clocks(self):
        return sorted({clock for cell in self.cells for clock in cell[2].split("+")})


def trace(design, index):
    chain = Chain(index)
    elements = []
    net = "scan_out[%d]" % index
    seen = set()
    while True:
        net = design.net(net)
        if net in seen:
            chain.errors.append("loop at net %s" % display(net))
            return chain
        seen.add(net)
        kind, source = design.driver(net)
        if kind == "port":
            if source != "scan_in[%d]" % index:
                chain.errors.append("reaches %s instead of scan_in[%d]" % (source, index))
                return chain
            break
        if kind != "pin":
            chain.errors.append("net %s has %s" % (display(net), DRIVER_FAULT[kind]))
            return chain
        instance, pin = source
        master = instance.master
        if SCAN_FLOP.match(master) and pin == "QN":
            kind, follow = "cell", "SI"
        elif LOCKUP.match(master) and pin == "Q":
            kind, follow = "lockup", "D"
        elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "Y":
            kind, follow = "inverter" if INVERTER.match(master) else "buffer", "A"
        else:
            chain.errors.append("net %s is driven by pin %s of %s %s" % (
                display(net), pin, master, display(instance.name)))
            return chain
        elements.append((kind, instance))
        if follow not in instance.pins:
            chain.errors.append("pin %s of %s is open" % (follow, display(instance.name)))
            return chain
        net = instance.pins[follow]

    # Parity is counted from scan_in: a cell holds the bit at its SI pin and drives QN, its inverse.
    parity = 0
    previous = None
    lockup = None
    for kind, instance in reversed(elements):
        if kind == "cell":
            clock = clock_label(design, instance, chain)
            if previous and previous[2] != clock and lockup is None:
                chain.errors.append("clock changes from %s at %s to %s at %s with no lockup latch" % (
                    previous[2], display(previous[0].name), clock, display(instance.name)))
            cell = (instance, parity, clock)
            chain.cells.append(cell)
            enable = design.enable_source(instance.pins.get("SE", "'z"))
            if enable != SCAN_ENABLE:
                chain.errors.append("SE of %s comes from %s" % (display(instance.name), enable))
            previous = cell
            lockup = None
            parity ^= 1
        elif kind == "lockup":
            if previous is None:
                chain.errors.append("lockup latch %s before the first cell" % display(instance.name))
            else:
                clock = clock_label(design, instance, chain)
                if clock != previous[2]:
                    chain.errors.append("lockup latch %s on %s after a cell on %s" % (
                        display(instance.name), clock, previous[2]))
                chain.lockups.append((instance, len(chain.cells) - 1, clock))
            lockup = instance
        elif kind == "inverter":
            parity ^= 1
            chain.inverters += 1
        else:
            chain.buffers += 1
    chain.inversion = parity
    return chain


def clock_label(design, instance, chain):
    sources = design.clock(instance.pins.get("CLK", "'z"))
    ports = sorted({port for port, _ in sources})
    if any(parity for _, parity in sources):
        chain.errors.append("clock of %s is inverted" % display(instance.name))
    strays = [port for port in ports if port not in SCAN_CLOCKS]
    if strays or not ports:
        chain.errors.append("clock of %s comes from %s" % (display(instance.name), ", ".join(ports) or "no port"))
    return "+".join(ports)


# MODE SETTINGS
def check_modes(constraints):
    for mode, pins in MODES.items():
        path = os.path.join(constraints, mode + ".sdc")
        try:
            text = open(path).read()
        except OSError as error:
            raise Failure("cannot read %s: %s" % (path, error.strerror))
        for variable, pin in MODE_VARIABLES.items():
            match = re.search(r"^set %s (\d)\s*$" % variable, text, re.MULTILINE)
            if not match:
                raise Failure("%s does not set %s" % (path, variable))
            if int(match.group(1)) != pins[pin]:
                raise Failure("%s sets %s to %s, the chain files hold %s at %d in %s" % (
                    path, variable, match.group(1), pin, pins[pin], mode))


# OUTPUT FILES
def stil_name(name):
    return '"%s"' % display(name).replace('"', '\\"')


def stil_signals(names):
    if len(names) == 1:
        return '"%s"' % names[0]
    return "'%s'" % " + ".join('"%s"' % name for name in names)


def stil_settings(mode, clocks):
    lines = ['            "%s" = %d;' % (pin, MODES[mode][pin]) for pin in MODE_PINS]
    return ["        V {"] + lines + ['            "%s" = %s;' % (clock, clocks) for clock in SCAN_CLOCKS] + ["        }"]


def write_stil(chains, origin):
    scan_in = ["scan_in[%d]" % chain.index for chain in chains]
    scan_out = ["scan_out[%d]" % chain.index for chain in chains]
    lines = ["STIL 1.0;", "// %s" % origin, "",
             "Header {",
             '    Title "bellbird scan chains";',
             "    History {",
             "        Ann {* %s *}" % origin,
             "    }",
             "}", "",
             "Signals {"]
    lines += ['    "%s" In;' % port for port in SCAN_CLOCKS + MODE_PINS]
    lines += ['    "%s" In;' % port for port in scan_in]
    lines += ['    "%s" Out;' % port for port in scan_out]
    lines += ["}", "",
              "SignalGroups {",
              '    "_si" = %s { ScanIn; }' % stil_signals(scan_in),
              '    "_so" = %s { ScanOut; }' % stil_signals(scan_out),
              "}", "",
              "Timing {",
              '    WaveformTable "shift" {',
              "        Period '%dns';" % SHIFT_PERIOD_NS,
              "        Waveforms {"]
    lines += ['            "%s" { 0 { \'0ns\' D; } P { \'0ns\' D; \'%dns\' U; } }' % (clock, SHIFT_PERIOD_NS // 2)
              for clock in SCAN_CLOCKS]
    lines += ['            "%s" { 01 { \'0ns\' D/U; } }' % pin for pin in MODE_PINS]
    lines += ["            \"_si\" { 01 { '2ns' D/U; } }",
              "            \"_so\" { LHX { '2ns' L/H/X; } }",
              "        }",
              "    }",
              "}", "",
              "ScanStructures {"]
    for chain in chains:
        lines += ['    ScanChain "chain%d" {' % chain.index,
                  "        ScanLength %d;" % len(chain.cells),
                  '        ScanIn "scan_in[%d]";' % chain.index,
                  '        ScanOut "scan_out[%d]";' % chain.index,
                  "        ScanInversion %d;" % chain.inversion,
                  '        ScanEnable "%s";' % SCAN_ENABLE,
                  "        ScanMasterClock %s;" % stil_signals(chain.clocks)]
        for instance, position, clock in chain.lockups:
            lines.append("        Ann {* lockup latch %s (%s) after cell %d, on %s *}" % (
                display(instance.name), instance.master, position, clock))
        lines.append("        ScanCells")
        parity = 0
        for instance, cell_parity, _ in chain.cells:
            mark = "! " if cell_parity != parity else ""
            parity = cell_parity
            lines.append("            %s%s" % (mark, stil_name(instance.name)))
        lines[-1] += ";"
        lines.append("    }")
    lines += ["}", "",
              "Procedures {",
              '    "load_unload" {',
              '        W "shift";']
    lines += stil_settings("shift", 0)
    lines += ['        Shift { V { "_si" = #; "_so" = #; %s } }' % " ".join('"%s" = P;' % clock for clock in SCAN_CLOCKS),
              "    }",
              '    "capture" {',
              '        W "shift";',
              "        Ann {* At-speed launch and capture clocking is left to the ATPG tool's procedures. *}"]
    lines += stil_settings("capture", "P")
    lines += ["    }", "}"]
    return "\n".join(lines) + "\n"


def write_table(chains, origin):
    lines = ["# %s" % origin,
             "# Position 0 is the cell next to scan_in. Inversion is the parity of inversions from scan_in",
             "# to the cell's SI pin, which is the bit the cell holds; the cell drives the chain from QN.",
             "# A lockup latch passes its D to Q and stands after the cell at the position given.",
             "# chain position inversion clock master cell"]
    for chain in chains:
        for position, (instance, parity, clock) in enumerate(chain.cells):
            lines.append("%d %d %d %s %s %s" % (chain.index, position, parity, clock, instance.master,
                                                 display(instance.name)))
    lines.append("# chain lockup_after clock master latch")
    for chain in chains:
        for instance, position, clock in chain.lockups:
            lines.append("%d %d %s %s %s" % (chain.index, position, clock, instance.master, display(instance.name)))
    return "\n".join(lines) + "\n"


def write_summary(chains, origin):
    lines = ["# %s" % origin,
             "# Inversion is that of scan_out against scan_in. Each lockup latch is given with the position",
             "# of the cell before it.",
             "# chain scan_in scan_out length inversion clocks lockups"]
    for chain in chains:
        lockups = ",".join("%s@%d" % (display(instance.name), position) for instance, position, _ in chain.lockups)
        lines.append("%d scan_in[%d] scan_out[%d] %d %d %s %s" % (chain.index, chain.index, chain.index,
                                                               len(chain.cells), chain.inversion,
                                                               ",".join(chain.clocks), lockups or "-"))
    lines.append("# mode %s" % " ".join(MODE_PINS))
    for mode in MODES:
        lines.append("%s %s" % (mode, " ".join(str(MODES[mode][pin]) for pin in MODE_PINS)))
    return "\n".join(lines) + "\n"


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of the gate netlist and write the chain files.")
    parser.add_argument("--netlist", default="build/flow/final.v")
    parser.add_argument("--cells", required=True, help="file list of the cell models (-v FILE lines)")
    parser.add_argument("--model", action="append", default=[], help="another model file, such as the physical cells")
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--name", default="bellbird_chains")
    parser.add_argument("--constraints", default="constraints", help="folder of the mode files shift.sdc and capture.sdc")
    args = parser.parse_args()

    outputs = [os.path.join(args.out, args.name + suffix) for suffix in (".stil", ".txt", "_summary.txt")]
    for path in outputs:
        if os.path.exists(path):
            os.remove(path)

    try:
        check_modes(args.constraints)
        directions = read_models(read_file_list(args.cells) + args.model)
        module = read_netlist(args.netlist)
        design = Design(module, directions)
        for port in ("scan_in", "scan_out"):
            if module.ranges.get(port) not in ((CHAIN_COUNT - 1, 0), (0, CHAIN_COUNT - 1)):
                raise Failure("%s is not a %d-bit port of %s" % (port, CHAIN_COUNT, module.name))
        chains = [trace(design, index) for index in range(CHAIN_COUNT)]
    except Failure as error:
        print("SCAN CHAINS FAIL: %s" % error)
        return 1

    errors = ["chain %d: %s" % (chain.index, message) for chain in chains for message in chain.errors]
    on_chains = {id(cell[0]) for chain in chains for cell in chain.cells}
    scan_flops = [instance for instance in module.instances if SCAN_FLOP.match(instance.master)]
    stray = [instance for instance in scan_flops if id(instance) not in on_chains]
    if stray:
        names = sorted(display(instance.name) for instance in stray)
        errors.append("%d scan flops are on no chain: %s%s" % (len(stray), ", ".join(names[:8]),
                                                                ", ..." if len(names) > 8 else ""))
    other_flops = sum(1 for instance in module.instances if re.match(r"^(DFF|DHL|DLL)", instance.master)) \
        - sum(len(chain.lockups) for chain in chains)

    lengths = [len(chain.cells) for chain in chains if not chain.errors]
    print("scan chains of %s: %d scan flops, %d other flops and latches" % (args.netlist, len(scan_flops), other_flops))
    print("chain length inversion lockups buffers inverters clocks")
    for chain in chains:
        state = " (broken)" if chain.errors else ""
        print("%5d %6d %9d %7d %7d %9d %s%s" % (chain.index, len(chain.cells), chain.inversion, len(chain.lockups),
                                                chain.buffers, chain.inverters, ",".join(chain.clocks), state))
    if len(lengths) == CHAIN_COUNT:
        spread = (max(lengths) - min(lengths)) / max(max(lengths), 1)
        print("balance: %d to %d cells, spread %.2f%% (limit %.0f%%)" % (min(lengths), max(lengths), 100 * spread,
                                                                         100 * CHAIN_SPREAD))
        if spread > CHAIN_SPREAD or min(lengths) == 0:
            errors.append("chains of %d to %d cells are not balanced within %.0f%%" % (
                min(lengths), max(lengths), 100 * CHAIN_SPREAD))
    if errors:
        for message in errors[:40]:
            print("error: %s" % message)
        if len(errors) > 40:
            print("error: %d more" % (len(errors) - 40))
        print("SCAN CHAINS FAIL: %d errors" % len(errors))
        return 1

    with open(args.netlist, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    origin = "Generated by %s from %s (sha256 %s); do not edit." % (GENERATOR, args.netlist, digest)
    os.makedirs(args.out, exist_ok=True)
    for path, text in zip(outputs, (write_stil(chains, origin), write_table(chains, origin),
                                    write_summary(chains, origin))):
        with open(path + ".new", "w") as handle:
            handle.write(text)
        os.replace(path + ".new", path)
    print("wrote %s" % ", ".join(outputs))
    print("SCAN CHAINS PASS: %d chains, %d cells, %d lockup latches" % (
        CHAIN_COUNT, sum(lengths), sum(len(chain.lockups) for chain in chains)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
