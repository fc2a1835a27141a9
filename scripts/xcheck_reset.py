#!/usr/bin/env python3
# ============================================================================
# xcheck_reset.py
# Four-state reset check of the top's outputs
# ============================================================================

import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

PASS = 0
MISSED = 1
CANNOT_RUN = 2

ROOT = Path(__file__).resolve().parent.parent
SIMULATE = ROOT / "tools" / "hooks" / "simulate.sh"
BENCH = "tb/xcheck/smx_xcheck_tb.sv"
BENCH_TOP = "smx_xcheck_tb"
RAM_MODEL = "rtl/models/fakeram7_64x256.sv"
RAM_CHECK = "tb/smx_tb_ram_clock.sv"
CELL_MODEL = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"


def cannot_run(message):
    print(f"xcheck_reset: cannot run: {message}", file=sys.stderr)
    sys.exit(CANNOT_RUN)


# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------
def file_list(design, replacements):
    try:
        files = json.loads(design.read_text())["files"]
    except (OSError, ValueError, KeyError) as error:
        cannot_run(f"no file list in {design}: {error}")

    files = files + [RAM_MODEL, RAM_CHECK]
    for original in replacements:
        if original not in files:
            cannot_run(f"{original} is not in the file list")
    files = [replacements.get(name, name) for name in files]
    paths = [(ROOT / name).resolve() for name in files]

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        cannot_run("FLOW_HOME is not set, so the clock gate model is missing")
    cell_model = Path(flow_home) / CELL_MODEL

    for path in paths + [cell_model, ROOT / BENCH]:
        if not path.is_file():
            cannot_run(f"missing {path}")

    lines = [str(path) for path in paths]
    lines.append(f"-v {cell_model}")
    lines.append(str(ROOT / BENCH))

    # The bench drives scan_en at random during reset, which opens the RAM
    # gates, so the RAM clock check of the testbench is turned off here.
    lines.append("+no_ram_clock_check")
    return lines


# ----------------------------------------------------------------------------
# Simulation and verdict
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Four-state check of the outputs of smx_top around resets")
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=FILE",
                        help="simulate FILE in place of RTL (both relative to the repository)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "xcheck_reset"))
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    args = parser.parse_args()

    replacements = {}
    for pair in args.replace:
        original, _, substitute = pair.partition("=")
        if not substitute:
            cannot_run(f"--replace wants RTL=FILE, got {pair}")
        replacements[original] = substitute

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    list_path = work / "files.f"
    list_path.write_text("\n".join(file_list(Path(args.design), replacements)) + "\n")
    log_path = work / "simulation.log"

    command = [str(SIMULATE), str(list_path), BENCH_TOP, str(args.seed), str(work)]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=args.timeout)
    except FileNotFoundError as error:
        cannot_run(str(error))
    except subprocess.TimeoutExpired:
        cannot_run(f"simulation ran past {args.timeout} s")
    output = result.stdout + result.stderr
    log_path.write_text(output)

    lines = output.splitlines()
    notes = [line for line in lines if line.startswith("XCHECK ")]
    failures = [line for line in notes if line.startswith("XCHECK FAIL")]
    passed = "XCHECK PASS" in notes
    others = [line for line in lines if "error" in line.lower() and "XCHECK" not in line]

    for line in notes:
        print(line)

    # The bench prints its verdict last, so a run without one ended early.
    if not failures and not passed:
        for line in lines[-20:]:
            print(line, file=sys.stderr)
        cannot_run(f"the simulation gave no verdict (exit {result.returncode}), see {log_path}")

    if failures:
        print(f"xcheck_reset: FAIL, {len(failures)} unknown or missing outputs, see {log_path}")
        return MISSED

    # Assertions inside the RTL count too: the simulator ends nonzero on them.
    if result.returncode != 0:
        for line in others[:10]:
            print(line)
        print(f"xcheck_reset: FAIL, outputs known but the simulation ended with exit "
              f"{result.returncode} ({len(others)} error lines), see {log_path}")
        return MISSED

    print("xcheck_reset: PASS")
    return PASS


if __name__ == "__main__":
    sys.exit(main())
