#!/usr/bin/env python3
import argparse
import json
import re
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_power(path):
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"power result {path}: {error.strerror}")
    for line in lines:
        match = re.fullmatch(r"(\w+) (\S+)", line)
        if not match:
            fail(f"{path}: line not understood: {line!r}")
        figures[match[1]] = match[2]
    for key in ("workload_mw", "gates_open_mw"):
        if key not in figures:
            fail(f"{path}: no {key}")
        figures[key] = float(figures[key])
    if figures["workload_mw"] <= 0.0:
        fail(f"{path}: workload power {figures['workload_mw']} mW")
    return figures


def read_drops(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"sign-off report {path}: {error}")
    checks = report.get("checks", {})
    if "ir" not in checks:
        fail(f"{path}: no ir check")
    drops = {}
    for item in checks["ir"].get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"([0-9.]+) %", item.get("text", ""))
        if not match:
            fail(f"{path}: {name} not understood: {item.get('text')!r}")
        drops[name[len("drop/"):]] = float(match[1])
    if not drops:
        fail(f"{path}: no drop per net")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None or abs(figure - max(drops.values())) > 1e-3:
        fail(f"{path}: ir_drop_pct {figure} does not match the drops per net {drops}")
    power = report.get("figures", {}).get("power_mw")
    if power is None:
        fail(f"{path}: no power_mw")
    return drops, power


parser = argparse.ArgumentParser()
parser.add_argument("--slice-power", required=True)
parser.add_argument("--top-power", required=True)
parser.add_argument("--slice-report", required=True)
parser.add_argument("--top-report", required=True)
parser.add_argument("--slices", type=int, required=True)
parser.add_argument("--margin", type=float, required=True)
parser.add_argument("--limit", type=float, required=True)
arguments = parser.parse_args()

slice_power = read_power(arguments.slice_power)
top_power = read_power(arguments.top_power)
slice_drops, slice_signoff_mw = read_drops(arguments.slice_report)
top_drops, top_signoff_mw = read_drops(arguments.top_report)
if set(slice_drops) != set(top_drops):
    fail(f"the levels report different nets: {sorted(slice_drops)} and {sorted(top_drops)}")

# The top grid carries the slices' current as well as its own, so its ratio
# is taken over the whole block.
slice_ratio = slice_power["gates_open_mw"] / slice_power["workload_mw"]
block_workload = top_power["workload_mw"] + arguments.slices * slice_power["workload_mw"]
block_open = top_power["gates_open_mw"] + arguments.slices * slice_power["gates_open_mw"]
top_ratio = block_open / block_workload

print(f"{'level':<22}{'workload mW':>12}{'gates open mW':>15}{'ratio':>8}")
print(f"{'slice':<22}{slice_power['workload_mw']:>12.3f}{slice_power['gates_open_mw']:>15.3f}{slice_ratio:>8.3f}")
print(f"{'top cells':<22}{top_power['workload_mw']:>12.3f}{top_power['gates_open_mw']:>15.3f}"
      f"{top_power['gates_open_mw'] / top_power['workload_mw']:>8.3f}")
print(f"{'top with slices':<22}{block_workload:>12.3f}{block_open:>15.3f}{top_ratio:>8.3f}")
print(f"sign-off power_mw: slice {slice_signoff_mw:.3f}, top {top_signoff_mw:.3f}")
print()

# Each drop is scaled from the power that it was computed at, so that power
# must be this level's workload power as measured here.
for level, signoff_mw, measured_mw in (("slice", slice_signoff_mw, slice_power["workload_mw"]),
                                       ("top", top_signoff_mw, block_workload)):
    if abs(signoff_mw - measured_mw) > 0.05 * measured_mw:
        fail(f"the {level} drop was computed at {signoff_mw:.3f} mW, the workload power here is {measured_mw:.3f} mW")

# Static drop is linear in the load current, and the current in the cell
# power at a fixed supply, so scaling the sign-off drop by the power ratio
# gives exactly what a static run at the higher power would give.
print(f"{'net':<6}{'slice %':>9}{'scaled':>9}{'top %':>9}{'scaled':>9}{'sum':>9}{'limit':>8}")
worst = 0.0
for net in sorted(top_drops):
    slice_scaled = slice_drops[net] * arguments.margin * slice_ratio
    top_scaled = top_drops[net] * arguments.margin * top_ratio
    total = slice_scaled + top_scaled
    worst = max(worst, total)
    print(f"{net:<6}{slice_drops[net]:>9.4f}{slice_scaled:>9.4f}{top_drops[net]:>9.4f}{top_scaled:>9.4f}"
          f"{total:>9.4f}{arguments.limit:>8.2f}")

verdict = "PASS" if worst <= arguments.limit else "FAIL"
print(f"{verdict} drop at {arguments.margin} times the power with every clock gate open: "
      f"{worst:.4f}% on the worst rail, limit {arguments.limit}%")
sys.exit(0 if verdict == "PASS" else 1)
