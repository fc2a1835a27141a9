#!/usr/bin/env python3
# ============================================================================
# power_loads_top.py
# Power of the routed top at full, idle and decode load
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import power_loads
import scan_shift
from power_loads import BUSY_TILE, IDLE_TILE, LAYOUT_SCRIPT, LIMITS, LOADS, TILES, WRAPPER
from scan_shift import CannotRun, RAM_CHECK, RAM_MODEL, ROOT, SIMULATE

PASS = 0
MISSED = 1
CANNOT_RUN = 2

POWER_TCL = ROOT / "flow" / "power" / "power_loads_top.tcl"
RAM = "fakeram7_64x256"
RAMS = 16
TILE = "smx_tile"
SCOPE = "smx_power_tb/bench/dut"
CLOCK = "core_clk"
RAM_NAMES = [f"u_buf_{tile}_{half}.u_ram" for tile in range(TILES) for half in (0, 1)]
SHOWN_RAMS = [f"u_buf_{tile}_0.u_ram" for tile in (IDLE_TILE, BUSY_TILE)]

NUMBER = r"([-\d.eE+]+)"


# ----------------------------------------------------------------------------
# Layout files
# ----------------------------------------------------------------------------
def snapshot(sources, folder):
    """Copies the layout files into the work folder under the names given,
    so that a rebuild of the top during the run cannot mix two layouts."""
    folder.mkdir(parents=True, exist_ok=True)
    for path, name in sources:
        if not path.is_file():
            raise CannotRun(f"missing {path}")
        before = path.stat()
        shutil.copyfile(path, folder / name)
        after = path.stat()
        if (before.st_size, before.st_mtime_ns) != (after.st_size, after.st_mtime_ns):
            raise CannotRun(f"{path} changed while it was copied, run again")


def check_complete(stage, design):
    """The final stage deletes its database first and writes it last, so a
    database older than its netlist or parasitics marks a stage in progress."""
    database = stage / f"{design}.odb"
    for suffix in ("v", "spef"):
        other = stage / f"{design}.{suffix}"
        if not database.is_file() or not other.is_file():
            raise CannotRun(f"missing {database} or {other}")
        if other.stat().st_mtime_ns > database.stat().st_mtime_ns:
            raise CannotRun(f"{other} is newer than {database}, so the stage is being rewritten; run again")


# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
def read_module(netlist, name):
    parsed = scan_shift.parse_netlist(netlist)
    if name not in parsed:
        raise CannotRun(f"{netlist} holds no module {name}")
    return parsed[name]


def write_sources(top, layout, work):
    """File list of the bench around the routed top with the routed tile in
    each tile slot, and the cell shim that both netlists need."""
    modules = {"smx_top": top, TILE: read_module(layout / f"{TILE}.v", TILE)}
    cell_types = set()
    for module in modules.values():
        cell_types.update(cell for cell, _ in module.instances.values() if cell not in modules)
    unknown = [cell for cell in cell_types if not scan_shift.CELL_NAME.match(cell) and cell != RAM]
    if unknown:
        raise CannotRun(f"no model for {', '.join(sorted(unknown))}")
    shim, _ = scan_shift.write_cell_shim(cell_types, work / "cells.v")

    design = json.loads((ROOT / "design.json").read_text())
    package = [name for name in design["files"] if name.endswith("_pkg.sv")]
    return ([str(ROOT / name) for name in package] + shim
            + [str(RAM_MODEL), str(RAM_CHECK), str(layout / "smx_top.v"), str(layout / f"{TILE}.v")]
            + [str(ROOT / name) for name in design["bench"]["files"]])


def simulate(load, sources, work, timeout):
    """Runs the bench on the routed top and dumps the top's nets and the
    two measured tiles from the first cycle with s_ready."""
    work.mkdir(parents=True, exist_ok=True)
    vcd = work / f"{load}.vcd"
    dumps = ["    $dumpvars(1, bench.dut);"]
    dumps += [f"    $dumpvars(2, bench.dut.u_tile_{tile});" for tile in (BUSY_TILE, IDLE_TILE)]
    wrapper = work / "smx_power_tb.sv"
    wrapper.write_text(WRAPPER.format(vcd=vcd, dumps="\n".join(dumps)))

    file_list = work / "bench.f"
    file_list.write_text("\n".join(sources + [str(wrapper), f"+test={LOADS[load]}"]) + "\n")

    log = work / "bench.log"
    try:
        with open(log, "w") as output:
            result = subprocess.run([str(SIMULATE), str(file_list), "smx_power_tb", "1", str(work / "sim")],
                                    cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{load}: bench passed {timeout} s, see {log}")
    text = log.read_text(errors="replace")
    if result.returncode != 0 or "BENCH PASS" not in text:
        raise CannotRun(f"{load}: bench on the routed top did not pass (exit {result.returncode}), see {log}")
    if not vcd.is_file():
        raise CannotRun(f"{load}: no activity file {vcd}")
    return vcd


# ----------------------------------------------------------------------------
# RAM clock pins
# ----------------------------------------------------------------------------
def ram_clock_nets(top):
    """Net on the clock pin of each RAM in the simulated top netlist."""
    nets = {}
    for name in RAM_NAMES:
        cell, pins = top.instances.get(name, (None, {}))
        if cell != RAM:
            raise CannotRun(f"no {RAM} instance {name} in the top netlist")
        net = pins.get("clk", [])
        if len(net) != 1 or net[0].startswith("const:"):
            raise CannotRun(f"clock pin of {name} is not on a net in the top netlist")
        nets[name] = net[0]

    # Stop on a net that reaches only the RAM pin. Nothing drives it, so the
    # dump would hold the simulator's default level for it.
    users = {net: 0 for net in nets.values()}
    for cell, pins in top.instances.values():
        for bits in pins.values():
            for bit in bits:
                if bit in users:
                    users[bit] += 1
    ports = {bit for port in top.ports for bit in top.port_bits(port)}
    aliases = {bit for pair in top.assigns for bit in pair}
    for name, net in nets.items():
        if users[net] < 2 and net not in ports and net not in aliases:
            raise CannotRun(f"net {net} on the clock pin of {name} is not found elsewhere in the top netlist")
    return nets


def ram_clock_rates(load, vcd, nets):
    """Transitions per core clock cycle and share of cycles with a rising
    edge of each RAM clock net, from the dump that the power run reads."""
    wanted = set(nets.values()) | {CLOCK}
    target = SCOPE.split("/")
    scope = []
    codes = {}
    with open(vcd, errors="replace") as handle:

        # Declarations of the top's own scope
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$enddefinitions":
                break
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and scope == target and words[2] == "1":
                reference = words[4].lstrip("\\")
                if len(words) == 7 and words[5].startswith("["):
                    reference += words[5]
                if reference in wanted:
                    codes.setdefault(words[3], []).append(reference)

        # Value changes
        levels = dict.fromkeys(codes, "x")
        counts = {code: [0, 0] for code in codes}
        settled = set()
        for line in handle:
            value = line[0]
            if value not in "01xXzZ":
                continue
            code = line[1:].strip()
            if code not in levels:
                continue
            if value in "01":
                settled.add(code)
                if levels[code] in "01" and value != levels[code]:
                    counts[code][0] += 1
                    counts[code][1] += value == "1"
            levels[code] = value

    # Edges are counted only between known levels, so the first value of the
    # dump and any stretch at X or Z add none.
    found = {}
    for code, references in codes.items():
        for reference in references:
            found[reference] = (counts[code], code in settled)
    for net in sorted(wanted):
        if net not in found:
            raise CannotRun(f"{load}: {vcd} has no activity of net {net} in {SCOPE}")
    clock_transitions, clock_rises = found[CLOCK][0]
    if clock_rises == 0:
        raise CannotRun(f"{load}: {CLOCK} does not toggle in {vcd}")

    # Cycles are half the transitions of core_clk in the same dump, so a RAM
    # clocked in every cycle shows exactly 2.0.
    cycles = clock_transitions / 2
    rates = {}
    for name, net in nets.items():
        (transitions, rises), known = found[net]
        if not known:
            raise CannotRun(f"{load}: net {net} on the clock pin of {name} never has a known level in {vcd}")
        rates[name] = (transitions / cycles, rises / clock_rises)
    return {"cycles": cycles, "rates": rates}


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
def analyze_top(load, vcd, layout, work, threads, timeout):
    log = work / f"power_{load}_top.log"
    libraries = power_loads.tt_libraries() + [str(layout / f"{RAM}.lib"), str(layout / f"{TILE}_tt.lib")]
    environment = dict(os.environ,
                       POWER_DB=str(layout / "smx_top.odb"),
                       POWER_SDC=str(ROOT / "constraints" / "smx_top.sdc"),
                       POWER_SPEF=str(layout / "smx_top.spef"),
                       POWER_LIBS=" ".join(libraries),
                       POWER_VCD=str(vcd),
                       POWER_SCOPE=SCOPE,
                       POWER_MACROS=f"{RAM} {TILE}",
                       FLOW_HOOKS=str(LAYOUT_SCRIPT.parent / "power"))
    try:
        result = subprocess.run([str(LAYOUT_SCRIPT), str(POWER_TCL), str(log), str(threads)],
                                env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"power of {load} on the top passed {timeout} s, see {log}")
    text = log.read_text(errors="replace") if log.is_file() else ""
    if result.returncode != 0:
        raise CannotRun(f"power of {load} on the top ended with exit {result.returncode}, see {log}")

    groups = {}
    for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        match = re.search(rf"^{name}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}", text, re.M)
        if not match:
            raise CannotRun(f"no {name} power in {log}")
        groups[name] = [float(value) for value in match.groups()]
    annotated = re.search(r"^vcd\s+(\d+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not annotated or not unannotated:
        raise CannotRun(f"no annotation count in {log}")

    # Pins without simulated activity would get the tool's default rate,
    # which swamps an idle load, so more than 1% of them stops the run.
    share = int(annotated.group(1)) / max(1, int(annotated.group(1)) + int(unannotated.group(1)))
    if share < 0.99:
        raise CannotRun(f"only {100 * share:.1f}% of the pins of the top have activity at {load}, see {log}")

    macros = {RAM: {}, TILE: {}}
    current = None
    for line in text.splitlines():
        if line.startswith("macro "):
            current = macros.get(line.split()[1])
            continue
        match = re.match(rf"^\s*{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+(\S+)$", line)
        if match and current is not None:
            current[match.group(5)] = float(match.group(4))
    if len(macros[RAM]) != RAMS or len(macros[TILE]) != TILES:
        raise CannotRun(f"{len(macros[RAM])} RAMs and {len(macros[TILE])} tiles reported in {log}, "
                        f"expected {RAMS} and {TILES}")

    # The macro group holds the RAMs and the tiles' abstracts. The abstracts'
    # share is the top's wire on the tile outputs, which the tile's own run
    # already covers with the constraint's output load, so it is dropped.
    rams = sum(macros[RAM].values())
    abstracts = sum(macros[TILE].values())
    if abs(groups["Macro"][3] - rams - abstracts) > 1e-3 * max(groups["Macro"][3], 1e-9):
        raise CannotRun(f"macro power {groups['Macro'][3]:.6e} W is not the RAMs' and tiles' sum in {log}")
    return {
        "cells": groups["Total"][3] - groups["Macro"][3],
        "clock": groups["Clock"][3],
        "rams": rams,
        "annotated": f"{100 * share:.1f}%",
    }


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Power of the routed top with its tiles and RAMs at three loads")
    parser.add_argument("--stage", default=str(ROOT / "build" / "smx_top" / "final"),
                        help="folder with smx_top.odb, .v and .spef")
    parser.add_argument("--tile-stage", default=str(ROOT / "build" / TILE / "final"),
                        help="folder with smx_tile.odb, .v and .spef")
    parser.add_argument("--tile-lib", default=str(ROOT / "build" / TILE / "abstract" / f"{TILE}_tt.lib"),
                        help="typical timing view of the tile")
    parser.add_argument("--vcd", action="append", default=[], metavar="LOAD=FILE",
                        help="activity of a load from FILE, written by an earlier run, instead of a bench run")
    parser.add_argument("--work", default=str(ROOT / "build" / "verif" / "power_loads_top"))
    parser.add_argument("--threads", type=int, default=4, help="threads of each power run")
    parser.add_argument("--jobs", type=int, default=1, help="simulations or power runs at once")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a step")
    args = parser.parse_args()

    stage = Path(args.stage)
    tile_stage = Path(args.tile_stage)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    given = {}
    for pair in args.vcd:
        load, _, path = pair.partition("=")
        if load not in LOADS or not path:
            print(f"power_loads_top: cannot run: --vcd wants one of {', '.join(LOADS)}=FILE", file=sys.stderr)
            return CANNOT_RUN
        given[load] = Path(path)

    seconds = {}

    def timed(step, function, *arguments):
        start = time.monotonic()
        result = function(*arguments)
        seconds[step] = time.monotonic() - start
        return result

    try:
        power_loads.tt_libraries()
        ram_lib = Path(os.environ.get("RAM_LIB", ""))
        if not ram_lib.is_file():
            raise CannotRun(f"RAM_LIB is not set or missing ({ram_lib})")

        # Layout files
        layout = work / "layout"
        check_complete(stage, "smx_top")
        check_complete(tile_stage, TILE)
        files = [(folder / f"{design}.{suffix}", f"{design}.{suffix}")
                 for folder, design in ((stage, "smx_top"), (tile_stage, TILE)) for suffix in ("odb", "v", "spef")]
        files += [(ram_lib, f"{RAM}.lib"), (Path(args.tile_lib), f"{TILE}_tt.lib")]
        timed("copy layout", snapshot, files, layout)
        check_complete(stage, "smx_top")

        # RAM clock nets
        top_netlist = timed("top netlist", read_module, layout / "smx_top.v", "smx_top")
        ram_nets = ram_clock_nets(top_netlist)

        # Activity of each load
        vcds = dict(given)
        if len(given) < len(LOADS):
            sources = timed("netlists and cell shim", write_sources, top_netlist, layout, work)
            with ThreadPoolExecutor(max_workers=args.jobs) as pool:
                jobs = {load: pool.submit(timed, f"bench {load}", simulate, load, sources, work / load, args.timeout)
                        for load in LOADS if load not in given}
                vcds.update({load: job.result() for load, job in jobs.items()})
        for load, path in vcds.items():
            if not path.is_file():
                raise CannotRun(f"missing activity file {path}")

        # RAM clock rates of each load
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            jobs = {load: pool.submit(timed, f"RAM clocks {load}", ram_clock_rates, load, vcds[load], ram_nets)
                    for load in LOADS}
            clocks = {load: job.result() for load, job in jobs.items()}

        # Power of each load on the top and on both measured tiles
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            top_jobs = {load: pool.submit(timed, f"power {load} top", analyze_top, load, vcds[load], layout,
                                          work, args.threads, args.timeout)
                        for load in LOADS}
            tile_jobs = {(load, tile): pool.submit(timed, f"power {load} tile {tile}", power_loads.analyze,
                                                   load, tile, vcds[load], layout, work, args.threads, args.timeout)
                         for load in LOADS for tile in (BUSY_TILE, IDLE_TILE)}
            top = {load: job.result() for load, job in top_jobs.items()}
            tile = {key: job.result()["total"] for key, job in tile_jobs.items()}
    except CannotRun as error:
        print(f"power_loads_top: cannot run: {error}", file=sys.stderr)
        return CANNOT_RUN

    # Tile array of each load
    tiles = {}
    for load in LOADS:
        if load == "decode":
            tiles[load] = tile[(load, BUSY_TILE)] + (TILES - 1) * tile[(load, IDLE_TILE)]
        else:
            tiles[load] = TILES * (tile[(load, BUSY_TILE)] + tile[(load, IDLE_TILE)]) / 2
    cells = {load: top[load]["cells"] + tiles[load] for load in LOADS}
    block = {load: cells[load] + top[load]["rams"] for load in LOADS}

    # Report
    print(f"smx_top at TT, 0.7 V, 25 C, {stage}, tiles {tile_stage}")
    print(f"{'load':<8}{'top cells W':>13}{'of it clock':>13}{'tiles W':>13}{'cells W':>13}"
          f"{'RAMs W':>13}{'block W':>13}{'annotated':>11}  window")
    for load in LOADS:
        first, last, unit = power_loads.vcd_span(vcds[load])
        window = f"{last - first} x {unit}" if first is not None else "empty"
        print(f"{load:<8}{top[load]['cells']:>13.6e}{top[load]['clock']:>13.6e}{tiles[load]:>13.6e}"
              f"{cells[load]:>13.6e}{top[load]['rams']:>13.6e}{block[load]:>13.6e}{top[load]['annotated']:>11}"
              f"  {window}")
    print(f"Tiles are {TILES} times the mean of tiles {BUSY_TILE} and {IDLE_TILE} at full and idle load, "
          f"and tile {BUSY_TILE} plus {TILES - 1} times tile {IDLE_TILE} at decode.")
    print("RAM power comes from the macro's typical Liberty, whose tables are flat, so it is an estimate.")

    print()
    print("RAM clock pins, transitions per cycle / share of cycles clocked")
    print(f"{'load':<8}{'cycles':>9}" + "".join(f"{name.split('.')[0]:>17}" for name in SHOWN_RAMS)
          + f"{f'mean of {RAMS}':>17}")
    for load in LOADS:
        rates = clocks[load]["rates"]
        shown = [rates[name] for name in SHOWN_RAMS]
        mean = tuple(sum(rate[index] for rate in rates.values()) / RAMS for index in (0, 1))
        print(f"{load:<8}{clocks[load]['cycles']:>9.0f}"
              + "".join(f"{f'{rate:.3f} / {100 * share:.1f}%':>17}" for rate, share in shown + [mean]))
    print(f"Rates are read on the RAM clock nets of the simulated netlist, against {CLOCK} in the same dump.")

    print()
    print(f"{'ratio':<34}{'value':>8}{'limit':>8}  verdict")
    failed = 0
    rows = [("idle / full, standard cells", cells["idle"] / cells["full"], LIMITS["idle"]),
            ("decode / full, standard cells", cells["decode"] / cells["full"], LIMITS["decode"]),
            ("idle / full, with RAMs", block["idle"] / block["full"], None),
            ("decode / full, with RAMs", block["decode"] / block["full"], None)]
    for name, value, limit in rows:
        if limit is None:
            print(f"{name:<34}{value:>8.3f}{'':>8}  (estimate)")
            continue
        verdict = "PASS" if value <= limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{name:<34}{value:>8.3f}{limit:>8.2f}  {verdict}")

    print()
    print(f"{'step':<28}{'seconds':>8}")
    for step, value in seconds.items():
        print(f"{step:<28}{value:>8.0f}")

    print(f"power_loads top: {'PASS' if not failed else 'FAIL'}")
    return PASS if not failed else MISSED


if __name__ == "__main__":
    sys.exit(main())
