#!/usr/bin/env python3
# ============================================================================
# power_loads.py
# Standard-cell power at full, idle and decode load
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import scan_shift
from scan_shift import CannotRun, ROOT, SIMULATE, RAM_MODEL, RAM_CHECK

PASS = 0
MISSED = 1
CANNOT_RUN = 2

LAYOUT_SCRIPT = ROOT / "tools" / "hooks" / "layout_script.sh"
POWER_TCL = ROOT / "flow" / "power" / "power_loads.tcl"

LOADS = {"full": "workload", "idle": "idle", "decode": "decode"}
LIMITS = {"idle": 0.15, "decode": 0.35}

# The decode run makes row slice 5 valid, so tile 5 works and tile 0 stays
# gated. The array of eight tiles is then estimated as one of each kind
# weighted 1 to 7.
BUSY_TILE = 5
IDLE_TILE = 0
TILES = 8

WRAPPER = """\
`timescale 1ns/1ps
module smx_power_tb;
  smx_tb bench ();
  initial begin
    wait (bench.core_rst_n === 1'b1 && bench.s_ready === 1'b1);
    @(posedge bench.core_clk);
    $dumpfile("{vcd}");
{dumps}
  end
endmodule
"""


# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
def simulate(load, netlist, work, timeout):
    """Runs the bench on RTL with the routed tile in every tile slot and
    dumps the nets of the two tiles from the first cycle with s_ready."""
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "design.json").read_text())
    rtl = [name for name in design["files"] if not name.startswith("rtl/tile/")]
    bench = design["bench"]["files"]

    module = scan_shift.parse_netlist(netlist)["smx_tile"]
    cell_types = {cell for cell, _ in module.instances.values()}
    shim, _ = scan_shift.write_cell_shim(cell_types, work / "cells.v")

    vcd = work / f"{load}.vcd"
    dumps = "\n".join(f"    $dumpvars(2, bench.dut.u_tile_{tile});" for tile in (BUSY_TILE, IDLE_TILE))
    wrapper = work / "smx_power_tb.sv"
    wrapper.write_text(WRAPPER.format(vcd=vcd, dumps=dumps))

    lines = [str(ROOT / name) for name in rtl] + [str(RAM_MODEL), str(RAM_CHECK), str(netlist)] + shim
    lines += [str(ROOT / name) for name in bench] + [str(wrapper), f"+test={LOADS[load]}"]
    file_list = work / "bench.f"
    file_list.write_text("\n".join(lines) + "\n")

    log = work / "bench.log"
    try:
        with open(log, "w") as output:
            result = subprocess.run([str(SIMULATE), str(file_list), "smx_power_tb", "1", str(work / "sim")],
                                    cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{load}: bench passed {timeout} s, see {log}")
    text = log.read_text(errors="replace")
    if result.returncode != 0 or "BENCH PASS" not in text:
        raise CannotRun(f"{load}: bench on the routed tile did not pass (exit {result.returncode}), see {log}")
    if not vcd.is_file():
        raise CannotRun(f"{load}: no activity file {vcd}")
    return vcd


def vcd_span(vcd):
    """First and last time stamp of a dump, in its own unit."""
    first = last = None
    unit = ""
    with open(vcd, errors="replace") as handle:
        for line in handle:
            if line.startswith("$timescale"):
                while "$end" not in line:
                    line += next(handle)
                unit = " ".join(line.split()[1:-1])
            elif line.startswith("#"):
                stamp = int(line[1:])
                first = stamp if first is None else first
                last = stamp
    return first, last, unit


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
def analyze(load, tile, vcd, stage, work, threads, timeout):
    log = work / f"power_{load}_tile{tile}.log"
    environment = dict(os.environ,
                       POWER_DB=str(stage / "smx_tile.odb"),
                       POWER_SDC=str(ROOT / "constraints" / "smx_tile.sdc"),
                       POWER_SPEF=str(stage / "smx_tile.spef"),
                       POWER_LIBS=" ".join(tt_libraries()),
                       POWER_VCD=str(vcd),
                       POWER_SCOPE=f"smx_power_tb/bench/dut/u_tile_{tile}")
    try:
        result = subprocess.run([str(LAYOUT_SCRIPT), str(POWER_TCL), str(log), str(threads)],
                                env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"power of {load} on tile {tile} passed {timeout} s, see {log}")
    text = log.read_text(errors="replace") if log.is_file() else ""
    if result.returncode != 0:
        raise CannotRun(f"power of {load} on tile {tile} ended with exit {result.returncode}, see {log}")

    total = re.search(r"^Total\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)", text, re.M)
    annotated = re.search(r"^vcd\s+(\d+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not total or not annotated or not unannotated:
        raise CannotRun(f"no power total or annotation count in {log}")

    # Pins without simulated activity would get the tool's default rate,
    # which swamps an idle load, so more than 1% of them stops the run.
    share = int(annotated.group(1)) / max(1, int(annotated.group(1)) + int(unannotated.group(1)))
    if share < 0.99:
        raise CannotRun(f"only {100 * share:.1f}% of the pins of tile {tile} have activity at {load}, see {log}")
    return {
        "internal": float(total.group(1)),
        "switching": float(total.group(2)),
        "leakage": float(total.group(3)),
        "total": float(total.group(4)),
        "annotated": f"{100 * share:.1f}%",
    }


def tt_libraries():
    libraries = os.environ.get("LIBS_TT", "").split()
    if not libraries:
        raise CannotRun("LIBS_TT is not set (run through make, which takes it from the platform settings)")
    for path in libraries:
        if not Path(path).is_file():
            raise CannotRun(f"missing library {path}")
    return libraries


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the routed tile at three loads")
    parser.add_argument("--stage", default=str(ROOT / "build" / "smx_tile" / "final"),
                        help="folder with smx_tile.odb, .v and .spef")
    parser.add_argument("--vcd", action="append", default=[], metavar="LOAD=FILE",
                        help="activity of a load from FILE instead of a bench run")
    parser.add_argument("--work", default=str(ROOT / "build" / "verif" / "power_loads"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a step")
    args = parser.parse_args()

    stage = Path(args.stage)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    given = {}
    for pair in args.vcd:
        load, _, path = pair.partition("=")
        if load not in LOADS or not path:
            print(f"power_loads: cannot run: --vcd wants one of {', '.join(LOADS)}=FILE", file=sys.stderr)
            return CANNOT_RUN
        given[load] = Path(path)

    try:
        tt_libraries()
        for suffix in ("odb", "v", "spef"):
            if not (stage / f"smx_tile.{suffix}").is_file():
                raise CannotRun(f"missing {stage / f'smx_tile.{suffix}'}")

        # Activity of each load
        with ThreadPoolExecutor(max_workers=3) as pool:
            jobs = {load: pool.submit(simulate, load, stage / "smx_tile.v", work / load, args.timeout)
                    for load in LOADS if load not in given}
            vcds = {load: job.result() for load, job in jobs.items()}
        vcds.update(given)
        for load, path in vcds.items():
            if not path.is_file():
                raise CannotRun(f"missing activity file {path}")

        # Power of each load on both tiles
        with ThreadPoolExecutor(max_workers=3) as pool:
            jobs = {(load, tile): pool.submit(analyze, load, tile, vcds[load], stage, work, args.threads, args.timeout)
                    for load in LOADS for tile in (BUSY_TILE, IDLE_TILE)}
            power = {key: job.result() for key, job in jobs.items()}
    except CannotRun as error:
        print(f"power_loads: cannot run: {error}", file=sys.stderr)
        return CANNOT_RUN

    # Report
    print(f"smx_tile at TT, 0.7 V, 25 C, {stage}")
    print(f"{'load':<8}{'tile':>5}{'internal W':>14}{'switching W':>14}{'leakage W':>14}{'total W':>14}"
          f"{'annotated':>11}  window")
    for load in LOADS:
        first, last, unit = vcd_span(vcds[load])
        window = f"{last - first} x {unit}" if first is not None else "empty"
        for tile in (BUSY_TILE, IDLE_TILE):
            entry = power[(load, tile)]
            print(f"{load:<8}{tile:>5}{entry['internal']:>14.6e}{entry['switching']:>14.6e}"
                  f"{entry['leakage']:>14.6e}{entry['total']:>14.6e}{entry['annotated']:>11}  {window}")

    full = (power[("full", BUSY_TILE)]["total"] + power[("full", IDLE_TILE)]["total"]) / 2
    idle = (power[("idle", BUSY_TILE)]["total"] + power[("idle", IDLE_TILE)]["total"]) / 2
    decode_busy = power[("decode", BUSY_TILE)]["total"]
    decode_idle = power[("decode", IDLE_TILE)]["total"]
    decode = (decode_busy + (TILES - 1) * decode_idle) / TILES

    print()
    print(f"{'ratio':<34}{'value':>8}{'limit':>8}  verdict")
    failed = 0
    rows = [("idle / full", idle / full, LIMITS["idle"]),
            (f"decode tile {BUSY_TILE} / full", decode_busy / full, None),
            (f"decode tile {IDLE_TILE} / full", decode_idle / full, None),
            (f"decode, {TILES} tiles / full", decode / full, LIMITS["decode"])]
    for name, value, limit in rows:
        if limit is None:
            print(f"{name:<34}{value:>8.3f}{'':>8}  (part)")
            continue
        verdict = "PASS" if value <= limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{name:<34}{value:>8.3f}{limit:>8.2f}  {verdict}")

    print(f"power_loads tile: {'PASS' if not failed else 'FAIL'}")
    return PASS if not failed else MISSED


if __name__ == "__main__":
    sys.exit(main())
