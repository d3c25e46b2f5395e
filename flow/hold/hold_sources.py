"""Hold cells of a level by path class, from the table of flow/hold/trace.tcl.

Each chain of hold cells goes to the class of its worst sink, judged by the
slack that the sink would have without the chain. Clock arrivals are the
derated ones of the timer (early 0.95 at launch, late 1.05 at capture), and
the nominal skew divides the derates out again. An input's launch is the
early arrival at the reference register of its constraints.
"""

import argparse
import collections
import csv
import re
import sys

EARLY = 0.95
LATE = 1.05


def components(def_file):
    names = set()
    inside = False
    with open(def_file) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def number(text):
    return float(text) if text not in ("", None) else None


def mean(values):
    values = [value for value in values if value is not None]
    return sum(values) / len(values) if values else None


def cell(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="stages in flow order; a cell counts to the first stage whose DEF holds it")
    parser.add_argument("--endpoints", action="store_true", help="summarize the endpoints under the margin instead")
    parser.add_argument("--split", action="store_true",
                        help="split each class's shortfall at each scene into its parts instead")
    parser.add_argument("--margin", type=float, default=0.0, help="the repair's hold margin (ps)")
    parser.add_argument("--input-margin", type=float, default=0.0,
                        help="the repair's further margin on the classes named by --input-classes (ps)")
    parser.add_argument("--input-classes", default="", help="comma-separated classes that take the input margin")
    args = parser.parse_args()

    rows = list(csv.DictReader(open(args.table), delimiter="\t"))
    if not rows:
        sys.exit(f"{args.table}: no rows")

    if args.endpoints:
        classes = collections.defaultdict(list)
        for row in rows:
            if row["kind"] == "endpoint":
                classes[(row["group"], row["scene"])].append(row)
        print("class\tscene\tendpoints\tworst_slack_ps\tlaunch_ps\tport_edge_ps\tcapture_ps\tnominal_skew_ps\tdata_ps")
        for (group, scene), members in sorted(classes.items()):
            launch = mean(number(row["launch_clock_ps"]) for row in members)
            capture = mean(number(row["capture_clock_ps"]) for row in members)
            skew = None if launch is None else capture / LATE - launch / EARLY
            edge = mean(number(row["start_arrival_ps"]) for row in members if row["launch_clock_ps"] == "")
            print("\t".join([group, scene, str(len(members)),
                             cell(min(float(row["slack_ps"]) for row in members)), cell(launch), cell(edge),
                             cell(capture), cell(skew), cell(mean(number(row["data_ps"]) for row in members))]))
        return

    if args.split:
        split(rows, args)
        return

    stages = []
    for item in args.stage:
        name, def_file = item.split("=", 1)
        stages.append((name, components(def_file)))

    chains = collections.defaultdict(list)
    for row in rows:
        if row["kind"] == "chain":
            chains[row["members"]].append(row)

    unplaced = 0
    classes = collections.defaultdict(lambda: {"chains": 0, "cells": 0, "stages": collections.Counter(), "worst": []})
    for members, sinks in chains.items():
        timed = [row for row in sinks if row["group"] != "none"]
        if timed:
            worst = min(timed, key=lambda row: float(row["slack_ps"]) - float(row["hold_cells_ps"]))
            group = worst["group"]
        else:
            worst = None
            group = "untimed"
        entry = classes[group]
        entry["chains"] += 1
        names = members.split(",")
        entry["cells"] += len(names)
        for name in names:
            for stage, held in stages:
                if name in held:
                    entry["stages"][stage] += 1
                    break
            else:
                if stages:
                    entry["stages"]["none"] += 1
                    unplaced += 1
        if worst:
            entry["worst"].append(worst)

    stage_names = [name for name, _ in stages]
    print("\t".join(["class", "chains", "cells"] + stage_names +
                    ["launch_ps", "port_edge_ps", "capture_ps", "nominal_skew_ps", "data_ps", "hold_cells_ps", "own_data_ps", "slack_ps"]))
    total = collections.Counter()
    for group, entry in sorted(classes.items(), key=lambda item: -item[1]["cells"]):
        worst = entry["worst"]
        launch = mean(number(row["launch_clock_ps"]) for row in worst)
        capture = mean(number(row["capture_clock_ps"]) for row in worst)
        edge = mean(number(row["start_arrival_ps"]) for row in worst if row["launch_clock_ps"] == "")
        skew = mean(number(row["capture_clock_ps"]) / LATE - number(row["launch_clock_ps"]) / EARLY
                    for row in worst if row["launch_clock_ps"] != "")
        data = mean(number(row["data_ps"]) for row in worst)
        held = mean(number(row["hold_cells_ps"]) for row in worst)
        own = None if data is None else data - held
        slack = mean(number(row["slack_ps"]) for row in worst)
        print("\t".join([group, str(entry["chains"]), str(entry["cells"])] +
                        [str(entry["stages"][name]) for name in stage_names] +
                        [cell(launch), cell(edge), cell(capture), cell(skew), cell(data), cell(held), cell(own), cell(slack)]))
        total["chains"] += entry["chains"]
        total["cells"] += entry["cells"]
        for name in stage_names:
            total[name] += entry["stages"][name]
    print("\t".join(["all", str(total["chains"]), str(total["cells"])] + [str(total[name]) for name in stage_names]))
    if unplaced:
        sys.exit(f"{unplaced} hold cells are in none of the stages given")


def split(rows, args):
    """One row a class and scene: the shortfall that the chains close, in its
    parts, from the worst sink of each chain at that scene."""
    input_classes = set(filter(None, args.input_classes.split(",")))
    chains = collections.defaultdict(list)
    for row in rows:
        if row["kind"] == "chain" and row["group"] != "none":
            chains[(row["members"], row["scene"])].append(row)
    if not chains:
        sys.exit("no timed chains in the table")

    owner = {}
    for (members, scene), sinks in chains.items():
        worst = min(sinks, key=lambda row: float(row["slack_ps"]) - float(row["hold_cells_ps"]))
        owner.setdefault(members, []).append(worst)

    parts = collections.defaultdict(list)
    for members, worsts in owner.items():
        # a chain belongs to the class of its worst sink over the scenes
        group = min(worsts, key=lambda row: float(row["slack_ps"]) - float(row["hold_cells_ps"]))["group"]
        cells = len(members.split(","))
        for row in worsts:
            capture = number(row["capture_clock_ps"])
            if row["launch_clock_ps"] == "":
                launch = number(row["start_arrival_ps"])
            else:
                launch = number(row["launch_clock_ps"])
            capture_nominal = capture / LATE
            launch_nominal = launch / EARLY
            # the timer gives the reconvergence credit as a negative adjustment
            adjustment = number(row["crpr_ps"])
            crpr = -adjustment
            library = number(row["margin_ps"])
            required = number(row["required_ps"])
            uncertainty = required - capture - adjustment - library
            held = number(row["hold_cells_ps"])
            own = number(row["data_ps"]) - held
            skew = capture_nominal - launch_nominal
            derate = (capture - capture_nominal) + (launch_nominal - launch)
            need = skew + derate - crpr + uncertainty + library - own
            aim = args.margin + (args.input_margin if group in input_classes else 0.0)
            slack = number(row["slack_ps"])
            parts[(group, row["scene"])].append(
                (cells, skew, derate, crpr, uncertainty, library, own, need, aim, held, slack - aim))

    columns = ["nominal_skew", "derate", "crpr_credit", "uncertainty", "library_hold", "own_data",
               "shortfall", "repair_margin", "hold_cells", "above_aim"]
    print("\t".join(["class", "scene", "chains", "cells"] + [name + "_ps" for name in columns]))
    order = sorted(parts, key=lambda key: (-sum(item[0] for item in parts[key]), key[1]))
    for group, scene in order:
        items = parts[(group, scene)]
        averages = [sum(item[index] for item in items) / len(items) for index in range(1, len(columns) + 1)]
        print("\t".join([group, scene, str(len(items)), str(sum(item[0] for item in items))] +
                        [cell(value) for value in averages]))


if __name__ == "__main__":
    main()
