#!/usr/bin/env python3
# ============================================================================
# gating_share.py
# Share of flops behind clock gates, per level
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

PASS = 0
MISSED = 1
CANNOT_RUN = 2

TARGET = 0.92

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
LATCH = re.compile(r"^D[HL]Lx")
GATE = re.compile(r"^ICGx")
BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
TIE_HIGH = re.compile(r"^TIEHI")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Verilog netlist reader
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}
DIRECTIONS = {"input", "output", "inout"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.assigns = []


def tokenize(text, source):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            snippet = text[position:position + 40].split("\n")[0]
            raise CannotRun(f"{source}:{line}: unparsed text '{snippet}'")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment", "directive"):
            if kind == "escaped":
                kind, value = "name", value[1:]
            tokens.append((kind, value, line))
        line += value.count("\n") if kind in ("space", "comment") else 0
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.index = 0
        self.source = source

    def fail(self, message):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        raise CannotRun(f"{self.source}:{line}: {message}")

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        kind, value, _ = self.tokens[self.index]
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}', found '{value}'")
        self.index += 1
        return value

    def take_name(self):
        kind, value, _ = self.tokens[self.index]
        if kind != "name":
            self.fail(f"expected a name, found '{value}'")
        self.index += 1
        return value

    def take_number(self):
        kind, value, _ = self.tokens[self.index]
        if kind != "number":
            self.fail(f"expected a number, found '{value}'")
        self.index += 1
        return int(value)

    def skip_balanced(self, opening, closing):
        depth = 0
        while True:
            value = self.take()
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1
                if depth == 0:
                    return

    # Expressions are kept as lists of parts: ("net", name, high, low),
    # ("const", bits) or nested concatenations flattened in order.
    def expression(self):
        if self.peek() == "{":
            self.take("{")
            parts = []
            while True:
                parts.extend(self.expression())
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return parts
        kind = self.tokens[self.index][0]
        if kind == "constant":
            return [("const", constant_bits(self.take(), self))]
        if kind == "number":
            value = self.take_number()
            return [("const", [str((value >> bit) & 1) for bit in reversed(range(32))])]
        name = self.take_name()
        if self.peek() == "[":
            self.take("[")
            high = self.take_number()
            low = high
            if self.peek() == ":":
                self.take(":")
                low = self.take_number()
            self.take("]")
            return [("net", name, high, low)]
        return [("net", name, None, None)]

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = self.take_number()
        self.take(":")
        low = self.take_number()
        self.take("]")
        return (high, low)

    def declaration(self, module, keyword):
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        width = self.range()
        while True:
            name = self.take_name()
            module.ranges[name] = width
            if keyword in DIRECTIONS:
                module.directions[name] = keyword
            if self.peek() == "=":
                self.take("=")
                module.assigns.append(([("net", name, None, None)], self.expression()))
            if self.peek() == ",":
                self.take(",")
                if self.peek() in DECLARATIONS:
                    return
                continue
            return

    def module(self):
        self.take("module")
        module = Module(self.take_name())
        if self.peek() == "#":
            self.take("#")
            self.skip_balanced("(", ")")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in DIRECTIONS:
                    keyword = self.take()
                    self.declaration(module, keyword)
                    continue
                module.ports.append(self.take_name())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            for name, direction in module.directions.items():
                if name not in module.ports:
                    module.ports.append(name)
        self.take(";")

        while True:
            word = self.peek()
            if word is None:
                self.fail(f"module {module.name} has no endmodule")
            if word == "endmodule":
                self.take()
                return module
            if word in DECLARATIONS:
                self.take()
                self.declaration(module, word)
                self.take(";")
            elif word == "assign":
                self.take()
                while True:
                    left = self.expression()
                    self.take("=")
                    module.assigns.append((left, self.expression()))
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            elif self.is_instance():
                self.instance(module)
            else:
                self.fail(f"unsupported statement starting with '{word}' in module {module.name}")

    def is_instance(self):
        if self.index + 1 >= len(self.tokens) or self.tokens[self.index][0] != "name":
            return False
        return self.tokens[self.index + 1][0] == "name" or self.peek(1) == "#"

    def instance(self, module):
        cell = self.take_name()
        if self.peek() == "#":
            self.take("#")
            self.skip_balanced("(", ")")
        name = self.take_name()
        if self.peek() == "[":
            self.fail(f"instance array {name} is not supported")
        self.take("(")
        connections = {}
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail(f"instance {name} of {cell} has a connection by position")
            self.take(".")
            pin = self.take_name()
            self.take("(")
            connections[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))


def constant_bits(text, parser):
    size_text, _, rest = text.replace(" ", "").partition("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    if base == 10:
        if not digits.isdigit():
            parser.fail(f"constant {text} is not supported")
        bits = bin(int(digits))[2:]
    else:
        per_digit = {2: 1, 8: 3, 16: 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += "x" * per_digit
            else:
                bits += format(int(digit, base), f"0{per_digit}b")
    size = int(size_text) if size_text else max(len(bits), 32)
    bits = bits[-size:].rjust(size, "0")
    return list(bits)


def read_verilog(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CannotRun(str(error))
    parser = Parser(tokenize(text, path), path)
    modules = {}
    while parser.index < len(parser.tokens):
        if parser.peek() != "module":
            parser.fail(f"expected 'module', found '{parser.peek()}'")
        module = parser.module()
        modules[module.name] = module
    if not modules:
        raise CannotRun(f"{path}: no module found")
    return modules


def root_module(modules, top, path):
    if top:
        if top not in modules:
            raise CannotRun(f"{path}: no module {top}")
        return top
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    roots = [name for name in modules if name not in used]
    if len(roots) != 1:
        raise CannotRun(f"{path}: {len(roots)} candidate top modules ({', '.join(roots[:5])}), give --top")
    return roots[0]


# ----------------------------------------------------------------------------
# Flat connectivity
# ----------------------------------------------------------------------------
class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, bit):
        parent = self.parent
        root = bit
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(bit, bit) != root:
            parent[bit], bit = root, parent[bit]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # Constants and ports stay the root, so a trace can name them.
        if second.startswith("const:") or second.startswith("port:"):
            first, second = second, first
        self.parent[second] = first


def expand(parts, module, prefix, parser_source):
    bits = []
    for part in parts:
        if part[0] == "const":
            bits.extend(f"const:{bit}" for bit in part[1])
            continue
        _, name, high, low = part
        width = module.ranges.get(name)
        if high is None:
            if width is None:
                bits.append(f"{prefix}{name}")
            else:
                step = -1 if width[0] >= width[1] else 1
                bits.extend(f"{prefix}{name}[{index}]" for index in range(width[0], width[1] + step, step))
        else:
            step = -1 if high >= low else 1
            bits.extend(f"{prefix}{name}[{index}]" for index in range(high, low + step, step))
    return bits


class Design:
    def __init__(self):
        self.nets = Nets()
        self.cells = []
        self.blackboxes = Counter()


def elaborate(modules, top, blackboxes, source):
    design = Design()
    root = modules[top]
    for port in root.ports:
        for bit in expand([("net", port, None, None)], root, "", source):
            design.nets.join(f"port:{bit}", bit)

    stack = [(top, "")]
    while stack:
        name, prefix = stack.pop()
        module = modules[name]
        for left, right in module.assigns:
            left_bits = expand(left, module, prefix, source)
            right_bits = expand(right, module, prefix, source)
            if len(left_bits) != len(right_bits):
                raise CannotRun(f"{source}: assign of {len(right_bits)} bits to {len(left_bits)} in {name}")
            for first, second in zip(left_bits, right_bits):
                design.nets.join(first, second)

        for cell, instance, connections in module.instances:
            path = f"{prefix}{instance}"
            if cell in modules and cell not in blackboxes:
                child = modules[cell]
                for pin, parts in connections.items():
                    if pin not in child.ports:
                        raise CannotRun(f"{source}: {path} connects {pin}, which {cell} lacks")
                    outer = expand(parts, module, prefix, source)
                    inner = expand([("net", pin, None, None)], child, f"{path}/", source)
                    if outer and len(outer) != len(inner):
                        raise CannotRun(f"{source}: {path}.{pin} joins {len(outer)} bits to {len(inner)}")
                    for first, second in zip(outer, inner):
                        design.nets.join(first, second)
                stack.append((cell, f"{path}/"))
            elif CELL_SUFFIX.search(cell):
                pins = {pin: expand(parts, module, prefix, source) for pin, parts in connections.items()}
                design.cells.append((path, cell, pins))
            else:
                design.blackboxes[cell] += 1
    return design


# ----------------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------------
def def_sections(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CannotRun(str(error))
    text = re.sub(r"#[^\n]*", "", text)
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}", text, re.MULTILINE | re.DOTALL)
        if match:
            statements = [item.strip() for item in match.group(2).split(";") if item.strip()]
            # Routing lines of NETS hold no ';' of their own, so statements
            # are counted by their leading '-'.
            statements = [item for item in statements if item.startswith("-")]
            if len(statements) != int(match.group(1)):
                raise CannotRun(f"{path}: {name} declares {match.group(1)} entries, found {len(statements)}")
            sections[name] = statements
    if "COMPONENTS" not in sections:
        raise CannotRun(f"{path}: no COMPONENTS section")
    return sections


def def_components(sections):
    components = {}
    for statement in sections["COMPONENTS"]:
        words = statement.split()
        if len(words) < 3:
            raise CannotRun(f"unparsed component '{statement[:60]}'")
        components[words[1]] = words[2]
    return components


def read_def(path):
    sections = def_sections(path)
    if "NETS" not in sections:
        raise CannotRun(f"{path}: no NETS section")
    components = def_components(sections)
    design = Design()
    pins = defaultdict(dict)
    for statement in sections["NETS"]:
        net = statement.split()[1]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]):
            if instance == "PIN":
                design.nets.join(f"port:{pin}", net)
            elif instance in components:
                pins[instance][pin] = [net]
                design.nets.join(f"{instance}/{pin}", net)
            else:
                raise CannotRun(f"{path}: net {net} names unknown component {instance}")
    for instance, cell in components.items():
        if CELL_SUFFIX.search(cell):
            design.cells.append((instance, cell, pins.get(instance, {})))
        else:
            design.blackboxes[cell] += 1
    return design


# ----------------------------------------------------------------------------
# Clock tracing
# ----------------------------------------------------------------------------
def gating(design):
    nets = design.nets
    drivers = {}
    for path, cell, pins in design.cells:
        base = CELL_SUFFIX.sub("", cell)
        if GATE.match(base) and pins.get("GCLK"):
            drivers[nets.find(pins["GCLK"][0])] = ("gate", path, pins)
        elif BUFFER.match(base) and pins.get("Y") and pins.get("A"):
            drivers[nets.find(pins["Y"][0])] = ("buffer", path, pins)
        elif TIE_HIGH.match(base) and pins.get("H"):
            drivers[nets.find(pins["H"][0])] = ("high", path, pins)

    def enable_constant(pins):
        if not pins.get("ENA"):
            return True
        root = nets.find(pins["ENA"][0])
        return root == "const:1" or drivers.get(root, ("",))[0] == "high"

    def source(bit):
        root = nets.find(bit)
        for _ in range(64):
            kind, path, pins = drivers.get(root, (None, None, None))
            if kind == "gate":
                return ("always open gate", path) if enable_constant(pins) else ("gated", path)
            if kind == "buffer":
                root = nets.find(pins["A"][0])
                continue
            if root.startswith("port:"):
                return ("port", root[5:])
            if root.startswith("const:"):
                return ("constant", root[6:])
            return ("other driver", root)
        return ("loop", root)

    flops = 0
    gated = 0
    latches = 0
    ungated = Counter()
    for path, cell, pins in design.cells:
        base = CELL_SUFFIX.sub("", cell)
        if LATCH.match(base):
            latches += 1
        if not FLOP.match(base):
            continue
        flops += 1
        if not pins.get("CLK"):
            ungated[("clock pin open", "")] += 1
            continue
        kind, where = source(pins["CLK"][0])
        if kind == "gated":
            gated += 1
        else:
            group = path.rsplit("/", 1)[0] if "/" in path else path.split(".")[0].split("[")[0]
            ungated[(kind, where if kind != "always open gate" else group)] += 1
    gates = sum(1 for _, cell, _ in design.cells if GATE.match(cell))
    return flops, gated, latches, gates, ungated


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Share of flops whose clock passes a clock gate, per level")
    parser.add_argument("netlists", nargs="+", help="Verilog netlist (.v) or placed DEF (.def), one per level")
    parser.add_argument("--top", help="top module, where a netlist holds more than one candidate")
    parser.add_argument("--blackbox", action="append", default=[], metavar="MODULE",
                        help="count a defined module as a macro of the level above")
    args = parser.parse_args()

    rows = []
    verdict = PASS
    for netlist in args.netlists:
        try:
            if netlist.endswith(".def"):
                design = read_def(netlist)
                level = Path(netlist).stem
            else:
                modules = read_verilog(netlist)
                level = root_module(modules, args.top, netlist)
                design = elaborate(modules, level, set(args.blackbox), netlist)
            flops, gated, latches, gates, ungated = gating(design)
        except CannotRun as error:
            print(f"gating_share: cannot run: {error}", file=sys.stderr)
            return CANNOT_RUN
        if flops == 0:
            print(f"gating_share: cannot run: {netlist} holds no flop", file=sys.stderr)
            return CANNOT_RUN

        share = gated / flops
        result = "pass" if share >= TARGET else "FAIL"
        if result == "FAIL":
            verdict = MISSED
        rows.append((level, flops, gated, share, gates, latches, result, netlist, design.blackboxes, ungated))

    print(f"{'Level':<12} {'Flops':>8} {'Gated':>8} {'Share':>8} {'Gates':>7} {'Target':>8}  Result")
    for level, flops, gated, share, gates, latches, result, *_ in rows:
        print(f"{level:<12} {flops:>8} {gated:>8} {share:>8.2%} {gates:>7} {'>= ' + format(TARGET, '.0%'):>8}  {result}")

    for level, flops, gated, share, gates, latches, result, netlist, blackboxes, ungated in rows:
        print(f"\n{level} ({netlist})")
        if blackboxes:
            print("  macros, not counted: " + ", ".join(f"{cell} x{count}" for cell, count in sorted(blackboxes.items())))
        if latches:
            print(f"  latches, not counted: {latches}")
        print("  flops outside a gate, by clock source:")
        for (kind, where), count in ungated.most_common(12):
            print(f"    {count:>7}  {kind:<16} {where}")
        if len(ungated) > 12:
            print(f"    {sum(count for _, count in ungated.most_common()[12:]):>7}  in {len(ungated) - 12} more groups")
    return verdict


if __name__ == "__main__":
    sys.exit(main())
