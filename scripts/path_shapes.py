#!/usr/bin/env python3
"""The shape of each path in an OpenSTA setup report written with
-format full_clock_expanded -fields {input_pin}: slack, launch and capture
clock latency and their difference (skew), standard-cell delay, register-file
access, wire delay, logic stages, hold buffers and SLVT cells on the data path.

    python3 scripts/path_shapes.py REPORT

Times in the report's unit (ps in this project). Fails on a report without
paths and on a path whose startpoint, data arrival or slack it cannot find.
"""
import re
import sys

LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)(?:\s+\((\S+)\))?\s*$")


def fail(message):
    sys.exit(f"path_shapes: {message}")


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def shape(block):
    start = re.search(r"^Startpoint: (\S+)", block, re.M)
    end = re.search(r"^Endpoint: (\S+)", block, re.M)
    slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
    if not (start and end and slack):
        fail("a path without startpoint, endpoint or slack")
    start, end = start.group(1), end.group(1)
    launch_part, _, capture_part = block.partition("data arrival time")
    if not capture_part:
        fail(f"no data arrival time on the path to {end}")
    lines = launch_part.splitlines()
    # The data path begins at the startpoint: its clock pin, or the port after
    # the input external delay
    begin = None
    launch = None
    previous_time = 0.0
    for index, text in enumerate(lines):
        if "input external delay" in text:
            launch = previous_time
        match = LINE.match(text)
        if not match:
            continue
        incr, time, pin, cell = float(match[1]), float(match[2]), match[3], match[4]
        if begin is None and (instance(pin) == start or pin == start):
            begin = index
            if launch is None:
                launch = time
        previous_time = time
    if begin is None or launch is None:
        fail(f"startpoint {start} not found on its own path")
    cells = wires = regfile = 0.0
    stages = holds = slvt = 0
    previous = None
    for text in lines[begin:]:
        match = LINE.match(text)
        if not match:
            continue
        incr, pin, cell = float(match[1]), match[3], match[4] or ""
        owner = instance(pin)
        if previous is not None and owner is not None and owner == previous:
            if cell.startswith("fakeregfile"):
                regfile += incr
            else:
                cells += incr
                stages += 1
                holds += owner.startswith("hold")
                slvt += cell.endswith("_SL")
        elif previous is not None:
            wires += incr
        previous = owner
    # Capture: the endpoint's clock pin (or the time before the output
    # external delay) less the capturing edge
    edge = None
    capture = None
    previous_time = None
    for text in capture_part.splitlines():
        if edge is None:
            found = re.match(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \(rise edge\)", text)
            if found:
                edge = float(found[2])
            continue
        if "output external delay" in text and capture is None:
            capture = previous_time - edge
        match = LINE.match(text)
        if match:
            previous_time = float(match[2])
            if capture is None and instance(match[3]) == end:
                capture = previous_time - edge
    if capture is None:
        fail(f"no capturing clock on the path to {end}")
    return {"slack": float(slack.group(1)), "launch": launch, "capture": capture,
            "skew": capture - launch, "cells": cells, "regfile": regfile, "wires": wires,
            "stages": stages, "holds": holds, "slvt": slvt, "start": start, "end": end}


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    blocks = ["Startpoint:" + b for b in text.split("Startpoint:")[1:]]
    if not blocks:
        fail(f"no paths in {sys.argv[1]}")
    print(f"{'slack':>7} {'launch':>7} {'capture':>7} {'skew':>6} {'cells':>6} {'regfile':>7} {'wires':>6}"
          f" {'stages':>6} {'hold':>4} {'SLVT':>4}  startpoint -> endpoint")
    for block in blocks:
        s = shape(block)
        print(f"{s['slack']:7.1f} {s['launch']:7.1f} {s['capture']:7.1f} {s['skew']:6.1f} {s['cells']:6.1f}"
              f" {s['regfile']:7.1f} {s['wires']:6.1f} {s['stages']:6d} {s['holds']:4d} {s['slvt']:4d}"
              f"  {s['start']} -> {s['end']}")


if __name__ == "__main__":
    main()
