#!/usr/bin/env python3
"""Open the monitor keep-out and its corridors in the obstructions of the top's abstract.

The abstract covers every occupied layer with one obstruction over the die. Below M6 the
keep-out and its corridors hold no cell and no wire, so on those layers the obstruction is
cut into the rectangles around them. The areas come from the floorplan rules, which the
floorplan check holds the layout to.
"""

import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from check_floorplan import keepout_areas, uncovered  # noqa: E402

KEPT_LAYERS = {"M6", "M7", "M8", "M9", "V6", "V7", "V8", "Pad"}
GRID = 1000


def outward(box):
    x0, y0, x1, y1 = box
    return (math.floor(x0 * GRID + 1e-6) / GRID, math.floor(y0 * GRID + 1e-6) / GRID,
            math.ceil(x1 * GRID - 1e-6) / GRID, math.ceil(y1 * GRID - 1e-6) / GRID)


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description="keep-out and corridors in the top's LEF")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--rules", required=True, help="floorplan rules with the level's keep-outs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.lef).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.MULTILINE)
    if not size:
        sys.exit(f"{args.lef}: no SIZE")
    die = (0.0, 0.0, float(size.group(1)), float(size.group(2)))
    rules = tomllib.loads(Path(args.rules).read_text())
    holes = [(label, outward(box)) for rule in rules.get("keepouts", []) for label, box in keepout_areas(die, rule)]
    if not holes:
        sys.exit(f"{args.rules}: no keep-out")

    lines = text.split("\n")
    try:
        start = next(index for index, line in enumerate(lines) if line.strip() == "OBS")
        end = next(index for index in range(start, len(lines)) if lines[index].strip() == "END")
    except StopIteration:
        sys.exit(f"{args.lef}: no OBS section")

    layer = None
    cut = 0
    body = []
    for line in lines[start + 1:end]:
        if match := re.match(r"\s*LAYER (\S+) ;", line):
            layer = match.group(1)
            body.append(line)
            continue
        match = re.match(r"(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if not match or layer is None:
            sys.exit(f"{args.lef}: unparsed obstruction line {line!r}")
        box = tuple(float(value) for value in match.groups()[1:])
        if layer in KEPT_LAYERS:
            body.append(line)
            continue
        pieces = uncovered(box, [hole for _, hole in holes], 0.5 / GRID)
        cut += pieces != [box]
        body += [f"{match.group(1)}RECT  {' '.join(number(value) for value in piece)} ;" for piece in pieces]

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines[:start + 1] + body + lines[end:]))
    for label, hole in holes:
        print(f"{args.out}: {label} open below M6 at {' '.join(number(value) for value in hole)}")
    print(f"{args.out}: {cut} obstructions below M6 cut")


if __name__ == "__main__":
    main()
