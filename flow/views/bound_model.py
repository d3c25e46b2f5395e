#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import compare_model  # noqa: E402

DELAY_TABLES = {"cell_rise", "cell_fall"}
CHECK_TABLES = {"rise_constraint", "fall_constraint"}
TABLE_START = re.compile(r"^\s*(\w+)\((\w+)\)\s*\{\s*$")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def fail(message):
    print(f"bound_model: {message}", file=sys.stderr)
    sys.exit(1)


def sdc_margins(path):
    text = Path(path).read_text()
    derates = {}
    for kind, item, value in re.findall(r"^\s*set_timing_derate\s+-(early|late)\s+-(cell_delay|net_delay)\s+(\S+)",
                                        text, re.M):
        derates.setdefault(kind, set()).add(float(value))
    for kind in ("early", "late"):
        if len(derates.get(kind, ())) != 1:
            fail(f"{path}: the {kind} cell and net derates must be given and equal, found {sorted(derates.get(kind, []))}")
    uncertainty = {}
    for kind, value in re.findall(r"^\s*set_clock_uncertainty\s+-(setup|hold)\s+(\S+)", text, re.M):
        uncertainty[kind] = max(uncertainty.get(kind, 0.0), float(value))
    for kind in ("setup", "hold"):
        if kind not in uncertainty:
            fail(f"{path}: no {kind} clock uncertainty")
    return derates["late"].pop(), derates["early"].pop(), uncertainty["setup"], uncertainty["hold"]


def read_bounds(path):
    bounds = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 5:
            fail(f"{path}:{number}: unparsed line '{line}'")
        port, clock, clock_slew, data_slew, figure = fields
        key = (port, clock)
        slew = float(data_slew)
        bounds.setdefault(key, {})
        bounds[key][slew] = max(bounds[key].get(slew, -math.inf), float(figure))
    return bounds


def bound_at(grid, slew, where):
    # the figure at the first computed slew at or above the table's
    above = [point for point in grid if point >= slew - 1e-6]
    if not above:
        fail(f"{where}: no bound figure at or above a slew of {slew} ps")
    return grid[min(above)]


def numbers(text):
    return [float(value) for value in text.strip().strip('"').split(",")]


def templates_of(lines):
    templates = {}
    name = None
    for line in lines:
        match = re.match(r"^\s*lu_table_template\((\w+)\)", line)
        if match:
            name = match.group(1)
            templates[name] = {}
            continue
        if name is None:
            continue
        match = re.match(r"^\s*(variable_\d|index_\d)\s*(?::\s*(\w+)|\(\"([^\"]*)\"\))", line)
        if match:
            key, variable, index = match.groups()
            templates[name][key] = variable if variable else numbers(index)
        elif line.strip() == "}":
            name = None
    return templates


def format_value(value, upward):
    # rounded away from the figure it bounds
    scaled = value * 100
    rounded = math.ceil(scaled - 1e-9) if upward else math.floor(scaled + 1e-9)
    return f"{rounded / 100:g}"


def rewrite_table(lines, change, upward):
    text = "".join(lines)
    start = text.index("values(")
    end = text.index(");", start)
    body = text[start:end]
    body = NUMBER.sub(lambda m: format_value(change(float(m.group(0))), upward), body)
    return [text[:start] + body + text[end:]]


def walk(lines, change):
    # rewrites every table for which change gives a function and a direction
    output = []
    pin = kind = clock = None
    early_group = False
    table = None
    for line in "".join(lines).splitlines(keepends=True):
        if table is not None:
            table["lines"].append(line)
            if line.strip() != "}":
                continue
            rule = change(pin, kind, clock, early_group, table["name"], table["template"])
            output += rewrite_table(table["lines"], *rule) if rule else table["lines"]
            table = None
            continue
        match = re.match(r'^\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
        if re.match(r"^\s*timing\(\)\s*\{", line):
            kind = clock = None
            early_group = False
        match = re.match(r'^\s*related_pin\s*:\s*"([^"]+)"', line)
        if match:
            clock = match.group(1)
        match = re.match(r"^\s*timing_type\s*:\s*(\w+)", line)
        if match:
            kind = match.group(1)
        if re.match(r"^\s*sdf_cond\s*:", line):
            early_group = True
        match = TABLE_START.match(line)
        if match and kind is not None:
            table = {"name": match.group(1), "template": match.group(2), "lines": [line]}
            continue
        output.append(line)
    return output


def arc_of(kind, early_group, name):
    if kind == "rising_edge" and name in DELAY_TABLES:
        return "early" if early_group else "late"
    if kind == "setup_rising" and name in CHECK_TABLES:
        return "setup"
    if kind == "hold_rising" and name in CHECK_TABLES:
        return "hold"
    return None


def main():
    parser = argparse.ArgumentParser(description="Derates, uncertainty and bounds on a written timing model.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--written", required=True)
    parser.add_argument("--sdc", required=True, help="the constraints the model was written from")
    parser.add_argument("--bounds", required=True, help="bound figures of the ports that have them")
    parser.add_argument("--anchors", required=True, help="port figures of the writing session at a few points")
    parser.add_argument("--header", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    late, early, setup, hold = sdc_margins(args.sdc)
    bounds = read_bounds(args.bounds)
    lines = Path(args.written).read_text().splitlines(keepends=True)
    if lines and lines[0].startswith("/*"):
        lines = lines[1:]
    templates = templates_of(lines)
    counts = {"late": 0, "early": 0, "setup": 0, "hold": 0, "bound": 0}
    used = set()

    def margins(pin, kind, clock, early_group, name, template):
        arc = arc_of(kind, early_group, name)
        if kind in ("max_clock_tree_path", "min_clock_tree_path") and name in DELAY_TABLES:
            factor = late if kind == "max_clock_tree_path" else early
            return (lambda v: v * factor, kind == "max_clock_tree_path")
        if arc == "setup" and (pin, clock) in bounds:
            counts["bound"] += 1
            used.add((pin, clock))
            return bound_table(pin, clock, template)
        if arc in ("late", "early"):
            counts[arc] += 1
            factor = early if arc == "early" else late
            return (lambda v: v * factor, arc == "late")
        if arc in ("setup", "hold"):
            counts[arc] += 1
            step = setup if arc == "setup" else hold
            return (lambda v: v + step, True)
        return None

    def bound_table(pin, clock, template):
        axes = templates.get(template)
        if not axes or "constrained_pin_transition" not in axes.values():
            fail(f"{pin}: setup table {template} has no constrained pin axis")
        variable = [key for key, value in axes.items() if value == "constrained_pin_transition"][0]
        slews = axes[variable.replace("variable", "index")]
        figures = [bound_at(bounds[(pin, clock)], slew, f"{pin} {clock}") for slew in slews]
        if variable == "variable_1":
            columns = len(axes.get("index_2", [0]))
            grid = [[figure] * columns for figure in figures]
        else:
            grid = [figures for _ in axes["index_1"]]
        values = [value for row in grid for value in row]
        position = iter(range(len(values)))
        return (lambda v: values[next(position)], True)

    margined = walk(lines, margins)
    missing = sorted(set(bounds) - used)
    if missing:
        fail(f"bound figures without a setup table in the model: {missing}")
    if not counts["late"] or not counts["setup"]:
        fail(f"{args.written}: no clock-to-output or setup tables found")

    # anchors
    # The writer's clock-to-output arcs and some checks miss the session's
    # own figures by a few ps. Each arc is raised (or an early arc lowered)
    # by its largest shortfall against the session at the anchor points.
    Path(args.out).write_text("".join(margined))
    arc_templates, arcs = compare_model.model_arcs(args.out, args.design)
    points, _ = compare_model.flat_figures(args.anchors)
    if compare_model.problems or not points:
        fail(f"{args.anchors}: anchor figures unreadable")
    offsets = {}
    for (clock_slew, data_slew, load), figures in points.items():
        model = compare_model.model_figures(arc_templates, arcs, clock_slew, data_slew, load)
        for key in set(model) & set(figures):
            port, arc, clock = key
            if arc == "setup" and (port, clock) in bounds:
                continue
            short = compare_model.margin(arc, model[key], figures[key])
            if short < 0:
                offsets[key] = max(offsets.get(key, 0.0), -short)

    # Between anchor points a table is linear and flat timing is not, so an
    # arc can still fall short there. With the table ends among the anchors
    # the largest such miss on both releases' layouts was 0.013 ps, and every
    # arc but a bound one is moved 0.05 ps further out to cover it.
    guard = 0.05

    def anchored(pin, kind, clock, early_group, name, template):
        arc = arc_of(kind, early_group, name)
        if arc == "setup" and (pin, clock) in bounds:
            return None
        step = offsets.get((pin, arc, clock), 0.0) + guard
        return (lambda v: v - step, False) if arc == "early" else (lambda v: v + step, True)

    Path(args.out).write_text(args.header.encode().decode("unicode_escape") + "".join(walk(margined, anchored)))
    largest = {}
    for (_, arc, _), step in offsets.items():
        largest[arc] = max(largest.get(arc, 0.0), step)
    print(f"{args.out}: late x{late} on {counts['late']} tables, early x{early} on {counts['early']}, "
          f"setup +{setup} ps on {counts['setup']}, hold +{hold} ps on {counts['hold']}, "
          f"{counts['bound']} bound tables for {len(used)} arcs; anchors moved {len(offsets)} arcs, at most "
          + ", ".join(f"{arc} {value:.2f} ps" for arc, value in sorted(largest.items())))


if __name__ == "__main__":
    main()
