#!/usr/bin/env python3
import csv
import sys

# Writes a bad copy of a solver's voltage file: with "sag" the first cell
# that is not a slice sits 70 mV (10% of the supply) off its rail, and with
# "no-slices" the lines of the slices' pins are left out; with "sag-slice"
# the first cell inside a slice, in a solution of both levels as one grid,
# sits 70 mV off its rail.
mode, source, target = sys.argv[1:4]
with open(source, newline="") as file:
    rows = list(csv.reader(file))
header, lines = rows[0], rows[1:]
if mode == "sag":
    for line in lines:
        if not line[0].startswith("u_slice_"):
            line[5] = "0.630000" if line[1] == "VDD" else "0.070000"
            break
elif mode == "sag-slice":
    for line in lines:
        if line[0].startswith("u_slice_") and "/" in line[0]:
            line[5] = "0.630000" if line[1] == "VDD" else "0.070000"
            break
    else:
        sys.exit("no cell inside a slice")
elif mode == "no-slices":
    lines = [line for line in lines if not line[0].startswith("u_slice_")]
else:
    sys.exit(f"unknown mode {mode}")
with open(target, "w", newline="") as file:
    writer = csv.writer(file, lineterminator="\n")
    writer.writerow(header)
    writer.writerows(lines)
