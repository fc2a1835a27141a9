#!/usr/bin/env python3
# ============================================================================
# check_views.py
# Hand-off views read back and held to the port budgets
# ============================================================================

import argparse
import bisect
import gzip
import os
import re
import subprocess
import sys
from pathlib import Path

PASS = 0
MISSED = 1
CANNOT_RUN = 2

ROOT = Path(__file__).resolve().parent.parent
LAYOUT_SCRIPT = ROOT / "tools" / "hooks" / "layout_script.sh"
READBACK_TCL = ROOT / "flow" / "views" / "readback.tcl"
INTERFACE = ROOT / "doc" / "interface.rst"
SPECIFICATION = ROOT / "doc" / "specification.rst"

LEVELS = ("smx_tile", "smx_top")
TOP = "smx_top"
TILE = "smx_tile"
RAM = "fakeram7_64x256"
CORNERS = ("ss", "ff")
MODES = ("func", "shift")
PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


class CannotRun(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'}  {name:<22} {detail}")
        if not good:
            self.failures += 1

    def info(self, name, detail):
        print(f"INFO  {name:<22} {detail}")


def view_files(level):
    names = [f"{level}.lef", f"{level}.gds", f"{level}.v", f"{level}.phys.v"]
    names += [f"{level}_{corner}.{kind}" for kind in ("lib", "spef") for corner in CORNERS]
    names += [f"{level}.{mode}.sdc" for mode in MODES]
    if level == TOP:
        names += [f"clock_{corner}.rpt" for corner in CORNERS]
    return names


def bus_name(port):
    return re.sub(r"\[\d+\]$", "", port)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
TOKENS = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|\\|[^\s{}();:,"\\]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    tokens = [token for token in TOKENS.findall(text) if not token.startswith("/*") and token != "\\"]
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
        elif token in (";", ","):
            index += 1
        elif index + 1 < len(tokens) and tokens[index + 1] == ":":
            stack[-1].attributes[token] = tokens[index + 2].strip('"')
            index += 3
        elif index + 1 < len(tokens) and tokens[index + 1] == "(":
            end = tokens.index(")", index + 2)
            args = [item.strip('"') for item in tokens[index + 2:end] if item != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attributes[token] = args
                index = end + 1
        else:
            index += 1
    return root


def numbers(text):
    return [float(item) for item in re.split(r"[,\s]+", text.strip()) if item]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    low, high = axis[upper - 1], axis[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (point - low) / (high - low)


class Table:
    """One lookup table, evaluated by variable name, extrapolated linearly."""

    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        source = template.attributes if template else {}
        self.variables = [source.get("variable_1"), source.get("variable_2")]
        self.index_1 = numbers(group.attributes.get("index_1", source.get("index_1", ["0"]))[0])
        self.index_2 = numbers(group.attributes.get("index_2", source.get("index_2", ["0"]))[0])
        self.rows = [numbers(row) for row in group.attributes["values"]]

    def value(self, point):
        first = point.get(self.variables[0], 0.0)
        if len(self.rows) == 1 and len(self.index_1) == len(self.rows[0]):
            return interpolate(self.index_1, self.rows[0], first)
        second = point.get(self.variables[1], 0.0)
        column = [interpolate(self.index_2, row, second) for row in self.rows]
        return interpolate(self.index_1, column, first)


class Model:
    """Pins of the one cell of a timing view, with their timing groups."""

    def __init__(self, path):
        root = parse_liberty(Path(path).read_text())
        library = root.groups[0]
        self.templates = {group.args[0]: group for group in library.find("lu_table_template")}
        cells = library.find("cell")
        if len(cells) != 1:
            raise ValueError(f"{path}: {len(cells)} cells, expected one")
        self.cell = cells[0].args[0]
        self.pins = {}
        for group in cells[0].groups:
            if group.kind == "pin":
                self.pins[group.args[0]] = group
            elif group.kind == "bus":
                for member in group.find("pin"):
                    self.pins[member.args[0]] = member

    def capacitance(self, pin):
        return float(self.pins[pin].attributes.get("capacitance", 0.0))

    def arcs(self, pin, clock, timing_type):
        found = []
        for group in self.pins[pin].find("timing"):
            if group.attributes.get("related_pin") == clock and group.attributes.get("timing_type") == timing_type:
                found.append(group)
        return found

    def table(self, arc, kind):
        groups = arc.find(kind)
        return Table(groups[0], self.templates) if groups else None


def driver_tables(libraries, cell):
    """Rise and fall delay and transition tables of a kit cell's output."""
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        start = re.search(rf"\n\s*cell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)\s*{{", text)
        if not start:
            continue
        header = parse_liberty(text[:re.search(r"\n\s*cell\s*\(", text).start()] + "}")
        templates = {group.args[0]: group for group in header.groups[0].find("lu_table_template")}
        following = re.search(r"\n\s*cell\s*\(", text[start.end():])
        body = text[start.start():start.end() + following.start()] if following else text[start.start():]
        group = parse_liberty(body).groups[0]
        for pin in group.find("pin"):
            for arc in pin.find("timing"):
                tables = {kind: arc.find(kind) for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
                if all(tables.values()):
                    return {kind: Table(found[0], templates) for kind, found in tables.items()}
    raise CannotRun(f"none of the {len(libraries)} corner libraries holds {cell}")


# ----------------------------------------------------------------------------
# Specification and constraints
# ----------------------------------------------------------------------------
def interface_budgets(path):
    """Port budgets of mode func (ps) from the port table of the interface."""
    text = Path(path).read_text()
    rows = re.findall(r"^\s*\* - (.*)\n((?:\s+- .*\n)+)", text, re.M)
    budgets = {}
    for first, rest in rows:
        cells = [first.strip()] + [line.strip()[2:].strip() for line in rest.splitlines()]
        if len(cells) != 6:
            continue
        port = cells[0].strip("`")
        match = re.fullmatch(r"(input|output) ([\d.]+) (ps|ns)", cells[5])
        if match:
            scale = 1000.0 if match.group(3) == "ns" else 1.0
            budgets[port] = (match.group(1), cells[3], float(match.group(2)) * scale)
    minimum = re.search(r"Minimum delays are ([\d.]+)", text)
    if not budgets or not minimum:
        raise CannotRun(f"no port budgets found in {path}")
    return budgets, float(minimum.group(1))


def specified_box(path):
    match = re.search(r"^bounding box\s+([\d.]+) um", Path(path).read_text(), re.M)
    if not match:
        raise CannotRun(f"no bounding box found in {path}")
    return float(match.group(1))


class Constraints:
    def __init__(self, path):
        text = Path(path).read_text()
        self.periods = {name: float(period) for name, period in
                        re.findall(r"^create_clock -name (\S+) -period ([\d.]+)", text, re.M)}
        self.uncertainty = {}
        for kind, value, clock in re.findall(r"^set_clock_uncertainty -(setup|hold) ([\d.]+) (\S+)", text, re.M):
            self.uncertainty[(clock, kind)] = float(value)
        self.loads = {port: float(value) for value, port in
                      re.findall(r"^set_load -pin_load ([\d.]+) \[get_ports \{(\S+)\}\]", text, re.M)}
        self.drivers = {port: (cell, float(rise), float(fall)) for cell, rise, fall, port in re.findall(
            r"^set_driving_cell -lib_cell (\S+) .*-input_transition_rise ([\d.]+) -input_transition_fall ([\d.]+)"
            r" \[get_ports \{(\S+)\}\]", text, re.M)}
        self.delays = {}
        for kind, value, clock, bound, port in re.findall(
                r"^set_(input|output)_delay ([\d.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{(\S+)\}\]",
                text, re.M):
            self.delays[(port, bound)] = (clock, float(value))
        self.case = {port: value for value, port in
                     re.findall(r"^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]", text, re.M)}
        self.derates = {"early": 1.0, "late": 1.0}
        for kind, value in re.findall(r"^set_timing_derate -(early|late) ([\d.]+)\s*$", text, re.M):
            self.derates[kind] = float(value)


def clock_references(path):
    references = {}
    for clock, pin, early, late in re.findall(r"^(\w+_clk)\s+(\S+)\s+([-\d.]+)\s+([-\d.]+)\s*$",
                                              Path(path).read_text(), re.M):
        references[clock] = (pin, float(early), float(late))
    return references


# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Each margin is what sign-off would see at that port with the view standing
# for the macro: the budget counts from the reference register's arrival
# (late for setup of an input and hold of an output, early otherwise), the
# specified driver and load stand at the port, and the clock pin's slew is
# that of the ideal driver the views were written with. The view's check
# arcs already carry the derates of its constraints and its delay arcs do
# not, so clock to output takes the constraints' derates here, as it would
# in the chip's timing.
def port_margins(model, constraints, references, budgets, minimum, libraries):
    results = {}
    drivers = {}
    for port, pin in sorted(model.pins.items()):
        name = bus_name(port)
        if name not in budgets:
            continue
        direction, clock, budget = budgets[name]
        period = constraints.periods[clock]
        setup_uncertainty = constraints.uncertainty[(clock, "setup")]
        hold_uncertainty = constraints.uncertainty[(clock, "hold")]
        _, early, late = references[clock]
        margins = {}
        if direction == "input":
            edges = {"rise": (0.0, 0.0), "fall": (0.0, 0.0)}
            if port in constraints.drivers:
                cell, rise_slew, fall_slew = constraints.drivers[port]
                if cell not in drivers:
                    drivers[cell] = driver_tables(libraries, cell)
                tables = drivers[cell]
                load = model.capacitance(port) + constraints.loads.get(port, 0.0)
                # As in the timer, the port takes the driver's delay beyond its delay
                # into no load, here into a lumped load of pin and wire.
                for edge, slew in (("rise", rise_slew), ("fall", fall_slew)):
                    point = {"input_net_transition": slew, "total_output_net_capacitance": load}
                    unloaded = {"input_net_transition": slew, "total_output_net_capacitance": 0.0}
                    delay = tables[f"cell_{edge}"].value(point) - tables[f"cell_{edge}"].value(unloaded)
                    edges[edge] = (delay, tables[f"{edge}_transition"].value(point))
            for check, timing_type in (("setup", "setup_rising"), ("hold", "hold_rising")):
                arcs = model.arcs(port, clock, timing_type)
                values = []
                for arc in arcs:
                    for edge, (delay, slew) in edges.items():
                        table = model.table(arc, f"{edge}_constraint")
                        if table is None:
                            continue
                        constraint = table.value({"related_pin_transition": 0.0, "constrained_pin_transition": slew})
                        if check == "setup":
                            values.append(period - setup_uncertainty - (late + budget + delay + constraint))
                        else:
                            values.append(early + minimum + delay - constraint - hold_uncertainty)
                margins[check] = min(values) if values else None
        else:
            load = model.capacitance(port) + constraints.loads.get(port, 0.0)
            point = {"input_net_transition": 0.0, "total_output_net_capacitance": load}
            arcs = model.arcs(port, clock, "rising_edge")
            late_arcs = [arc for arc in arcs if "sdf_cond" not in arc.attributes]
            early_arcs = [arc for arc in arcs if "sdf_cond" in arc.attributes]
            late_times = [model.table(arc, kind).value(point) for arc in late_arcs for kind in ("cell_rise", "cell_fall")
                          if model.table(arc, kind)]
            early_times = [model.table(arc, kind).value(point) for arc in early_arcs for kind in ("cell_rise", "cell_fall")
                           if model.table(arc, kind)]
            late_derate = constraints.derates["late"]
            early_derate = constraints.derates["early"]
            margins["setup"] = (early + period - setup_uncertainty - budget - late_derate * max(late_times)
                                if late_times else None)
            margins["hold"] = (early_derate * min(early_times) - late - hold_uncertainty + minimum
                               if early_times else None)
        results[port] = margins
    return results


def check_budgets(report, views, libraries_by_corner):
    budgets, minimum = interface_budgets(INTERFACE)
    constraints = Constraints(views / TOP / f"{TOP}.func.sdc")
    for name, (direction, clock, budget) in sorted(budgets.items()):
        bound = constraints.delays.get((f"{name}[0]", "max")) or constraints.delays.get((name, "max"))
        report.result(f"constraints {name}", bound == (clock, budget),
                      f"func SDC {direction} delay {bound[1] if bound else 'none'} ps on {bound[0] if bound else '-'}, "
                      f"specification {budget:.0f} ps on {clock}")
    for corner in CORNERS:
        model = Model(views / TOP / f"{TOP}_{corner}.lib")
        references = clock_references(views / TOP / f"clock_{corner}.rpt")
        for clock in {clock for _, clock, _ in budgets.values()}:
            if clock not in references:
                raise CannotRun(f"clock_{corner}.rpt gives no reference arrival of {clock}")
        margins = port_margins(model, constraints, references, budgets, minimum, libraries_by_corner[corner])
        for name in sorted(budgets):
            bits = [port for port in margins if bus_name(port) == name]
            if not bits:
                report.result(f"budget {corner} {name}", False, "port absent from the timing view")
                continue
            for check in ("setup", "hold"):
                known = [(margins[port][check], port) for port in bits if margins[port][check] is not None]
                if len(known) < len(bits):
                    report.result(f"budget {corner} {name} {check}", False,
                                  f"{len(bits) - len(known)} of {len(bits)} bits have no {check} arc")
                    continue
                worst, port = min(known)
                report.result(f"budget {corner} {name} {check}", worst >= 0.0,
                              f"{len(bits)} bits, worst margin {worst:+.1f} ps at {port}")


# ----------------------------------------------------------------------------
# Layout tool read-back
# ----------------------------------------------------------------------------
def readback(report, views, work, threads):
    lefs = [str(views / level / f"{level}.lef") for level in LEVELS if (views / level / f"{level}.lef").is_file()]
    libraries = []
    for level in LEVELS:
        for corner in CORNERS:
            path = views / level / f"{level}_{corner}.lib"
            if path.is_file():
                libraries += [corner, str(path)]
    if not lefs and not libraries:
        return {}
    if not LAYOUT_SCRIPT.is_file():
        raise CannotRun(f"missing {LAYOUT_SCRIPT}")
    work.mkdir(parents=True, exist_ok=True)
    summary = work / "readback.txt"
    summary.unlink(missing_ok=True)
    environment = dict(os.environ, READBACK_LEFS=" ".join(lefs), READBACK_LIBS=" ".join(libraries),
                       READBACK_CORNERS=" ".join(CORNERS), READBACK_FILE=str(summary))
    for name in ("TECH_LEF", "CELL_LEFS", "RAM_LEF"):
        if not environment.get(name):
            raise CannotRun(f"{name} is not set (run through make)")
    log = work / "readback.log"
    result = subprocess.run([str(LAYOUT_SCRIPT), str(READBACK_TCL), str(log), str(threads)],
                            env=environment, cwd=ROOT, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    report.result("readback", result.returncode == 0 and summary.is_file(),
                  f"layout tool loaded {len(lefs)} LEF and {len(libraries) // 2} Liberty views (log {log})")
    found = {}
    if summary.is_file():
        for line in summary.read_text().splitlines():
            fields = line.split()
            if fields[0] == "master":
                found[("lef", fields[1])] = fields
            elif fields[0] == "cell":
                found[(fields[1], fields[2])] = fields
    return found


def check_readback(report, found, views):
    for level in LEVELS:
        fields = found.get(("lef", level))
        if (views / level / f"{level}.lef").is_file():
            if not fields or fields[2] == "absent":
                report.result(f"lef {level}", False, "macro not read by the layout tool")
                continue
            layers = fields[11].split(",") if len(fields) > 11 else []
            report.result(f"lef {level}", int(fields[7]) > 0 and int(fields[9]) == 2,
                          f"{fields[3]} x {fields[5]} um, {fields[7]} signal and {fields[9]} supply pins, "
                          f"obstructions on {' '.join(layer for layer in layers if layer.startswith('M'))}")
        for corner in CORNERS:
            if not (views / level / f"{level}_{corner}.lib").is_file():
                continue
            fields = found.get((corner, level))
            if not fields:
                report.result(f"lib {corner} {level}", False, "timing view not read by the layout tool")
                continue
            if ("lef", level) not in found:
                report.info(f"lib {corner} {level}", f"{fields[4]} pins, not compared with the missing LEF")
                continue
            unmatched = int(fields[6]) + int(fields[8])
            report.result(f"lib {corner} {level}", unmatched == 0,
                          f"{fields[4]} pins, {fields[6]} not in the LEF, {fields[8]} of the LEF's not in the view "
                          f"{' '.join(fields[9:])}".rstrip())


# ----------------------------------------------------------------------------
# File checks
# ----------------------------------------------------------------------------
def lef_shapes(path):
    """Size, obstruction and pin rectangles (layer, x0, y0, x1, y1) of a LEF macro."""
    size = None
    obstructions = []
    pins = []
    target = None
    layer = None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "SIZE":
            size = (float(fields[1]), float(fields[3]))
        elif fields[0] == "PIN":
            target = pins
        elif fields[0] == "OBS":
            target = obstructions
        elif fields[0] == "LAYER":
            layer = fields[1]
        elif fields[0] == "RECT" and target is not None:
            target.append((layer, *map(float, fields[1:5])))
    return size, obstructions, pins


def check_lef(report, path, level):
    size, obstructions, pins = lef_shapes(path)
    if level != TOP:
        return
    box = specified_box(SPECIFICATION)
    report.result("outline", size == (box, box), f"LEF size {size[0]} x {size[1]} um, specification {box} um square")
    notch = (size[0] / 2, size[1] / 2, size[0], size[1])
    over = [shape for shape in obstructions + pins
            if shape[1] < notch[2] and shape[3] > notch[0] and shape[2] < notch[3] and shape[4] > notch[1]]
    report.result("notch", not over,
                  f"north-east quarter {notch[0]:.2f} to {notch[2]:.2f} um free of obstructions, pins and supplies"
                  if not over else f"{len(over)} shapes over the north-east quarter, first {over[0]}")


def check_gds(report, path, level, netlist):
    try:
        import klayout.db as db
    except ImportError as error:
        raise CannotRun(f"klayout.db: {error}")
    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        report.result(f"gds {level}", False, f"top cells {tops}")
        return
    expected = {}
    for master, _ in re.findall(r"^\s*(smx_tile|" + RAM + r")\s+(\S+)\s*\(", Path(netlist).read_text(), re.M):
        expected[master] = expected.get(master, 0) + 1
    placed = {}
    for instance in layout.top_cell().each_inst():
        name = instance.cell.name
        if name in expected:
            placed[name] = placed.get(name, 0) + 1
    good = placed == expected
    details = [f"{count} {name}" for name, count in sorted(placed.items())]
    if level == TOP:
        tile = layout.cell(TILE)
        ram = layout.cell(RAM)
        good = good and tile is not None and not tile.bbox().empty() and ram is not None and ram.bbox().empty()
        details.append(f"{TILE} {'with layout' if tile and not tile.bbox().empty() else 'EMPTY'}")
        details.append(f"{RAM} {'empty (the kit ships no layout)' if ram and ram.bbox().empty() else 'NOT EMPTY'}")
    report.result(f"gds {level}", good, ", ".join(details) if details else "standard cells only")


def check_netlists(report, views, level):
    logical = (views / level / f"{level}.v").read_text()
    physical = (views / level / f"{level}.phys.v").read_text()
    for name, text, want_physical in (("v", logical, False), ("phys.v", physical, True)):
        masters = [master for master in re.findall(r"^\s*(\w+)\s+\S+\s*\(", text, re.M) if master != "module"]
        count = sum(1 for master in masters if PHYSICAL_CELL.match(master))
        module = re.search(rf"^module {level}\b", text, re.M) is not None
        good = module and (count > 0 if want_physical else count == 0)
        supplies = "with supply pins" if re.search(r"\.VDD\(", text) else "without supply pins"
        report.result(f"netlist {level}.{name}", good,
                      f"module {level} {'found' if module else 'ABSENT'}, {len(masters)} instances, "
                      f"{count} fillers, decaps and taps, {supplies}")


def operating_point(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        head = handle.read(20000)
    values = [re.search(rf"^\s*{name}\s*:\s*([-\d.]+)", head, re.M) for name in ("nom_voltage", "nom_temperature")]
    return tuple(float(value.group(1)) if value else None for value in values)


# A view written with another corner loaded would carry that corner's
# operating point, and with it that corner's clock to output.
def check_corners(report, views, level, libraries):
    for corner in CORNERS:
        view = operating_point(views / level / f"{level}_{corner}.lib")
        kit = operating_point(libraries[corner][0])
        report.result(f"corner {corner} {level}", view == kit,
                      f"view at {view[0]} V, {view[1]} C; kit's {corner.upper()} libraries at {kit[0]} V, {kit[1]} C")


def check_spef(report, views, level):
    for corner in CORNERS:
        with open(views / level / f"{level}_{corner}.spef") as handle:
            head = handle.read(4096)
        good = re.search(rf'^\*DESIGN "{level}"', head, re.M) is not None
        report.result(f"spef {corner} {level}", good, "design name in the header" if good else "no *DESIGN line")


def check_mode_sdcs(report, views, level):
    for mode, held in (("func", "0"), ("shift", "1")):
        constraints = Constraints(views / level / f"{level}.{mode}.sdc")
        scan_inputs = sorted(port for port, value in constraints.case.items() if port.startswith("scan_in") and value == "0")
        good = constraints.case.get("scan_en") == held and bool(constraints.periods)
        clocks = ", ".join(f"{name} {period:g} ps" for name, period in sorted(constraints.periods.items()))
        extra = f", {len(scan_inputs)} scan_in bits held at 0" if scan_inputs else ""
        report.result(f"sdc {mode} {level}", good, f"{clocks}, scan_en held at {constraints.case.get('scan_en')}{extra}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back and hold the top's arcs to the budgets.")
    parser.add_argument("--views", required=True, help="folder with one subfolder a level")
    parser.add_argument("--work", help="folder for the layout tool's read-back (default VIEWS/readback)")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    views = Path(args.views)
    work = Path(args.work) if args.work else views / "readback"

    report = Report()
    try:
        libraries = {}
        for corner in CORNERS:
            libraries[corner] = os.environ.get(f"LIBS_{corner.upper()}", "").split()
            if not libraries[corner]:
                raise CannotRun(f"LIBS_{corner.upper()} is not set (run through make)")

        present = {}
        for level in LEVELS:
            for name in view_files(level):
                path = views / level / name
                present[path] = path.is_file() and path.stat().st_size > 0
                if not present[path]:
                    report.result("view", False, f"{level}/{name} missing")
            count = sum(1 for path, good in present.items() if good and path.parent.name == level)
            report.result(f"views {level}", count == len(view_files(level)),
                          f"{count} of {len(view_files(level))} files present")

        def have(level, *names):
            return all(present[views / level / name] for name in names)

        check_readback(report, readback(report, views, work, args.threads), views)
        for level in LEVELS:
            if have(level, f"{level}.lef"):
                check_lef(report, views / level / f"{level}.lef", level)
            if have(level, f"{level}.v", f"{level}.phys.v"):
                check_netlists(report, views, level)
            if have(level, f"{level}.gds", f"{level}.v"):
                check_gds(report, views / level / f"{level}.gds", level, views / level / f"{level}.v")
            if have(level, *(f"{level}_{corner}.lib" for corner in CORNERS)):
                check_corners(report, views, level, libraries)
            if have(level, *(f"{level}_{corner}.spef" for corner in CORNERS)):
                check_spef(report, views, level)
            if have(level, *(f"{level}.{mode}.sdc" for mode in MODES)):
                check_mode_sdcs(report, views, level)
        budget_views = [f"{TOP}_{corner}.lib" for corner in CORNERS] + [f"clock_{corner}.rpt" for corner in CORNERS]
        if have(TOP, f"{TOP}.func.sdc", *budget_views):
            check_budgets(report, views, libraries)
        else:
            report.result("budgets", False, "not compared: a timing view, clock report or the func SDC is missing")
    except CannotRun as error:
        print(f"CANNOT RUN  {error}")
        return CANNOT_RUN

    print("VIEWS PASS" if report.failures == 0 else f"VIEWS FAIL ({report.failures})")
    return MISSED if report.failures else PASS


if __name__ == "__main__":
    sys.exit(main())
