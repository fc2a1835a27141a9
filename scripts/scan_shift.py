#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan shift simulation of a routed level
# ============================================================================

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

PASS = 0
MISSED = 1
CANNOT_RUN = 2

ROOT = Path(__file__).resolve().parent.parent
SIMULATE = ROOT / "tools" / "hooks" / "simulate.sh"
RAM_MODEL = ROOT / "rtl" / "models" / "fakeram7_64x256.sv"
RAM_CHECK = ROOT / "tb" / "smx_tb_ram_clock.sv"

CELL_DIR = "platforms/asap7/verilog/stdcell"
CELL_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]

CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")

# Flop outputs change this long after the clock edge (ns). The cell models
# run without delays, and the delay keeps a flop on a short clock branch from
# updating before a flop on a longer branch has sampled it.
CLOCK_TO_OUTPUT = 0.02


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d+)
  | (?P<symbol>[^\s\w\\])
""", re.S | re.X)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "directive"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []

    def port_bits(self, port):
        if port not in self.widths:
            return [port]
        high, low = self.widths[port]
        step = -1 if high >= low else 1
        return [f"{port}[{index}]" for index in range(high, low + step, step)]


def parse_netlist(path):
    """Modules of a flat structural netlist: ports with widths and
    instances with a net for each pin bit (buses are expanded later)."""
    modules = {}
    stream = list(tokens(Path(path).read_text()))
    position = 0
    module = None

    def expression():
        nonlocal position
        kind, value = stream[position]
        if value == "{":
            position += 1
            parts = []
            while stream[position][1] != "}":
                if stream[position][1] == ",":
                    position += 1
                    continue
                parts.extend(expression())
            position += 1
            return parts
        if value == ")":
            return []
        position += 1
        if kind == "constant":
            return ["const:" + value.replace(" ", "")]
        name = value
        if position < len(stream) and stream[position][1] == "[" and kind != "escaped":
            index = stream[position + 1][1]
            if stream[position + 2][1] == ":":
                high, low = int(index), int(stream[position + 3][1])
                position += 5
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            name = f"{name}[{index}]"
            position += 3
        return [name]

    while position < len(stream):
        kind, value = stream[position]
        if value == "module":
            module = Module(stream[position + 1][1])
            modules[module.name] = module
            position += 2
            if stream[position][1] == "(":
                while stream[position][1] != ")":
                    if stream[position][0] in ("name", "escaped"):
                        module.ports.append(stream[position][1])
                    position += 1
            while stream[position][1] != ";":
                position += 1
            position += 1
        elif value == "endmodule":
            module = None
            position += 1
        elif value in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if stream[position][1] == "[":
                width = (int(stream[position + 1][1]), int(stream[position + 3][1]))
                position += 5
            while stream[position][1] != ";":
                if stream[position][0] in ("name", "escaped"):
                    if value != "wire":
                        module.directions[stream[position][1]] = value
                    if width is not None:
                        module.widths[stream[position][1]] = width
                position += 1
            position += 1
        elif value == "assign":
            # Plain net aliases only, as the layout tool writes for a port
            # that sits on a net of another name.
            position += 1
            left = expression()
            if stream[position][1] != "=":
                raise CannotRun(f"{path}: unreadable assign in {module.name}")
            position += 1
            right = expression()
            if stream[position][1] != ";" or len(left) != len(right):
                raise CannotRun(f"{path}: unreadable assign in {module.name}")
            position += 1
            module.assigns.extend(zip(left, right))
        elif module is not None and kind in ("name", "escaped"):
            cell = value
            name = stream[position + 1][1]
            position += 2
            if stream[position][1] != "(":
                raise CannotRun(f"{path}: unexpected text after {cell} {name}")
            position += 1
            pins = {}
            while stream[position][1] != ")":
                if stream[position][1] == ",":
                    position += 1
                    continue
                if stream[position][1] != ".":
                    raise CannotRun(f"{path}: {cell} {name} has unnamed connections")
                pin = stream[position + 1][1]
                position += 3
                pins[pin] = expression()
                position += 1
            position += 2
            module.instances[name] = (cell, pins)
        else:
            position += 1
    return modules


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
def kit_cell_files():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CannotRun("FLOW_HOME is not set, so the cell models are missing")
    paths = [Path(flow_home) / CELL_DIR / name for name in CELL_FILES]
    for path in paths:
        if not path.is_file():
            raise CannotRun(f"missing cell model {path}")
    return paths


def kit_cells(paths):
    """Ports and their directions of each RVT cell model."""
    cells = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", path.read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(\(([^)]*)\))?\s*;(.*?)\bendmodule", text, re.S):
            name, ports, body = match.group(1), match.group(3), match.group(4)
            ports = [port.strip() for port in (ports or "").split(",") if port.strip()]
            directions = {}
            for declaration in re.finditer(r"\b(input|output)\b(?:\s+reg)?\s+([^;]+);", body):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            cells[name] = (ports, directions)
    return cells


def write_cell_shim(cell_types, path):
    """Writes LVT and SLVT cells as wrappers of the RVT models, which are
    the only ones the PDK ships, and returns the directions of every pin.
    Flops of every flavour get their output delay here."""
    paths = kit_cell_files()
    cells = kit_cells(paths)
    lines = ["`timescale 1ns/1ps", ""]
    directions = {}
    for cell_type in sorted(cell_types):
        match = CELL_NAME.match(cell_type)
        if not match:
            continue
        base, flavour = match.groups()
        model = f"{base}_ASAP7_75t_R"
        if model not in cells:
            raise CannotRun(f"no model for {cell_type}")
        ports, port_directions = cells[model]
        directions[cell_type] = port_directions
        if flavour == "R":
            if FLOP.match(base):
                raise CannotRun(f"{cell_type} has no delayed model, so its shift would race")
            continue
        delayed = bool(FLOP.match(base))
        lines.append(f"module {cell_type} ({', '.join(ports)});")
        for port in ports:
            lines.append(f"  {port_directions[port]} {port};")
        if not ports:
            lines.append("endmodule")
            lines.append("")
            continue
        connections = []
        for port in ports:
            if delayed and port_directions[port] == "output":
                lines.append(f"  wire {port}_cell;")
                lines.append(f"  assign #{CLOCK_TO_OUTPUT} {port} = {port}_cell;")
                connections.append(f".{port}({port}_cell)")
            else:
                connections.append(f".{port}({port})")
        lines.append(f"  {model} core ({', '.join(connections)});")
        lines.append("endmodule")
        lines.append("")
    Path(path).write_text("\n".join(lines))
    return [str(path)] + [f"-v {kit}" for kit in paths], directions


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------
REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")

LEVELS = {
    "tile": {"design": "smx_tile", "netlists": ["smx_tile"], "chains": 4, "define": []},
    "top": {"design": "smx_top", "netlists": ["smx_top", "smx_tile"], "chains": 17, "define": ["-D SCAN_TOP"]},
}


class Connectivity:
    """Scan-relevant loads of each net of one module."""

    def __init__(self, module, modules):
        self.module = module
        self.loads = {}
        self.outputs = {}
        self.flops = set()
        self.aliases = {}
        for left, right in module.assigns:
            self.aliases.setdefault(right, []).append(left)
        for name, (cell, pins) in module.instances.items():
            base = CELL_NAME.match(cell).group(1) if CELL_NAME.match(cell) else None
            if cell in modules:
                sub = modules[cell]
                for pin, nets in pins.items():
                    bits = sub.port_bits(pin)
                    if len(bits) != len(nets):
                        raise CannotRun(f"{name}.{pin}: {len(nets)} nets for {len(bits)} bits")
                    for bit, net in zip(bits, nets):
                        if sub.directions.get(pin) == "input" and bit.startswith("scan_in"):
                            self.loads.setdefault(net, []).append((name, bit))
                        else:
                            self.outputs[(name, bit)] = net
            elif base and "SI" in pins:
                self.flops.add(name)
                if pins["SI"]:
                    self.loads.setdefault(pins["SI"][0], []).append((name, "SI"))
                self.outputs[(name, "QN")] = pins["QN"][0] if pins.get("QN") else None
            elif base and REPEATER.match(base) and pins.get("A"):
                self.loads.setdefault(pins["A"][0], []).append((name, "A"))
                self.outputs[(name, "Y")] = pins["Y"][0] if pins.get("Y") else None

    def step(self, net):
        """Scan element reached from a net through buffers and inverters:
        (kind, instance, pin, inversions), or None."""
        frontier = [(net, 0)]
        seen = set()
        for _ in range(64):
            found = []
            further = []
            for net, inverted in frontier:
                if net is None or net in seen:
                    continue
                seen.add(net)
                if net.startswith("scan_out["):
                    found.append(("port", None, net, inverted))
                for alias in self.aliases.get(net, []):
                    further.append((alias, inverted))
                for name, pin in self.loads.get(net, []):
                    cell = self.module.instances[name][0]
                    if pin == "SI":
                        found.append(("flop", name, pin, inverted))
                    elif pin.startswith("scan_in"):
                        found.append(("sub", name, pin, inverted))
                    else:
                        odd = bool(INVERTER.match(cell))
                        further.append((self.outputs[(name, "Y")], inverted ^ odd))
            if len(found) > 1:
                raise ChainFault(f"net {net} forks to {', '.join(str(item[1] or item[2]) for item in found)}")
            if found:
                return found[0]
            if not further:
                return None
            frontier = further
        return None


class ChainFault(Exception):
    pass


def trace_chain(modules, connectivity, design, chain, visited, cache):
    """Length and inversions of one chain from scan_in[chain] to
    scan_out[chain], with every flop it passes marked in visited."""
    module = modules[design]
    net = f"scan_in[{chain}]"
    port = f"scan_out[{chain}]"
    length = 0
    inversions = 0
    while True:
        step = connectivity[design].step(net)
        if step is None:
            raise ChainFault(f"broken after {length} flops at net {net}")
        kind, name, pin, inverted = step
        inversions += inverted
        if kind == "port":
            if pin != port:
                raise ChainFault(f"reaches {pin} after {length} flops")
            return length, inversions
        if kind == "flop":
            if (design, name) in visited:
                raise ChainFault(f"flop {name} reached twice")
            visited.add((design, name))
            length += 1
            inversions += 1
            net = connectivity[design].outputs[(name, "QN")]
            continue
        cell = module.instances[name][0]
        index = int(re.search(r"\[(\d+)\]", pin).group(1))
        if (name, index) in visited:
            raise ChainFault(f"{name}/{pin} reached twice")
        visited.add((name, index))
        if (cell, index) not in cache:
            inner = set()
            cache[(cell, index)] = trace_chain(modules, connectivity, cell, index, inner, cache) + (len(inner),)
        sub_length, sub_inversions, _ = cache[(cell, index)]
        length += sub_length
        inversions += sub_inversions
        net = connectivity[design].outputs[(name, f"scan_out[{index}]")]


def trace_level(modules, design, chains):
    connectivity = {name: Connectivity(module, modules) for name, module in modules.items()}
    visited = set()
    cache = {}
    results = []
    for chain in range(chains):
        try:
            length, inversions = trace_chain(modules, connectivity, design, chain, visited, cache)
            results.append((length, inversions, ""))
        except ChainFault as fault:
            results.append((None, None, str(fault)))

    # Every scan flop of the level, and every chain of each partition, must
    # lie on exactly one chain.
    missing = []
    own = {name for name in connectivity[design].flops if (design, name) not in visited}
    if own:
        missing.append(f"{len(own)} of {len(connectivity[design].flops)} scan flops of {design} on no chain")
    for name, (cell, pins) in modules[design].instances.items():
        if cell in modules:
            for index in range(4):
                if (name, index) not in visited:
                    missing.append(f"chain {index} of {name} on no chain")
    return results, missing


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def run_shift(level, netlists, modules, patterns, cycles, work, timeout):
    cell_types = set()
    for module in modules.values():
        cell_types.update(cell for cell, _ in module.instances.values() if cell not in modules)
    shim, _ = write_cell_shim(cell_types, work / "cells.v")
    unknown = [cell for cell in cell_types if not CELL_NAME.match(cell) and cell != "fakeram7_64x256"]
    if unknown:
        raise CannotRun(f"no model for {', '.join(sorted(unknown))}")

    pattern_file = work / "pattern.hex"
    chains = len(patterns)
    width = (chains + 3) // 4
    words = []
    for cycle in range(cycles):
        value = sum(patterns[chain][cycle] << chain for chain in range(chains))
        words.append(f"{value:0{width}x}")
    pattern_file.write_text("\n".join(words) + "\n")

    lines = LEVELS[level]["define"] + shim
    if level == "top":
        lines += [str(RAM_MODEL), str(RAM_CHECK), "+no_ram_clock_check"]
    lines += [str(path) for path in netlists]
    lines += [str(ROOT / "tb" / "scan" / "smx_scan_tb.sv"), f"+pattern={pattern_file}", f"+cycles={cycles}"]
    file_list = work / "shift.f"
    file_list.write_text("\n".join(lines) + "\n")

    log = work / "shift.log"
    try:
        with open(log, "w") as output:
            result = subprocess.run([str(SIMULATE), str(file_list), "smx_scan_tb", "1", str(work / "sim")],
                                    stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"simulation passed {timeout} s, see {log}")
    text = log.read_text(errors="replace")
    if result.returncode != 0 or "SCAN DONE" not in text:
        raise CannotRun(f"simulation ended with exit {result.returncode}, see {log}")

    samples = []
    for line in text.splitlines():
        if line.startswith("SCAN ") and line != "SCAN DONE":
            samples.append(line.split()[2])
    if len(samples) != cycles:
        raise CannotRun(f"{len(samples)} of {cycles} samples in {log}")

    # Sample text is MSB first, so chain c sits at position chains - 1 - c.
    return ["".join(sample[chains - 1 - chain] for sample in samples) for chain in range(chains)]


def explain(observed, patterns, length):
    """Source, delay and polarity that best explain an observed stream."""
    tail = observed[len(observed) // 2:]
    if set(tail) - {"0", "1"}:
        return f"unknown or floating ({tail.count('x') + tail.count('z')} of the last {len(tail)} samples)"
    for chain, pattern in enumerate(patterns):
        for inverted in (0, 1):
            text = "".join(str(bit ^ inverted) for bit in pattern)
            offset = text.find(tail)
            if offset >= 0:
                delay = len(observed) // 2 - offset
                return f"scan_in[{chain}] after {delay} flops{', inverted' if inverted else ''}"
    if len(set(tail)) == 1:
        return f"stuck at {tail[0]}"
    return "no shifted pattern"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a routed level")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--netlist", action="append", default=[], metavar="DESIGN=FILE",
                        help="netlist of a design in place of build/DESIGN/final/DESIGN.v")
    parser.add_argument("--work", help="scratch folder (default build/verif/scan_shift_LEVEL)")
    parser.add_argument("--margin", type=int, default=64, help="cycles beyond twice the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    args = parser.parse_args()

    level = LEVELS[args.level]
    work = Path(args.work or ROOT / "build" / "verif" / f"scan_shift_{args.level}")
    work.mkdir(parents=True, exist_ok=True)

    # Netlists
    netlists = {name: ROOT / "build" / name / "final" / f"{name}.v" for name in level["netlists"]}
    for pair in args.netlist:
        name, _, path = pair.partition("=")
        if name not in netlists or not path:
            print(f"scan_shift: cannot run: --netlist wants one of {', '.join(netlists)}=FILE", file=sys.stderr)
            return CANNOT_RUN
        netlists[name] = Path(path)

    try:
        modules = {}
        for name, path in netlists.items():
            if not path.is_file():
                raise CannotRun(f"missing netlist {path}")
            parsed = parse_netlist(path)
            if name not in parsed:
                raise CannotRun(f"{path} holds no module {name}")
            modules[name] = parsed[name]

        # Trace
        results, missing = trace_level(modules, level["design"], level["chains"])
        longest = max((length for length, _, _ in results if length is not None), default=0)
        cycles = 2 * longest + args.margin
        generator = random.Random(args.seed)
        patterns = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(level["chains"])]

        # Shift
        observed = run_shift(args.level, list(netlists.values()), modules, patterns, cycles, work, args.timeout)
    except CannotRun as error:
        print(f"scan_shift: cannot run: {error}", file=sys.stderr)
        return CANNOT_RUN

    # Verdict
    print(f"{'chain':<7}{'length':>8}{'inversions':>12}  verdict")
    failed = 0
    for chain, (length, inversions, fault) in enumerate(results):
        stream = observed[chain]
        if length is None:
            verdict = f"FAIL  trace: {fault}; scan_out shows {explain(stream, patterns, longest)}"
            print(f"{chain:<7}{'-':>8}{'-':>12}  {verdict}")
            failed += 1
            continue
        parity = inversions % 2
        expected = "".join(str(bit ^ parity) for bit in patterns[chain][:cycles - length])
        wrong = sum(1 for a, b in zip(stream[length:], expected) if a != b)
        if wrong:
            verdict = f"FAIL  {wrong} of {cycles - length} samples wrong; scan_out shows {explain(stream, patterns, longest)}"
            failed += 1
        else:
            verdict = f"PASS  {cycles - length} samples"
        print(f"{chain:<7}{length:>8}{inversions:>12}  {verdict}")
    for line in missing:
        print(f"FAIL   {line}")
    failed += len(missing)

    print(f"scan_shift {args.level}: {cycles} cycles at 100 MHz, {'PASS' if not failed else 'FAIL'}")
    return PASS if not failed else MISSED


if __name__ == "__main__":
    sys.exit(main())
