#!/usr/bin/env python3
"""Table of each taken spare's load, delay and wire delay from the timing reports of
flow/metal/spare_delay.tcl."""
import re
import sys

rows = []
current = None
previous = None
for line in open(sys.argv[1]):
    match = re.match(r"spare (\S+)", line)
    if match:
        current = match.group(1)
        state = "search"
        continue
    if current is None:
        continue
    fields = line.split()
    # data lines: cap, slew, delay, time, edge, pin (description)
    if len(fields) >= 5 and re.match(r"^-?[\d.]+$", fields[-5 if "(" in line else -4] if False else fields[0]):
        pass
    found = re.match(r"\s*([\d.]+)?\s+([\d.]+)\s+(-?[\d.]+)\s+([\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)", line)
    if found:
        cap, slew, delay, time, pin, cell = found.groups()
        if state == "search" and pin == current:
            state = "next"
            rows.append([current, cell, cap or "", delay])
        elif state == "next":
            rows[-1].append(delay)
            state = "done"
print(f"{'pin':40s} {'master':22s} {'load fF':>8s} {'delay ps':>9s} {'wire ps':>8s}")
for row in rows:
    pin, cell, cap, delay = row[:4]
    wire = row[4] if len(row) > 4 else "-"
    print(f"{pin:40s} {cell:22s} {cap:>8s} {delay:>9s} {wire:>8s}")
