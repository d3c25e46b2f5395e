#!/usr/bin/env python3
"""Worst sign-off slack of each path class of the top, from the sign-off
command's timing facts (timing/MODE/CORNER/sta.tsv under a run's folder).

Each row there holds the worst path of one endpoint, so a class is missed
where another class owns the worst path of the same endpoint.
"""
import fnmatch
import os
import sys

# class, start pattern, end pattern, in order of precedence
CLASSES = [
    ("reset_bounds", "rst_n|rst_reg_n", "*"),
    ("ld_inputs", "ld_*", "*"),
    ("op_bus_inputs", "op_bus*", "*"),
    ("scan_inputs", "scan_in*", "*"),
    ("st_outputs", "*", "st_*"),
    ("retry_outputs", "*", "retry_*"),
    ("scan_outputs", "*", "scan_out*"),
    ("d_inputs", "u_decode.*", "u_slice_*"),
    ("slice_reset", "u_reset_dist.*", "u_slice_*"),
    ("x2_results", "u_xbar.*", "u_slice_*"),
    ("x1_reads", "u_slice_*", "u_xbar.*"),
    ("store_read", "u_slice_*", "u_store_path.*"),
    ("check_results", "u_slice_*", "u_collector.*"),
    ("into_slices_other", "*", "u_slice_*"),
    ("out_of_slices_other", "u_slice_*", "*"),
    ("register_port", "u_regport.*", "*"),
    ("top_other", "*", "*"),
]


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns.split("|"))


def classify(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if matches(start, start_pattern) and matches(end, end_pattern):
            return name
    raise SystemExit(f"no class for {start} to {end}")


def main():
    run = sys.argv[1]
    for mode, corner, delay in (("func", "SS", "max"), ("func", "FF", "min"), ("shift", "FF", "min")):
        name = os.path.join(run, "timing", mode, corner, "sta.tsv")
        worst = {}
        rows = 0
        with open(name) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack" or fields[1] != delay:
                    continue
                if len(fields) != 7:
                    raise SystemExit(f"{name}: unparsed slack line: {line.strip()}")
                rows += 1
                slack, end, start = float(fields[4]) * 1000.0, fields[5], fields[6]
                kind = classify(start, end.rsplit("/", 1)[0])
                if kind not in worst or slack < worst[kind][0]:
                    worst[kind] = (slack, start, end)
        if rows == 0:
            raise SystemExit(f"{name}: no {delay} slack rows")
        print(f"{mode} {corner} {'setup' if delay == 'max' else 'hold'}, {rows} endpoints")
        for kind, _, _ in CLASSES:
            if kind in worst:
                slack, start, end = worst[kind]
                print(f"  {kind} {slack:.1f} {start} {end}")
        print()


main()
