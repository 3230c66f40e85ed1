"""Floorplan of cpr_top from the tile's abstract."""

import argparse
import json
import math
import re
from pathlib import Path

SOUTH_MARGIN = 12.0
NORTH_MARGIN = 8.0
WEST_MARGIN = 8.0
EAST_MARGIN = 8.0
CHANNEL = 12.0
EAST_STRIP = 34.0
OUTLINE_RATIO = 1.3
KEEPOUT_SIZE = 30.0
KEEPOUT_TOWARD_NORTH = 0.4
KEEPOUT_ROW_MARGIN = (1.08, 0.54)
CORRIDOR_WIDTH = 6.0
CORE_INSET = 1.08
SRAM_FRONT_GAP = 5.0
SRAM_PIN_GAP = 4.0
ROWS = 4
TILES_PER_COLUMN = 4
SYMBOL_BITS = 16
LANES = 4

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
HORIZONTAL_PIN_LAYER = "M4"
VERTICAL_PIN_LAYER = "M5"
HORIZONTAL_TRACK = (0.012, 0.048)
VERTICAL_TRACK = (0.012, 0.048)

# band that carries each row's east-tile feed: 0 is the south margin, 1 to 3 the channels, 4 the north margin
EAST_FEED_BAND = {0: 0, 1: 1, 2: 3, 3: 4}


def snap(value, grid, origin=0.0):
    return origin + round((value - origin) / grid) * grid


def read_lef(path, macro):
    text = Path(path).read_text()
    body = re.search(r"MACRO\s+" + re.escape(macro) + r"\b(.*?)END\s+" + re.escape(macro), text, re.S)
    if not body:
        raise SystemExit(f"{path}: no macro {macro}")
    body = body.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    pins = {}
    for match in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1(?=\s)", body, re.S):
        rect = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", match.group(2))
        if rect:
            x0, y0, x1, y1 = (float(v) for v in rect.groups()[1:])
            pins[match.group(1)] = (rect.group(1), (x0 + x1) / 2, (y0 + y1) / 2)
    return float(size.group(1)), float(size.group(2)), pins


class Tracks:
    """Free pin tracks along one die edge."""

    def __init__(self, offset, pitch, length, spacing=2):
        self.offset = offset
        self.pitch = pitch
        self.count = int((length - offset) / pitch)
        self.spacing = spacing
        self.used = set()

    def take(self, position):
        wanted = round((position - self.offset) / self.pitch)
        for step in range(self.count):
            for index in (wanted + step, wanted - step):
                if 1 <= index < self.count - 1 and all(
                    index + near not in self.used for near in range(-self.spacing + 1, self.spacing)
                ):
                    self.used.add(index)
                    return round(self.offset + index * self.pitch, 4)
        raise SystemExit(f"no free pin track near {position:.3f}")


def derive(tile_lef, sram_lef):
    tile_width, tile_height, tile_pins = read_lef(tile_lef, "cpr_tile")
    sram_width, sram_height, _ = read_lef(sram_lef, "fakeregfile_128x64")

    # rows of tiles start on cell rows, and a channel is the whole rows that fit in its limit
    first_row = CORE_INSET + math.ceil((SOUTH_MARGIN - CORE_INSET) / ROW_HEIGHT) * ROW_HEIGHT
    row_pitch = math.floor((tile_height + CHANNEL) / ROW_HEIGHT) * ROW_HEIGHT
    row_y = [first_row + row * row_pitch for row in range(ROWS)]
    height = snap(row_y[-1] + tile_height + NORTH_MARGIN, 2 * SITE_WIDTH)
    width = snap(OUTLINE_RATIO * height, 2 * SITE_WIDTH)
    hub = width - (WEST_MARGIN + 2 * tile_width + EAST_STRIP + EAST_MARGIN)
    if hub < KEEPOUT_SIZE + 2 * CHANNEL:
        raise SystemExit(f"hub of {hub:.1f} um leaves no room beside the keep-out")

    core = (CORE_INSET, CORE_INSET, width - CORE_INSET, height - CORE_INSET)
    west_x = snap(WEST_MARGIN, SITE_WIDTH, core[0])
    hub_x = west_x + tile_width
    east_x = snap(hub_x + hub, SITE_WIDTH, core[0])
    strip_x = east_x + tile_width
    channels = [row_y[row + 1] - row_y[row] - tile_height for row in range(ROWS - 1)]

    tiles = []
    for column, x in enumerate((west_x, east_x)):
        for row in range(ROWS):
            tiles.append({
                "index": column * TILES_PER_COLUMN + row,
                "row": row,
                "column": column,
                "x": round(x, 4),
                "y": round(row_y[row], 4),
                "orientation": "R0" if row < 2 else "MX",
            })

    # two SRAMs beside each row, pins west; the east tile's memory sits in front
    sram_y = [snap(y + (tile_height - sram_height) / 2, ROW_HEIGHT, core[1]) for y in row_y]
    front_x = snap(strip_x + SRAM_FRONT_GAP, SITE_WIDTH, core[0])
    back_x = snap(front_x + sram_width + SRAM_PIN_GAP, SITE_WIDTH, core[0])
    srams = []
    for row in range(ROWS):
        srams.append({"index": row + TILES_PER_COLUMN, "row": row, "x": round(front_x, 4),
                      "y": round(sram_y[row], 4), "orientation": "R0"})
        srams.append({"index": row, "row": row, "x": round(back_x, 4),
                      "y": round(sram_y[row], 4), "orientation": "R0"})
    srams.sort(key=lambda sram: sram["index"])

    center = (width / 2, height / 2)
    keepout_center = (center[0], center[1] + KEEPOUT_TOWARD_NORTH * (height - center[1]))
    # outward to whole nanometres, so that the blockage covers the nominal square
    keepout = [math.floor(1000 * (keepout_center[0] - KEEPOUT_SIZE / 2)) / 1000,
               math.floor(1000 * (keepout_center[1] - KEEPOUT_SIZE / 2)) / 1000,
               math.ceil(1000 * (keepout_center[0] + KEEPOUT_SIZE / 2)) / 1000,
               math.ceil(1000 * (keepout_center[1] + KEEPOUT_SIZE / 2)) / 1000]
    if not (hub_x <= keepout[0] and keepout[2] <= east_x):
        raise SystemExit("keep-out leaves the hub column")

    bands = [(0.0, row_y[0])]
    bands += [(row_y[row] + tile_height, row_y[row + 1]) for row in range(ROWS - 1)]
    bands += [(row_y[-1] + tile_height, height)]

    return {
        "die": [0.0, 0.0, round(width, 4), round(height, 4)],
        "core": [round(value, 4) for value in core],
        "tile_size": [tile_width, tile_height],
        "sram_size": [sram_width, sram_height],
        "hub": [round(hub_x, 4), round(east_x, 4)],
        "east_strip": [round(strip_x, 4), round(width - EAST_MARGIN, 4)],
        "channels": [round(channel, 4) for channel in channels],
        "bands": [[round(low, 4), round(high, 4)] for low, high in bands],
        "tiles": tiles,
        "srams": srams,
        "keepout": keepout,
        "tile_pins": tile_pins,
    }


def tile_pin_y(geometry, tile, pin):
    _, tile_height = geometry["tile_size"]
    _, _, y = geometry["tile_pins"][pin]
    if tile["orientation"] == "MX":
        y = tile_height - y
    return tile["y"] + y


def spread(low, high, count):
    pitch = (high - low) / count
    return [low + (index + 0.5) * pitch for index in range(count)]


def pin_plan(geometry):
    width, height = geometry["die"][2:]
    west = Tracks(*HORIZONTAL_TRACK, height)
    east = Tracks(*HORIZONTAL_TRACK, height)
    south = Tracks(*VERTICAL_TRACK, width)
    plan = []

    def put(name, edge, along):
        tracks = {"west": west, "east": east, "south": south}[edge]
        plan.append((name, edge, tracks.take(along)))

    bits = LANES * SYMBOL_BITS
    bands = geometry["bands"]
    for tile in geometry["tiles"]:
        base = tile["index"] * bits
        if tile["column"] == 0:
            # beside the tile's own input pins, so each lane keeps its strip
            for bit in range(bits):
                put(f"eq_data[{base + bit}]", "west", tile_pin_y(geometry, tile, f"in_data[{bit}]"))
        else:
            # in the band whose channel carries this east tile's feed across the west column
            low, high = bands[EAST_FEED_BAND[tile["row"]]]
            for bit, y in enumerate(spread(low + 1.0, high - 1.0, bits)):
                put(f"eq_data[{base + bit}]", "west", y)
    central = sum(bands[2]) / 2
    put("eq_valid", "west", central - 0.5)
    put("eq_pilot", "west", central + 0.5)

    # outputs beside the SRAMs of their tile's row
    for sram in geometry["srams"]:
        base = sram["index"] * bits
        lower = sram["index"] < TILES_PER_COLUMN
        tile_y = geometry["tiles"][sram["row"]]["y"]
        tile_height = geometry["tile_size"][1]
        low = tile_y if lower else tile_y + tile_height / 2
        for bit, y in enumerate(spread(low, low + tile_height / 2, bits)):
            put(f"fec_data[{base + bit}]", "east", y)
    for offset, name in zip((-1.0, 0.0, 1.0), ("fec_valid", "fec_pilot", "fec_slip")):
        put(name, "east", central + offset)

    # south edge: clocks and resets under the hub, each tile's chains under its column
    hub_low, hub_high = geometry["hub"]
    middle = width / 2
    put("clk", "south", middle)
    put("rst_n", "south", middle + 2.0)
    put("scan_en", "south", middle - 2.0)
    ring_ports = ["ring_clk", "ring_rst_n", "ring_in_valid"] + [f"ring_in_data[{bit}]" for bit in range(8)]
    ring_ports += ["ring_out_valid"] + [f"ring_out_data[{bit}]" for bit in range(8)]
    ring_ports += ["scan_in[34]", "scan_out[34]"]
    for name, x in zip(ring_ports, spread(hub_low + 4.0, middle - 8.0, len(ring_ports))):
        put(name, "south", x)
    top_chains = [f"scan_{way}[{chain}]" for chain in (32, 33) for way in ("in", "out")]
    for name, x in zip(top_chains, spread(middle + 8.0, hub_high - 4.0, len(top_chains))):
        put(name, "south", x)
    tile_width = geometry["tile_size"][0]
    for tile in geometry["tiles"]:
        names = [f"scan_{way}[{4 * tile['index'] + chain}]" for chain in range(4) for way in ("in", "out")]
        low = tile["x"] + tile["row"] * tile_width / ROWS
        for name, x in zip(names, spread(low + 2.0, low + tile_width / ROWS - 2.0, len(names))):
            put(name, "south", x)
    return plan


def write_outputs(geometry, plan, out):
    out.mkdir(parents=True, exist_ok=True)
    die = " ".join(f"{value:g}" for value in geometry["die"])
    core = " ".join(f"{value:g}" for value in geometry["core"])
    (out / "floorplan.mk").write_text(f"export DIE_AREA = {die}\nexport CORE_AREA = {core}\n")

    lines = [
        "source $::env(TOP_FLOW)/floorplan_procs.tcl",
        "",
        "set tiles [instances_of cpr_tile]",
        "set srams [instances_of fakeregfile_128x64]",
        f"if {{[dict size $tiles] != {2 * TILES_PER_COLUMN}}} {{ utl::error FLW 941 \"expected {2 * TILES_PER_COLUMN} tiles\" }}",
        f"if {{[dict size $srams] != {2 * TILES_PER_COLUMN}}} {{ utl::error FLW 942 \"expected {2 * TILES_PER_COLUMN} SRAMs\" }}",
        "",
        "# tiles, rows 2 and 3 mirrored so that every north edge faces a channel toward the center",
    ]
    for tile in geometry["tiles"]:
        lines.append(
            f"place_macro -macro_name [dict get $tiles {tile['index']}] "
            f"-location {{{tile['x']:.3f} {tile['y']:.3f}}} -orientation {tile['orientation']}"
        )
    lines += ["", "# SRAMs, pins west, the east tile's memory in front"]
    for sram in geometry["srams"]:
        lines.append(
            f"place_macro -macro_name [dict get $srams {sram['index']}] "
            f"-location {{{sram['x']:.3f} {sram['y']:.3f}}} -orientation {sram['orientation']}"
        )
    lines += ["", "foreach inst [find_macros] { $inst setPlacementStatus FIRM }"]
    (out / "macros.tcl").write_text("\n".join(lines) + "\n")

    x0, y0, x1, y1 = geometry["keepout"]
    keepout = [
        "# monitor keep-out, no cells and no wires below M6",
        f"keep_out {{{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}}} {{M1 M2 M3 M4 M5}} "
        f"{{{KEEPOUT_ROW_MARGIN[0]:.3f} {KEEPOUT_ROW_MARGIN[1]:.3f}}}",
        "",
        "# the monitor's corridor to the north edge, under the same rule",
        f"corridor {CORRIDOR_WIDTH:.3f} {{M1 M2 M3 M4 M5}} "
        f"{{{KEEPOUT_ROW_MARGIN[0]:.3f} {KEEPOUT_ROW_MARGIN[1]:.3f}}}",
    ]
    (out / "keepout.tcl").write_text("\n".join(keepout) + "\n")

    sizes = {"west": "0.240 0.024", "east": "0.240 0.024", "south": "0.024 0.240"}
    pins = []
    for edge, layer in (("west", HORIZONTAL_PIN_LAYER), ("east", HORIZONTAL_PIN_LAYER), ("south", VERTICAL_PIN_LAYER)):
        pins += [f"# {edge} edge", f"place_edge {edge} {layer} {{{sizes[edge]}}} {{"]
        for name, pin_edge, along in sorted((p for p in plan if p[1] == edge), key=lambda p: p[2]):
            pins.append(f"  {name} {along:.3f}")
        pins += ["}", ""]
    (out / "pins.tcl").write_text("\n".join(pins) + "\n")

    summary = {key: value for key, value in geometry.items() if key != "tile_pins"}
    summary["pins"] = {edge: sum(1 for p in plan if p[1] == edge) for edge in ("west", "east", "south")}
    (out / "floorplan.json").write_text(json.dumps(summary, indent=2) + "\n")
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()
    geometry = derive(arguments.tile_lef, arguments.sram_lef)
    summary = write_outputs(geometry, pin_plan(geometry), arguments.out)
    die = summary["die"]
    print(f"die {die[2]:.3f} x {die[3]:.3f} um, ratio {die[2] / die[3]:.3f}")
    print(f"hub {summary['hub'][1] - summary['hub'][0]:.3f} um, channels {summary['channels']}")
    print(f"keep-out {summary['keepout']}")
    print(f"pins {summary['pins']}")


if __name__ == "__main__":
    main()
