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
        self.nets = self._nets(self._section(text, "NETS"))
        self.blockages = self._blockages(self._section(text, "BLOCKAGES"))
        self.special_shapes = self._special(self._section(text, "SPECIALNETS"))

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

    def _special(self, section):
        shapes = []
        for statement in self._statements(section):
            for segment in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
                head = segment.split()
                layer, width = head[0], int(head[1]) / self.scale
                points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)", segment)
                previous = None
                for x, y in points:
                    x = previous[0] if x == "*" else int(x) / self.scale
                    y = previous[1] if y == "*" else int(y) / self.scale
                    if previous is not None:
                        shapes.append((layer, (min(x, previous[0]) - width / 2, min(y, previous[1]) - width / 2,
                                               max(x, previous[0]) + width / 2, max(y, previous[1]) + width / 2)))
                    previous = (x, y)
        return shapes

    @property
    def core(self):
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[3] for row in self.rows))


class Masters:
    """Sites, and the class, size and pin directions of each macro in the LEF files."""

    def __init__(self, paths):
        self.sites, self.classes, self.sizes, self.directions = {}, {}, {}, {}
        for path in paths:
            text = Path(path).read_text()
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


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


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
        x0, y0, x1, y1 = layout.die
        for rule in rules:
            center_x = x0 + rule["center"][0] * (x1 - x0)
            center_y = y0 + rule["center"][1] * (y1 - y0)
            width, height = rule["size_um"]
            area = (center_x - width / 2, center_y - height / 2, center_x + width / 2, center_y + height / 2)
            label = f"keep-out at ({center_x:.1f}, {center_y:.1f})"
            inside = [name for name in layout.components
                      if layout.components[name][2] is not None and overlaps(self.box(layout, name), area)]
            self.result(not inside, f"{label}: {len(inside)} cells inside {' '.join(sorted(inside)[:5])}")
            placement = any(kind == "PLACEMENT" and covers(box, area) for kind, box in layout.blockages)
            self.result(placement, f"{label}: placement blockage")
            for layer in rule["blocked_layers"]:
                blocked = any(kind == layer and covers(box, area) for kind, box in layout.blockages)
                self.result(blocked, f"{label}: routing blockage on {layer}")
                shapes = [box for kind, box in layout.special_shapes if kind == layer and overlaps(box, area)]
                self.result(not shapes, f"{label}: {len(shapes)} supply shapes on {layer}")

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
