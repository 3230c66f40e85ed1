#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the level's floorplan rules."""

import argparse
import fnmatch
import json
import re
import sys
import tomllib
from pathlib import Path

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
                "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
PHYSICAL_CLASSES = {"CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP"}


class Layout:
    """The parts of a DEF that the rules look at, in um."""

    def __init__(self, path, masters):
        text = Path(path).read_text()
        self.scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        numbers = [float(value) / self.scale for value in
                   re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
        self.die = tuple(numbers)
        self.rows = self._rows(text, masters)
        self.components = self._components(self._section(text, "COMPONENTS"))
        self.pins, self.supply_pins = self._pins(self._section(text, "PINS"))
        self.masters = masters
        self.vias = self._vias(self._section(text, "VIAS"))
        self.net_text = self._section(text, "NETS")
        self.nets = self._nets(self.net_text)
        self.blockages = self._blockages(self._section(text, "BLOCKAGES"))
        self.special_shapes = self._special(self._section(text, "SPECIALNETS"))
        self._wires = None

    @staticmethod
    def _section(text, name):
        match = re.search(rf"^{name}\b.*?;(.*?)^END {name}", text, re.MULTILINE | re.DOTALL)
        return match.group(1) if match else ""

    @staticmethod
    def _statements(section):
        return [statement.strip() for statement in re.split(r";\s*\n", section)
                if statement.strip().startswith("-")]

    @staticmethod
    def _name(text):
        return text.replace("\\", "")

    def _rows(self, text, masters):
        rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                                 text, re.MULTILINE):
            site, x, y, count_x, count_y, step_x, step_y = match.groups()
            width, height = masters.sites.get(site, (int(step_x) / self.scale, 0.0))
            x0, y0 = int(x) / self.scale, int(y) / self.scale
            rows.append((x0, y0, x0 + int(count_x) * int(step_x) / self.scale, y0 + height * int(count_y)))
        return rows

    def _components(self, section):
        components = {}
        for statement in self._statements(section):
            words = statement.split()
            name, master = self._name(words[1]), words[2]
            place = re.search(r"\+ (PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
            if place:
                status, x, y, orient = place.groups()
                components[name] = (master, status, int(x) / self.scale, int(y) / self.scale, orient)
            else:
                components[name] = (master, "UNPLACED", None, None, None)
        return components

    def _pins(self, section):
        pins, supply = {}, {}
        for statement in self._statements(section):
            name = self._name(statement.split()[1])
            layers = re.findall(r"\+ LAYER (\w+)", statement)
            place = re.search(r"\+ (PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            location = (int(place.group(2)) / self.scale, int(place.group(3)) / self.scale) if place else None
            if re.search(r"\+ USE (POWER|GROUND)", statement):
                supply.setdefault(name, set()).update(layers)
            else:
                pins[name] = (location, set(layers))
        return pins, supply

    def _nets(self, section):
        nets = {}
        for statement in self._statements(section):
            name = self._name(statement.split()[1])
            nets[name] = [(self._name(inst), pin) for inst, pin in
                          re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])]
        return nets

    def _blockages(self, section):
        blockages = []
        for statement in self._statements(section):
            layer = re.match(r"-\s+LAYER\s+(\w+)", statement)
            kind = layer.group(1) if layer else ("PLACEMENT" if "PLACEMENT" in statement else None)
            for box in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                blockages.append((kind, tuple(int(value) / self.scale for value in box)))
        return blockages

    def _vias(self, section):
        """Metal shapes of each via that the DEF defines, about the via's origin."""
        vias = {}
        for statement in self._statements(section):
            name = statement.split()[1]
            rects = re.findall(r"\+ RECT (\w+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if rects:
                vias[name] = [(layer, tuple(int(value) / self.scale for value in box)) for layer, *box in rects]
                continue
            fields = dict(re.findall(r"\+ (\w+) ([^+]*)", statement))
            try:
                bottom, _, top = fields["LAYERS"].split()
                cut_x, cut_y = (int(value) for value in fields["CUTSIZE"].split())
                space_x, space_y = (int(value) for value in fields["CUTSPACING"].split())
                rows, columns = (int(value) for value in fields["ROWCOL"].split()) if "ROWCOL" in fields else (1, 1)
                enclosure = [int(value) for value in fields["ENCLOSURE"].split()]
            except (KeyError, ValueError):
                raise SystemExit(f"unparsed via {name}: {statement[:120]}")
            origin = [int(value) for value in fields.get("ORIGIN", "0 0").split()]
            offset = [int(value) for value in fields.get("OFFSET", "0 0 0 0").split()]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            shapes = []
            for layer, (grow_x, grow_y), (shift_x, shift_y) in ((bottom, enclosure[0:2], offset[0:2]),
                                                                 (top, enclosure[2:4], offset[2:4])):
                x, y = origin[0] + shift_x, origin[1] + shift_y
                shapes.append((layer, tuple(value / self.scale for value in (
                    x - half_x - grow_x, y - half_y - grow_y, x + half_x + grow_x, y + half_y + grow_y))))
            vias[name] = shapes
        return vias

    def _routes(self, statement, special):
        """(layer, box) of every wire, patch and via in the routing of one net."""
        shapes = []
        start = re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD|SHIELD \S+)\b", statement)
        if not start:
            return shapes
        for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD|SHIELD \S+)\b|\bNEW\b", statement[start.start():])[1:]:
            words = part.replace("(", " ( ").replace(")", " ) ").split()
            layer, index = words[0], 1
            width = self.masters.widths.get(layer, 0.0)
            if special:
                width, index = int(words[1]) / self.scale, 2
            point, virtual = None, False
            while index < len(words):
                word = words[index]
                if word == "+":
                    if index + 1 < len(words) and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                        index += 3
                        continue
                    break
                if word in ("MASK", "STYLE", "TAPERRULE"):
                    index += 2
                elif word == "TAPER" or word in ORIENTATIONS:
                    index += 1
                elif word == "VIRTUAL":
                    virtual = True
                    index += 1
                elif word == "RECT":
                    values = [int(value) / self.scale for value in words[index + 2:index + 6]]
                    shapes.append((layer, (point[0] + values[0], point[1] + values[1],
                                           point[0] + values[2], point[1] + values[3])))
                    index += 7
                elif word == "(":
                    end = words.index(")", index)
                    values = words[index + 1:end]
                    x = point[0] if values[0] == "*" else int(values[0]) / self.scale
                    y = point[1] if values[1] == "*" else int(values[1]) / self.scale
                    extension = int(values[2]) / self.scale if len(values) > 2 else width / 2
                    if point is not None and not virtual:
                        grow_x = extension if y == point[1] else width / 2
                        grow_y = extension if x == point[0] else width / 2
                        shapes.append((layer, (min(x, point[0]) - grow_x, min(y, point[1]) - grow_y,
                                               max(x, point[0]) + grow_x, max(y, point[1]) + grow_y)))
                    point, virtual = (x, y), False
                    index = end + 1
                else:
                    via = self.vias.get(word) or self.masters.vias.get(word)
                    if via is None or point is None:
                        raise SystemExit(f"unknown via {word} in {statement[:80]}")
                    shapes += [(via_layer, (point[0] + box[0], point[1] + box[1], point[0] + box[2], point[1] + box[3]))
                               for via_layer, box in via]
                    index += 1
        return shapes

    def _special(self, section):
        return [shape for statement in self._statements(section) for shape in self._routes(statement, True)]

    @property
    def wires(self):
        """(net, layer, box) of every signal wire and via."""
        if self._wires is None:
            self._wires = []
            for statement in self._statements(self.net_text):
                name = self._name(statement.split()[1])
                self._wires += [(name, layer, box) for layer, box in self._routes(statement, False)]
        return self._wires

    @property
    def core(self):
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[3] for row in self.rows))


class Masters:
    """Sites, and the class, size and pin directions of each macro in the LEF files."""

    def __init__(self, paths):
        self.sites, self.classes, self.sizes, self.directions = {}, {}, {}, {}
        self.widths, self.vias = {}, {}
        for path in paths:
            text = Path(path).read_text()
            for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1\b", text, re.MULTILINE | re.DOTALL):
                width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.MULTILINE)
                if re.search(r"TYPE\s+ROUTING", body) and width:
                    self.widths[name] = float(width.group(1))
            for name, body in re.findall(r"^VIA (\S+)[^\n]*\n(.*?)^END \1\b", text, re.MULTILINE | re.DOTALL):
                shapes = []
                for layer, rects in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|\Z)", body, re.DOTALL):
                    shapes += [(layer, tuple(float(value) for value in box))
                               for box in re.findall(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", rects)]
                self.vias[name] = shapes
            for name, body in re.findall(r"^SITE (\S+)(.*?)^END \1", text, re.MULTILINE | re.DOTALL):
                size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
                if size:
                    self.sites[name] = (float(size.group(1)), float(size.group(2)))
            for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.MULTILINE | re.DOTALL):
                kind = re.search(r"CLASS ([\w ]+?)\s*;", body)
                size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
                self.classes[name] = kind.group(1) if kind else ""
                self.sizes[name] = (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0)
                self.directions[name] = dict(re.findall(r"PIN (\S+).*?DIRECTION (\w+)", body, re.DOTALL))


def expand(pattern):
    """A port pattern: glob, or name[low:high] for a range of bits."""
    bits = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", pattern)
    if bits:
        name, low, high = bits.group(1), int(bits.group(2)), int(bits.group(3))
        names = {f"{name}[{index}]" for index in range(min(low, high), max(low, high) + 1)}
        return lambda port: port in names
    glob = pattern.replace("[", "[[]")
    return lambda port: fnmatch.fnmatchcase(port, glob)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def keepout_areas(die, rule):
    """(label, box) of a keep-out and of each of its corridors, each corridor a strip of the given
    width from the keep-out's side to the die's edge, centered on the keep-out."""
    x0, y0, x1, y1 = die
    center_x = x0 + rule["center"][0] * (x1 - x0)
    center_y = y0 + rule["center"][1] * (y1 - y0)
    width, height = rule["size_um"]
    area = (center_x - width / 2, center_y - height / 2, center_x + width / 2, center_y + height / 2)
    areas = [(f"keep-out at ({center_x:.1f}, {center_y:.1f})", area)]
    for corridor in rule.get("corridors", []):
        half = corridor["width_um"] / 2
        box = {"north": (center_x - half, area[3], center_x + half, y1),
               "south": (center_x - half, y0, center_x + half, area[1]),
               "east": (area[2], center_y - half, x1, center_y + half),
               "west": (x0, center_y - half, area[0], center_y + half)}[corridor["edge"]]
        areas.append((f"corridor {corridor['edge']} ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f})",
                      box))
    return areas


def uncovered(area, boxes, grain):
    """The parts of the area that no box covers, leaving out slivers thinner than the grain."""
    pieces = [area]
    for box in boxes:
        remaining = []
        for piece in pieces:
            if not overlaps(piece, box):
                remaining.append(piece)
                continue
            x0, y0, x1, y1 = piece
            low_y, high_y = max(y0, box[1]), min(y1, box[3])
            remaining += [(x0, y0, x1, low_y), (x0, high_y, x1, y1),
                          (x0, low_y, max(x0, box[0]), high_y), (min(x1, box[2]), low_y, x1, high_y)]
        pieces = [piece for piece in remaining if piece[2] - piece[0] > grain and piece[3] - piece[1] > grain]
    return pieces


class Check:
    def __init__(self, rules, layouts, masters, settings, chains):
        self.rules, self.layouts, self.masters = rules, layouts, masters
        self.settings, self.chains = settings, chains
        self.failures, self.passes = [], []

    def result(self, ok, text):
        (self.passes if ok else self.failures).append(text)

    def layout(self, stage):
        if stage not in self.layouts:
            self.result(False, f"no DEF of stage '{stage}' was given")
            return None
        return self.layouts[stage]

    def box(self, layout, name):
        master, _, x, y, orient = layout.components[name]
        width, height = self.masters.sizes.get(master, (0.0, 0.0))
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def outline(self, rule):
        layout = self.layout(rule.get("stage", "placed"))
        if layout is None:
            return
        x0, y0, x1, y1 = layout.die
        ratio = (x1 - x0) / (y1 - y0)
        aspect, tolerance = rule["aspect"], rule["tolerance"]
        self.result(abs(ratio / aspect - 1) <= tolerance,
                    f"outline {x1 - x0:.3f} x {y1 - y0:.3f} um, aspect {ratio:.3f} against {aspect} within {tolerance:.0%}")

    def utilization(self, rule):
        layout = self.layout(rule.get("stage", "placed"))
        if layout is None:
            return
        area = 0.0
        for master, *_ in layout.components.values():
            kind = self.masters.classes.get(master)
            if kind is None:
                self.result(False, f"master {master} is in no LEF")
                return
            if kind.startswith("CORE") and kind not in PHYSICAL_CLASSES:
                area += self.masters.sizes[master][0] * self.masters.sizes[master][1]
            elif kind.startswith("BLOCK") and rule.get("macros", False):
                area += self.masters.sizes[master][0] * self.masters.sizes[master][1]
        x0, y0, x1, y1 = layout.core
        value = 100 * area / ((x1 - x0) * (y1 - y0))
        self.result(rule["min_pct"] <= value <= rule["max_pct"],
                    f"utilization {value:.1f}% at {rule.get('stage', 'placed')}, "
                    f"against {rule['min_pct']} to {rule['max_pct']}%")

    def routing(self, rule):
        for key, setting in (("min_layer", "MIN_ROUTING_LAYER"), ("max_layer", "MAX_ROUTING_LAYER")):
            if key in rule:
                value = self.settings.get(setting)
                self.result(value == rule[key], f"{setting} is {value}, the rules give {rule[key]}")

    def supply(self, rule):
        layout = self.layout(rule.get("stage", "placed"))
        if layout is None:
            return
        if not layout.supply_pins:
            self.result(False, "the level has no supply pins")
        for name, layers in sorted(layout.supply_pins.items()):
            self.result(bool(layers) and layers <= set(rule["pin_layers"]),
                        f"supply pin {name} on {', '.join(sorted(layers)) or 'no layer'}")

    def pins(self, rules):
        layout = self.layout("placed")
        if layout is None:
            return
        x0, y0, x1, y1 = layout.die
        tolerance = 0.5
        matchers = [(rule, [expand(pattern) for pattern in rule["ports"]]) for rule in rules]
        wrong = {}
        for port, (location, layers) in sorted(layout.pins.items()):
            rule = next((rule for rule, tests in matchers if any(test(port) for test in tests)), None)
            if rule is None:
                wrong.setdefault("has no pin rule", []).append(port)
                continue
            if location is None:
                wrong.setdefault("is not placed", []).append(port)
                continue
            x, y = location
            edges = {"west": abs(x - x0) <= tolerance, "east": abs(x - x1) <= tolerance,
                     "south": abs(y - y0) <= tolerance, "north": abs(y - y1) <= tolerance}
            if not edges[rule["edge"]]:
                wrong.setdefault(f"is not on the {rule['edge']} edge", []).append(port)
                continue
            if "layers" in rule and not layers <= set(rule["layers"]):
                wrong.setdefault(f"is not on {'/'.join(rule['layers'])}", []).append(port)
            if "span" in rule:
                along = (y - y0) / (y1 - y0) if rule["edge"] in ("west", "east") else (x - x0) / (x1 - x0)
                low, high = rule["span"]
                if not low <= along <= high:
                    wrong.setdefault(f"lies outside {low:.2f} to {high:.2f} of the {rule['edge']} edge",
                                     []).append(port)
        for problem, ports in wrong.items():
            self.result(False, f"{len(ports)} ports {problem}: {' '.join(ports[:8])}{' ..' if len(ports) > 8 else ''}")
        self.result(not wrong, f"{len(layout.pins)} signal pins on their edges")

    def macros(self, rules):
        layout = self.layout("placed")
        if layout is None:
            return
        for rule in rules:
            tests = [expand(pattern) for pattern in rule["instances"]]
            found = [name for name in layout.components if any(test(name) for test in tests)]
            if len(found) != rule.get("count", len(found)) or not found:
                self.result(False, f"{len(found)} instances match {rule['instances']}, "
                                   f"the rules give {rule.get('count', 'some')}")
                continue
            for name in sorted(found):
                orient = ORIENTATIONS.get(layout.components[name][4], "unplaced")
                self.result(orient in rule["orientations"],
                            f"{name} is {orient}, the rules give {' or '.join(rule['orientations'])}")

    def channels(self, rules):
        layout = self.layout("placed")
        if layout is None:
            return
        for rule in rules:
            tests = [expand(pattern) for pattern in rule["instances"]]
            boxes = sorted((self.box(layout, name), name) for name in layout.components
                           if any(test(name) for test in tests))
            for index, (box, name) in enumerate(boxes):
                above = [(other, other_name) for other, other_name in boxes
                         if other[1] >= box[3] and other[0] < box[2] and box[0] < other[2]]
                if not above:
                    continue
                other, other_name = min(above, key=lambda entry: entry[0][1])
                gap = other[1] - box[3]
                self.result(gap <= rule["max_um"],
                            f"channel {name} to {other_name} {gap:.2f} um, at most {rule['max_um']}")

    def keepouts(self, rules):
        layout = self.layout("placed")
        if layout is None:
            return
        for rule in rules:
            for label, area in keepout_areas(layout.die, rule):
                self.keepout_area(rule, label, area)

    def keepout_area(self, rule, label, area):
        # The flow's final DEF has its routing obstructions deleted, so blockages are read on the placed DEF.
        layout = self.layouts["placed"]
        grain = 0.5 / layout.scale
        core = layout.core
        placed_part = (max(area[0], core[0]), max(area[1], core[1]), min(area[2], core[2]), min(area[3], core[3]))
        placement = [box for kind, box in layout.blockages if kind == "PLACEMENT"]
        self.result(not uncovered(placed_part, placement, grain), f"{label}: placement blockage")
        for layer in rule["blocked_layers"]:
            blocked = [box for kind, box in layout.blockages if kind == layer]
            self.result(not uncovered(area, blocked, grain), f"{label}: routing blockage on {layer}")

        blocked_layers = set(rule["blocked_layers"])
        for stage, each in self.layouts.items():
            inside = [name for name in each.components
                      if each.components[name][2] is not None and overlaps(self.box(each, name), area)]
            self.result(not inside, f"{label}, {stage}: {len(inside)} cells inside {' '.join(sorted(inside)[:5])}")
            if "row_margin_um" in rule:
                margin_x, margin_y = rule["row_margin_um"]
                halo = (area[0] - margin_x, area[1] - margin_y, area[2] + margin_x, area[3] + margin_y)
                rows = [row for row in each.rows if overlaps(row, halo)]
                self.result(not rows, f"{label}, {stage}: {len(rows)} rows within {margin_x} x {margin_y} um")
            for layer in rule["blocked_layers"]:
                shapes = [box for kind, box in each.special_shapes if kind == layer and overlaps(box, area)]
                self.result(not shapes, f"{label}, {stage}: {len(shapes)} supply shapes on {layer}")
            wires = {}
            for net, layer, box in each.wires:
                if layer in blocked_layers and overlaps(box, area):
                    wires.setdefault(layer, set()).add(net)
            for layer in rule["blocked_layers"]:
                nets = sorted(wires.get(layer, ()))
                self.result(not nets, f"{label}, {stage}: {len(nets)} signal nets on {layer} "
                                      f"{' '.join(nets[:5])}{' ..' if len(nets) > 5 else ''}")

    def scan(self, rule):
        layout = self.layout("placed")
        if layout is None:
            return
        if self.chains is None:
            self.result(False, "no chain file was given")
            return
        chains = self.chains["chains"]
        counts = {}
        for chain in chains:
            counts[chain["clock"]] = counts.get(chain["clock"], 0) + 1
        self.result(counts == rule["chains"], f"chains by clock {counts}, the rules give {rule['chains']}")

        drivers, net_of = {}, {}
        for net, connections in layout.nets.items():
            for inst, pin in connections:
                net_of[(inst, pin)] = net
                if inst == "PIN":
                    drivers.setdefault(net, ("PIN", pin))
                elif self.masters.directions.get(layout.components[inst][0], {}).get(pin) == "OUTPUT":
                    drivers[net] = (inst, pin)

        def driver(inst, pin, clock):
            """What drives a pin through buffers and inverter pairs, and for a clock also through
            clock gates; None where the inverters do not pair up."""
            inverted = False
            for _ in range(256):
                net = net_of.get((inst, pin))
                if net not in drivers:
                    return None
                inst, pin = drivers[net]
                master = "" if inst == "PIN" else layout.components[inst][0]
                if master.startswith(("BUF", "INV")):
                    inverted ^= master.startswith("INV")
                    pin = "A"
                elif clock and master.startswith("ICG"):
                    pin = "CLK"
                elif not clock and master.startswith("AND2") and re.fullmatch(r"spare_\d+_scan", inst):
                    # a spare flop's scan output passes an AND with the scan enable
                    pin = "A"
                else:
                    return None if inverted else (inst, pin)
            return None

        in_chain = set()
        for chain in chains:
            cells = [Layout._name(cell) for cell in chain["cells"]]
            broken = []
            previous = ("PIN", chain["scan_in"])
            for cell in cells:
                if cell not in layout.components or not layout.components[cell][0].startswith("SDFH"):
                    broken.append(f"{cell} is no scan flop")
                    continue
                if driver(cell, "SI", False) != previous:
                    broken.append(f"{cell}/SI is not driven by {' '.join(previous)}")
                clock = driver(cell, "CLK", True)
                if clock != ("PIN", chain["clock"]):
                    broken.append(f"{cell} is clocked from {clock}, not {chain['clock']}")
                previous = (cell, "QN")
                in_chain.add(cell)
            if driver("PIN", chain["scan_out"], False) != previous:
                broken.append(f"{chain['scan_out']} is not driven by the last flop")
            barred = [pattern for pattern in rule.get("last_barred", [])
                      if cells and fnmatch.fnmatchcase(cells[-1], pattern)]
            if barred:
                broken.append(f"ends on {cells[-1]}, which {barred[0]} bars")
            self.result(not broken, f"chain {chain['scan_in']} to {chain['scan_out']}: {len(cells)} flops"
                                    f"{', ' + '; '.join(broken[:3]) if broken else ''}")
        flops = {name for name, entry in layout.components.items() if entry[0].startswith(("SDFH", "DFF"))}
        missing = sorted(flops - in_chain)
        self.result(not missing, f"{len(flops)} flops, {len(missing)} in no chain {' '.join(missing[:5])}")
        by_clock = {}
        for chain in chains:
            by_clock.setdefault(chain["clock"], []).append(chain["length"])
        for clock, lengths in by_clock.items():
            spread = max(lengths) - min(lengths)
            self.result(spread <= rule.get("max_spread", 1),
                        f"chains on {clock} from {min(lengths)} to {max(lengths)} flops")

    def run(self):
        for key, method in (("outline", self.outline), ("utilization", self.utilization),
                            ("routing", self.routing), ("supply", self.supply), ("scan", self.scan)):
            if key in self.rules:
                method(self.rules[key])
        for key, method in (("pins", self.pins), ("macros", self.macros),
                            ("channels", self.channels), ("keepouts", self.keepouts)):
            if key in self.rules:
                method(self.rules[key])
        unknown = set(self.rules) - {"level", "outline", "utilization", "routing", "supply", "scan",
                                     "pins", "macros", "channels", "keepouts"}
        if unknown:
            self.result(False, f"unknown rule tables {sorted(unknown)}")
        return not self.failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="STAGE=FILE", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--settings", help="the flow's variables, a 'NAME: value' line each")
    parser.add_argument("--chains", help="chain file of the scan stitching")
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()

    rules = tomllib.loads(Path(args.rules).read_text())
    masters = Masters(args.lef)
    layouts = {}
    for entry in args.defs:
        stage, _, path = entry.partition("=")
        layouts[stage] = Layout(path, masters)
    settings = {}
    if args.settings:
        for line in Path(args.settings).read_text().splitlines():
            name, _, value = line.partition(":")
            settings[name.strip()] = value.strip()
    chains = json.loads(Path(args.chains).read_text()) if args.chains else None

    check = Check(rules, layouts, masters, settings, chains)
    passed = check.run()
    if args.verbose:
        for text in check.passes:
            print(f"pass: {text}")
    for text in check.failures:
        print(f"FAIL: {text}")
    print(f"{rules.get('level', 'level')}: {len(check.passes)} passed, {len(check.failures)} failed")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
