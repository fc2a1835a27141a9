#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Placed design against floorplan and scan targets
# ============================================================================

import argparse
import math
import re
import sys

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
MAX_CHANNEL_UM = 12.0
TILE_UTILIZATION = 0.68
CELL_GROWTH = 1.2
UTILIZATION_MARGIN = 0.03
TOP_SIGNAL_LAYER = {"top": "M7", "tile": "M6"}
TOP_SUPPLY_LAYER = {"top": "M9", "tile": "M6"}
SCAN_CHAINS = {"top": 17, "tile": 4}
TOP_PIN_SIDES = [
    (r"s_", "bottom"),
    (r"core_clk$|core_rst_n$", "bottom"),
    (r"a_|st_", "left"),
    (r"ring_|scan_", "top"),
]
TILE_PIN_SIDES = [
    (r"wr_|rd_", "right"),
    (r".", "bottom"),
]
SCORE_PAIR_BITS = 512
EDGE_TOLERANCE_UM = 0.5
SITE_HEIGHT = {}


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 0


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
class Macro:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.block = False
        self.pins = {}            # name -> (direction, [(layer, rect)])


def read_lefs(paths):
    macros = {}
    routing_layers = []
    for path in paths:
        macro = pin = layer = site = None
        layer_name = None
        properties = False
        for raw in open(path):
            words = raw.split()
            if not words:
                continue
            key = words[0]
            if key == "PROPERTYDEFINITIONS" or properties:
                properties = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if macro is None:
                if key == "SITE" and len(words) == 2:
                    site = words[1]
                elif key == "SIZE" and site:
                    SITE_HEIGHT[site] = float(words[3])
                    site = None
                if key == "LAYER" and len(words) > 1:
                    layer_name = words[1]
                elif key == "TYPE" and layer_name and words[1] == "ROUTING" and layer_name not in routing_layers:
                    routing_layers.append(layer_name)
                elif key == "END" and len(words) > 1 and words[1] == layer_name:
                    layer_name = None
                if key == "MACRO":
                    macro = Macro(words[1])
                continue
            if key == "SIZE":
                macro.width, macro.height = float(words[1]), float(words[3])
            elif key == "CLASS" and pin is None:
                macro.block = words[1] == "BLOCK"
            elif key == "PIN":
                pin = words[1]
                macro.pins[pin] = ["", []]
            elif key == "DIRECTION" and pin:
                macro.pins[pin][0] = words[1]
            elif key == "USE" and pin and words[1] in ("POWER", "GROUND"):
                macro.pins[pin][0] = "SUPPLY"
            elif key == "LAYER" and pin:
                layer = words[1]
            elif key == "RECT" and pin:
                rect = tuple(float(value) for value in words[1:5])
                macro.pins[pin][1].append((layer, rect))
            elif key == "OBS":
                pin = None
            elif key == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro.name:
                    macros[macro.name] = macro
                    macro = None
    return macros, routing_layers


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
class Design:
    def __init__(self):
        self.unit = 1000.0
        self.die = None
        self.components = {}      # name -> (master, x, y, orient)
        self.pins = {}            # name -> (layer, x, y)
        self.placement_blockages = []
        self.layer_blockages = []  # (layer, rect)
        self.special_shapes = []  # (net, layer, rect)
        self.nets = {}            # name -> [(instance or PIN, pin)]
        self.net_layers = set()
        self.rows = []            # rect


def def_statements(path):
    section = None
    text = []
    for raw in open(path):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "END":
            if len(words) > 1 and words[1] == section:
                section = None
            text = []
            continue
        if section is None and words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
            section = words[0]
            continue
        text.append(line)
        if line.endswith(";"):
            yield section, " ".join(text)
            text = []


def points(statement):
    return [tuple(value for value in pair.split()) for pair in re.findall(r"\(([^)]*)\)", statement)]


def read_def(path):
    design = Design()
    for section, statement in def_statements(path):
        words = statement.split()
        if section is None:
            if words[0] == "UNITS":
                design.unit = float(words[3])
            elif words[0] == "DIEAREA":
                corners = [(float(x), float(y)) for x, y in points(statement)]
                design.die = tuple(value / design.unit for value in
                                   (min(c[0] for c in corners), min(c[1] for c in corners),
                                    max(c[0] for c in corners), max(c[1] for c in corners)))
            elif words[0] == "ROW":
                site, x, y = words[2], float(words[3]), float(words[4])
                count_x, count_y, step_x, step_y = (float(words[i]) for i in (7, 9, 11, 12))
                design.rows.append((site, x, y, count_x, step_x))
        elif section == "COMPONENTS":
            match = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", statement)
            if match:
                design.components[words[1]] = (words[2], float(match.group(1)) / design.unit,
                                               float(match.group(2)) / design.unit, match.group(3))
        elif section == "PINS":
            layer = re.search(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \)", statement)
            if layer and place and "+ SPECIAL" not in statement:
                design.pins[words[1]] = (layer.group(1), float(place.group(1)) / design.unit,
                                         float(place.group(2)) / design.unit)
        elif section == "BLOCKAGES":
            rect = tuple(float(value) / design.unit for pair in points(statement) for value in pair)
            if words[1] == "PLACEMENT":
                design.placement_blockages.append(rect)
            elif words[1] == "LAYER":
                design.layer_blockages.append((words[2], rect))
        elif section == "NETS":
            design.nets[words[1]] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
            design.net_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
        elif section == "SPECIALNETS":
            read_special(design, words[1], statement)
    return design


def read_special(design, net, statement):
    unit = design.unit
    for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement):
        design.special_shapes.append((net, layer, tuple(float(v) / unit for v in (x1, y1, x2, y2))))
    for layer, width, body in re.findall(r"(?:ROUTED|NEW) (M\d+) (\d+)((?: \+ SHAPE \S+)?(?: \( [^)]* \))+)", statement):
        half = float(width) / 2
        corners = []
        previous = None
        for pair in re.findall(r"\(([^)]*)\)", body):
            values = pair.split()
            x = previous[0] if values[0] == "*" else float(values[0])
            y = previous[1] if values[1] == "*" else float(values[1])
            corners.append((x, y))
            previous = (x, y)
        for (ax, ay), (bx, by) in zip(corners, corners[1:]):
            rect = (min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half)
            design.special_shapes.append((net, layer, tuple(value / unit for value in rect)))


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def footprint(design, macros, name):
    master, x, y, orient = design.components[name]
    macro = macros[master]
    turned = orient in ("E", "W", "FE", "FW")
    width, height = (macro.height, macro.width) if turned else (macro.width, macro.height)
    return (x, y, x + width, y + height)


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def contains(outer, inner, slack=1e-3):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack and
            outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


# The edge of a macro that its signal pins lie on, after orientation.
FLIP = {
    "N": {}, "FS": {"bottom": "top", "top": "bottom"},
    "FN": {"left": "right", "right": "left"},
    "S": {"left": "right", "right": "left", "bottom": "top", "top": "bottom"},
}


def pin_edge(macro, pin_pattern, orient):
    edges = set()
    for name, (direction, shapes) in macro.pins.items():
        if direction == "SUPPLY" or not re.match(pin_pattern, name):
            continue
        for layer, (x1, y1, x2, y2) in shapes:
            if x1 <= 0.001:
                edges.add("left")
            elif x2 >= macro.width - 0.001:
                edges.add("right")
            elif y1 <= 0.001:
                edges.add("bottom")
            elif y2 >= macro.height - 0.001:
                edges.add("top")
    if len(edges) != 1 or orient not in FLIP:
        return None
    edge = edges.pop()
    return FLIP[orient].get(edge, edge)


def faces(box, edge, other):
    if edge in ("left", "right"):
        if min(box[3], other[3]) <= max(box[1], other[1]):
            return None
        return box[0] - other[2] if edge == "left" else other[0] - box[2]
    if min(box[2], other[2]) <= max(box[0], other[0]):
        return None
    return box[1] - other[3] if edge == "bottom" else other[1] - box[3]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'}  {name:<22} {detail}")
        if not good:
            self.failures += 1


def read_settings(path, level):
    settings = {}
    for line in open(path):
        match = re.match(rf"\s*{level}\.(\w+)\s*:?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def check_settings(report, settings, level):
    if level == "top":
        channel = float(settings.get("MACRO_CHANNEL", "nan"))
        report.result("settings.channel", channel <= MAX_CHANNEL_UM, f"MACRO_CHANNEL {channel} um, limit {MAX_CHANNEL_UM}")
    layer = settings.get("MAX_ROUTING_LAYER", "")
    report.result("settings.layer", layer == TOP_SIGNAL_LAYER[level], f"MAX_ROUTING_LAYER {layer}, target {TOP_SIGNAL_LAYER[level]}")
    if level == "top":
        tile_layer = settings.get("TILE_ROUTING_LAYER", "")
        report.result("settings.tile_layer", tile_layer == TOP_SIGNAL_LAYER["tile"],
                      f"TILE_ROUTING_LAYER {tile_layer}, target {TOP_SIGNAL_LAYER['tile']}")
    chains = int(settings.get("SCAN_CHAINS", "0"))
    report.result("settings.chains", chains == SCAN_CHAINS[level], f"SCAN_CHAINS {chains}, target {SCAN_CHAINS[level]}")


def check_channels(report, design, macros):
    blocks = {name: footprint(design, macros, name) for name, (master, *_) in design.components.items()
              if master in macros and macros[master].block}
    widest, worst = 0.0, ""
    names = sorted(blocks)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            box_a, box_b = blocks[a], blocks[b]
            for axis in (0, 1):
                low, high = 1 - axis, 3 - axis
                if min(box_a[high], box_b[high]) <= max(box_a[low], box_b[low]):
                    continue
                lower, upper = (box_a, box_b) if box_a[axis] < box_b[axis] else (box_b, box_a)
                width = upper[axis] - lower[axis + 2]
                if width <= 0:
                    continue
                span = (max(box_a[low], box_b[low]), min(box_a[high], box_b[high]))
                gap = (lower[2], span[0], upper[0], span[1]) if axis == 0 else (span[0], lower[3], span[1], upper[1])
                if any(overlap(gap, box) for name, box in blocks.items() if name not in (a, b)):
                    continue
                if width > widest:
                    widest, worst = width, f"{a} to {b}"
    report.result("channels", widest <= MAX_CHANNEL_UM + 1e-3,
                  f"widest {widest:.2f} um ({worst or 'none'}), limit {MAX_CHANNEL_UM}")


def check_notch(report, design, macros, routing_layers):
    llx, lly, urx, ury = design.die
    notch = ((llx + urx) / 2, (lly + ury) / 2, urx, ury)
    inside = [name for name in design.components
              if design.components[name][0] in macros and overlap(footprint(design, macros, name), notch)]
    report.result("notch.cells", not inside, f"{len(inside)} instances in the notch {inside[:3]}")
    covered = any(contains(rect, notch) for rect in design.placement_blockages)
    report.result("notch.placement", covered, "placement blockage over the notch")
    missing = [layer for layer in routing_layers
               if not any(name == layer and contains(rect, notch) for name, rect in design.layer_blockages)]
    report.result("notch.routing", not missing, f"layers without a routing blockage: {missing or 'none'}")
    grid = [(net, layer) for net, layer, rect in design.special_shapes if overlap(rect, notch)]
    report.result("notch.grid", not grid, f"{len(grid)} supply shapes in the notch")
    pins = [name for name, (layer, x, y) in design.pins.items()
            if notch[0] + EDGE_TOLERANCE_UM < x and notch[1] + EDGE_TOLERANCE_UM < y]
    report.result("notch.pins", not pins, f"{len(pins)} pins on the notch edges")


def pin_side(design, x, y):
    llx, lly, urx, ury = design.die
    distances = {"left": x - llx, "right": urx - x, "bottom": y - lly, "top": ury - y}
    return min(distances, key=distances.get)


def check_pins(report, design, rules, level):
    wrong = []
    for name, (layer, x, y) in design.pins.items():
        expected = next((side for pattern, side in rules if re.match(pattern, name)), None)
        if expected != pin_side(design, x, y):
            wrong.append(name)
    report.result("pins.sides", not wrong, f"{len(wrong)} of {len(design.pins)} pins off their side {wrong[:3]}")
    if level == "top":
        centres = []
        for pair in range(4):
            xs = [design.pins[f"s_data[{bit}]"][1] for bit in range(SCORE_PAIR_BITS * pair, SCORE_PAIR_BITS * (pair + 1))
                  if f"s_data[{bit}]" in design.pins]
            centres.append(sum(xs) / len(xs) if xs else math.nan)
        ordered = all(a > b for a, b in zip(centres, centres[1:]))
        report.result("pins.score_pairs", ordered, "pair centres east to west " + " ".join(f"{x:.1f}" for x in centres))


def check_orientation(report, design, macros):
    faults, count = [], 0
    for name, (master, x, y, orient) in design.components.items():
        match = re.search(r"u_buf_(\d+)_(\d+)", name)
        if master not in macros or not macros[master].block or not match:
            continue
        count += 1
        tile = f"u_tile_{match.group(1)}"
        edge = pin_edge(macros[master], r".", orient)
        if tile not in design.components or edge is None:
            faults.append(f"{name}: no tile or pin edge")
            continue
        gap = faces(footprint(design, macros, name), edge, footprint(design, macros, tile))
        if gap is None or gap < 0 or gap > MAX_CHANNEL_UM + 1e-3:
            faults.append(f"{name} ({orient}) pins {edge} miss {tile}")
            continue
        tile_master = macros[design.components[tile][0]]
        tile_edge = pin_edge(tile_master, r"wr_|rd_", design.components[tile][3])
        back = faces(footprint(design, macros, tile), tile_edge, footprint(design, macros, name)) if tile_edge else None
        if back is None:
            faults.append(f"{tile} word pins ({tile_edge}) miss {name}")
    report.result("macros.orientation", count > 0 and not faults,
                  f"{count} RAMs, {len(faults)} not facing their tile {faults[:2]}")


def check_layers(report, design, level):
    limit = layer_number(TOP_SIGNAL_LAYER[level])
    high = sorted({layer for layer, x, y in design.pins.values() if layer_number(layer) > limit} |
                  {layer for layer in design.net_layers if layer_number(layer) > limit})
    report.result("layers.signal", not high, f"pins or wires above {TOP_SIGNAL_LAYER[level]}: {high or 'none'}")
    supply_limit = layer_number(TOP_SUPPLY_LAYER[level])
    high = sorted({layer for net, layer, rect in design.special_shapes if layer_number(layer) > supply_limit})
    report.result("layers.supply", not high, f"supply shapes above {TOP_SUPPLY_LAYER[level]}: {high or 'none'}")


def check_scan(report, design, macros, level):
    sinks = {}
    driver_net = {}
    for net, terminals in design.nets.items():
        for owner, pin in terminals:
            sinks.setdefault(net, []).append((owner, pin))
            if owner != "PIN" and owner in design.components:
                master = macros.get(design.components[owner][0])
                if master and master.pins.get(pin, ["", []])[0] == "OUTPUT":
                    driver_net[(owner, pin)] = net
            elif owner == "PIN":
                driver_net.setdefault(("PIN", pin), net)

    def output_of(owner, pin):
        master = design.components[owner][0]
        if master == "smx_tile":
            match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
            return driver_net.get((owner, f"scan_out[{match.group(1)}]")) if match else None
        return driver_net.get((owner, "QN")) or driver_net.get((owner, "Q"))

    # Scan pins that a net reaches directly or through a few buffers, which
    # repair may have put on the chain. Functional loads of a flop's output
    # are passed over.
    def next_scan_pins(net):
        found, frontier, visited = [], [(net, 0)], set()
        while frontier:
            current, depth = frontier.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for owner, pin in sinks.get(current, []):
                if owner == "PIN":
                    if pin.startswith("scan_out["):
                        found.append((owner, pin))
                    continue
                master = design.components[owner][0]
                if (master.startswith("SDF") and pin == "SI") or (master == "smx_tile" and pin.startswith("scan_in[")):
                    found.append((owner, pin))
                elif re.match(r"(BUF|INV|HB|CKINV)", master) and pin == "A" and depth < 64:
                    frontier.append((driver_net.get((owner, "Y")), depth + 1))
        return found

    flops = {name for name, (master, *_) in design.components.items() if master.startswith("SDF")}
    seen, complete = set(), 0
    for port in sorted(name for name in design.pins if re.fullmatch(r"scan_in\[\d+\]", name)):
        net, steps = driver_net.get(("PIN", port)), 0
        while net and steps <= len(flops) + 16:
            steps += 1
            found = next_scan_pins(net)
            if len(found) != 1:
                break
            owner, pin = found[0]
            if owner == "PIN":
                complete += 1
                break
            if owner in flops:
                seen.add(owner)
            net = output_of(owner, pin)
    report.result("scan.chains", complete == SCAN_CHAINS[level],
                  f"{complete} complete chains, target {SCAN_CHAINS[level]}")
    report.result("scan.flops", flops and seen == flops, f"{len(seen)} of {len(flops)} scan flops on a chain")


def check_utilization(report, design, macros, level):
    row_area = sum(count * step / design.unit * SITE_HEIGHT.get(site, math.nan)
                   for site, x, y, count, step in design.rows)
    cells = sum(macros[master].width * macros[master].height for master, *_ in design.components.values()
                if master in macros and not macros[master].block and not master.startswith(("FILLER", "DECAP")))
    utilization = cells / row_area if row_area else 0.0
    if level == "tile":
        low = TILE_UTILIZATION / CELL_GROWTH - UTILIZATION_MARGIN
        high = TILE_UTILIZATION + UTILIZATION_MARGIN
        report.result("utilization", low <= utilization <= high,
                      f"{100 * utilization:.1f}% of the rows, allowed {100 * low:.1f} to {100 * high:.1f}%")
    else:
        print(f"INFO  utilization          {100 * utilization:.1f}% of the top's rows")


def main():
    parser = argparse.ArgumentParser(description="Check a placed DEF against the floorplan and scan targets.")
    parser.add_argument("--level", choices=["top", "tile"], required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, help="the level's config.mk")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    args = parser.parse_args()

    macros, routing_layers = read_lefs(args.lef)
    design = read_def(args.def_file)
    settings = read_settings(args.settings, args.level)
    missing = sorted({master for master, *_ in design.components.values() if master not in macros})
    if design.die is None or missing or not routing_layers:
        print(f"FAIL  inputs                 die {design.die}, masters without LEF {missing[:5]}, "
              f"routing layers {routing_layers}")
        return 1

    report = Report()
    check_settings(report, settings, args.level)
    if args.level == "top":
        check_channels(report, design, macros)
        check_notch(report, design, macros, routing_layers)
        check_orientation(report, design, macros)
    check_pins(report, design, TOP_PIN_SIDES if args.level == "top" else TILE_PIN_SIDES, args.level)
    check_layers(report, design, args.level)
    check_scan(report, design, macros, args.level)
    check_utilization(report, design, macros, args.level)
    print(f"{'FLOORPLAN PASS' if report.failures == 0 else f'FLOORPLAN FAIL ({report.failures})'}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
