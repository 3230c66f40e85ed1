#!/usr/bin/env python3
"""Clear the monitor keep-out from the obstructions of the top's abstract.

The abstract covers every occupied layer with one obstruction over the die.
Below M6 the keep-out holds no cell and no wire, so on those layers the
obstruction is cut into the rectangles around it.
"""

import argparse
import re
import sys

KEPT_LAYERS = {"M6", "M7", "M8", "M9", "V6", "V7", "V8", "Pad"}


def around(box, hole):
    x0, y0, x1, y1 = box
    h0, h1, h2, h3 = hole
    if h2 <= x0 or x1 <= h0 or h3 <= y0 or y1 <= h1:
        return [box]
    pieces = [
        (x0, y0, x1, max(y0, h1)),
        (x0, min(y1, h3), x1, y1),
        (x0, max(y0, h1), max(x0, h0), min(y1, h3)),
        (min(x1, h2), max(y0, h1), x1, min(y1, h3)),
    ]
    return [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]


def main():
    parser = argparse.ArgumentParser(description="keep-out in the top's LEF")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--keepout", required=True, nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.lef).read().split("\n")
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
        pieces = around(box, args.keepout)
        cut += pieces != [box]
        body += [f"{match.group(1)}RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;" for x0, y0, x1, y1 in pieces]

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines[:start + 1] + body + lines[end:]))
    print(f"{args.out}: keep-out cut from {cut} obstructions below M6")


if __name__ == "__main__":
    main()
