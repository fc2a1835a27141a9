#!/usr/bin/env python3
# ============================================================================
# flat_timing.py
# Flat timing and clock arrivals across top and tiles
# ============================================================================

import argparse
import csv
import os
import re
import subprocess
import sys
import time
from pathlib import Path

PASS = 0
MISSED = 1
CANNOT_RUN = 2

ROOT = Path(__file__).resolve().parent.parent
LAYOUT_SCRIPT = ROOT / "tools" / "hooks" / "layout_script.sh"
FLAT_TCL = ROOT / "flow" / "flat" / "flat_timing.tcl"

MODES = {
    "func": ROOT / "constraints" / "smx_top.func.sdc",
    "shift": ROOT / "constraints" / "smx_top.shift.sdc",
}
CORNERS = ("SS", "FF")
WORST_PATHS = 5

# Clock figures of the architecture, reported against, not judged
TILE_INSERTION_PLAN = 150.0
RAM_LEAD_PLAN = 60.0


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def environment_files(name):
    value = os.environ.get(name, "").split()
    if not value:
        raise CannotRun(f"{name} is not set (run through make, which takes it from the platform settings)")
    for path in value:
        if not Path(path).is_file():
            raise CannotRun(f"missing {path} (from {name})")
    return value


def need_file(path):
    if not Path(path).is_file():
        raise CannotRun(f"missing {path}")
    return str(path)


def top_flow_figures(summary):
    """Worst setup and hold slack (ps) of the top's own final stage."""
    figures = {}
    if summary.is_file():
        for check, kind in (("setup", "max"), ("hold", "min")):
            match = re.search(rf"^{check}\s+worst slack {kind} ([-\d.]+)", summary.read_text(), re.M)
            if match:
                figures[check] = float(match.group(1))
    return figures


def tile_signoff_figures(table):
    """Worst setup and hold slack (ps) of the tile's sign-off run."""
    figures = {}
    if table.is_file():
        with open(table, newline="") as handle:
            for row in csv.DictReader(handle):
                if row.get("name") == "smx_tile" and row.get("figure") in ("setup_slack_ns", "hold_slack_ns"):
                    figures[row["figure"].split("_")[0]] = 1000.0 * float(row["value"])
    return figures


# ----------------------------------------------------------------------------
# One session
# ----------------------------------------------------------------------------
def run_session(mode, corner, sdc, inputs, work, threads, timeout, clocks):
    folder = work / f"{mode}_{corner.lower()}"
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*.rpt"):
        stale.unlink()
    log = folder / "run.log"
    environment = dict(os.environ,
                       THREADS=str(threads),
                       FLAT_DIR=str(folder),
                       FLAT_SDC=str(sdc),
                       FLAT_LIBS=" ".join(inputs["libs"][corner]),
                       FLAT_CLOCK_REPORT="1" if clocks else "0",
                       MACRO_LEFS=inputs["ram_lef"],
                       TOP_NETLIST=inputs["top_netlist"],
                       TOP_SPEF=inputs["top_spef"],
                       TILE_NETLIST=inputs["tile_netlist"],
                       TILE_SPEF=inputs["tile_spef"])
    start = time.monotonic()
    try:
        result = subprocess.run([str(LAYOUT_SCRIPT), str(FLAT_TCL), str(log), str(threads)],
                                cwd=ROOT, env=environment, stdout=subprocess.DEVNULL,
                                stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{mode} {corner}: session passed {timeout} s, see {log}")
    seconds = time.monotonic() - start
    if result.returncode != 0:
        raise CannotRun(f"{mode} {corner}: session ended with exit {result.returncode}, see {log}")

    summary = folder / "summary.rpt"
    if not summary.is_file():
        raise CannotRun(f"{mode} {corner}: no {summary}")
    text = summary.read_text()
    figures = {"seconds": seconds, "folder": folder}
    for check, kind in (("setup", "max"), ("hold", "min")):
        worst = re.search(rf"^{check}\s+worst slack {kind} ([-\d.]+)", text, re.M)
        tns = re.search(rf"^{check}\s+tns {kind} ([-\d.]+)", text, re.M)
        if not worst or not tns:
            raise CannotRun(f"{mode} {corner}: no {check} slack in {summary}")
        figures[check] = float(worst.group(1))
        figures[check + "_tns"] = float(tns.group(1))
        figures[check + "_paths"] = read_paths(folder / f"{check}_paths.rpt")

    for check in ("setup", "hold"):
        inside = re.search(rf"^tile_{check}\s+([-\d.]+)$", text, re.M)
        if not inside:
            raise CannotRun(f"{mode} {corner}: no {check} slack inside the tiles in {summary}")
        figures["tile_" + check] = float(inside.group(1))

    unannotated = int(re.search(r"^unannotated\s+(\d+)", text, re.M).group(1))
    figures["open_outputs"] = int(re.search(r"^open_outputs\s+(\d+)", text, re.M).group(1))
    figures["tiles"] = re.search(r"^tiles\s+(.*)$", text, re.M).group(1).split()
    if unannotated:
        pins = re.findall(r"^unannotated_pin (\S+)", text, re.M)
        raise CannotRun(f"{mode} {corner}: {unannotated} drivers with loads have no parasitics, "
                        f"for example {', '.join(pins[:3])}")
    if len(figures["tiles"]) != 8:
        raise CannotRun(f"{mode} {corner}: {len(figures['tiles'])} tile copies linked, not 8")

    if clocks:
        table = folder / "clocks.tsv"
        if not table.is_file():
            raise CannotRun(f"{mode} {corner}: no {table}")
        figures["clocks"] = read_clocks(table)
    return figures


def read_paths(report):
    """Start, end, slack and both clock latencies of the worst paths."""
    if not report.is_file():
        raise CannotRun(f"missing {report}")
    paths = []
    for block in report.read_text().split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*([-\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        latencies = re.findall(r"^\s*([-\d.]+)\s+[-\d.]+\s+clock network delay \(propagated\)", block, re.M)
        if not end or not slack:
            raise CannotRun(f"cannot read a path of {report}")
        paths.append({
            "start": start,
            "end": end.group(1),
            "slack": float(slack.group(1)),
            "launch": float(latencies[0]) if latencies else None,
            "capture": float(latencies[1]) if len(latencies) > 1 else None,
        })
    return sorted(paths, key=lambda path: path["slack"])[:WORST_PATHS]


def read_clocks(table):
    rows = {}
    for line in table.read_text().splitlines():
        group, name, count, mean, low, high = line.split("\t")
        if count == "0":
            raise CannotRun(f"no clock arrival for {group} {name} in {table}")
        rows[(group, name)] = {"count": int(count), "mean": float(mean), "min": float(low), "max": float(high)}
    return rows


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def signed(value):
    return "n/a" if value is None else f"{value:+.1f}"


def short(name, width=48):
    return name if len(name) <= width else "..." + name[-(width - 3):]


def slack_lines(results, tile_figures, top_figures):
    lines = ["Flat slack (ps), one session a mode and corner",
             f"  {'mode':<6} {'corner':<6} {'setup':>8} {'TNS':>11} {'hold':>8} {'TNS':>11} "
             f"{'tile setup':>11} {'tile hold':>10} {'time':>7}"]
    for (mode, corner), figures in results.items():
        lines.append(f"  {mode:<6} {corner:<6} {signed(figures['setup']):>8} {figures['setup_tns']:>11.1f} "
                     f"{signed(figures['hold']):>8} {figures['hold_tns']:>11.1f} "
                     f"{signed(figures['tile_setup']):>11} {signed(figures['tile_hold']):>10} "
                     f"{figures['seconds']:>6.0f}s")
    lines.append("  tile setup and tile hold are the worst at register endpoints inside the tiles")
    lines.append("")

    lines.append("Flat against hierarchical (ps)")
    lines.append(f"  {'figure':<22} {'flat':>8} {'in tiles':>9} {'tile sign-off':>14} {'top flow':>9}")
    for check, corner in (("setup", "SS"), ("hold", "FF")):
        flat = [figures[check] for (mode, name), figures in results.items() if name == corner]
        inside = [figures["tile_" + check] for (mode, name), figures in results.items() if name == corner]
        lines.append(f"  {check + ' at ' + corner + ', worst mode':<22} {signed(min(flat)):>8} "
                     f"{signed(min(inside)):>9} {signed(tile_figures.get(check)):>14} "
                     f"{signed(top_figures.get(check)):>9}")
    lines.append("")
    return lines


def path_lines(results):
    lines = []
    for (mode, corner), figures in results.items():
        check = "setup" if corner == "SS" else "hold"
        lines.append(f"Worst {check} paths, {mode} at {corner} (ps; launch and capture clock latency)")
        lines.append(f"  {'slack':>7} {'launch':>7} {'capture':>7}  start -> end")
        for path in figures[check + "_paths"]:
            launch = "-" if path["launch"] is None else f"{path['launch']:.1f}"
            capture = "-" if path["capture"] is None else f"{path['capture']:.1f}"
            lines.append(f"  {path['slack']:>+7.1f} {launch:>7} {capture:>7}  "
                         f"{short(path['start'])} -> {short(path['end'])}")
        lines.append("")
    return lines


def clock_lines(results):
    lines = []
    for (mode, corner), figures in results.items():
        clocks = figures.get("clocks")
        if not clocks:
            continue
        top = clocks[("registers", "top")]
        lines.append(f"Clock arrival at {corner} ({mode}; ps, midway between early and late)")
        lines.append(f"  {'registers':<22} {'count':>6} {'mean':>7} {'min':>7} {'max':>7} {'skew':>6}")
        for (group, name), label in ((("registers", "top"), "top level, all"),
                                     (("ports", "inputs"), "from s_valid, s_data"),
                                     (("ports", "outputs"), "to s_ready, a_, st_"),
                                     (("ports", "all"), "port registers")):
            row = clocks[(group, name)]
            lines.append(f"  {label:<22} {row['count']:>6} {row['mean']:>7.1f} {row['min']:>7.1f} "
                         f"{row['max']:>7.1f} {row['max'] - row['min']:>6.1f}")
        ports = clocks[("ports", "all")]
        spread = max(ports["max"] - ports["mean"], ports["mean"] - ports["min"])
        lines.append(f"  port registers reach {spread:.1f} ps from their own mean")
        lines.append("")

        lines.append(f"  {'tile':<10} {'entry':>7} {'count':>6} {'mean':>7} {'min':>7} {'max':>7} "
                     f"{'insertion':>10} {'to top':>7}")
        for tile in figures["tiles"]:
            entry = clocks[("entry", tile)]["mean"]
            row = clocks[("tile", tile)]
            lines.append(f"  {tile:<10} {entry:>7.1f} {row['count']:>6} {row['mean']:>7.1f} {row['min']:>7.1f} "
                         f"{row['max']:>7.1f} {row['mean'] - entry:>10.1f} {row['mean'] - top['mean']:>+7.1f}")
        lines.append(f"  insertion is the tile's mean less its entry (plan {TILE_INSERTION_PLAN:.0f} ps); "
                     f"to top is the tile's mean less the top's")
        lines.append("")

        lines.append(f"  {'RAM':<18} {'clock':>7} {'drivers':>8} {'mean':>7} {'lead':>6}")
        for (group, name), row in clocks.items():
            if group != "ram":
                continue
            drivers = clocks[("drivers", name)]
            lines.append(f"  {name:<18} {row['mean']:>7.1f} {drivers['count']:>8} {drivers['mean']:>7.1f} "
                         f"{drivers['mean'] - row['mean']:>6.1f}")
        lines.append(f"  lead is the driving registers' mean less the RAM clock (plan about {RAM_LEAD_PLAN:.0f} ps)")
        lines.append("")
    return lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Flat timing of smx_top with every tile copy in place")
    parser.add_argument("--top", default=str(ROOT / "build" / "smx_top" / "final"),
                        help="folder with smx_top.v, smx_top.spef and the flow's summary.rpt")
    parser.add_argument("--tile", default=str(ROOT / "build" / "smx_tile" / "final"),
                        help="folder with smx_tile.v and smx_tile.spef")
    parser.add_argument("--tile-spef", help="tile parasitics in place of the tile folder's")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="constraints of a mode (default: func and shift from constraints/)")
    parser.add_argument("--signoff-figures", default=str(ROOT / "runs" / "signoff.csv"),
                        help="figures of the tile's sign-off run")
    parser.add_argument("--work", default=str(ROOT / "build" / "flat"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    top = Path(args.top)
    tile = Path(args.tile)

    try:
        modes = {}
        for pair in args.sdc:
            mode, _, path = pair.partition("=")
            if not mode or not path:
                raise CannotRun(f"--sdc wants MODE=FILE, not {pair}")
            modes[mode] = Path(path).resolve()
        modes = modes or dict(MODES)
        for path in modes.values():
            need_file(path)

        inputs = {
            "libs": {corner: environment_files(f"LIBS_{corner}") + environment_files("RAM_LIB")
                     for corner in CORNERS},
            "ram_lef": " ".join(environment_files("RAM_LEF")),
            "top_netlist": need_file(top / "smx_top.v"),
            "top_spef": need_file(top / "smx_top.spef"),
            "tile_netlist": need_file(tile / "smx_tile.v"),
            "tile_spef": need_file(Path(args.tile_spef) if args.tile_spef else tile / "smx_tile.spef"),
        }
        environment_files("TECH_LEF")
        environment_files("CELL_LEFS")
        if not LAYOUT_SCRIPT.is_file():
            raise CannotRun(f"missing {LAYOUT_SCRIPT}")

        # Corners one after the other, the clock report with the first mode
        results = {}
        for index, (mode, sdc) in enumerate(modes.items()):
            for corner in CORNERS:
                print(f"flat_timing: {mode} {corner}", file=sys.stderr, flush=True)
                results[(mode, corner)] = run_session(mode, corner, sdc, inputs, work, args.threads,
                                                      args.timeout, clocks=index == 0)
    except CannotRun as error:
        print(f"flat_timing: cannot run: {error}")
        print("FLAT TIMING CANNOT RUN")
        return CANNOT_RUN

    tile_figures = tile_signoff_figures(Path(args.signoff_figures))
    top_figures = top_flow_figures(top / "summary.rpt")

    lines = [f"Top {top}", f"Tile {tile}", ""]
    lines += slack_lines(results, tile_figures, top_figures)
    lines += path_lines(results)
    lines += clock_lines(results)

    failures = [f"{check} {mode} {corner} {figures[check]:+.1f} ps"
                for (mode, corner), figures in results.items()
                for check in ("setup", "hold") if figures[check] < 0]
    if failures:
        lines.append("Negative slack: " + ", ".join(failures))
        lines.append("FLAT TIMING FAIL")
    else:
        lines.append("FLAT TIMING PASS")

    text = "\n".join(lines)
    (work / "flat_timing.rpt").write_text(text + "\n")
    print(text)
    return MISSED if failures else PASS


if __name__ == "__main__":
    sys.exit(main())
