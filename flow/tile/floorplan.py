#!/usr/bin/env python3
"""Outline, lane strips and pin slots of cpr_tile."""

import argparse
import math
import re
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
LANES = 4

# pin layers and their track grids (offset, pitch) from the platform's make_tracks.tcl
EDGE_LAYER = {"west": "M4", "east": "M4", "north": "M5"}
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048)}

# north edge, west to east: settings on both sides, the loop's broadcast and the clock in
# the middle, and the sums for the hub toward the east
NORTH_ORDER = [
    "scan_in", "scan_en", "rst_n", "cfg_threshold", "cfg_test_cos", "cfg_acquire",
    "phase_cos", "choice_index", "clk", "phase_sin",
    "cfg_test_sin", "err_count", "err_sum", "dist_sum", "scan_out",
]


def read_ports(netlist):
    """Ports of the netlist's top module as {name: width}, in declaration order."""
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s*)?(\w+)\s*;",
                             Path(netlist).read_text(), re.MULTILINE):
        high, low = match.group(3), match.group(4)
        ports[match.group(5)] = 1 if high is None else abs(int(high) - int(low)) + 1
    return ports


def bits(name, width):
    if width == 1:
        return [name]
    return [f"{name}[{index}]" for index in range(width)]


def outline(cell_area, utilization, aspect, margin):
    """Die and core in um, with the row count whose core comes nearest the cells at the utilization."""
    target = cell_area / utilization
    best = None
    for rows in range(1, 10000):
        core_height = rows * ROW_HEIGHT
        die_height = core_height + 2 * margin
        die_width = aspect * die_height
        core_width = die_width - 2 * margin
        error = abs(core_width * core_height - target)
        if best is None or error < best[0]:
            best = (error, die_width, die_height, core_width, core_height)
        if core_width * core_height > target:
            break
    return best[1:]


def slots(layer, low, high, count, blocked):
    """count tracks of layer spread evenly over [low, high], skipping blocked intervals."""
    offset, pitch = TRACKS[layer]
    first = math.ceil((low - offset) / pitch)
    last = math.floor((high - offset) / pitch)
    free = [offset + index * pitch for index in range(first, last + 1)]
    free = [place for place in free if not any(start <= place <= end for start, end in blocked)]
    if len(free) < count:
        raise SystemExit(f"only {len(free)} free {layer} tracks for {count} pins in {low:.2f}..{high:.2f}")
    step = len(free) / count
    return [free[int(step * (index + 0.5))] for index in range(count)]


def strap_windows(offset, pitch, width, length, keep):
    """Intervals along an edge that a strap pattern occupies, widened by keep on each side."""
    windows = []
    place = offset
    while place < length:
        windows.append((place - keep, place + width + keep))
        place += pitch
    return windows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell-area", type=float, required=True, help="um2 of cells with scan flops")
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--aspect", type=float, required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--straps", type=float, nargs=4, required=True,
                        metavar=("OFFSET", "WIDTH", "SPACING", "PITCH"),
                        help="M5 supply straps, which the north pins keep clear of")
    parser.add_argument("--make", required=True, help="make include with the outline and the M5 straps")
    parser.add_argument("--tcl", required=True, help="pin placement")
    args = parser.parse_args()

    ports = read_ports(args.netlist)
    die_width, die_height, core_width, core_height = outline(
        args.cell_area, args.utilization, args.aspect, args.margin)
    core_x, core_y = args.margin, args.margin

    Path(args.make).write_text(
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n"
        f"export CORE_AREA = {core_x:.3f} {core_y:.3f} {core_x + core_width:.3f} {core_y + core_height:.3f}\n"
        f"export TILE_M5_STRAPS = {' '.join(f'{value:g}' for value in args.straps)}\n")

    # lane strips, lane 0 to the south: quarters of the edge, on row boundaries
    bounds = [core_y + round((die_height * lane / LANES - core_y) / ROW_HEIGHT) * ROW_HEIGHT
              for lane in range(1, LANES)]
    edges = [core_y] + bounds + [core_y + core_height]
    strips = list(zip(edges[:-1], edges[1:]))

    pins = []

    # west and east: each lane's symbols beside its strip, the flags at the middle
    for edge, prefix, x in (("west", "in", 0.0), ("east", "out", die_width)):
        layer = EDGE_LAYER[edge]
        flags = [f"{prefix}_valid", f"{prefix}_pilot"]
        data = f"{prefix}_data"
        lane_width = ports[data] // LANES
        for lane, (low, high) in enumerate(strips):
            names = bits(data, ports[data])[lane * lane_width:(lane + 1) * lane_width]
            if lane == LANES // 2:
                names = flags + names
            for name, y in zip(names, slots(layer, low + 0.5, high - 0.5, len(names), [])):
                pins.append((name, layer, x, y))

    # north: every other port, in NORTH_ORDER from west to east
    north = []
    for name in NORTH_ORDER:
        north += bits(name, ports[name])
    missing = [name for name in ports if name not in NORTH_ORDER
               and not name.startswith(("in_", "out_"))]
    if missing:
        raise SystemExit(f"no north slot for ports {missing}")
    offset, width, spacing, pitch = args.straps
    blocked = strap_windows(core_x + offset, pitch, 2 * width + spacing, die_width, 0.1)
    for name, x in zip(north, slots("M5", 2.0, die_width - 2.0, len(north), blocked)):
        pins.append((name, "M5", x, die_height))

    lines = [
        "# pins",
        "foreach {name layer x y} {",
    ]
    lines += [f"  {{{name}}} {layer} {x:.3f} {y:.3f}" for name, layer, x, y in pins]
    lines += [
        "} {",
        "  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary",
        "}",
        "",
    ]
    Path(args.tcl).write_text("\n".join(lines))

    print(f"die {die_width:.3f} x {die_height:.3f} um, core {core_width:.3f} x {core_height:.3f} um, "
          f"utilization {100 * args.cell_area / (core_width * core_height):.1f}%")


if __name__ == "__main__":
    main()
