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
# standard-cell power of a run is its power_mw less macro_power_mw. The
# windows are the workload's FIGURE lines, which the full run's bench check
# records (bench_load_start_ns and so on); a run with --only power has no bench
# figures. The check fails when idle standard-cell power is over 15% of
# full-load standard-cell power, when a report lacks a figure, or when a run's
# power window does not last as long as the window it stands for, or when the
# two runs did not read the same layout (the hashes of the .odb and .gds files
# under each report's inputs).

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


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
        return None


def window_length(report, path, window):
    figures = report.get("figures", {})
    names = [f"bench_{window}_start_ns", f"bench_{window}_end_ns"]
    missing = [name for name in names if name not in figures]
    if missing:
        fail(f"{path}: no figure {', '.join(missing)}")
        return None
    return figures[names[1]] - figures[names[0]]


def cell_power(report, path, window, length):
    figures = report.get("figures", {})
    power = report.get("checks", {}).get("power", {})
    if power.get("status") not in ("pass", "fail"):
        fail(f"{path}: the power check did not run to a result (status {power.get('status')})")
        return None
    missing = [name for name in ("power_mw", "macro_power_mw", "workload_ns") if name not in figures]
    if missing:
        fail(f"{path}: no figure {', '.join(missing)}")
        return None
    if abs(figures["workload_ns"] - length) > WINDOW_TOLERANCE_NS:
        fail(f"{path}: power window {figures['workload_ns']:.1f} ns is not the {window} window of {length:.1f} ns")
        return None
    cells = figures["power_mw"] - figures["macro_power_mw"]
    print(f"{window:5s} {path}: total {figures['power_mw']:.3f} mW, macros {figures['macro_power_mw']:.3f} mW, "
          f"standard cells {cells:.3f} mW over {figures['workload_ns']:.1f} ns")
    return cells


def same_layout(full_report, idle_report):
    full_inputs = full_report.get("inputs", {})
    idle_inputs = idle_report.get("inputs", {})
    layouts = sorted(name for name in set(full_inputs) & set(idle_inputs) if name.endswith((".odb", ".gds")))
    if not layouts:
        fail("the reports name no layout file in common under inputs")
        return
    for name in layouts:
        if full_inputs[name] != idle_inputs[name]:
            fail(f"{name} differs between the two runs")


if len(sys.argv) != 3:
    print("usage: python3 scripts/idle_power.py FULL_REPORT IDLE_REPORT")
    sys.exit(2)

full_report = load(sys.argv[1])
idle_report = load(sys.argv[2])
if full_report is None or idle_report is None:
    finish()
same_layout(full_report, idle_report)
load_length = window_length(full_report, sys.argv[1], "load")
idle_length = window_length(full_report, sys.argv[1], "idle")
if load_length is None or idle_length is None:
    finish()
full = cell_power(full_report, sys.argv[1], "load", load_length)
idle = cell_power(idle_report, sys.argv[2], "idle", idle_length)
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
