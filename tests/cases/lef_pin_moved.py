#!/usr/bin/env python3
# Writes a copy of a LEF abstract with the shapes of one pin moved by dx and
# dy microns: half a track pitch sets the pin between tracks.
import re
import sys

source, target, pin, dx, dy = sys.argv[1:6]
dx = float(dx)
dy = float(dy)
text = open(source).read()


def move(match):
    x1, y1, x2, y2 = (float(value) for value in match.groups())
    return "RECT  %.3f %.3f %.3f %.3f ;" % (x1 + dx, y1 + dy, x2 + dx, y2 + dy)


def move_pin(match):
    return re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", move, match.group(0))


pattern = r"^  PIN %s\n.*?^  END %s\n" % (re.escape(pin), re.escape(pin))
text, found = re.subn(pattern, move_pin, text, flags=re.S | re.M)
if found != 1:
    sys.exit(f"fault not written: pin {pin} found {found} times in {source}")
open(target, "w").write(text)
print(f"{pin} moved by ({dx}, {dy}) um in {target}")
