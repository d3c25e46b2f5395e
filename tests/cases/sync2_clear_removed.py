#!/usr/bin/env python3
# A netlist whose request or acknowledge synchronizer has lost the clear of
# its second stage: that flop's D is taken from the first stage through an
# added inverter, in place of the gate that clears it.

import re
import sys

source, target, synchronizer = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()


def flop(stage):
    pattern = r"^\s*DFFHQNx\d_ASAP7_75t_(R|L|SL)\s+\\" + re.escape(f"{synchronizer}.{stage}") + r"\$\S*\s*\((.*?)\);"
    found = list(re.finditer(pattern, text, re.S | re.M))
    if len(found) != 1:
        sys.exit(f"{len(found)} flops named {synchronizer}.{stage}* in {source}, expected 1")
    return found[0]


first = flop("stage1")
second = flop("stage2")
first_output = re.search(r"\.QN\(([^()]+)\)", first.group(2))
second_input = re.search(r"\.D\(([^()]+)\)", second.group(2))
if not first_output or not second_input:
    sys.exit(f"{synchronizer}: stage1 without QN or stage2 without D")

net = "sync2_fault_d"
if re.search(r"\b" + net + r"\b", text):
    sys.exit(f"{net} is already a name in {source}")
body = second.group(0).replace(second_input.group(0), f".D({net})", 1)
added = (f" wire {net};\n"
         f" INVx1_ASAP7_75t_R sync2_fault_inverter (.A({first_output.group(1)}),\n"
         f"    .Y({net}));\n")
with open(target, "w") as handle:
    handle.write(text[:second.start()] + "\n" + added + body.lstrip("\n") + text[second.end():])
print(f"{synchronizer}.stage2 takes D from {first_output.group(1)} inverted, in place of {second_input.group(1)}")
