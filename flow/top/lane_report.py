#!/usr/bin/env python3
import argparse
import collections
import csv
import statistics
import sys

LANE_FIELDS = ["class", "slice", "pin", "end", "source", "sink", "length_um", "direct_um", "repeaters", "cells",
               "hops_um", "delay_ps", "slack_ps", "names"]


def fail(message):
    print(f"lane report: {message}", file=sys.stderr)
    sys.exit(1)


def read_lanes(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != LANE_FIELDS:
            fail(f"{path} has columns {reader.fieldnames}")
        lanes = []
        for line, row in enumerate(reader, start=2):
            try:
                for name in ("length_um", "direct_um", "delay_ps", "slack_ps"):
                    row[name] = float(row[name])
                row["repeaters"] = int(row["repeaters"])
                row["hops_um"] = [float(value) for value in row["hops_um"].split()]
            except (TypeError, ValueError, AttributeError):
                fail(f"{path} line {line} does not parse")
            if row["length_um"] <= 0 or row["delay_ps"] <= 0 or len(row["hops_um"]) != row["repeaters"] + 1:
                fail(f"{path} line {line} has no length, no delay or a hop count that disagrees with its cells")
            lanes.append(row)
    if not lanes:
        fail(f"{path} holds no lane")
    return lanes


def read_best(path):
    best = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            vt = row["cell"].rsplit("_", 1)[1]
            key = (row["layer"], vt)
            if key not in best or float(row["ps_per_mm"]) < best[key][1]:
                best[key] = (row["cell"], float(row["ps_per_mm"]), float(row["spacing_um"]))
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lanes")
    parser.add_argument("best")
    parser.add_argument("--layer", default="estimate", help="study layer that prices the lanes like for like")
    args = parser.parse_args()
    lanes = read_lanes(args.lanes)
    best = read_best(args.best)
    vts = ["R", "L", "SL"]
    for vt in vts:
        if (args.layer, vt) not in best:
            fail(f"the study has no {vt} cell on {args.layer}")

    print(f"Best repeated line of each threshold on {args.layer}: " + ", ".join(
        f"{best[(args.layer, vt)][0]} at {best[(args.layer, vt)][2]:g} um, {best[(args.layer, vt)][1]:.0f} ps/mm"
        for vt in vts))
    print("Gains are the lane's delay less its length at the study's best rate, an upper bound, because the\n"
          "study's line neither starts at the lane's own gate nor forks to a second slice.\n")

    classes = collections.defaultdict(list)
    for lane in lanes:
        classes[lane["class"]].append(lane)
    header = (f"{'class':12}{'lanes':>6}{'len mean':>9}{'len max':>8}{'reps':>6}{'hop med':>8}{'Vt R/L/SL %':>13}"
              f"{'ps/mm':>7}{'delay':>7}{'slack':>7}{'gain R':>8}{'gain L':>8}{'gain SL':>8}")
    print(header)
    for name, group in sorted(classes.items(), key=lambda item: -max(lane["length_um"] for lane in item[1])):
        longest = max(group, key=lambda lane: lane["length_um"])
        cells = [cell for lane in group for cell in lane["cells"].split() if cell.startswith(("BUF", "HB"))]
        shares = collections.Counter(cell.rsplit("_", 1)[1] for cell in cells)
        mix = "/".join(f"{100 * shares[vt] / max(len(cells), 1):.0f}" for vt in vts)
        hops = [hop for lane in group for hop in lane["hops_um"]]
        rate = statistics.median(1000 * lane["delay_ps"] / lane["length_um"] for lane in group)
        gains = [longest["delay_ps"] - longest["length_um"] * best[(args.layer, vt)][1] / 1000 for vt in vts]
        print(f"{name:12}{len(group):6d}{statistics.mean(lane['length_um'] for lane in group):9.0f}"
              f"{longest['length_um']:8.0f}{statistics.mean(lane['repeaters'] for lane in group):6.1f}"
              f"{statistics.median(hops):8.1f}{mix:>13}{rate:7.0f}{longest['delay_ps']:7.0f}"
              f"{min(lane['slack_ps'] for lane in group):7.1f}" + "".join(f"{gain:8.0f}" for gain in gains))

    print("\nlen, delay and gains are of each class's longest lane, slack is the class's worst at the slice or "
          "register pin, reps counts buffers and inverters, hop med is the median distance between pins (um)")
    cells = collections.Counter(cell for lane in lanes for cell in lane["cells"].split())
    print("\nCells on the lanes: " + ", ".join(f"{cell} {count}" for cell, count in cells.most_common(12)))


if __name__ == "__main__":
    main()
