#!/usr/bin/env python3
"""Sums up the worst path of each class from the reports of flat_classes.tcl.

For each mode and corner it prints one row a class: slack, start and end,
the clock arrival at the launching and capturing register (or the port's
reference arrival), reconvergence credit, the derate left on the unshared
clock path, the data path split into cells and wires, and the hold cells on
it. The unshared derate is derived from the clock paths after their last
common pin, as (late - late/1.05) + (early/0.95 - early).
"""
import glob
import os
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")
CLOCK_EDGE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)")


def parse_path(lines, delay):
    path = {"start": None, "end": None, "slack": None, "launch": None, "capture": None,
            "credit": 0.0, "cells": 0.0, "cell_count": 0, "wires": 0.0, "hold_cells": 0,
            "hold_ps": 0.0, "external": None, "start_clock": "-", "end_clock": "-"}
    for line in lines:
        if line.startswith("Startpoint:"):
            path["start"] = line.split()[1]
        elif line.startswith("Endpoint:"):
            path["end"] = line.split()[1]
    section = "launch"
    edge = 0.0
    launch_pins = []
    capture_pins = []
    for line in lines:
        match = CLOCK_EDGE.match(line)
        if match:
            edge = float(match.group(2))
            if section in ("data", "required"):
                section = "capture"
                path["end_clock"] = match.group(3)
            else:
                path["start_clock"] = match.group(3)
            continue
        if "input external delay" in line:
            budget, time = (float(word) for word in line.split()[:2])
            path["external"] = budget
            path["launch"] = time - budget
            section = "data"
            continue
        if "data arrival time" in line:
            section = "required"
            continue
        if re.search(r"\s(max_delay|min_delay)\s*$", line) and section == "required":
            section = "bound"
            path["end_clock"] = "bound"
            continue
        if "clock reconvergence pessimism" in line:
            path["credit"] = float(line.split()[0])
            continue
        if "slack (" in line:
            path["slack"] = float(line.split()[0])
            continue
        match = LINE.match(line)
        if not match:
            continue
        step, time, pin, cell = float(match.group(1)), float(match.group(2)), match.group(3), match.group(4)
        instance, _, port = pin.rpartition("/")
        if section == "launch":
            launch_pins.append((pin, time - edge))
            if instance and path["start"].startswith(instance) and port not in OUTPUT_PINS:
                path["launch"] = time - edge
                section = "data"
            continue
        if section == "data":
            if port in OUTPUT_PINS:
                path["cells"] += step
                path["cell_count"] += 1
                if instance.rpartition("/")[2].startswith("hold"):
                    path["hold_cells"] += 1
                    path["hold_ps"] += step
            else:
                path["wires"] += step
            continue
        if section == "capture":
            capture_pins.append((pin, time - edge))
            if instance and path["end"].startswith(instance) and port not in OUTPUT_PINS:
                path["capture"] = time - edge
    # the clock paths part at their last common pin
    launch_times = dict(launch_pins)
    common = [pin for pin, _ in capture_pins if pin in launch_times]
    if common and path["launch"] is not None and path["capture"] is not None:
        fork = common[-1]
        capture_times = dict(capture_pins)
        path["unshared_launch"] = path["launch"] - launch_times[fork]
        path["unshared_capture"] = path["capture"] - capture_times[fork]
    return path


def parse_report(name, delay):
    classes = {}
    current = None
    lines = []
    with open(name) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("CLASS "):
                if current is not None:
                    classes[current] = lines
                current = line.split()[1]
                lines = []
            elif current is not None:
                lines.append(line)
    if current is not None:
        classes[current] = lines
    rows = {}
    for name_, body in classes.items():
        if not any("slack (" in line for line in body):
            if any("No paths found" in line for line in body):
                rows[name_] = None
                continue
            raise SystemExit(f"{name}: class {name_} has neither a path nor 'No paths found'")
        first = []
        for line in body:
            first.append(line)
            if "slack (" in line:
                break
        rows[name_] = parse_path(first, delay)
    return rows


def derate(path, delay):
    if "unshared_launch" not in path:
        return None
    late, early = path["unshared_launch"], path["unshared_capture"]
    if delay == "min":
        late, early = early, late
    return late - late / 1.05 + early / 0.95 - early


def text(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def main():
    folder = sys.argv[1]
    reports = sorted(glob.glob(os.path.join(folder, "classes.*.*.rpt")))
    if not reports:
        raise SystemExit(f"no class reports in {folder}")
    for report in reports:
        _, mode, corner, _ = os.path.basename(report).split(".")
        delay = "max" if corner == "ss" else "min"
        kind = "setup" if delay == "max" else "hold"
        print(f"{mode} {corner} {kind}")
        print("class slack launch capture credit unshared_derate cells(n) wires hold_cells(ps) start end")
        for name, path in parse_report(report, delay).items():
            if path is None:
                print(f"{name} no_path")
                continue
            if path["slack"] is None:
                raise SystemExit(f"{report}: no slack in class {name}")
            print(f"{name} {text(path['slack'])} {text(path['launch'])} {text(path['capture'])} "
                  f"{text(path['credit'])} {text(derate(path, delay))} {path['cells']:.1f}({path['cell_count']}) "
                  f"{path['wires']:.1f} {path['hold_cells']}({path['hold_ps']:.1f}) {path['start']} {path['end']}")
        print()


main()
