#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_views import liberty_cell, liberty_groups  # noqa: E402

CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
CLOCK_ARCS = {"max_clock_tree_path", "min_clock_tree_path", "min_pulse_width", "minimum_period"}
TABLES = {"rise_constraint", "fall_constraint", "cell_rise", "cell_fall"}
FLAT_LINE = re.compile(r"^(\S+) (input|output) (?:(none)|(setup|hold|late|early) (\S+) (-?\d+\.\d+))$")
POINT_LINE = re.compile(r"^point (\S+) (\S+) (\S+)$")
# figures are printed to 0.01 ps in the model and 0.001 ps in flat timing
RESOLUTION = 0.01
GROUPS = ["op_bus", "ld_", "st_", "retry_", "reg_", "rst_", "scan_"]

problems = []


def problem(message):
    problems.append(message)
    print(f"FAIL {message}")


def numbers(text):
    return [float(value) for value in text.strip().strip('"').split(",")]


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    for i in range(1, len(axis)):
        if x <= axis[i] or i == len(axis) - 1:
            x0, x1 = axis[i - 1], axis[i]
            return values[i - 1] + (values[i] - values[i - 1]) * (x - x0) / (x1 - x0)


def lookup(table, templates, point):
    name, template_name, attributes, _ = table
    rows = [numbers(row) for row in re.findall(r'"[^"]*"', attributes["values"][0])]
    if template_name == "scalar":
        return rows[0][0]
    template = templates[template_name]
    axes = []
    for index, variable in enumerate(template["variables"], 1):
        key = f"index_{index}"
        axis = numbers(attributes[key][0]) if key in attributes else template[key]
        if variable not in point:
            raise ValueError(f"table variable {variable} has no operating point")
        axes.append((axis, point[variable]))
    if len(axes) == 1:
        return interpolate(axes[0][0], rows[0], axes[0][1])
    column = [interpolate(axes[1][0], row, axes[1][1]) for row in rows]
    return interpolate(axes[0][0], column, axes[0][1])


def model_arcs(path, design):
    root = liberty_groups(Path(path).read_text())
    library = [node for node in root[3] if node[0] == "library"][0]
    if library[2].get("time_unit") != "1ps" or library[2].get("capacitive_load_unit") != ["1,fF"]:
        raise ValueError(f"{path}: units other than ps and fF")
    templates = {}
    for node in library[3]:
        if node[0] == "lu_table_template":
            variables = [node[2][key] for key in ("variable_1", "variable_2") if key in node[2]]
            templates[node[1]] = {"variables": variables}
            for key in ("index_1", "index_2"):
                if key in node[2]:
                    templates[node[1]][key] = numbers(node[2][key][0])
    cell = liberty_cell(path, design)

    def pins(node):
        for child in node[3]:
            if child[0] == "pin":
                yield child
            elif child[0] == "bus":
                yield from pins(child)

    arcs = {}
    for pin in pins(cell):
        for timing in pin[3]:
            if timing[0] != "timing":
                continue
            kind = timing[2].get("timing_type")
            if kind in CLOCK_ARCS:
                continue
            clock = timing[2].get("related_pin")
            if kind in CHECKS:
                arc = CHECKS[kind]
            elif kind == "rising_edge" and "sdf_cond" in timing[2]:
                arc = "early"
            elif kind == "rising_edge":
                arc = "late"
            else:
                problem(f"model: {pin[1]} has an arc of type {kind}")
                continue
            tables = [table for table in timing[3] if table[0] in TABLES]
            if not tables:
                problem(f"model: {pin[1]} {arc} {clock} has no table")
                continue
            arcs.setdefault((pin[1], arc, clock), []).extend(tables)
    return templates, arcs


def model_figures(templates, arcs, clock_slew, data_slew, load):
    point = {"constrained_pin_transition": data_slew, "related_pin_transition": clock_slew,
             "input_net_transition": clock_slew, "total_output_net_capacitance": load}
    figures = {}
    for key, tables in arcs.items():
        values = [lookup(table, templates, point) for table in tables]
        figures[key] = min(values) if key[1] == "early" else max(values)
    return figures


def sample_points(paths, design):
    # both ends of the widest table, so that every table is spanned, and the
    # index that all tables share nearest the middle
    slews, loads = [], []
    for path in paths:
        templates, arcs = model_arcs(path, design)
        for tables in arcs.values():
            for table in tables:
                template = templates.get(table[1])
                if template is None:
                    continue
                for index, variable in enumerate(template["variables"], 1):
                    axis = template.get(f"index_{index}")
                    if axis is None:
                        continue
                    (loads if variable == "total_output_net_capacitance" else slews).append(axis)
    if not slews or not loads:
        raise ValueError("no slew or load axis in the models")

    def three(axes):
        low = min(axis[0] for axis in axes)
        high = max(axis[-1] for axis in axes)
        shared = set.intersection(*(set(round(value, 4) for value in axis) for axis in axes))
        inside = [value for value in shared if low < value < high]
        middle = (low + high) / 2
        return [low, min(inside, key=lambda value: abs(value - middle)) if inside else middle, high]

    return three(slews), three(loads)


def flat_figures(path):
    points = {}
    ports = set()
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        point = POINT_LINE.match(line)
        if point:
            current = tuple(float(value) for value in point.groups())
            points.setdefault(current, {})
            continue
        match = FLAT_LINE.match(line)
        if not match or current is None:
            problem(f"{path}:{number}: unparsed line '{line}'")
            continue
        port, _, none, arc, clock, value = match.groups()
        ports.add(port)
        if not none:
            points[current][(port, arc, clock)] = float(value)
    return points, ports


def group_of(port):
    for group in GROUPS:
        if port.startswith(group):
            return group
    return "other"


def margin(arc, model, flat):
    # how far the model lies on the safe side of flat timing
    return flat - model if arc == "early" else model - flat


def main():
    parser = argparse.ArgumentParser(description="Port arcs of a Liberty model against flat timing over its tables.")
    parser.add_argument("--design", default="vrf_top")
    parser.add_argument("--corner", nargs=3, action="append", metavar=("NAME", "LIBERTY", "FLAT"))
    parser.add_argument("--points", nargs="+", metavar="LIBERTY",
                        help="print the clock slews, data slews and loads to sample for these models, and stop")
    parser.add_argument("--ports", help="write every arc's figures at every point here")
    parser.add_argument("--report-only", action="store_true",
                        help="report the margins without failing on an arc that does not bound flat timing")
    args = parser.parse_args()

    if args.points:
        slews, loads = sample_points(args.points, args.design)
        print(" ".join(f"{value:g}" for value in slews))
        print(" ".join(f"{value:g}" for value in loads))
        return 0
    if not args.corner:
        parser.error("give --corner or --points")

    port_lines = []
    misses = 0
    worst = {}
    print(f"{'corner':6} {'group':7} {'dir':3} {'arc':5} {'clock':7} {'ports':>5} {'points':>6} "
          f"{'margin_min':>10} {'margin_max':>10}")
    for name, liberty, flat_path in args.corner:
        try:
            templates, arcs = model_arcs(liberty, args.design)
        except (OSError, ValueError, KeyError, IndexError) as error:
            problem(f"{name}: model {liberty} unreadable: {error}")
            continue
        try:
            points, flat_ports = flat_figures(flat_path)
        except OSError as error:
            problem(f"{name}: flat figures {flat_path} unreadable: {error}")
            continue
        if not points or not any(points.values()):
            problem(f"{name}: no flat figures in {flat_path}")
        for port in sorted({key[0] for key in arcs} - flat_ports):
            problem(f"{name}: {port} is missing from flat timing")
        slews = sorted({point[0] for point in points} | {point[1] for point in points})
        loads = sorted({point[2] for point in points})
        if len(slews) < 3 or len(loads) < 3:
            problem(f"{name}: flat timing has {len(slews)} slews and {len(loads)} loads, fewer than 3")
        groups = {}
        for (clock_slew, data_slew, load), flat in sorted(points.items()):
            try:
                model = model_figures(templates, arcs, clock_slew, data_slew, load)
            except (ValueError, KeyError, IndexError) as error:
                problem(f"{name}: model {liberty} unreadable: {error}")
                break
            where = f"clock slew {clock_slew:g} ps, data slew {data_slew:g} ps, load {load:g} fF"
            for key in sorted(set(model) - set(flat)):
                problem(f"{name}: {' '.join(key)} in the model has no flat figure at {where}")
            for key in sorted(set(flat) - set(model)):
                problem(f"{name}: {' '.join(key)} in flat timing has no model arc at {where}")
            for key in sorted(set(model) & set(flat)):
                port, arc, clock = key
                value = margin(arc, model[key], flat[key])
                direction = "out" if arc in ("late", "early") else "in"
                groups.setdefault((group_of(port), direction, arc, clock), []).append((port, value))
                port_lines.append(f"{name} {clock_slew:g} {data_slew:g} {load:g} {port} {arc} {clock} "
                                  f"{model[key]:.2f} {flat[key]:.3f}")
                if value < -RESOLUTION:
                    misses += 1
                    if not args.report_only:
                        problem(f"{name}: {port} {arc} {clock} at {where}: model {model[key]:.2f} ps, "
                                f"flat {flat[key]:.3f} ps")
                class_key = (name, arc)
                if class_key not in worst or value < worst[class_key][0]:
                    worst[class_key] = (value, port, clock, where)
        for (group, direction, arc, clock), entries in sorted(groups.items()):
            values = [value for _, value in entries]
            print(f"{name:6} {group:7} {direction:3} {arc:5} {clock:7} {len({port for port, _ in entries}):5d} "
                  f"{len(entries) // len({port for port, _ in entries}):6d} {min(values):10.2f} {max(values):10.2f}")
    print()
    print("worst margin of each class (ps; model less flat, flat less model for early arcs)")
    for (name, arc), (value, port, clock, where) in sorted(worst.items()):
        print(f"{name:6} {arc:5} {value:9.2f}  {port} {clock} at {where}")
    if args.ports:
        Path(args.ports).write_text("corner clock_slew data_slew load port arc clock model flat\n"
                                    + "\n".join(port_lines) + "\n")
    if problems:
        print(f"FAIL {len(problems)} problems")
        return 1
    if misses:
        print(f"REPORT {misses} arc figures fall on the unsafe side of flat timing")
        return 0
    print("PASS every model arc bounds flat timing at every point, every arc has a flat figure and every flat figure an arc")
    return 0


if __name__ == "__main__":
    sys.exit(main())
