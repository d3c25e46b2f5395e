"""Hold cells of the top by path class, from the table of hold_sources.tcl.

Each chain of hold cells goes to the class of its worst sink, judged by the
slack that the sink would have without the chain. Clock arrivals are the
derated ones of the timer (early 0.95 at launch, late 1.05 at capture), and
the nominal skew divides the derates out again.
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


if __name__ == "__main__":
    main()
