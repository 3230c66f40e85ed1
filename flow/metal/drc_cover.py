#!/usr/bin/env python3
"""Which changed nets of the metal revision lie in the windows that sign-off's DRC drew. The die
is cut into a grid of windows (1,102 at the top, 38 by 29), of which a run draws some; each
clip (window<N>.gds in the run's drc folder) holds the cells and wires that reach into its
window, so the window is the grid cell that holds the middle of the clip's layers. A net counts
as covered where a window holds its whole wiring box, and partly where a window overlaps it."""
import argparse
import glob
import os
import re
import sys

import klayout.db as kdb


def net_boxes(def_path, names):
    boxes = {}
    in_nets = False
    current = None
    with open(def_path) as handle:
        for line in handle:
            if re.match(r"NETS \d+ ;", line):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            words = line.split()
            if words and words[0] == "-":
                name = words[1].replace("\\", "")
                current = name if name in names else None
            if current:
                stripped = line.strip()
                if stripped.startswith("+ ROUTED") or stripped.startswith("NEW"):
                    x = y = None
                    for px, py in re.findall(r"\(\s*(\S+)\s+(\S+)", re.sub(r"RECT \([^)]*\)", "", stripped)):
                        x = x if px == "*" else int(px)
                        y = y if py == "*" else int(py)
                        box = boxes.setdefault(current, [x, y, x, y])
                        box[0], box[1] = min(box[0], x), min(box[1], y)
                        box[2], box[3] = max(box[2], x), max(box[3], y)
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drc", required=True, help="the sign-off run's drc folder")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--columns", type=int, default=38)
    parser.add_argument("--rows", type=int, default=29)
    args = parser.parse_args()

    with open(args.changes) as handle:
        names = {line.split()[0] for line in handle if line.strip()}
    windows = []
    die = None
    for path in sorted(glob.glob(os.path.join(args.drc, "window*.gds"))):
        layout = kdb.Layout()
        layout.read(path)
        top = layout.top_cell()
        die = top.dbbox()
        centres = []
        for index in layout.layer_indexes():
            box = top.dbbox_per_layer(index)
            if not box.empty():
                centres.append(((box.left + box.right) / 2, (box.bottom + box.top) / 2))
        xs = sorted(x for x, _ in centres)
        ys = sorted(y for _, y in centres)
        x, y = xs[len(xs) // 2], ys[len(ys) // 2]
        width, height = die.width() / args.columns, die.height() / args.rows
        column, row = int((x - die.left) // width), int((y - die.bottom) // height)
        windows.append((os.path.basename(path), (die.left + column * width) * 1000, (die.bottom + row * height) * 1000,
                        (die.left + (column + 1) * width) * 1000, (die.bottom + (row + 1) * height) * 1000))
    if not windows:
        print(f"FAIL DRC cover: no window clip in {args.drc}")
        return 1
    boxes = net_boxes(args.def_file, names)
    covered = partly = 0
    for name in sorted(names):
        if name not in boxes:
            print(f"{name}: no wiring")
            continue
        x1, y1, x2, y2 = boxes[name]
        inside = [w[0] for w in windows if w[1] <= x1 and w[2] <= y1 and w[3] >= x2 and w[4] >= y2]
        touching = [w[0] for w in windows if w[1] <= x2 and w[3] >= x1 and w[2] <= y2 and w[4] >= y1]
        state = "covered" if inside else "partly" if touching else "not drawn"
        covered += bool(inside)
        partly += bool(touching) and not inside
        print(f"{name}: box ({x1 / 1000:.2f} {y1 / 1000:.2f}) ({x2 / 1000:.2f} {y2 / 1000:.2f}) um, {state}"
              + (f" ({' '.join((inside or touching)[:3])})" if touching else ""))
    wired = len(boxes)
    print(f"{len(windows)} windows drawn; of {wired} changed nets with wiring, {covered} lie wholly in a window, "
          f"{partly} partly, {wired - covered - partly} in none")
    return 0


if __name__ == "__main__":
    sys.exit(main())
