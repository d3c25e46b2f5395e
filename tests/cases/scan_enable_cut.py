#!/usr/bin/env python3
# A netlist in which one scan flop has lost its scan enable: its SE pin is
# tied low, so in shift it takes its functional input. The chain's wiring is
# unchanged and the trace still passes, so only the shift simulation can
# find it.

import re
import sys

source, target, position = sys.argv[1], sys.argv[2], int(sys.argv[3])
with open(source) as handle:
    text = handle.read()

flops = list(re.finditer(r"^\s*SDFH\w+\s+\S+\s*\((.*?)\);", text, re.S | re.M))
if len(flops) <= position:
    sys.exit(f"only {len(flops)} scan flops in {source}")
flop = flops[position]
body, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b0)", flop.group(0))
if count != 1:
    sys.exit(f"scan flop {position} has {count} SE pins")
with open(target, "w") as handle:
    handle.write(text[:flop.start()] + body + text[flop.end():])
print(f"SE of scan flop {position} tied low: {flop.group(0).split()[1]}")
