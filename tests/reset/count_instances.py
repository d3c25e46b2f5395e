#!/usr/bin/env python3
# count_instances.py --top T --module M --plusarg NAME --out FILE [--list FILE] SOURCES...
# The simulator and synthesis both flatten the design and list no instances,
# so the hierarchy is elaborated with Yosys's SystemVerilog reader, which
# keeps one module for every instance, named after its path.

import argparse
import os
import re
import subprocess
import sys
import tempfile

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--module", required=True)
parser.add_argument("--plusarg", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--list")
parser.add_argument("sources", nargs="+")
arguments = parser.parse_args()

with tempfile.TemporaryDirectory(dir="/tmp") as folder:
    listing = os.path.join(folder, "modules.txt")
    script = (f"read_slang --top {arguments.top} --keep-hierarchy {' '.join(arguments.sources)}; "
              f"hierarchy -top {arguments.top}; tee -q -o {listing} ls")
    run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                         env=dict(os.environ, TMPDIR="/tmp"))
    if run.returncode != 0:
        sys.stderr.write(run.stdout[-2000:] + run.stderr[-2000:])
        sys.exit(f"elaboration of {arguments.top} failed, exit {run.returncode}")
    with open(listing) as handle:
        lines = handle.read().splitlines()

header = [line for line in lines if re.fullmatch(r"\d+ modules:", line.strip())]
if len(header) != 1:
    sys.exit(f"no module listing in the elaboration of {arguments.top}")
pattern = re.compile(r"\s*" + re.escape(arguments.module) + r"\$" + re.escape(arguments.top) + r"\.(\S+)\s*$")
paths = sorted(match.group(1) for match in map(pattern.match, lines) if match)
if not paths:
    sys.exit(f"no instance of {arguments.module} below {arguments.top}")

with open(arguments.out, "w") as handle:
    handle.write(f"+{arguments.plusarg}={len(paths)}\n")
if arguments.list:
    with open(arguments.list, "w") as handle:
        handle.write("".join(path + "\n" for path in paths))
print(f"{len(paths)} instances of {arguments.module} below {arguments.top}: {' '.join(paths)}")
