#!/usr/bin/env python3
# ============================================================================
# flow_gate.py
# Hold a flow stage to slack, constraints and router results
# ============================================================================

import argparse
import fnmatch
import pathlib
import re
import sys

PASS = 0
MISSED = 1
CANNOT_RUN = 2


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Pending list
# ----------------------------------------------------------------------------
def read_pending(path):
    keys = []
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        keys.append(text.split()[0])
    return keys


def is_pending(keys, design, check):
    wanted = f"{design}:{check}"
    for key in keys:
        name_and_check = ":".join(key.split(":")[:2])
        if fnmatch.fnmatchcase(wanted, name_and_check):
            return True
    return False


# ----------------------------------------------------------------------------
# Stage reports
# ----------------------------------------------------------------------------
def read_slack(summary):
    if not summary.exists():
        raise CannotRun(f"{summary} is missing")
    found = {}
    for line in summary.read_text().splitlines():
        match = re.match(r"(setup|hold)\s+worst slack (max|min)\s+(\S+)", line)
        if match:
            try:
                found[match.group(1)] = float(match.group(3))
            except ValueError:
                raise CannotRun(f"{summary}: unreadable slack '{match.group(3)}'")
    for kind in ("setup", "hold"):
        if kind not in found:
            raise CannotRun(f"{summary}: no {kind} slack line")
    return found


def read_unconstrained(report):
    if not report.exists():
        raise CannotRun(f"{report} is missing")
    return [line for line in report.read_text().splitlines() if line.strip()]


def read_router_markers(report):
    if not report.exists():
        raise CannotRun(f"{report} is missing")
    text = report.read_text()
    return len(re.findall(r"^violation type", text, flags=re.MULTILINE))


# ----------------------------------------------------------------------------
# Gate
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage_dir", type=pathlib.Path)
    parser.add_argument("--design", required=True)
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"))
    parser.add_argument("--routed", action="store_true")
    args = parser.parse_args()

    keys = read_pending(args.pending)
    failures = []
    try:
        slack = read_slack(args.stage_dir / "summary.rpt")
        unconstrained = read_unconstrained(args.stage_dir / "check_setup.rpt")
        markers = read_router_markers(args.stage_dir / "drc.rpt") if args.routed else 0
    except CannotRun as error:
        print(f"flow_gate: cannot run: {error}")
        return CANNOT_RUN

    for kind, value in slack.items():
        status = "ok"
        if value < 0:
            if is_pending(keys, args.design, "slack"):
                status = "pending"
            else:
                status = "FAIL"
                failures.append(kind)
        print(f"{kind:<14} {value:>9.1f} ps  {status}")

    status = "ok" if not unconstrained else "FAIL"
    print(f"{'check_setup':<14} {len(unconstrained):>9d} lines  {status}")
    if unconstrained:
        failures.append("check_setup")
        for line in unconstrained[:10]:
            print(f"  {line}")

    if args.routed:
        status = "ok"
        if markers:
            status = "pending" if is_pending(keys, args.design, "routing") else "FAIL"
            if status == "FAIL":
                failures.append("routing")
        print(f"{'router markers':<14} {markers:>9d}        {status}")

    if failures:
        print(f"flow_gate: {args.stage_dir}: FAIL ({', '.join(failures)})")
        return MISSED
    print(f"flow_gate: {args.stage_dir}: PASS")
    return PASS


if __name__ == "__main__":
    sys.exit(main())
