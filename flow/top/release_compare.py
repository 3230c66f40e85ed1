#!/usr/bin/env python3
"""Reference of a released top and tile, and the comparison of a new build with it."""

import argparse
import fnmatch
import hashlib
import os
import re
import struct
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import keepout_areas, overlaps  # noqa: E402
from lef_keepout import outward  # noqa: E402

SCRIPT = "flow/top/release_compare.py"
SLEW_PS = 20.0
LOAD_FF = 10.0
TABLES = {"cell_rise": "rise", "rise_constraint": "rise", "cell_fall": "fall", "fall_constraint": "fall"}
CLASSES = [("setup", ("setup_", "recovery_")), ("hold", ("hold_", "removal_")),
           ("clock-to-output", ("rising_edge", "falling_edge")),
           ("clock insertion", ("min_clock_tree_path", "max_clock_tree_path")),
           ("pulse width and period", ("min_pulse_width", "minimum_period")),
           ("combinational", ("combinational",))]
GDS_DATED = {0x01: "BGNLIB", 0x05: "BGNSTR"}
GDS_ENDLIB = 0x04


class CompareError(Exception):
    pass


def unparsed(path, number, line):
    raise CompareError(f"{path}:{number}: unparsed line: {line.strip()[:100]}")


# abstract

def read_lef(path):
    """macro, outline, pins with their shapes and obstructions of a one-macro LEF, in its order"""
    units = 1000
    macro = None
    pins = []
    obstructions = []
    state = "top"
    layer = None
    pin = None
    with open(path) as handle:
        lines = list(enumerate(handle, 1))
    for number, line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        statement = " ".join(words)
        if state == "top":
            if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and words[-1] == ";":
                continue
            if statement == "UNITS":
                state = "units"
            elif words[0] == "MACRO" and len(words) == 2 and macro is None:
                macro = {"name": words[1], "class": "-", "foreign": "-", "size": None, "origin": ("0", "0")}
                state = "macro"
            elif statement == "END LIBRARY":
                state = "end"
            else:
                unparsed(path, number, line)
        elif state == "units":
            if match := re.fullmatch(r"DATABASE MICRONS (\d+) ;", statement):
                units = int(match.group(1))
            elif statement == "END UNITS":
                state = "top"
            else:
                unparsed(path, number, line)
        elif state == "macro":
            if match := re.fullmatch(r"SIZE (\S+) BY (\S+) ;", statement):
                macro["size"] = match.groups()
            elif match := re.fullmatch(r"ORIGIN (\S+) (\S+) ;", statement):
                macro["origin"] = match.groups()
            elif match := re.fullmatch(r"CLASS (.+) ;", statement):
                macro["class"] = match.group(1).replace(" ", "_")
            elif match := re.fullmatch(r"FOREIGN (.+) ;", statement):
                macro["foreign"] = match.group(1).replace(" ", "_")
            elif words[0] in ("SYMMETRY", "SITE") and words[-1] == ";":
                continue
            elif words[0] == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": "-", "use": "-", "shapes": []}
                pins.append(pin)
                state = "pin"
            elif statement == "OBS":
                layer = None
                state = "obs"
            elif statement == f"END {macro['name']}":
                state = "top"
            else:
                unparsed(path, number, line)
        elif state == "pin":
            if match := re.fullmatch(r"DIRECTION (\S+) ;", statement):
                pin["direction"] = match.group(1)
            elif match := re.fullmatch(r"USE (\S+) ;", statement):
                pin["use"] = match.group(1)
            elif statement == "PORT":
                layer = None
                state = "port"
            elif statement == f"END {pin['name']}":
                state = "macro"
            else:
                unparsed(path, number, line)
        elif state in ("port", "obs"):
            if match := re.fullmatch(r"LAYER (\S+) ;", statement):
                layer = match.group(1)
            elif (match := re.fullmatch(r"RECT (\S+) (\S+) (\S+) (\S+) ;", statement)) and layer:
                box = rectangle(match.groups(), units, path, number)
                if state == "port":
                    pin["shapes"].append((layer, box))
                else:
                    obstructions.append((layer, box))
            elif statement == "END":
                state = "pin" if state == "port" else "macro"
            else:
                unparsed(path, number, line)
        else:
            unparsed(path, number, line)
    if macro is None or macro["size"] is None:
        raise CompareError(f"{path}: no macro with a SIZE")
    if state != "end":
        raise CompareError(f"{path}: ends inside a {state} section")
    if not pins:
        raise CompareError(f"{path}: the macro has no pins")
    macro["size"] = tuple(to_units(value, units, path, 0) for value in macro["size"])
    macro["origin"] = tuple(to_units(value, units, path, 0) for value in macro["origin"])
    return macro, pins, obstructions, units


def to_units(text, units, path, number):
    try:
        return round(float(text) * units)
    except ValueError:
        raise CompareError(f"{path}:{number}: '{text}' is not a number") from None


def rectangle(values, units, path, number):
    x0, y0, x1, y1 = (to_units(value, units, path, number) for value in values)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def micron(value, units):
    digits = len(str(units)) - 1
    text = f"{value / units:.{digits}f}"
    return text.rstrip("0").rstrip(".") if "." in text else text


def box_text(box, units):
    return " ".join(micron(value, units) for value in box)


def keepout_boxes(rules_path, size, units):
    """keep-outs and corridors of the floorplan rules, opened as the abstract opens them"""
    rules = tomllib.loads(Path(rules_path).read_text())
    die = (0.0, 0.0, size[0] / units, size[1] / units)
    boxes = []
    for rule in rules.get("keepouts", []):
        names = ["keep-out"] + [f"corridor-{corridor['edge']}" for corridor in rule.get("corridors", [])]
        for name, (_, box) in zip(names, keepout_areas(die, rule)):
            boxes.append((name, tuple(round(value * units) for value in outward(box))))
    if not boxes:
        raise CompareError(f"{rules_path}: no keep-out")
    return boxes


def abstract_lines(lef_path, rules_path):
    macro, pins, obstructions, units = read_lef(lef_path)
    lines = [f"macro {macro['name']} class {macro['class']} foreign {macro['foreign']}",
             f"outline size {box_text(macro['size'], units)} origin {box_text(macro['origin'], units)}"]
    areas = keepout_boxes(rules_path, macro["size"], units)
    lines += [f"area {name} {box_text(box, units)}" for name, box in areas]
    for pin in pins:
        lines.append(f"pin {pin['name']} {pin['direction']} {pin['use']}")
        lines += [f"shape {pin['name']} {layer} {box_text(box, units)}" for layer, box in pin["shapes"]]
    for layer, box in obstructions:
        if any(overlaps(box, area) for _, area in areas):
            lines.append(f"obstruction {layer} {box_text(box, units)}")
    return lines


# clock arrivals

def clock_lines(corner, path):
    lines = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2 or not re.fullmatch(r"[-+]?\d+(\.\d*)?", words[1]):
                unparsed(path, number, line)
            lines.append(f"clock {corner} {words[0]} {float(words[1]):.1f}")
    if not lines:
        raise CompareError(f"{path}: no clock arrival")
    return lines


# Liberty

TOKEN = re.compile(r'(?P<skip>[ \t\r]+|\\[ \t]*\r?\n|/\*.*?\*/)|(?P<newline>\n)|(?P<string>"(?:[^"\\\n]|\\.)*")'
                   r'|(?P<mark>[(){}:;,])|(?P<word>[^\s(){}:;,"\\]+)', re.S)


class Group:
    def __init__(self, kind, arguments, line):
        self.kind, self.arguments, self.line = kind, arguments, line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(path):
    text = Path(path).read_text()
    result = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            unparsed(path, line, text[position:text.find("\n", position)])
        kind = match.lastgroup
        if kind in ("string", "mark", "word"):
            result.append((match.group(), line))
        line += match.group().count("\n")
        position = match.end()
    return result


def parse_liberty(path):
    items = tokens(path)
    count = len(items)

    def fail(index):
        token, line = items[min(index, count - 1)]
        raise CompareError(f"{path}:{line}: unparsed Liberty at '{token}'")

    def arguments(index):
        values = []
        while index < count and items[index][0] != ")":
            if items[index][0] != ",":
                values.append(items[index][0].strip('"'))
            index += 1
        if index >= count:
            fail(index - 1)
        return values, index + 1

    def body(group, index):
        while index < count:
            name, line = items[index]
            if name == "}":
                return index + 1
            if index + 1 >= count or not re.fullmatch(r"[A-Za-z_][\w.]*", name):
                fail(index)
            mark = items[index + 1][0]
            if mark == ":":
                if index + 3 >= count or items[index + 2][0] in "(){}:;," or items[index + 3][0] != ";":
                    fail(index + 2)
                group.attributes[name] = items[index + 2][0].strip('"')
                index += 4
            elif mark == "(":
                values, index = arguments(index + 2)
                if index < count and items[index][0] == "{":
                    child = Group(name, values, line)
                    group.groups.append(child)
                    index = body(child, index + 1)
                elif index < count and items[index][0] == ";":
                    group.complex.setdefault(name, []).append(values)
                    index += 1
                else:
                    fail(index)
            else:
                fail(index + 1)
        fail(index)

    if count < 4 or items[0][0] != "library" or items[1][0] != "(":
        raise CompareError(f"{path}: no library group")
    values, index = arguments(2)
    library = Group("library", values, items[0][1])
    if index >= count or items[index][0] != "{":
        fail(index)
    index = body(library, index + 1)
    if index != count:
        fail(index)
    return library


def time_scale(library, path):
    match = re.fullmatch(r"(\d+)(ps|ns)", library.attributes.get("time_unit", "1ns").strip())
    if not match:
        raise CompareError(f"{path}: time_unit {library.attributes.get('time_unit')} is not read")
    return int(match.group(1)) * (1000 if match.group(2) == "ns" else 1)


def load_scale(library, path):
    unit = library.complex.get("capacitive_load_unit", [["1", "pf"]])[0]
    factors = {"ff": 1.0, "pf": 1000.0}
    if len(unit) != 2 or unit[1].lower() not in factors:
        raise CompareError(f"{path}: capacitive_load_unit {unit} is not read")
    return float(unit[0]) * factors[unit[1].lower()]


def numbers(text, path, line):
    try:
        return [float(value) for value in text.split(",") if value.strip()]
    except ValueError:
        raise CompareError(f"{path}:{line}: table values '{text[:60]}' are not numbers") from None


def interpolate(index, values, point):
    if len(index) != len(values) or not index:
        raise ValueError("the index and the values differ in length")
    if len(index) == 1:
        return values[0]
    segment = 0
    while segment < len(index) - 2 and point > index[segment + 1]:
        segment += 1
    low, high = index[segment], index[segment + 1]
    share = (point - low) / (high - low)
    return values[segment] + share * (values[segment + 1] - values[segment])


def table_value(table, templates, point, path):
    """the table at the point, with linear extrapolation beyond its index"""
    rows = [numbers(row, path, table.line) for row in sum(table.complex.get("values", []), [])]
    name = table.arguments[0] if table.arguments else "scalar"
    if name == "scalar":
        if len(rows) != 1 or len(rows[0]) != 1:
            raise CompareError(f"{path}:{table.line}: scalar {table.kind} holds {sum(rows, [])}")
        return rows[0][0]
    if name not in templates:
        raise CompareError(f"{path}:{table.line}: template {name} is not defined")
    variables, indexes = templates[name][0], list(templates[name][1])
    for number in range(len(variables)):
        if f"index_{number + 1}" in table.complex:
            indexes[number] = numbers(table.complex[f"index_{number + 1}"][0][0], path, table.line)
    at = []
    for variable in variables:
        if "transition" in variable:
            at.append(point["slew"])
        elif "capacitance" in variable:
            at.append(point["load"])
        else:
            raise CompareError(f"{path}:{table.line}: template variable {variable} is not read")
    try:
        if len(variables) == 1:
            return interpolate(indexes[0], sum(rows, []), at[0])
        if len(variables) == 2:
            column = [interpolate(indexes[1], row, at[1]) for row in rows]
            return interpolate(indexes[0], column, at[0])
    except (ValueError, ZeroDivisionError) as error:
        raise CompareError(f"{path}:{table.line}: {table.kind}({name}): {error}") from None
    raise CompareError(f"{path}:{table.line}: template {name} has {len(variables)} variables")


def templates_of(library, path):
    templates = {}
    for group in library.children("lu_table_template"):
        variables = [group.attributes[key] for key in ("variable_1", "variable_2", "variable_3")
                     if key in group.attributes]
        indexes = [numbers(group.complex.get(f"index_{number + 1}", [[""]])[0][0], path, group.line)
                   for number in range(len(variables))]
        templates[group.arguments[0]] = (variables, indexes)
    return templates


def cell_pins(cell):
    pins = []
    for group in cell.groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins += group.children("pin")
    return pins


def arc_lines(corner, path, cell_name, slew, load):
    library = parse_liberty(path)
    cells = [cell for cell in library.children("cell") if cell.arguments == [cell_name]]
    if len(cells) != 1:
        raise CompareError(f"{path}: {len(cells)} cells named {cell_name}")
    time, capacitance = time_scale(library, path), load_scale(library, path)
    point = {"slew": slew / time, "load": load / capacitance}
    templates = templates_of(library, path)
    lines = []
    seen = set()
    for pin in cell_pins(cells[0]):
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "").split()
            # a clock pin's insertion delay has no related pin
            if not related and kind.endswith("clock_tree_path"):
                related = [pin.arguments[0]]
            if not related:
                raise CompareError(f"{path}:{timing.line}: timing of {pin.arguments[0]} has no related_pin")
            # the view's writer marks the early arcs with an sdf_cond
            early = "early" if "sdf_cond" in timing.attributes else "-"
            values = {"rise": "-", "fall": "-"}
            for table in timing.groups:
                if table.kind in TABLES:
                    value = table_value(table, templates, point, path) * time
                    values[TABLES[table.kind]] = f"{value:.2f}"
            if values == {"rise": "-", "fall": "-"}:
                raise CompareError(f"{path}:{timing.line}: timing of {pin.arguments[0]} has no delay or constraint")
            for clock in related:
                key = f"{corner} {pin.arguments[0]} {clock} {kind} {early}"
                copy = 2
                while key in seen:
                    key = f"{corner} {pin.arguments[0]} {clock} {kind}#{copy} {early}"
                    copy += 1
                seen.add(key)
                lines.append(f"arc {key} rise {values['rise']} fall {values['fall']}")
    if not lines:
        raise CompareError(f"{path}: cell {cell_name} has no timing arcs")
    return lines


# reference files

def pairs(items, option):
    result = []
    for item in items:
        corner, _, path = item.partition("=")
        if not corner or not path:
            raise CompareError(f"{option} takes CORNER=PATH, not {item}")
        result.append((corner, path))
    return result


def source_list(paths):
    root = os.path.dirname(os.path.commonpath([os.path.abspath(path) for path in paths]))
    return ", ".join(os.path.relpath(os.path.abspath(path), root) for path in paths)


def top_lines(args, slew, load):
    lines = abstract_lines(args.lef, args.rules)
    cell = lines[0].split()[1]
    for corner, path in pairs(args.means, "--means"):
        lines += clock_lines(corner, path)
    lines.append(f"evaluate slew_ps {slew:g} load_ff {load:g}")
    for corner, path in pairs(args.liberty, "--liberty"):
        lines += arc_lines(corner, path, cell, slew, load)
    return lines


def read_reference(path, lines=None):
    """the reference's records by kind; every line must be one of them"""
    if lines is None:
        with open(path) as handle:
            lines = handle.read().splitlines()
        if not lines or not lines[0].startswith(f"# generated by {SCRIPT}"):
            raise CompareError(f"{path}: the first line does not say that {SCRIPT} wrote it")
    record = {"macro": [], "outline": [], "area": {}, "pin": {}, "shape": {}, "obstruction": [],
              "clock": {}, "evaluate": None, "arc": {}, "def": None, "gds": None}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        kind = words[0]
        try:
            if kind in ("macro", "outline") and len(words) >= 3:
                record[kind].append(" ".join(words[1:]))
            elif kind == "area" and len(words) == 6:
                record["area"][words[1]] = " ".join(words[2:])
            elif kind == "pin" and len(words) == 4 and words[1] not in record["pin"]:
                record["pin"][words[1]] = " ".join(words[2:])
                record["shape"][words[1]] = []
            elif kind == "shape" and len(words) == 7 and words[1] in record["shape"]:
                record["shape"][words[1]].append(" ".join(words[2:]))
            elif kind == "obstruction" and len(words) == 6:
                record["obstruction"].append(" ".join(words[1:]))
            elif kind == "clock" and len(words) == 4 and (words[1], words[2]) not in record["clock"]:
                record["clock"][(words[1], words[2])] = float(words[3])
            elif kind == "evaluate" and len(words) == 5 and words[1] == "slew_ps" and words[3] == "load_ff":
                record["evaluate"] = (float(words[2]), float(words[4]))
            elif kind == "arc" and len(words) == 10 and words[6] == "rise" and words[8] == "fall" \
                    and tuple(words[1:6]) not in record["arc"]:
                values = tuple(None if value == "-" else float(value) for value in (words[7], words[9]))
                record["arc"][tuple(words[1:6])] = values
            elif kind in ("def", "gds") and len(words) >= 5 and words[1] == "sha256":
                record[kind] = " ".join(words[1:])
            else:
                unparsed(path, number, line)
        except ValueError:
            unparsed(path, number, line)
    return record


def header(command, label, paths, extra=""):
    return f"# generated by {SCRIPT} {command} from {label}: {source_list(paths)}{extra}\n"


def write(args):
    lines = top_lines(args, SLEW_PS, LOAD_FF)
    read_reference(args.out, lines)
    paths = [args.lef] + [path for _, path in pairs(args.liberty, "--liberty")] \
        + [path for _, path in pairs(args.means, "--means")]
    with open(args.out, "w") as handle:
        handle.write(header("write", args.label, paths, f"; keep-out and corridor from {args.rules}"))
        handle.write(f"# arcs at {SLEW_PS:g} ps input and clock slew and {LOAD_FF:g} fF load, interpolated "
                     f"in each table, ps\n")
        handle.write("\n".join(lines) + "\n")
    counts = {kind: sum(1 for line in lines if line.startswith(kind + " ")) for kind in
              ("pin", "shape", "obstruction", "clock", "arc")}
    print(f"{args.out}: {counts['pin']} pins with {counts['shape']} shapes, {counts['obstruction']} obstructions "
          f"over the keep-out and corridor, {counts['clock']} clock arrivals, {counts['arc']} arcs")
    return 0


# comparison

def arc_class(kind, early):
    for name, prefixes in CLASSES:
        if kind.split("#")[0].startswith(prefixes):
            return f"{name} (early)" if early == "early" else name
    return kind


def geometry_faults(want, have):
    faults = []
    for kind in ("macro", "outline"):
        if want[kind] != have[kind]:
            faults.append(f"{kind}: {'; '.join(want[kind])} in the reference, {'; '.join(have[kind])} now")
    for name in sorted(set(want["area"]) | set(have["area"])):
        if want["area"].get(name) != have["area"].get(name):
            faults.append(f"area {name}: {want['area'].get(name, 'absent')} in the reference, "
                          f"{have['area'].get(name, 'absent')} now")
    for name in want["pin"]:
        if name not in have["pin"]:
            faults.append(f"pin {name}: missing")
        elif want["pin"][name] != have["pin"][name]:
            faults.append(f"pin {name}: {want['pin'][name]} in the reference, {have['pin'][name]} now")
        elif want["shape"][name] != have["shape"][name]:
            faults.append(f"pin {name}: shapes {', '.join(want['shape'][name])} in the reference, "
                          f"{', '.join(have['shape'][name]) or 'none'} now")
    faults += [f"pin {name}: extra" for name in have["pin"] if name not in want["pin"]]
    before, after = sorted(want["obstruction"]), sorted(have["obstruction"])
    if before != after:
        faults += [f"obstruction {box}: only in the reference" for box in before if box not in after]
        faults += [f"obstruction {box}: new over the keep-out or corridor" for box in after if box not in before]
        if not any(fault.startswith("obstruction") for fault in faults):
            faults.append("obstructions: the same rectangles occur a different number of times")
    return faults


def plural(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def rst_table(header_row, rows):
    widths = [max(len(str(row[column])) for row in [header_row] + rows) for column in range(len(header_row))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header_row, widths)).rstrip(), rule]
    text += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return text + [rule]


def read_stated(path):
    """differences over tolerance that the release states: corners, classes, clock, port names"""
    if path is None:
        return []
    with open(path, "rb") as source:
        entries = tomllib.load(source).get("stated", [])
    fields = {"corners", "classes", "clock", "ports", "largest_ps", "reason"}
    stated = []
    for entry in entries:
        if set(entry) != fields or not str(entry["reason"]).strip() or not entry["ports"]:
            raise CompareError(f"{path}: a statement takes {', '.join(sorted(fields))}, not {', '.join(sorted(entry))}")
        try:
            bound = float(entry["largest_ps"])
        except (TypeError, ValueError):
            raise CompareError(f"{path}: largest_ps {entry['largest_ps']!r} is not a number") from None
        stated.append({"corners": set(entry["corners"]), "classes": set(entry["classes"]), "clock": entry["clock"],
                       "ports": list(entry["ports"]), "bound": bound, "covered": 0})
    return stated


def statement_of(stated, item):
    """the one statement whose corners, classes, clock and ports take a difference, or None"""
    corner, name, clock, what = item[:4]
    pin = what.split()[0] if name != "clock arrival" else "mean"
    found = [entry for entry in stated if corner in entry["corners"] and name in entry["classes"]
             and clock == entry["clock"] and any(fnmatch.fnmatchcase(pin, port) for port in entry["ports"])]
    if len(found) > 1:
        raise CompareError(f"{corner} {name} {clock} {what} falls under {len(found)} statements")
    return found[0] if found else None


def compare(args):
    want = read_reference(args.reference)
    stated = read_stated(args.stated)
    if want["evaluate"] is None or not want["arc"] or not want["clock"] or not want["pin"]:
        raise CompareError(f"{args.reference}: no arcs, clock arrivals, pins or evaluation point")
    have = read_reference("the new build", top_lines(args, *want["evaluate"]))
    faults = geometry_faults(want, have)
    period_tolerances = {}
    for item in args.period_tolerance_ps or []:
        clock, _, value = item.rpartition("=")
        try:
            period_tolerances[clock] = float(value)
        except ValueError:
            raise CompareError(f"--period-tolerance-ps takes PS or CLOCK=PS, not {item}") from None

    # clock arrivals
    differences = []
    groups = {}
    for key in sorted(set(want["clock"]) | set(have["clock"])):
        corner, clock = key
        group = groups.setdefault((corner, "clock arrival", clock), [0, 0, None])
        if key not in have["clock"] or key not in want["clock"]:
            faults.append(f"clock {corner} {clock}: {'missing' if key in want['clock'] else 'extra'}")
            continue
        difference = have["clock"][key] - want["clock"][key]
        group[0] += 1
        differences.append((corner, "clock arrival", clock, f"mean arrival of {clock}", difference,
                            want["clock"][key], have["clock"][key], args.clock_tolerance_ps))

    # arcs, each edge
    for key in sorted(set(want["arc"]) | set(have["arc"])):
        corner, pin, clock, kind, early = key
        group = groups.setdefault((corner, arc_class(kind, early), clock), [0, 0, None])
        if key not in have["arc"] or key not in want["arc"]:
            faults.append(f"arc {' '.join(key)}: {'missing' if key in want['arc'] else 'extra'}")
            continue
        group[0] += 1
        for edge, before, after in zip(("rise", "fall"), want["arc"][key], have["arc"][key]):
            if (before is None) != (after is None):
                faults.append(f"arc {' '.join(key)}: {edge} {'missing' if after is None else 'extra'}")
            elif before is not None:
                name = arc_class(kind, early)
                tolerance = args.arc_tolerance_ps
                # the insertion delay at a clock pin is the mean arrival's own measure
                if name == "clock insertion":
                    tolerance = args.clock_tolerance_ps
                if name == "pulse width and period":
                    tolerance = period_tolerances.get(clock, period_tolerances.get("", tolerance))
                differences.append((corner, name, clock, f"{pin} {kind} {edge}", after - before, before, after,
                                    tolerance))

    # A value over tolerance passes only within the statement of its corner, class and clock, and
    # a statement that no value needs is a fault, so that the statements stay those of the build.
    over = [item for item in differences if abs(item[4]) > item[7] + 1e-9]
    for item in differences:
        group = groups[item[:3]]
        group[1] += abs(item[4]) > item[7] + 1e-9
        if group[2] is None or abs(item[4]) > abs(group[2][4]):
            group[2] = item
    unstated = []
    for item in over:
        entry = statement_of(stated, item)
        if entry is None or abs(item[4]) > entry["bound"] + 1e-9:
            unstated.append(item)
        else:
            entry["covered"] += 1
    for entry in stated:
        if not entry["covered"]:
            faults.append(f"statement {' '.join(sorted(entry['corners']))} {', '.join(sorted(entry['classes']))} "
                          f"{entry['clock']} {' '.join(entry['ports'])}: no value over tolerance falls under it")

    for fault in faults:
        print(f"fault {fault}")
    changed = sorted((item for item in differences if item[4] != 0), key=lambda item: (item[:3], -abs(item[4])))
    for corner, name, clock, what, difference, before, after, tolerance in changed:
        flag = ""
        if abs(difference) > tolerance + 1e-9:
            entry = statement_of(stated, (corner, name, clock, what))
            flag = " over tolerance" + (", stated" if entry and abs(difference) <= entry["bound"] + 1e-9 else "")
        print(f"difference {corner} {name} {clock} {what}: {difference:+.2f} ps ({before:.2f} -> {after:.2f}){flag}")

    rows = []
    for (corner, name, clock), (count, beyond, largest) in sorted(groups.items(), key=lambda item: (
            item[0][0], item[0][1] != "clock arrival", item[0][1], item[0][2])):
        where = largest[3] if largest and largest[4] else "-"
        unstated_here = sum(1 for item in unstated if item[:3] == (corner, name, clock))
        rows.append([corner, name, clock, count, f"{largest[4]:+.2f}" if largest else "-", where,
                     f"{largest[7]:g}" if largest else "-", beyond, unstated_here])
    print(f"summary of {args.lef} against {args.reference}")
    for line in rst_table(["corner", "class", "clock", "count", "largest (ps)", "at", "tolerance (ps)", "over",
                           "not stated"], rows):
        print(line)
    arcs = sum(1 for key in have["arc"] if key in want["arc"])
    shapes = sum(len(shapes) for shapes in have["shape"].values())
    largest = {kind: max((abs(item[4]) for item in differences if (item[1] == "clock arrival") == arrival),
                         default=0) for kind, arrival in (("clock", True), ("arc", False))}
    figures = (f"{len(have['pin'])} pins with {shapes} shapes, {len(have['obstruction'])} obstructions over the "
               f"keep-out and corridor; {arcs} arcs, largest difference {largest['arc']:.2f} ps; clock arrivals, "
               f"largest difference {largest['clock']:.2f} ps")
    if faults or unstated:
        print(f"FAIL release compare {want['macro'][0].split()[0]}: {plural(len(faults), 'fault')} in the abstract, "
              f"pins, clocks, arcs or statements, {plural(len(unstated), 'value')} over tolerance and not stated; "
              f"{figures}")
        return 1
    within = f", {plural(len(over), 'value')} over tolerance within the statements" if over else ""
    print(f"PASS release compare {want['macro'][0].split()[0]}: outline, pins and obstructions equal{within}; "
          f"{figures}")
    return 0


# tile

def gds_digest(path):
    """sha256 of the GDS records up to ENDLIB, with the dates of BGNLIB and BGNSTR zeroed"""
    data = bytearray(Path(path).read_bytes())
    position = 0
    records = structures = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            raise CompareError(f"{path}: record at byte {position} is cut short")
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4 or length % 2 or position + length > len(data):
            raise CompareError(f"{path}: record at byte {position} has length {length}")
        if records == 0 and kind != 0x00:
            raise CompareError(f"{path}: does not start with a HEADER record")
        if kind in GDS_DATED:
            if length != 28:
                raise CompareError(f"{path}: {GDS_DATED[kind]} at byte {position} has length {length}, not 28")
            data[position + 4:position + 28] = bytes(24)
            structures += kind == 0x05
        records += 1
        position += length
        if kind == GDS_ENDLIB:
            ended = True
            break
    if not ended:
        raise CompareError(f"{path}: no ENDLIB record")
    # some writers pad the stream to whole blocks after ENDLIB
    if any(data[position:]):
        raise CompareError(f"{path}: data after ENDLIB at byte {position}")
    return hashlib.sha256(data[:position]).hexdigest(), records, structures


def tile_lines(args):
    content = Path(args.def_file).read_bytes()
    if not content:
        raise CompareError(f"{args.def_file}: empty")
    digest, records, structures = gds_digest(args.gds)
    return [f"def sha256 {hashlib.sha256(content).hexdigest()} bytes {len(content)}",
            f"gds sha256 {digest} records {records} structures {structures}"]


def tile_write(args):
    lines = tile_lines(args)
    with open(args.out, "w") as handle:
        handle.write(header("tile-write", args.label, [args.def_file, args.gds],
                            "; the GDS with its BGNLIB and BGNSTR dates zeroed"))
        handle.write("\n".join(lines) + "\n")
    print(f"{args.out}: {lines[0]}; {lines[1]}")
    return 0


def tile_compare(args):
    want = read_reference(args.reference)
    if want["def"] is None or want["gds"] is None:
        raise CompareError(f"{args.reference}: no def or gds line")
    have = read_reference("the new build", tile_lines(args))
    faults = []
    for kind, path in (("def", args.def_file), ("gds", args.gds)):
        print(f"{kind} {path}: {have[kind]}")
        if have[kind] != want[kind]:
            faults.append(f"{path} differs from the reference: {want[kind]} in the reference")
    for fault in faults:
        print(f"fault {fault}")
    if faults:
        print(f"FAIL release compare tile: {plural(len(faults), 'file')} of 2 not equal to {args.reference}")
        return 1
    print(f"PASS release compare tile: {args.def_file} and {args.gds} (dates aside) equal {args.reference}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="reference of a released top and tile, and comparison with it")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("write", "compare"):
        command = commands.add_parser(name)
        command.add_argument("--lef", required=True)
        command.add_argument("--liberty", action="append", required=True, help="CORNER=PATH")
        command.add_argument("--means", action="append", required=True, help="CORNER=PATH of the clock means")
        command.add_argument("--rules", required=True, help="floorplan rules with the keep-out")
        if name == "write":
            command.add_argument("--label", required=True, help="the build, as the first line names it")
            command.add_argument("--out", required=True)
        else:
            command.add_argument("--reference", required=True)
            command.add_argument("--arc-tolerance-ps", type=float, required=True)
            command.add_argument("--clock-tolerance-ps", type=float, required=True)
            command.add_argument("--period-tolerance-ps", action="append",
                                 help="PS or CLOCK=PS for a clock pin's pulse width and period, if not the arcs'")
            command.add_argument("--stated", help="TOML of the differences over tolerance that the release states")
    for name in ("tile-write", "tile-compare"):
        command = commands.add_parser(name)
        command.add_argument("--def", dest="def_file", required=True)
        command.add_argument("--gds", required=True)
        if name == "tile-write":
            command.add_argument("--label", required=True)
            command.add_argument("--out", required=True)
        else:
            command.add_argument("--reference", required=True)
    args = parser.parse_args()
    run = {"write": write, "compare": compare, "tile-write": tile_write, "tile-compare": tile_compare}
    try:
        return run[args.command](args)
    except (CompareError, OSError, tomllib.TOMLDecodeError, KeyError) as error:
        print(f"FAIL release compare: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
