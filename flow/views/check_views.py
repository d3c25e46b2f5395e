#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import re
import sys
from pathlib import Path

SUPPLY_USES = ("POWER", "GROUND")
KEEPOUT_LAYERS = ["M%d" % level for level in range(1, 8)]

failures = []


def fail(check, message):
    failures.append(check)
    print(f"FAIL {check}: {message}")


def passed(check, message):
    print(f"PASS {check}: {message}")


# Liberty

def liberty_groups(text):
    """Nested groups as (kind, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.finditer(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;]*);|(\w+)\s*\(((?:"[^"]*"|[^)])*)\)\s*;|(\}))', text)
    root = ("root", "", {}, [])
    stack = [root]
    for token in tokens:
        group, args, attribute, value, complex_name, complex_args, close = token.groups()
        if group:
            node = (group, args.strip().strip('"'), {}, [])
            stack[-1][3].append(node)
            stack.append(node)
        elif attribute:
            stack[-1][2][attribute] = value.strip().strip('"')
        elif complex_name:
            stack[-1][2].setdefault(complex_name, []).append(complex_args)
        elif close:
            if len(stack) == 1:
                raise ValueError("unbalanced braces")
            stack.pop()
    if len(stack) != 1:
        raise ValueError("unclosed group")
    return root


def liberty_cell(path, design):
    root = liberty_groups(Path(path).read_text())
    libraries = [node for node in root[3] if node[0] == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups")
    cells = [node for node in libraries[0][3] if node[0] == "cell" and node[1] == design]
    if len(cells) != 1:
        raise ValueError(f"{path}: no cell {design}")
    return cells[0]


def liberty_ports(cell):
    ports = {}
    supplies = set()
    for node in cell[3]:
        if node[0] == "pg_pin":
            supplies.add(node[1])
        elif node[0] == "pin":
            ports[node[1]] = node[2].get("direction", "")
        elif node[0] == "bus":
            for pin in node[3]:
                if pin[0] == "pin":
                    ports[pin[1]] = pin[2].get("direction", node[2].get("direction", ""))
    return ports, supplies


# LEF

def lef_macro(path, design):
    text = Path(path).read_text()
    match = re.search(rf"^MACRO {re.escape(design)}\n(.*?)^END {re.escape(design)}\n", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path}: no macro {design}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    origin = re.search(r"^\s*ORIGIN ([-\d.]+) ([-\d.]+) ;", body, re.M)
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+) ;", pin.group(2))
        use = re.search(r"USE (\w+) ;", pin.group(2))
        rects = []
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                rects.append((layer, *map(float, words[1:5])))
        pins[pin.group(1)] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "rects": rects,
        }
    obstructions = []
    obs = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                obstructions.append((layer, *map(float, words[1:5])))
    return {
        "size": tuple(map(float, size.groups())) if size else None,
        "origin": tuple(map(float, origin.groups())) if origin else (0.0, 0.0),
        "pins": pins,
        "obstructions": obstructions,
    }


# netlist

def netlist_ports(path, design):
    text = Path(path).read_text()
    match = re.search(rf"^module {re.escape(design)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path}: no module {design}")
    ports = {}
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(2), re.M):
        direction, bus, high, low, names = declaration.groups()
        for name in names.split(","):
            name = name.strip()
            if name.startswith("\\"):
                name = name[1:].strip()
            if bus:
                high, low = int(high), int(low)
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


# DEF

def def_layout(path):
    """Die area and routing obstructions of a DEF, in microns."""
    units = None
    die = None
    blockages = []
    in_blockages = False
    layer = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(value / units for value in numbers[:4])
            elif words[0] == "BLOCKAGES":
                in_blockages = True
            elif in_blockages and words[:2] == ["END", "BLOCKAGES"]:
                break
            elif in_blockages:
                if "LAYER" in words:
                    layer = words[words.index("LAYER") + 1]
                if "PLACEMENT" in words:
                    layer = None
                if "RECT" in words and layer:
                    numbers = [float(value) for value in re.findall(r"-?\d+", line[line.index("RECT"):])]
                    blockages.append((layer, *(value / units for value in numbers[:4])))
            elif words[0] in ("NETS", "SPECIALNETS"):
                break
    if die is None:
        raise ValueError(f"{path}: no DIEAREA")
    return die, blockages


# SDC

def sdc_port_use(path, ports):
    """Ports that each kind of constraint names, and patterns that match no port."""
    directions = dict(ports)
    buses = {re.sub(r"\[\d+\]$", "", name) for name in ports}
    variables = {}
    named = {"clock": set(), "input": set(), "output": set(), "case": set(), "other": set()}
    unmatched = []

    def expand(arguments):
        found = set()
        for query, patterns in re.findall(r"\[\s*(get_ports|all_outputs|all_inputs)\s*(\{[^}]*\}|[^\]\s]*)\s*\]", arguments):
            if query == "all_outputs":
                found |= {name for name, direction in directions.items() if direction == "output"}
                continue
            if query == "all_inputs":
                found |= {name for name, direction in directions.items() if direction == "input"}
                continue
            for pattern in patterns.strip().strip("{}").split():
                # a bracket in a port pattern is a bus index, never a set
                glob = pattern.replace("[", "[[]")
                matched = {name for name in ports if fnmatch.fnmatchcase(name, glob)}
                matched |= {name for name in ports for bus in buses
                            if fnmatch.fnmatchcase(bus, glob) and re.sub(r"\[\d+\]$", "", name) == bus}
                if not matched:
                    unmatched.append(pattern)
                found |= matched
        for variable in re.findall(r"\$(\w+)", arguments):
            found |= variables.get(variable, set())
        return found

    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        assignment = re.match(r"set (\w+) (\[get_ports .*\])$", line)
        if assignment:
            variables[assignment.group(1)] = expand(assignment.group(2))
            continue
        command = line.split()[0]
        found = expand(line)
        if command == "create_clock":
            named["clock"] |= found
        elif command == "set_input_delay":
            named["input"] |= found
        elif command == "set_output_delay":
            named["output"] |= found
        elif command == "set_case_analysis":
            named["case"] |= found
        else:
            named["other"] |= found
    return named, unmatched


# checks

def compare_ports(reference_name, reference, other_name, other):
    good = True
    for name in sorted(set(reference) - set(other)):
        fail("ports", f"{name} missing from {other_name}")
        good = False
    for name in sorted(set(other) - set(reference)):
        fail("ports", f"{name} in {other_name} but not in {reference_name}")
        good = False
    for name in sorted(set(reference) & set(other)):
        if reference[name] != other[name]:
            fail("ports", f"{name} is {reference[name]} in {reference_name} and {other[name]} in {other_name}")
            good = False
    return good


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def check_level(args):
    design = args.level
    views = Path(args.views)

    lef = lef_macro(views / f"{design}.lef", design)
    lef_signals = {name: pin["direction"].lower() for name, pin in lef["pins"].items()
                   if pin["use"] not in SUPPLY_USES}
    lef_supplies = {name for name, pin in lef["pins"].items() if pin["use"] in SUPPLY_USES}
    netlist = netlist_ports(views / f"{design}.v", design)
    print(f"ports: {len(lef_signals)} signal pins and supplies {sorted(lef_supplies)} in the LEF, {len(netlist)} in the netlist")

    # ports and directions of every view
    good = compare_ports("the netlist", netlist, "LEF", lef_signals)
    for corner in ("ss", "tt", "ff", "shift_ss", "shift_ff"):
        cell = liberty_cell(views / f"{design}_{corner}.lib", design)
        ports, supplies = liberty_ports(cell)
        good &= compare_ports("the netlist", netlist, f"Liberty {corner}", ports)
        if supplies != lef_supplies:
            fail("supplies", f"Liberty {corner} has pg_pins {sorted(supplies)}, the LEF {sorted(lef_supplies)}")
            good = False
    if good:
        passed("ports", f"LEF, netlist and the Liberty of func at SS, TT and FF and of shift at SS and FF agree on {len(netlist)} ports and their directions, and on the supplies")

    # constraints as signed off
    sdcs = sorted((views / "sdc").glob("*.sdc"))
    if not sdcs:
        fail("sdc", f"no SDC in {views / 'sdc'}")
    for sdc in sdcs:
        named, unmatched = sdc_port_use(sdc, netlist)
        for pattern in unmatched:
            fail("sdc", f"{sdc.name}: {pattern} matches no port")
        inputs = {name for name, direction in netlist.items() if direction == "input"}
        outputs = {name for name, direction in netlist.items() if direction == "output"}
        loose_inputs = sorted(inputs - named["clock"] - named["input"] - named["case"])
        loose_outputs = sorted(outputs - named["output"])
        for name in loose_inputs:
            fail("sdc", f"{sdc.name}: input {name} has no clock, input delay or case analysis")
        for name in loose_outputs:
            fail("sdc", f"{sdc.name}: output {name} has no output delay")
        if not unmatched and not loose_inputs and not loose_outputs:
            passed("sdc", f"{sdc.name}: every port it names exists, and all {len(inputs)} inputs and {len(outputs)} outputs are constrained")

    # outline
    die, blockages = def_layout(args.def_file)
    outline = (lef["origin"][0] * -1, lef["origin"][1] * -1,
               lef["size"][0] - lef["origin"][0], lef["size"][1] - lef["origin"][1]) if lef["size"] else None
    if outline is None or any(abs(a - b) > 0.0005 for a, b in zip(outline, die)):
        fail("outline", f"LEF outline {outline} against the layout's die {die}")
    else:
        passed("outline", f"LEF outline {lef['size'][0]} by {lef['size'][1]} um equals the layout's die")
    for layer, *rect in lef["obstructions"]:
        if rect[0] < die[0] - 0.0005 or rect[1] < die[1] - 0.0005 or rect[2] > die[2] + 0.0005 or rect[3] > die[3] + 0.0005:
            fail("outline", f"obstruction on {layer} at {rect} reaches outside the die")

    # the layout's routing obstructions stay open in the abstract, and the
    # rest of each of those layers is closed
    keepouts = {}
    for layer, *rect in blockages:
        keepouts.setdefault(layer, []).append(rect)
    if design == "vrf_top":
        missing = [layer for layer in KEEPOUT_LAYERS if layer not in keepouts]
        if missing:
            fail("keep-out", f"the layout has no routing obstruction on {', '.join(missing)}")
    for layer, holes in sorted(keepouts.items()):
        closed = [rect for obstruction_layer, *rect in lef["obstructions"] if obstruction_layer == layer]
        covering = [(rect, hole) for rect in closed for hole in holes if overlap(rect, hole)]
        expected = area(die) - sum(area(hole) for hole in holes)
        if covering:
            fail("keep-out", f"{layer} obstruction {covering[0][0]} covers the keep-out {covering[0][1]}")
        elif abs(sum(area(rect) for rect in closed) - expected) > 0.01:
            fail("keep-out", f"{layer} obstructions cover {sum(area(rect) for rect in closed):.3f} um2, not the {expected:.3f} um2 outside the keep-out")
        else:
            passed("keep-out", f"{layer} open over {holes[0]} and closed elsewhere")

    if design == "vrf_top":
        check_bumps(args, lef)
        check_gds(args, views, design)
    if args.flow_lef:
        built = Path(args.flow_lef).read_text().split("\n", 1)[1]
        handed = re.sub(r"\A(#[^\n]*\n)+", "", (views / f"{design}.lef").read_text())
        if built != handed:
            fail("flow-lef", f"{design}.lef differs from {args.flow_lef}, which the top flow reads, below the header")
        else:
            passed("flow-lef", f"{design}.lef equals {args.flow_lef} below the header")


def check_bumps(args, lef):
    sites = list(csv.DictReader(line for line in open(args.bumps) if not line.startswith("#")))
    if not sites:
        fail("bumps", f"{args.bumps} lists no bump")
        return
    landings = []
    for name, pin in lef["pins"].items():
        if pin["use"] not in SUPPLY_USES:
            continue
        for layer, *rect in pin["rects"]:
            landings.append((name, layer, rect))
    used = set()
    core = 0
    for site in sites:
        x, y = float(site["x_um"]), float(site["y_um"])
        under = [(index, landing) for index, landing in enumerate(landings)
                 if landing[2][0] <= x <= landing[2][2] and landing[2][1] <= y <= landing[2][3]]
        where = f"{site['site']} at ({x:.3f}, {y:.3f})"
        if site["net"] not in ("VDD", "VSS"):
            if under:
                fail("bumps", f"{site['net']} {where} has supply pin {under[0][1][0]} under it")
            continue
        core += 1
        if len(under) != 1:
            fail("bumps", f"{site['net']} {where} has {'no landing' if not under else f'{len(under)} landings'}")
            continue
        index, (name, layer, rect) = under[0]
        used.add(index)
        if not name.startswith(site["net"]):
            fail("bumps", f"{site['net']} {where} lands on pin {name}")
        if layer != "M9":
            fail("bumps", f"{site['net']} {where} lands on {layer}, not M9")
        if abs((rect[0] + rect[2]) / 2 - x) > 0.0005:
            fail("bumps", f"{site['net']} {where}: landing centred at x = {(rect[0] + rect[2]) / 2:.3f}")
    for index, (name, layer, rect) in enumerate(landings):
        if index not in used:
            fail("bumps", f"supply pin {name} shape {rect} on {layer} lies under no core bump")
    if "bumps" not in failures:
        passed("bumps", f"{core} core bumps each on one M9 landing of their own net, no landing off a bump, "
                        f"and no supply pin under the {len(sites) - core} other site(s)")


def check_gds(args, views, design):
    import klayout.db as db
    top = db.Layout()
    top.read(str(views / f"{design}.gds"))
    block = db.Layout()
    block.read(args.block_gds)
    name = block.top_cell().name
    inside = top.cell(name)
    if inside is None:
        fail("gds", f"{design}.gds holds no cell {name}")
        return
    placed = sum(1 for instance in top.top_cell().each_inst() if instance.cell.name == name)
    differing = []
    for layer_index in block.layer_indexes():
        info = block.get_info(layer_index)
        other = top.find_layer(info)
        mine = db.Region(block.top_cell().begin_shapes_rec(layer_index))
        if other is None:
            differing.append(str(info))
            continue
        theirs = db.Region(inside.begin_shapes_rec(other))
        if not (mine ^ theirs).is_empty():
            differing.append(str(info))
    if differing:
        fail("gds", f"{name} in {design}.gds differs from {args.block_gds} on layers {', '.join(differing[:8])}")
    elif placed != 8:
        fail("gds", f"{design}.gds places {name} {placed} times, not 8")
    else:
        passed("gds", f"{design}.gds holds {name} as in {args.block_gds} on all {len(block.layer_indexes())} layers, placed 8 times")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--block-gds")
    parser.add_argument("--flow-lef")
    args = parser.parse_args()
    if args.level == "vrf_top" and not args.block_gds:
        parser.error("vrf_top needs --block-gds")
    try:
        check_level(args)
    except (OSError, ValueError, KeyError) as error:
        fail("read", str(error))
    if failures:
        print(f"views of {args.level}: {len(failures)} failed")
        return 1
    print(f"views of {args.level}: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
