#!/usr/bin/env python3
import argparse
import json
import os
import sys

# A sign-off run writes report.json last, so a folder without one is still
# running or was stopped, and its files are not used.
NEEDED = ("layout/final.odb", "parasitics/TT.spef", "activity/activity.tcl")

parser = argparse.ArgumentParser()
parser.add_argument("--with-blocks", action="store_true")
parser.add_argument("folders", nargs="+")
arguments = parser.parse_args()

candidates = []
for folder in arguments.folders:
    report = os.path.join(folder, "report.json")
    if not os.path.isfile(report):
        continue
    try:
        content = json.load(open(report))
    except ValueError:
        continue
    checks = content.get("checks", {})

    # A run of the top without the hard blocks' own power runs charges them
    # nothing, and its drop is then that of the top cells alone.
    if arguments.with_blocks and not content.get("figures", {}).get("macro_power_mw"):
        continue
    items = checks.get("ir", {}).get("items", [])
    if not any(item.get("name", "").startswith("drop/") for item in items):
        continue
    if not all(os.path.isfile(os.path.join(folder, name)) for name in NEEDED):
        continue
    candidates.append((os.path.getmtime(report), folder))

if not candidates:
    print(f"FAIL no finished sign-off run with a drop per net in {' '.join(arguments.folders)}", file=sys.stderr)
    sys.exit(1)
print(max(candidates)[1])
