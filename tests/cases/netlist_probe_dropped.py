#!/usr/bin/env python3
# A copy of the netlist probes without one probe instance, as the probes
# stood before the request and acknowledge synchronizers were probed.

import re
import sys

source, target, instance = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()

pattern = r"^  \w+_probe " + re.escape(instance) + r" \(.*?^  \);\n\n?"
found = list(re.finditer(pattern, text, re.S | re.M))
if len(found) != 1:
    sys.exit(f"{len(found)} probes named {instance} in {source}, expected 1")
with open(target, "w") as handle:
    handle.write(text[:found[0].start()] + text[found[0].end():])
print(f"probe {instance} left out of {target}")
