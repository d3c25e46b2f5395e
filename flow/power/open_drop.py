#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

NETS = ("VDD", "VSS")
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_result(folder, gates):
    path = os.path.join(folder, "result")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"solver result {path}: {error.strerror}")
    result = {}
    for line in lines:
        match = re.fullmatch(r"(\w+) (\S+)", line)
        if not match:
            fail(f"{path}: line not understood: {line!r}")
        result[match[1]] = match[2]
    needed = ["level", "gates", "layout", "power_mw", "supply_volts", "blocks", "block_mw"]
    needed += [f"{key}_{net}" for net in NETS for key in ("terminals", "sources", "solved_mw")]
    for key in needed:
        if key not in result:
            fail(f"{path}: no {key}")
    if result["gates"] != gates:
        fail(f"{path}: solved with the gates {result['gates']}, expected {gates}")
    try:
        for key in ("power_mw", "supply_volts", "block_mw"):
            result[key] = float(result[key])
        for net in NETS:
            result[f"terminals_{net}"] = int(result[f"terminals_{net}"])
            result[f"sources_{net}"] = int(result[f"sources_{net}"])
    except ValueError as error:
        fail(f"{path}: {error}")
    result["blocks"] = [] if result["blocks"] == "none" else result["blocks"].split(",")
    if result["power_mw"] <= 0.0 or result["supply_volts"] <= 0.0:
        fail(f"{path}: power {result['power_mw']} mW at {result['supply_volts']} V")
    result["folder"] = folder
    return result


def read_drops(result, net):
    """Drop in mV at each supply terminal, from the solver's voltage file."""
    path = os.path.join(result["folder"], f"{net}.voltage.csv")
    supply = result["supply_volts"] if net == "VDD" else 0.0
    drops = []
    try:
        with open(path, newline="") as file:
            rows = csv.reader(file)
            header = next(rows, None)
            if header != HEADER:
                fail(f"{path}: header not understood: {header!r}")
            for row in rows:
                try:
                    instance, terminal, layer, x, y, volts = row
                    volts, x, y = float(volts), float(x), float(y)
                except ValueError:
                    fail(f"{path}: line {rows.line_num} not understood: {row!r}")
                if terminal != net or not 0.0 <= volts <= result["supply_volts"]:
                    fail(f"{path}: line {rows.line_num} not understood: {row!r}")
                drops.append((1e3 * abs(supply - volts), instance, x, y))
    except OSError as error:
        fail(f"voltage file {path}: {error.strerror}")

    if not drops:
        fail(f"{path}: no terminal")
    names = [drop[1] for drop in drops]
    for block in result["blocks"]:
        if names.count(block) != 1:
            fail(f"{path}: {names.count(block)} lines for the pins of {block}")

    # Every placed terminal of the net has a line, so a short file is a
    # solution of some other layout or a cut-off write.
    if len(drops) != result[f"terminals_{net}"]:
        fail(f"{path}: {len(drops)} terminals, the layout has {result[f'terminals_{net}']}")
    return drops


def read_signoff(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"sign-off report {path}: {error}")
    drops = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"([0-9.]+) %", item.get("text", ""))
        if not match:
            fail(f"{path}: {name} not understood: {item.get('text')!r}")
        drops[name[len("drop/"):]] = float(match[1])
    for net in NETS:
        if net not in drops:
            fail(f"{path}: no drop for {net}")
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)):
        fail(f"{path}: no power_mw")
    return drops, power


def percent(millivolts, result):
    return 100.0 * millivolts / (1e3 * result["supply_volts"])


parser = argparse.ArgumentParser()
parser.add_argument("--slice-workload", required=True)
parser.add_argument("--slice-open", required=True)
parser.add_argument("--top-workload", required=True)
parser.add_argument("--top-open", required=True)
parser.add_argument("--slice-report", required=True)
parser.add_argument("--top-report", required=True)
parser.add_argument("--slices", type=int, required=True)
parser.add_argument("--margin", type=float, required=True)
parser.add_argument("--limit", type=float, required=True)
parser.add_argument("--calibration-tolerance", type=float, required=True)
parser.add_argument("--flat", required=True,
                    help="solution of the top and its slices as one grid, with every clock gate open")
arguments = parser.parse_args()

results = {
    ("slice", "workload"): read_result(arguments.slice_workload, "workload"),
    ("slice", "open"): read_result(arguments.slice_open, "open"),
    ("top", "workload"): read_result(arguments.top_workload, "workload"),
    ("top", "open"): read_result(arguments.top_open, "open"),
}
for level in ("slice", "top"):
    if results[(level, "workload")]["layout"] != results[(level, "open")]["layout"]:
        fail(f"the {level}'s cases were solved on different layouts")
for case in ("workload", "open"):
    slice_result, top_result = results[("slice", case)], results[("top", case)]
    if slice_result["blocks"] or len(top_result["blocks"]) != arguments.slices:
        fail(f"{case}: {len(top_result['blocks'])} slices in the top, {len(slice_result['blocks'])} blocks in the slice")
    if abs(top_result["block_mw"] - slice_result["power_mw"]) > 1e-4:
        fail(f"{case}: the top charged each slice {top_result['block_mw']} mW, the slice's power is {slice_result['power_mw']} mW")
drops = {(level, case, net): read_drops(results[(level, case)], net)
         for level, case in results for net in NETS}
signoff, signoff_mw = {}, {}
signoff["slice"], signoff_mw["slice"] = read_signoff(arguments.slice_report)
signoff["top"], signoff_mw["top"] = read_signoff(arguments.top_report)

print(f"{'level':<8}{'workload mW':>13}{'gates open mW':>15}{'ratio':>8}")
for level in ("slice", "top"):
    workload = results[(level, "workload")]["power_mw"]
    opened = results[(level, "open")]["power_mw"]
    print(f"{level:<8}{workload:>13.3f}{opened:>15.3f}{opened / workload:>8.3f}")
block_workload = results[("top", "workload")]["power_mw"] + arguments.slices * results[("slice", "workload")]["power_mw"]
block_open = results[("top", "open")]["power_mw"] + arguments.slices * results[("slice", "open")]["power_mw"]
print(f"{'block':<8}{block_workload:>13.3f}{block_open:>15.3f}{block_open / block_workload:>8.3f}")
print()

# calibration at the workload, against sign-off's worst drop of each level
print("calibration at the workload: power and worst drop, this solver against sign-off")
print(f"{'level':<8}{'net':<6}{'here mW':>9}{'sign-off':>10}{'here %':>9}{'sign-off %':>12}{'ratio':>8}  worst here")
ratio = {}
off = []
solved_mw = {"slice": results[("slice", "workload")]["power_mw"], "top": block_workload}
for level in ("slice", "top"):
    result = results[(level, "workload")]
    for net in NETS:
        worst = max(drops[(level, "workload", net)])
        here = percent(worst[0], result)
        if here <= 0.0:
            fail(f"{level} {net}: no drop at the workload")
        ratio[(level, net)] = signoff[level][net] / here
        print(f"{level:<8}{net:<6}{solved_mw[level]:>9.3f}{signoff_mw[level]:>10.3f}"
              f"{here:>9.4f}{signoff[level][net]:>12.4f}{ratio[(level, net)]:>8.3f}"
              f"  {worst[1]} ({worst[2]:.3f}, {worst[3]:.3f})")
        if abs(ratio[(level, net)] - 1.0) > arguments.calibration_tolerance / 100.0:
            off.append(f"{level} {net}")
print()

# The drop is linear in the load current and the margin is the same for
# every instance, so the solution at the opened power is scaled by it.
margin = arguments.margin
print(f"drop at {margin} times the power with every clock gate open")
worst_rail = 0.0
for net in NETS:
    top = results[("top", "open")]
    top_drops = drops[("top", "open", net)]
    slice_worst = max(drops[("slice", "open", net)])
    slice_pct = margin * percent(slice_worst[0], results[("slice", "open")])
    cells = [drop for drop in top_drops if drop[1] not in top["blocks"]]
    if not cells:
        fail(f"top {net}: no cell of the top's own in the solution")
    top_cells = max(cells)
    top_cells_pct = margin * percent(top_cells[0], top)
    top_worst_pct = margin * percent(max(top_drops)[0], top)
    top_ratio = max(1.0, ratio[("top", net)])
    slice_ratio = max(1.0, ratio[("slice", net)])

    print(f"{net}: slice {slice_pct:.4f}% at {slice_worst[1]} ({slice_worst[2]:.3f}, {slice_worst[3]:.3f}); "
          f"top cells {top_cells_pct:.4f}% at {top_cells[1]} ({top_cells[2]:.3f}, {top_cells[3]:.3f})")
    print(f"{'':<11}{'top %':>9}{'slice %':>9}{'sum %':>9}{'scaled %':>10}")
    print(f"{'top cells':<11}{top_cells_pct:>9.4f}{'':>9}{top_cells_pct:>9.4f}{top_cells_pct * top_ratio:>10.4f}")
    figure = top_cells_pct
    scaled = top_cells_pct * top_ratio
    for name in top["blocks"]:
        pins = next(drop for drop in top_drops if drop[1] == name)
        pins_pct = margin * percent(pins[0], top)
        total = pins_pct + slice_pct
        total_scaled = pins_pct * top_ratio + slice_pct * slice_ratio
        print(f"{name:<11}{pins_pct:>9.4f}{slice_pct:>9.4f}{total:>9.4f}{total_scaled:>10.4f}")
        figure = max(figure, total)
        scaled = max(scaled, total_scaled)
    held = max(figure, scaled)
    worst_rail = max(worst_rail, held)
    print(f"{net}: figure {figure:.4f}%, scaled by the calibration {scaled:.4f}%, "
          f"plain sum of the levels' worst {top_worst_pct + slice_pct:.4f}%, limit {arguments.limit}%")
    print()

# The same case solved as one grid: the top's drop over each slice follows
# the slice's own current, pin by pin, rather than the sum of two solutions.
flat = read_result(arguments.flat, "open")
if flat["level"] != "flat":
    fail(f"{arguments.flat}: a solution of {flat['level']}, not of both levels as one grid")
if abs(flat["power_mw"] - block_open) > 0.01 * block_open:
    fail(f"{arguments.flat}: solved at {flat['power_mw']} mW, the levels give {block_open:.3f} mW")
print(f"drop at {margin} times the power with every clock gate open, both levels as one grid "
      f"({flat['power_mw']:.3f} mW)")
print(f"{'net':<6}{'part':<11}{'worst %':>9}  at")
for net in NETS:
    flat_drops = drops[("flat", net)] = read_drops(flat, net)
    parts = {}
    flattened = set(flat.get("flattened", "").split(","))
    for drop in flat_drops:
        part = drop[1].split("/", 1)[0]
        part = part if part in flattened else "top cells"
        parts[part] = max(parts.get(part, drop), drop)
    if len(parts) != arguments.slices + 1 or "top cells" not in parts:
        fail(f"{arguments.flat}: {net} has cells of {len(parts)} parts, expected the top's and {arguments.slices} slices'")
    for part, worst in sorted(parts.items()):
        print(f"{net:<6}{part:<11}{margin * percent(worst[0], flat):>9.4f}  {worst[1]} ({worst[2]:.3f}, {worst[3]:.3f})")
    flat_pct = margin * percent(max(flat_drops)[0], flat)
    worst_rail = max(worst_rail, flat_pct)
    print(f"{net}: one grid {flat_pct:.4f}%, limit {arguments.limit}%")
print()

status = 0
if off:
    print(f"FAIL calibration: {', '.join(off)} differ from sign-off by more than {arguments.calibration_tolerance}%")
    status = 1
if worst_rail > arguments.limit:
    print(f"FAIL drop at {margin} times the power with every clock gate open: "
          f"{worst_rail:.4f}% on the worst rail, limit {arguments.limit}%")
    status = 1
else:
    print(f"PASS drop at {margin} times the power with every clock gate open: "
          f"{worst_rail:.4f}% on the worst rail, limit {arguments.limit}%")
sys.exit(status)
