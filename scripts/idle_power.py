#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# idle_power.py   idle against full-load standard-cell power
# -----------------------------------------------------------------------------
#
# python3 scripts/idle_power.py FULL_REPORT IDLE_REPORT
#
# Each argument is a report.json of a sign-off run of the power check: FULL on
# the workload's full-load window (load_start_ns to load_end_ns), IDLE on its
# idle window (idle_start_ns to idle_end_ns: clocks running, no tile). The
# standard-cell power of a run is its power_mw less macro_power_mw. The check
# fails when idle standard-cell power is over 15% of full-load standard-cell
# power, when a report lacks a figure, or when a run's window is not the one
# that the workload printed for it.

import json
import sys

LIMIT_PERCENT = 15.0
WINDOW_TOLERANCE_NS = 1.0

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


def finish():
    if failures:
        print(f"idle power check FAILED: {len(failures)} fault(s)")
        sys.exit(1)
    print("idle power check passed")
    sys.exit(0)


def read(path, window):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
        return None
    figures = report.get("figures", {})
    power = report.get("checks", {}).get("power", {})
    if power.get("status") not in ("pass", "fail"):
        fail(f"{path}: the power check did not run to a result (status {power.get('status')})")
        return None
    needed = ["power_mw", "macro_power_mw", "workload_ns",
              f"bench_{window}_start_ns", f"bench_{window}_end_ns"]
    missing = [name for name in needed if name not in figures]
    if missing:
        fail(f"{path}: no figure {', '.join(missing)}")
        return None
    length = figures[f"bench_{window}_end_ns"] - figures[f"bench_{window}_start_ns"]
    if abs(figures["workload_ns"] - length) > WINDOW_TOLERANCE_NS:
        fail(f"{path}: power window {figures['workload_ns']:.1f} ns is not the {window} window of {length:.1f} ns")
        return None
    cells = figures["power_mw"] - figures["macro_power_mw"]
    print(f"{window:5s} {path}: total {figures['power_mw']:.3f} mW, macros {figures['macro_power_mw']:.3f} mW, "
          f"standard cells {cells:.3f} mW over {figures['workload_ns']:.1f} ns")
    return cells


if len(sys.argv) != 3:
    print("usage: python3 scripts/idle_power.py FULL_REPORT IDLE_REPORT")
    sys.exit(2)

full = read(sys.argv[1], "load")
idle = read(sys.argv[2], "idle")
if full is None or idle is None:
    finish()
if full <= 0:
    fail(f"full-load standard-cell power is {full:.3f} mW")
    finish()
share = 100.0 * idle / full
print(f"idle standard-cell power is {share:.1f}% of full load (limit {LIMIT_PERCENT:.0f}%)")
if share > LIMIT_PERCENT:
    fail(f"idle power {idle:.3f} mW is {share:.1f}% of full-load {full:.3f} mW, over {LIMIT_PERCENT:.0f}%")
finish()
