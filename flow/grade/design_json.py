#!/usr/bin/env python3
"""Writes the design file of a speed grade from that of grade 1200.

Only the core clock's period and target change; the RTL, the testbench and
its runs stay those of grade 1200.
"""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("out")
parser.add_argument("--period-ns", type=float, required=True)
args = parser.parse_args()

with open(args.source) as handle:
    design = json.load(handle)

clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1:
    raise SystemExit(f"{args.source}: expected one clock on port clk, found {len(clocks)}")
clocks[0]["period_ns"] = args.period_ns
clocks[0]["target_ns"] = args.period_ns
design["generated"] = f"written by flow/grade/design_json.py from {args.source}"

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
