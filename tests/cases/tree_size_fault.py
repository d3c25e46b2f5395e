#!/usr/bin/env python3
import math
import pathlib
import sys

# Writes bad copies of the cores' tree counts into OUT/<core>/tree_size.txt.
# With "grown" the first core's builder share grows until its tree exceeds
# the smallest of the others by one buffer more than the limit allows, with
# "missing" the last core has no file, and with "unparsed" the first core's
# total is spelled out in words.
mode, limit, out = sys.argv[1:4]
sources = [pathlib.Path(name) for name in sys.argv[4:]]
if len(sources) < 2:
    sys.exit("fewer than two count files")
texts = [source.read_text() for source in sources]


def total(text):
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["total"]:
            return int(words[1])
    sys.exit("no total in a count file")


def replace(text, field, value):
    lines = [f"{field} {value}" if line.split()[:1] == [field] else line for line in text.splitlines()]
    return "\n".join(lines) + "\n"


if mode == "grown":
    smallest = min(total(text) for text in texts[1:])
    grown = math.floor(smallest * (1 + float(limit) / 100)) + 1
    added = grown - total(texts[0])
    builder = next(int(line.split()[1]) for line in texts[0].splitlines() if line.startswith("builder "))
    texts[0] = replace(replace(texts[0], "builder", builder + added), "total", grown)
elif mode == "missing":
    texts[-1] = None
elif mode == "unparsed":
    texts[0] = replace(texts[0], "total", "two hundred")
else:
    sys.exit(f"unknown mode {mode}")

for source, text in zip(sources, texts):
    folder = pathlib.Path(out) / source.parent.name
    folder.mkdir(parents=True, exist_ok=True)
    if text is not None:
        (folder / source.name).write_text(text)
