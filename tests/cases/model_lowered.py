#!/usr/bin/env python3
# Writes a faulty copy of a timing model: the clock-to-output tables of the
# late arc with the least margin over flat timing lowered by that margin and
# 2 ps more, so that the arc falls 2 ps short of flat timing at its worst
# point. Prints the port and clock of the lowered arc.
import re
import sys

source, arcs, corner, target = sys.argv[1:5]

tightest = None
for line in open(arcs).read().splitlines()[1:]:
    name, _, _, _, port, arc, clock, model, flat = line.split()
    if name != corner or arc != "late":
        continue
    margin = float(model) - float(flat)
    if tightest is None or margin < tightest[0]:
        tightest = (margin, port, clock)
if tightest is None:
    sys.exit(f"no late arc at {corner} in {arcs}")
margin, port, clock = tightest
step = margin + 2.0

lines = open(source).read().splitlines(keepends=True)
output = []
pin = kind = related = None
early = in_table = False
lowered = 0
for line in lines:
    match = re.match(r'^\s*pin\("([^"]+)"\)', line)
    if match:
        pin = match.group(1)
    if re.match(r"^\s*timing\(\)\s*\{", line):
        kind = related = None
        early = False
    match = re.match(r'^\s*related_pin\s*:\s*"([^"]+)"', line)
    if match:
        related = match.group(1)
    match = re.match(r"^\s*timing_type\s*:\s*(\w+)", line)
    if match:
        kind = match.group(1)
    if re.match(r"^\s*sdf_cond\s*:", line):
        early = True
    if re.match(r"^\s*cell_(rise|fall)\(\w+\)\s*\{", line):
        in_table = pin == port and related == clock and kind == "rising_edge" and not early
    elif in_table and line.strip() == "}":
        in_table = False
    elif in_table:
        line = re.sub(r"-?\d+(?:\.\d+)?", lambda m: f"{float(m.group(0)) - step:.2f}", line)
        lowered += 1
    output.append(line)

if not lowered:
    sys.exit(f"no late table of {port} against {clock} in {source}")
open(target, "w").write("".join(output))
print(port, clock)
