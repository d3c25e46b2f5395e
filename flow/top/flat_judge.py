#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

# lines of a session's summary, each a key and a figure in ps; the slack
# lines also name their path
FIGURE = re.compile(r"^(?P<key>[a-z_]+_ps) (?P<value>-?[0-9]+(\.[0-9]+)?)(?P<rest>( \S+)*)$")
SLACKS = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps")
BOUNDARY = ("into_slices_max_slack_ps", "into_slices_min_slack_ps",
            "out_of_slices_max_slack_ps", "out_of_slices_min_slack_ps")
CLOCKS = ("top_register_mean_ps", "slice_register_mean_ps", "slice_register_range_ps", "top_minus_slice_ps")
WORST_LINES = 80


def read_summary(path):
    if not os.path.isfile(path):
        raise ValueError("missing")
    figures = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            match = FIGURE.match(line.rstrip("\n"))
            key = match and match["key"]
            if not match or key not in SLACKS + BOUNDARY + CLOCKS or key in figures:
                raise ValueError(f"line {number} not understood: {line.strip()!r}")
            value = float(match["value"])
            if not math.isfinite(value):
                raise ValueError(f"line {number} not understood: {line.strip()!r}")
            # a slack that rounds to zero from below is still negative
            figures[key] = (value, match["rest"].strip(), match["value"].startswith("-"))
    absent = [key for key in SLACKS + BOUNDARY + CLOCKS if key not in figures]
    if absent:
        raise ValueError(f"no {', '.join(absent)}")
    return figures


def show_worst(path):
    if not os.path.isfile(path):
        print(f"  no worst path report {path}")
        return
    with open(path) as stream:
        lines = stream.read().splitlines()
    for line in lines[:WORST_LINES]:
        print(f"  {line}")
    if len(lines) > WORST_LINES:
        print(f"  ... {len(lines) - WORST_LINES} more lines in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of the flat sessions, one subfolder a grade")
    parser.add_argument("--grades", required=True)
    parser.add_argument("--runs", required=True, help="mode.corner of each session")
    args = parser.parse_args()

    failed = 0
    sessions = [(grade, run) for grade in args.grades.split() for run in args.runs.split()]
    if not sessions:
        print("FAIL no session to judge")
        return 1
    for grade, run in sessions:
        mode, corner = run.split(".")
        session = f"grade {grade}, {mode} at {corner.upper()}"
        base = os.path.join(args.dir, grade, f"flat.{run}")
        try:
            figures = read_summary(f"{base}.summary")
        except ValueError as error:
            print(f"FAIL {session}: summary {base}.summary: {error}")
            failed += 1
            continue
        for check in ("setup", "hold"):
            wns, _, wns_negative = figures[f"{check}_wns_ps"]
            tns, _, tns_negative = figures[f"{check}_tns_ps"]
            if wns_negative or tns_negative:
                print(f"FAIL {session}: {check} worst slack {wns:+.3f} ps, total {tns:.3f} ps; worst path:")
                show_worst(f"{base}.{check}.worst.rpt")
                failed += 1
            else:
                print(f"PASS {session}: {check} worst slack {wns:+.3f} ps")
        for key in BOUNDARY:
            value, path, negative = figures[key]
            if negative:
                print(f"FAIL {session}: {key.removesuffix('_slack_ps').replace('_', ' ')} {value:+.3f} ps {path}")
                failed += 1
    print(f"{'FAIL' if failed else 'PASS'} flat timing: {failed} failures in {len(sessions)} sessions")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
