#!/usr/bin/env python3
import argparse
import pathlib
import sys
from fractions import Fraction

FIELDS = ("builder", "fixed", "total", "clock_gates", "registers", "dummy_loads")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_counts(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    counts = {}
    for number, line in enumerate(lines, start=1):
        words = line.split()
        if len(words) != 2 or words[0] not in FIELDS or words[0] in counts or not words[1].isdigit():
            fail(f"{path}: line {number} not understood: {line!r}")
        counts[words[0]] = int(words[1])
    missing = [field for field in FIELDS if field not in counts]
    if missing:
        fail(f"{path}: no {', '.join(missing)}")
    if counts["total"] != counts["builder"] + counts["fixed"]:
        fail(f"{path}: total {counts['total']} is not builder {counts['builder']} and fixed {counts['fixed']}")
    if counts["total"] == 0 or counts["registers"] == 0:
        fail(f"{path}: no clock tree")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", required=True, help="percent")
    parser.add_argument("counts", nargs="+", type=pathlib.Path, help="one count file a core, in a folder named after it")
    arguments = parser.parse_args()
    if len(arguments.counts) < 2:
        fail("fewer than two cores to compare")
    try:
        limit = Fraction(arguments.limit)
    except ValueError:
        fail(f"limit {arguments.limit!r} not understood")

    cores = [(path.parent.name, read_counts(path)) for path in arguments.counts]

    # The tree is within the limit when its largest count over the cores,
    # over its smallest, is at most 1 + limit/100. Every buffer on the clock
    # is counted, the fixed half and spine buffers included, as in the
    # release 1.1 measurement.
    totals = [counts["total"] for _, counts in cores]
    ratio = Fraction(max(totals), min(totals))
    spread = float(ratio - 1) * 100
    listing = ", ".join(f"{counts['total']} ({core})" for core, counts in cores)
    builder = ", ".join(str(counts["builder"]) for _, counts in cores)
    fixed = ", ".join(str(counts["fixed"]) for _, counts in cores)
    summary = (f"clock tree buffers {listing}, largest over smallest {float(ratio):.4f}, spread {spread:.2f}% "
               f"against {arguments.limit}%; from the builder {builder}, fixed {fixed}")
    if ratio > 1 + limit / 100:
        fail(summary)
    print(f"PASS {summary}")


if __name__ == "__main__":
    main()
