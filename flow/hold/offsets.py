"""Hold slack of the same endpoints as the flow reads them and as sign-off and
flat timing read them, by path class, at FF in both modes.

The flow's tables come from flow/hold/trace.tcl (endpoint rows, each with its
class); sign-off's from its timing facts (timing/MODE/FF/sta.tsv); flat
timing's from flow/top/flat_endpoints.tcl. An offset is the flow's slack less
the other's, so a positive offset is slack that the other reading lacks. For
the slice, flat timing gives each endpoint eight times, and the least counts.
"""

import argparse
import collections
import csv
import re
import sys


def flow_table(path):
    rows = {}
    for row in csv.DictReader(open(path), delimiter="\t"):
        if row["kind"] == "endpoint":
            rows[(row["scene"].split("_")[0], row["end"])] = (row["group"], float(row["slack_ps"]))
    if not rows:
        sys.exit(f"{path}: no endpoint rows")
    return rows


def signoff_table(path, mode):
    rows = {}
    with open(path) as text:
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == "min":
                end = fields[5]
                slack = float(fields[4]) * 1000.0
                key = (mode, end)
                rows[key] = min(slack, rows.get(key, slack))
    if not rows:
        sys.exit(f"{path}: no early slack rows")
    return rows


def flat_table(path, mode, prefix):
    rows = {}
    for row in csv.DictReader(open(path), delimiter="\t"):
        end = row["end"]
        if prefix:
            match = re.match(r"u_slice_[0-7]/(.*)", end)
            if not match:
                continue
            end = match.group(1)
        elif end.startswith("u_slice_"):
            continue
        key = (mode, end)
        slack = float(row["slack_ps"])
        rows[key] = min(slack, rows.get(key, slack))
    if not rows:
        sys.exit(f"{path}: no endpoints")
    return rows


def quantile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow", help="the flow's table on extracted wires")
    parser.add_argument("--compare", action="append", default=[], metavar="NAME=KIND:MODE:PATH",
                        help="KIND is signoff, flat, flat-slice or flow (another table of the trace)")
    parser.add_argument("--slack", type=float, default=40.0,
                        help="endpoints whose flow slack is at most this (ps) are compared")
    args = parser.parse_args()

    base = flow_table(args.flow)
    others = collections.OrderedDict()
    for item in args.compare:
        name, spec = item.split("=", 1)
        kind, mode, path = spec.split(":", 2)
        if kind == "signoff":
            table = signoff_table(path, mode)
        elif kind == "flat":
            table = flat_table(path, mode, False)
        elif kind == "flat-slice":
            table = flat_table(path, mode, True)
        elif kind == "flow":
            table = {key: slack for key, (group, slack) in flow_table(path).items() if key[0] == mode}
        else:
            sys.exit(f"unknown kind {kind}")
        others.setdefault(name, {}).update(table)

    print("\t".join(["class", "mode", "reading", "endpoints", "missing", "mean_offset_ps", "p95_offset_ps", "max_offset_ps"]))
    classes = collections.defaultdict(list)
    for (mode, end), (group, slack) in base.items():
        if slack <= args.slack:
            classes[(group, mode)].append((end, slack))
    for (group, mode), members in sorted(classes.items()):
        for name, table in others.items():
            offsets = []
            missing = 0
            for end, slack in members:
                other = table.get((mode, end))
                if other is None:
                    missing += 1
                    continue
                offsets.append(slack - other)
            if not offsets:
                print("\t".join([group, mode, name, "0", str(missing), "-", "-", "-"]))
                continue
            print("\t".join([group, mode, name, str(len(offsets)), str(missing),
                             f"{sum(offsets) / len(offsets):.1f}", f"{quantile(offsets, 0.95):.1f}", f"{max(offsets):.1f}"]))


if __name__ == "__main__":
    main()
