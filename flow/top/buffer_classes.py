#!/usr/bin/env python3
import argparse
import collections
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "common"))
from spare_list import KINDS as KINDS_OF_SPARE, SpareError, spare_kind  # noqa: E402

TRANSPARENT = re.compile(r"(BUF|INV|HB[0-9]|CKINVDC)x")
SEQUENTIAL = re.compile(r"(SDF|DFF|DHL|DLL|ICG)")
SRAM = "fakeregfile_128x64"
TILE = "cpr_tile"
REPAIR_PREFIXES = ("rebuffer", "load_slew", "max_length", "wire", "split")
EXCLUDED_TYPES = {"CORE_SPACER", "CORE_WELLTAP"}

LOOP = {"u_error_sum", "u_loop_filter", "u_nco", "u_search_select",
        "tile:err_sum", "tile:err_count", "tile:dist_sum",
        "tile:phase_cos", "tile:phase_sin", "tile:choice_index"}
STREAM = {"port:eq_valid", "port:eq_pilot", "port:eq_data", "u_feeder", "u_delay_buffer",
          "tile:in_valid", "tile:in_pilot", "tile:in_data",
          "tile:out_valid", "tile:out_pilot", "tile:out_data"}
SCAN_TILE_PINS = {"scan_in", "scan_en"}
SCAN = {"scan:SI", "scan:SE", "tile:scan_in", "tile:scan_en", "port:scan_out"}

HOLD_CLASSES = ["SRAM inputs", "tile ports", "top outputs", "the rest", "scan shift"]
NET_CLASSES = ["feeds across a column", "phase loop", "output side", "ring, scan and the rest"]
KINDS = ["logic from synthesis", "logic rebuilt by the repair", "tie cells", "port buffers",
         "repair buffers", "hold buffers", "clock tree", "spare cells"]
# the tile's census also counts its flops and clock gates apart from the other logic
FLOP = re.compile(r"(SDF|DFF)")
CLOCK_GATE = re.compile(r"ICG")
TILE_KINDS = ["logic from synthesis", "flops", "clock gates"] + KINDS[1:]


class FormatError(Exception):
    pass


def bus(pin):
    return pin.split("[", 1)[0]


def unit(name):
    return name.split(".", 1)[0] if "." in name else "top"


def read_table(path, width):
    if not path.is_file():
        raise FormatError(f"{path}: missing")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) not in width:
            raise FormatError(f"{path}:{number}: {len(fields)} fields, expected {width}")
        rows.append(fields)
    if not rows:
        raise FormatError(f"{path}: empty")
    return rows


def read_cells(path):
    cells = {}
    for name, master, kind, area, *box in read_table(path, {8}):
        try:
            cells[name] = (master, kind, float(area), tuple(float(v) for v in box))
        except ValueError:
            raise FormatError(f"{path}: bad number on {name}") from None
    return cells


def spare(name):
    try:
        return spare_kind(name)
    except SpareError as error:
        raise FormatError(str(error)) from None


def cell_kind(name, master, kind, sequential=False):
    if spare(name):
        return "spare cells"
    if sequential and FLOP.match(master):
        return "flops"
    if sequential and CLOCK_GATE.match(master):
        return "clock gates"
    if kind == "BLOCK":
        return "macro"
    if kind in EXCLUDED_TYPES:
        return "fill and taps"
    if name.startswith("hold"):
        found = "hold buffers"
    elif name.startswith(REPAIR_PREFIXES):
        found = "repair buffers"
    elif name.startswith("clk") or name.endswith("_clkbuf"):
        found = "clock tree"
    elif name.startswith(("input", "output")):
        found = "port buffers"
    elif kind.startswith("CORE_TIE"):
        return "tie cells"
    elif name.startswith("remap"):
        return "logic rebuilt by the repair"
    else:
        return "logic from synthesis"
    if not TRANSPARENT.match(master):
        raise FormatError(f"{name} is named as one of the {found} but is a {master}")
    return found


def repair_prefix(name):
    return next(prefix for prefix in REPAIR_PREFIXES if name.startswith(prefix))


def census(cells, sequential=False):
    counts = collections.Counter()
    areas = collections.Counter()
    for name, (master, kind, area, _) in cells.items():
        found = cell_kind(name, master, kind, sequential)
        counts[found] += 1
        areas[found] += area
    return counts, areas


class Netlist:
    def __init__(self, cells, path):
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        for net, drivers, loads in read_table(path, {3}):
            drivers = drivers.split()
            if len(drivers) > 1:
                raise FormatError(f"net {net} has {len(drivers)} drivers")
            self.driver[net] = drivers[0] if drivers else None
            self.loads[net] = loads.split()
            for term in drivers:
                self.add(term, net, self.outputs)
            for term in self.loads[net]:
                self.add(term, net, self.inputs)
        self.sinks = {}
        self.sources = {}

    def add(self, term, net, side):
        if term.startswith("port:"):
            return
        inst, _, pin = term.rpartition("/")
        if inst not in self.cells:
            raise FormatError(f"net {net} reaches {term}, which is no instance")
        side[inst].append((pin, net))

    def master(self, inst):
        return self.cells[inst][0]

    def transparent(self, inst):
        return bool(TRANSPARENT.match(self.master(inst)))

    def tile_column(self, inst):
        return "west" if int(inst.rsplit("_", 1)[1]) < 4 else "east"

    def endpoint(self, inst, pin):
        master = self.master(inst)
        if master == SRAM:
            return f"sram:{bus(pin)}"
        if master == TILE:
            return f"tile:{bus(pin)}"
        if SEQUENTIAL.match(master):
            if pin in ("SI", "SE"):
                return f"scan:{pin}"
            return "clock" if pin == "CLK" else unit(inst)
        return None

    def startpoint(self, inst, pin):
        master = self.master(inst)
        if master == SRAM:
            return f"sram:{bus(pin)}"
        if master == TILE:
            return f"tile:{bus(pin)}"
        if SEQUENTIAL.match(master):
            return unit(inst)
        if self.cells[inst][1].startswith("CORE_TIE"):
            return "tie"
        return None

    def cone(self, net, memo, expand):
        stack = [(net, False)]
        open_nets = set()
        while stack:
            current, finished = stack.pop()
            if current in memo:
                continue
            leaves, children = expand(current)
            if finished:
                found = set(leaves)
                for child in children:
                    found |= memo[child]
                memo[current] = frozenset(found)
                open_nets.discard(current)
                continue
            if current in open_nets:
                raise FormatError(f"combinational loop through net {current}")
            open_nets.add(current)
            stack.append((current, True))
            stack.extend((child, False) for child in children if child not in memo)
        return memo[net]

    def expand_sinks(self, net):
        leaves = set()
        children = []
        for term in self.loads[net]:
            if term.startswith("port:"):
                leaves.add(f"port:{bus(term[5:])}")
                continue
            inst, _, pin = term.rpartition("/")
            label = self.endpoint(inst, pin)
            if label:
                leaves.add(label)
            else:
                children.extend(out for _, out in self.outputs[inst])
        return leaves, children

    def expand_sources(self, net):
        term = self.driver[net]
        if term is None:
            return {"undriven"}, []
        if term.startswith("port:"):
            return {f"port:{bus(term[5:])}"}, []
        inst, _, pin = term.rpartition("/")
        label = self.startpoint(inst, pin)
        if label:
            return {label}, []
        return set(), [net for _, net in self.inputs[inst]]

    def sink_labels(self, net):
        return self.cone(net, self.sinks, self.expand_sinks)

    def source_labels(self, net):
        return self.cone(net, self.sources, self.expand_sources)

    def real_loads(self, inst):
        found = []
        seen = set()
        stack = [net for _, net in self.outputs[inst]]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for term in self.loads[net]:
                if not term.startswith("port:"):
                    load = term.rpartition("/")[0]
                    if self.transparent(load):
                        stack.extend(out for _, out in self.outputs[load])
                        continue
                found.append(term)
        return found

    def real_driver(self, inst):
        seen = {inst}
        while True:
            if len(self.inputs[inst]) != 1:
                raise FormatError(f"buffer {inst} has {len(self.inputs[inst])} inputs")
            term = self.driver[self.inputs[inst][0][1]]
            if term is None or term.startswith("port:"):
                return term
            driver = term.rpartition("/")[0]
            if not self.transparent(driver) or driver in seen:
                return term
            seen.add(driver)
            inst = driver

    def clock_levels(self, term):
        inst, _, pin = term.rpartition("/")
        levels = 0
        while True:
            net = dict(self.inputs[inst]).get(pin)
            driver = self.driver.get(net)
            if driver is None:
                raise FormatError(f"clock pin {term} traces back to an undriven net")
            if driver.startswith("port:"):
                return levels
            inst = driver.rpartition("/")[0]
            if self.transparent(inst):
                pin = self.inputs[inst][0][0]
            elif self.master(inst).startswith("ICG"):
                pin = "CLK"
            else:
                raise FormatError(f"clock pin {term} is driven through {inst} ({self.master(inst)})")
            levels += 1
            if levels > 100:
                raise FormatError(f"clock pin {term} has no root within 100 levels")

    def load_labels(self, terms):
        found = set()
        for term in terms:
            if term.startswith("port:"):
                found.add(f"port:{bus(term[5:])}")
                continue
            inst, _, pin = term.rpartition("/")
            label = self.endpoint(inst, pin)
            if label:
                found.add(label)
            else:
                for _, net in self.outputs[inst]:
                    found |= self.sink_labels(net)
        return found

    def driver_labels(self, term):
        if term is None:
            return {"undriven"}
        if term.startswith("port:"):
            return {f"port:{bus(term[5:])}"}
        inst, _, pin = term.rpartition("/")
        label = self.startpoint(inst, pin)
        if label:
            return {label}
        found = set()
        for _, net in self.inputs[inst]:
            found |= self.source_labels(net)
        return found


def read_slacks(path):
    slacks = {}
    for term, setup, hold in read_table(path, {3}):
        try:
            slacks[term] = (float(setup), float(hold))
        except ValueError:
            raise FormatError(f"{path}: slack of {term} is {setup} {hold}") from None
    return slacks


def sram_index(inst):
    found = re.search(r"g_tile\\?\[(\d+)\\?\]", inst)
    if not found:
        raise FormatError(f"no tile index in SRAM name {inst}")
    return int(found.group(1))


def hold_load(netlist, term):
    if term.startswith("port:"):
        name = bus(term[5:])
        return ("scan shift", "scan_out port") if name == "scan_out" else ("top outputs", name)
    inst, _, pin = term.rpartition("/")
    master = netlist.master(inst)
    if master == SRAM:
        return "SRAM inputs", bus(pin)
    if master == TILE:
        if bus(pin) in SCAN_TILE_PINS:
            return "scan shift", f"tile {bus(pin)}"
        return "tile ports", f"{bus(pin)} ({netlist.tile_column(inst)})"
    if SEQUENTIAL.match(master):
        if pin in ("SI", "SE"):
            return "scan shift", f"{pin} pin"
        return "the rest", f"{pin} of {unit(inst)}"
    targets = set()
    for _, net in netlist.outputs[inst]:
        targets |= netlist.sink_labels(net)
    return "the rest", "logic to " + " ".join(sorted(targets))


def hold_class(loads):
    found = {kind for kind, _ in loads}
    for kind in HOLD_CLASSES[:-1]:
        if kind in found:
            return kind
    return "scan shift"


def net_class(sources, sinks):
    functional = sinks - SCAN
    if not functional:
        return "ring, scan and the rest"
    plain = sources | functional
    if any(label.startswith("port:fec_") for label in functional):
        return "output side"
    if plain & LOOP:
        return "phase loop"
    if plain & STREAM or any(label.startswith("sram:") for label in plain):
        return "feeds across a column"
    return "ring, scan and the rest"


def regions(cells):
    tiles = [box for master, _, _, box in cells.values() if master == TILE]
    if len(tiles) != 8:
        raise FormatError(f"{len(tiles)} tiles in the database, expected 8")
    middle = statistics.mean(box[0] + box[2] for box in tiles) / 2
    west = [box for box in tiles if box[0] < middle]
    east = [box for box in tiles if box[0] >= middle]
    edges = [min(b[0] for b in west), max(b[2] for b in west), min(b[0] for b in east), max(b[2] for b in east)]
    names = ["west margin", "west column", "hub", "east column", "east strip"]

    def region(box):
        x = (box[0] + box[2]) / 2
        return names[sum(x >= edge for edge in edges)]
    return names, region


def table(header, rows, out):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    line = "  ".join("-" * width for width in widths)
    out.append(line)
    out.append("  ".join(str(h).ljust(w) for h, w in zip(header, widths)))
    out.append(line)
    for row in rows:
        out.append("  ".join(str(v).rjust(w) if isinstance(v, (int, float)) or numeric(v) else str(v).ljust(w)
                             for v, w in zip(row, widths)))
    out.append(line)
    out.append("")


def counted_table(what, counts, limit, out):
    if not counts:
        out.append("none")
        out.append("")
        return
    entries = counts.most_common(limit)
    rows = [[name, f"{count:,}"] for name, count in entries]
    left = sum(counts.values()) - sum(count for _, count in entries)
    if left:
        rows.append([f"{len(counts) - len(entries)} more", f"{left:,}"])
    table([what, "buffers"], rows, out)


def numeric(text):
    return bool(re.fullmatch(r"[-+]?[0-9.,]+%?", str(text)))


def lib_tree_delay(path, slews):
    text = Path(path).read_text()
    start = re.search(r'pin\("?clk"?\)\s*\{', text)
    if not start:
        raise FormatError(f"{path}: no clk pin")
    block = text[start.end():]
    following = re.search(r'\n\s*pin\("?[A-Za-z_]', block)
    block = block[:following.start()] if following else block
    delays = {}
    for kind, template, values in re.findall(
            r'timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)', block):
        index = re.search(r'lu_table_template\(' + template + r'\)\s*\{[^}]*index_1\("([^"]+)"\)', text)
        if not index:
            raise FormatError(f"{path}: no template {template}")
        axis = [float(v) for v in index.group(1).split(",")]
        table_values = [float(v) for v in values.split(",")]
        slew = slews[kind]
        position = max(1, min(len(axis) - 1, sum(slew > a for a in axis)))
        low, high = axis[position - 1], axis[position]
        weight = (slew - low) / (high - low)
        delays[kind] = table_values[position - 1] + weight * (table_values[position] - table_values[position - 1])
    if set(delays) != {"min", "max"}:
        raise FormatError(f"{path}: clk has no min and max clock tree path")
    return delays


def spread(values):
    if not values:
        return ["", "", ""]
    return [f"{statistics.mean(values):.1f}", f"{min(values):.1f}", f"{max(values):.1f}"]


def spare_tables(cells, out):
    kinds = collections.defaultdict(collections.Counter)
    areas = collections.Counter()
    clusters = set()
    for name, (master, _, area, _) in cells.items():
        found = spare(name)
        if found:
            clusters.add(found[0])
            kinds[found[1]][master] += 1
            areas[found[1]] += area
    if not clusters:
        out.append("no spare cells")
        out.append("")
        return
    out.append(f"spare cells by kind, {len(clusters)} clusters (area in um2)")
    rows = [[kind, " ".join(sorted(kinds[kind])), f"{sum(kinds[kind].values()):,}", f"{areas[kind]:,.1f}"]
            for kind in KINDS_OF_SPARE]
    table(["kind", "master", "cells", "area"], rows, out)


def census_tables(args, data, cells, out):
    tile = args.level == "tile"
    kinds = TILE_KINDS if tile else KINDS
    counts, areas = census(cells, tile)
    out.append(f"cells of {args.final} by kind (area in um2)")
    rows = [[kind, f"{counts[kind]:,}", f"{areas[kind]:,.1f}"] for kind in kinds]
    own = sum(counts[kind] for kind in kinds)
    rows.append([f"all of the {args.level}'s own", f"{own:,}", f"{sum(areas[kind] for kind in kinds):,.1f}"])
    rows.append(["fill and taps, not counted", f"{counts['fill and taps']:,}", f"{areas['fill and taps']:,.1f}"])
    if not tile:
        rows.append(["tiles and SRAMs", f"{counts['macro']:,}", f"{areas['macro']:,.1f}"])
    elif counts["macro"]:
        raise FormatError(f"the tile holds {counts['macro']} macros")
    table(["kind", "cells", "area"], rows, out)
    spare_tables(cells, out)

    prefixes = collections.Counter()
    prefix_area = collections.Counter()
    for name, (master, kind, area, _) in cells.items():
        if cell_kind(name, master, kind) == "repair buffers":
            prefixes[repair_prefix(name)] += 1
            prefix_area[repair_prefix(name)] += area
    out.append("repair buffers by name")
    table(["prefix", "cells", "area"],
          [[p, f"{prefixes[p]:,}", f"{prefix_area[p]:,.1f}"] for p in REPAIR_PREFIXES], out)

    if args.stages:
        by_stage = {stage: census(read_cells(data / f"{stage}.cells.tsv"), tile) for stage in args.stages}
        out.append("cells by kind at each stage")
        table(["stage"] + kinds + ["all"],
              [[stage] + [f"{found[kind]:,}" for kind in kinds] + [f"{sum(found[kind] for kind in kinds):,}"]
               for stage, (found, _) in by_stage.items()], out)
        if tile:
            out.append("area in um2 by kind at each stage")
            table(["stage"] + kinds + ["all"],
                  [[stage] + [f"{area[kind]:,.1f}" for kind in kinds] + [f"{sum(area[kind] for kind in kinds):,.1f}"]
                   for stage, (_, area) in by_stage.items()], out)


def report(args):
    out = []
    data = Path(args.data)
    cells = read_cells(data / f"{args.final}.cells.tsv")

    # cells by kind
    census_tables(args, data, cells, out)
    if args.level == "tile":
        return out
    netlist = Netlist(cells, data / f"{args.final}.nets.tsv")
    region_names, region = regions(cells)

    buffers_by_region = collections.defaultdict(collections.Counter)
    for name, (master, kind, _, box) in cells.items():
        found = cell_kind(name, master, kind)
        if found in ("hold buffers", "repair buffers"):
            buffers_by_region[found][region(box)] += 1
    out.append("hold and repair buffers by place")
    table(["kind"] + region_names,
          [[kind] + [f"{buffers_by_region[kind][r]:,}" for r in region_names]
           for kind in ("hold buffers", "repair buffers")], out)

    # hold buffers by the loads at the end of their chains
    holds = sorted(name for name, (master, kind, _, _) in cells.items()
                   if cell_kind(name, master, kind) == "hold buffers")
    hold_classes = collections.Counter()
    hold_area = collections.Counter()
    groups = collections.defaultdict(collections.Counter)
    mixed = 0
    unloaded = 0
    per_sram = collections.Counter()
    ends = collections.defaultdict(set)
    slacks = read_slacks(data / f"{args.final}.endpoints.tsv")
    drivers = collections.defaultdict(collections.Counter)
    per_sram_group = collections.defaultdict(collections.Counter)
    for name in holds:
        terms = netlist.real_loads(name)
        if not terms:
            unloaded += 1
            continue
        loads = [hold_load(netlist, term) for term in terms]
        found = hold_class(loads)
        hold_classes[found] += 1
        hold_area[found] += cells[name][2]
        if len({kind for kind, _ in loads}) > 1:
            mixed += 1
        for group in sorted({group for kind, group in loads if kind == found}):
            groups[found][group] += 1
        ends[found].update(term for term, (kind, _) in zip(terms, loads) if kind == found and term in slacks)
        drivers[found][" ".join(sorted(netlist.driver_labels(netlist.real_driver(name))))] += 1
        reached = {(sram_index(inst), bus(pin)) for inst, _, pin in (t.rpartition("/") for t in terms)
                   if inst and netlist.master(inst) == SRAM}
        for index in {index for index, _ in reached}:
            per_sram[index] += 1
        for index, pin in reached:
            per_sram_group[index][pin] += 1

    out.append(f"hold buffers by the loads that their chains feed ({len(holds):,} buffers)")
    rows = [[kind, f"{hold_classes[kind]:,}", f"{hold_area[kind]:,.1f}"] for kind in HOLD_CLASSES]
    rows.append(["no load", f"{unloaded:,}", ""])
    table(["class", "buffers", "area"], rows, out)
    out.append("slack in ps at the endpoints that the hold chains feed, worst over both corners")
    rows = []
    for kind in HOLD_CLASSES:
        hold = sorted(slacks[term][1] for term in ends[kind])
        setup = [slacks[term][0] for term in ends[kind]]
        rows.append([kind, f"{len(hold):,}"] + ([f"{hold[0]:.1f}", f"{statistics.median(hold):.1f}",
                                                f"{min(setup):.1f}"] if hold else ["", "", ""]))
    table(["class", "endpoints", "hold worst", "hold median", "setup worst"], rows, out)
    out.append(f"{mixed:,} buffers feed loads of more than one class; each counts once, in the first class "
               "of the order SRAM, tile, output, the rest, and scan only when every load is a scan pin.")
    out.append("")
    for kind in HOLD_CLASSES:
        out.append(f"hold buffers, {kind}, by pin group")
        counted_table("group", groups[kind], args.groups, out)
        out.append(f"hold buffers, {kind}, by the driver of the chain")
        counted_table("driver", drivers[kind], args.groups, out)

    # repair buffers by the net that they buffer
    repairs = sorted(name for name, (master, kind, _, _) in cells.items()
                     if cell_kind(name, master, kind) == "repair buffers")
    net_classes = collections.Counter()
    net_area = collections.Counter()
    pairs = collections.defaultdict(collections.Counter)
    class_regions = collections.defaultdict(collections.Counter)
    for name in repairs:
        sources = netlist.driver_labels(netlist.real_driver(name))
        sinks = netlist.load_labels(netlist.real_loads(name))
        found = net_class(sources, sinks)
        net_classes[found] += 1
        net_area[found] += cells[name][2]
        class_regions[found][region(cells[name][3])] += 1
        pairs[found][f"{' '.join(sorted(sources))} > {' '.join(sorted(sinks))}"] += 1

    out.append(f"repair buffers by the class of the buffered net ({len(repairs):,} buffers)")
    table(["class", "buffers", "area"] + region_names,
          [[kind, f"{net_classes[kind]:,}", f"{net_area[kind]:,.1f}"]
           + [f"{class_regions[kind][r]:,}" for r in region_names] for kind in NET_CLASSES], out)
    for kind in NET_CLASSES:
        out.append(f"repair buffers, {kind}, by driver > loads")
        counted_table("driver > loads", pairs[kind], args.groups, out)

    # clock arrival
    arrivals = collections.defaultdict(lambda: collections.defaultdict(dict))
    for name, scene, early, late, slew_early, slew_late in read_table(data / f"{args.final}.clock.tsv", {6}):
        inst, _, pin = name.rpartition("/")
        master = cells[inst][0] if inst in cells else None
        if master is None:
            raise FormatError(f"clock pin {name} is on no instance")
        kind = "sram" if master == SRAM else "tile" if master == TILE else "spare" if spare(inst) else "flop"
        try:
            arrivals[kind][name][scene] = tuple(float(v) for v in (early, late, slew_early, slew_late))
        except ValueError:
            raise FormatError(f"clock arrival of {name}: {early} {late} {slew_early} {slew_late}") from None
    scenes = ("ss", "ff")
    for kind, expected in (("sram", 16), ("tile", 8)):
        if len(arrivals[kind]) != expected:
            raise FormatError(f"{len(arrivals[kind])} {kind} clock pins, expected {expected}")
    if not arrivals["flop"]:
        raise FormatError("no register clock pins")
    for kind in arrivals:
        for name, values in arrivals[kind].items():
            if set(values) != set(scenes):
                raise FormatError(f"clock pin {name} lacks a corner")

    def middle(kind, scene, pins=None):
        return [sum(v[scene][:2]) / 2 for n, v in arrivals[kind].items() if pins is None or n in pins]

    tile_tree = {}
    for scene, path in (("ss", args.tile_ss_lib), ("ff", args.tile_ff_lib)):
        tile_tree[scene] = {}
        for name, values in arrivals["tile"].items():
            delays = lib_tree_delay(path, {"min": values[scene][2], "max": values[scene][3]})
            tile_tree[scene][name] = sum(values[scene][:2]) / 2 + (delays["min"] + delays["max"]) / 2

    flops_mean = {scene: statistics.mean(middle("flop", scene)) for scene in scenes}
    out.append("clock arrival in ps, midway between early and late: mean, least, most")
    rows = []
    for label, values in (
            (f"top's own flops ({len(arrivals['flop']):,})", lambda s: middle("flop", s)),
            (f"spare flops ({len(arrivals['spare']):,})", lambda s: middle("spare", s)),
            ("tile clock pins (8)", lambda s: middle("tile", s)),
            ("tile registers, pin and the view's tree (8)", lambda s: list(tile_tree[s].values())),
            ("SRAM wclk (8)", lambda s: middle("sram", s, [n for n in arrivals["sram"] if n.endswith("/wclk")])),
            ("SRAM rclk (8)", lambda s: middle("sram", s, [n for n in arrivals["sram"] if n.endswith("/rclk")]))):
        rows.append([label] + spread(values("ss")) + spread(values("ff")))
    table(["pins", "SS mean", "SS least", "SS most", "FF mean", "FF least", "FF most"], rows, out)

    # paths into and out of each SRAM
    paths = collections.defaultdict(dict)
    for fields in read_table(data / f"{args.final}.sram.tsv", {5, 13}):
        inst, group, scene, check = fields[:4]
        if fields[4] == "none":
            continue
        if len(fields) != 13:
            raise FormatError(f"SRAM path of {inst} {group} {scene} {check}: {len(fields)} fields")
        try:
            slack, launch, capture, margin, crpr, count, delay = (float(v) for v in fields[4:5] + fields[7:])
        except ValueError:
            raise FormatError(f"SRAM path of {inst} {group} {scene} {check}: bad number") from None
        paths[sram_index(inst)][(group, scene, check)] = dict(
            slack=slack, start=fields[5], end=fields[6], launch=launch, capture=capture,
            margin=margin, crpr=crpr, holds=int(count), hold_delay=delay)
    if sorted(paths) != list(range(8)):
        raise FormatError(f"SRAM paths for tiles {sorted(paths)}, expected 0 to 7")

    def worst(index, side, scene, check):
        found = [p for (group, s, c), p in paths[index].items()
                 if s == scene and c == check and (group == "out") == (side == "out")]
        if not found:
            raise FormatError(f"SRAM {index}: no {side} {check} path at {scene}")
        return min(found, key=lambda p: p["slack"])

    flop_levels = statistics.mean(netlist.clock_levels(name) for name in arrivals["flop"])
    out.append("SRAM clock pins in ps: arrival midway, its offset from the flops' mean, slew at SS, and the "
               f"cells between the clock port and the pin (the flops have {flop_levels:.1f} on average)")
    rows = []
    for index in range(8):
        name = next(n for n in arrivals["sram"] if sram_index(n) == index and n.endswith("/wclk"))
        read = name[:-len("wclk")] + "rclk"
        ss = sum(arrivals["sram"][name]["ss"][:2]) / 2
        ff = sum(arrivals["sram"][name]["ff"][:2]) / 2
        rows.append([f"tile {index}", f"{ss:.1f}", f"{ss - flops_mean['ss']:+.1f}", f"{ff:.1f}",
                     f"{ff - flops_mean['ff']:+.1f}",
                     f"{sum(arrivals['sram'][read]['ss'][:2]) / 2 - ss:+.1f}",
                     f"{arrivals['sram'][name]['ss'][3]:.1f}", netlist.clock_levels(name)])
    table(["SRAM", "wclk SS", "from flops", "wclk FF", "from flops", "rclk - wclk SS", "slew SS", "levels"],
          rows, out)

    out.append("SRAM slack in ps (inputs: worst over the pin groups; read: paths from rdata_out) "
               "and hold buffers that reach the SRAM (a buffer on a shared net counts at each SRAM)")
    rows = []
    for index in range(8):
        row = [f"tile {index}"]
        for side in ("in", "out"):
            for check in ("setup", "hold"):
                row += [f"{worst(index, side, scene, check)['slack']:.1f}" for scene in scenes]
        row.append(f"{per_sram[index]:,}")
        rows.append(row)
    table(["SRAM", "in setup SS", "FF", "in hold SS", "FF", "read setup SS", "FF", "read hold SS", "FF",
           "hold buffers"], rows, out)

    plain_names = {name.replace("\\", ""): name for kind in arrivals for name in arrivals[kind]}
    out.append("worst input hold path of each SRAM at FF, in ps: the early launch and late SRAM clock of the "
               "check, the SRAM's lead midway between early and late, and the slack without the path's hold buffers, "
               "as it is and with the SRAM clocked midway with the launching register")
    rows = []
    for index in range(8):
        path = worst(index, "in", "ff", "hold")
        launch_inst = path["start"].rpartition("/")[0]
        launch_pins = [name for plain, name in plain_names.items() if plain.rpartition("/")[0] == launch_inst]
        if len(launch_pins) != 1:
            raise FormatError(f"no single clock pin for {launch_inst}")
        end = path["end"].rpartition("/")[2]
        sram_pin = next(name for name in arrivals["sram"] if sram_index(name) == index
                        and name.endswith("/rclk" if end.startswith(("raddr", "ren")) else "/wclk"))
        lead = sum(arrivals["sram"][sram_pin]["ff"][:2]) / 2 - sum(arrivals["flop"][launch_pins[0]]["ff"][:2]) / 2
        without = path["slack"] - path["hold_delay"]
        rows.append([f"tile {index}", end, f"{path['launch']:.1f}", f"{path['capture']:.1f}",
                     f"{path['capture'] - path['launch']:+.1f}", f"{lead:+.1f}", f"{path['crpr']:.1f}",
                     f"{path['margin']:.1f}", f"{path['holds']}", f"{path['hold_delay']:.1f}",
                     f"{path['slack']:.1f}", f"{without:.1f}", f"{without + lead:.1f}"])
    table(["SRAM", "endpoint", "launch", "SRAM clock", "difference", "midway", "CRPR", "library hold",
           "hold buffers", "their delay", "slack", "without them", "aligned"], rows, out)

    out.append("worst input hold slack at FF by pin group over the eight SRAMs, in ps, and hold buffers per group")
    group_names = sorted({group for index in paths for (group, _, _) in paths[index] if group != "out"})
    rows = []
    for group in group_names:
        found = [paths[i][(group, "ff", "hold")]["slack"] for i in range(8) if (group, "ff", "hold") in paths[i]]
        total = sum(per_sram_group[i][group[3:]] for i in range(8))
        rows.append([group[3:], f"{min(found):.1f}" if found else "no path", f"{total:,}"])
    table(["pins", "worst hold FF", "hold buffers"], rows, out)

    out.append("room to move each SRAM's clock, in ps: earlier until input setup or read hold fails, "
               "later until input hold or read setup fails")
    rows = []
    for index in range(8):
        earlier = min([worst(index, "in", s, "setup")["slack"] for s in scenes]
                      + [worst(index, "out", s, "hold")["slack"] for s in scenes])
        later = min([worst(index, "in", s, "hold")["slack"] for s in scenes]
                    + [worst(index, "out", s, "setup")["slack"] for s in scenes])
        rows.append([f"tile {index}", f"{earlier:.1f}", f"{later:.1f}"])
    table(["SRAM", "earlier by", "later by"], rows, out)
    return out


def main():
    parser = argparse.ArgumentParser(description="Classify the added buffers of the routed top and "
                                     "summarize its SRAM clock timing, or count the tile's cells by kind.")
    parser.add_argument("--level", choices=["top", "tile"], default="top",
                        help="the tile gets the census of its cells alone")
    parser.add_argument("--data", required=True, help="folder of the layout session's tables")
    parser.add_argument("--final", required=True, help="name of the routed database's tables")
    parser.add_argument("--stages", nargs="*", default=[], help="names of earlier stages' cell tables")
    parser.add_argument("--tile-ss-lib")
    parser.add_argument("--tile-ff-lib")
    parser.add_argument("--groups", type=int, default=12, help="rows per group table")
    args = parser.parse_args()
    if args.level == "top" and not (args.tile_ss_lib and args.tile_ff_lib):
        parser.error("the top needs --tile-ss-lib and --tile-ff-lib")
    try:
        print("\n".join(report(args)))
    except FormatError as error:
        print(f"buffer_classes: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
