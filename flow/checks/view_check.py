#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from verdict import CheckFailed, judge, require, run_tool  # noqa: E402

HERE = pathlib.Path(__file__).parent
WRAPPER = "view_wrapper"
MODEL_INSTANCE = "u_model"
# commands of the view's constraints that both sides take over
KEPT_COMMANDS = ("create_clock", "create_generated_clock", "set_false_path")
CHECKS = ("setup", "hold", "output_max", "output_min")
TIMING = re.compile(r"^TIMING (\S+) (\S+) (rise|fall) (\w+) (none|-?[\d.]+)(?: (\S+))?$")
LINE_KINDS = ("RESULT", "CLOCK", "PORT", "DATA_INPUT", "MODEL_PIN", "DRIVER", "LOADS", "TIMING", "UNANNOTATED")


# timing sessions
def session_constraints(view_sdc, path):
    """Clocks and false paths of the view's SDC, one command a line."""
    text = re.sub(r"\\\n", " ", pathlib.Path(view_sdc).read_text())
    kept = [line.strip() for line in text.splitlines() if line.strip().split(" ", 1)[0] in KEPT_COMMANDS]
    if not any(line.startswith("create_clock") for line in kept):
        raise CheckFailed(f"{view_sdc} creates no clock")
    pathlib.Path(path).write_text("\n".join(kept) + "\n")
    return kept


def netlist_ports(netlist, top):
    """(direction, range or '', name) of each port declaration of the module top."""
    text = pathlib.Path(netlist).read_text(errors="replace")
    start = re.search(rf"^\s*module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        raise CheckFailed(f"no module {top} in {netlist}")
    header_end = text.index(";", start.end())
    ports = []
    for statement in text[header_end + 1:].split(";"):
        statement = " ".join(statement.split())
        word = statement.split(" ", 1)[0]
        if word in ("wire", "reg", "supply0", "supply1"):
            continue
        if word not in ("input", "output", "inout"):
            break
        match = re.fullmatch(r"(input|output|inout)(?: wire)? ?(\[\d+:\d+\])? ?(.+)", statement)
        if not match:
            raise CheckFailed(f"unparsed declaration in {netlist}: {statement[:60]}")
        for name in match[3].split(","):
            ports.append((match[1], match[2] or "", name.strip()))
    if not ports:
        raise CheckFailed(f"module {top} in {netlist} declares no port")
    return ports


def false_path_ports(constraints):
    """Ports from which every path is set false."""
    ports = set()
    for line in constraints:
        if line.startswith("set_false_path") and " -hold" not in line and " -setup" not in line:
            for names in re.findall(r"-from \[get_ports \{?([^]}]+)", line):
                ports.update(names.split())
    return ports


def write_wrapper(ports, top, path):
    lines = [f"module {WRAPPER} ({', '.join(name for _, _, name in ports)});"]
    lines += [f" {direction} {bits + ' ' if bits else ''}{name};" for direction, bits, name in ports]
    connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
    lines += [f" {top} {MODEL_INSTANCE} ({connections});", "endmodule", ""]
    pathlib.Path(path).write_text("\n".join(lines))


def read_session(text, log):
    found = {"results": {}, "clocks": {}, "ports": {}, "data_inputs": set(), "model_pins": {}, "drivers": {},
             "loads": {}, "timing": {}, "unannotated": []}
    tables = {"RESULT": "results", "CLOCK": "clocks", "PORT": "ports", "MODEL_PIN": "model_pins", "DRIVER": "drivers",
              "LOADS": "loads"}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] not in LINE_KINDS:
            continue
        kind = words[0]
        if kind == "TIMING":
            match = TIMING.match(line.strip())
            if not match or match[4] not in CHECKS:
                raise CheckFailed(f"unparsed line in {log}: {line.strip()}")
            value = None if match[5] == "none" else float(match[5])
            found["timing"][(match[1], match[2], match[3], match[4])] = (value, match[6] or "")
        elif kind == "DATA_INPUT" and len(words) == 2:
            found["data_inputs"].add(words[1])
        elif kind == "UNANNOTATED" and len(words) == 2:
            found["unannotated"].append(words[1])
        elif kind in tables and len(words) == 3:
            found[tables[kind]][words[1]] = words[2]
        else:
            raise CheckFailed(f"unparsed line in {log}: {line.strip()}")
    if found["results"].get("done") != "1":
        raise CheckFailed(f"the session stopped before its end; see {log}")
    return found


def run_session(args, side, corner, environment):
    log = pathlib.Path(args.work) / f"{side}_{corner}.log"
    text = run_tool(args.layout, [HERE / "view_timing.tcl"], log, args.timeout,
                    environment=dict(os.environ, **environment))
    return read_session(text, log), log


def level_spef(views, top, corner):
    for name in (f"{top}_{corner}.spef", f"{top}.spef"):
        if (views / name).exists():
            return views / name
    raise CheckFailed(f"missing {views / f'{top}_{corner}.spef'} (or {top}.spef)")


# comparison at one corner
def compare_corner(args, corner, libs, constraints, false_from):
    views = pathlib.Path(args.views)
    netlist = views / f"{args.top}.v"
    model = views / f"{args.top}_{corner}.lib"
    require(model, *libs)
    spef = level_spef(views, args.top, corner)
    common = {"VIEW_SDC": str(constraints), "VIEW_SLEW": str(args.slew), "VIEW_LOAD": str(args.load)}
    flat, flat_log = run_session(args, "flat", corner, dict(
        common, VIEW_LIBS=" ".join(map(str, libs)), VIEW_NETLIST=str(netlist), VIEW_TOP=args.top,
        VIEW_SPEF=str(spef), VIEW_MODEL_INSTANCE=""))
    model_side, model_log = run_session(args, "model", corner, dict(
        common, VIEW_LIBS=str(model), VIEW_NETLIST=str(pathlib.Path(args.work) / f"{WRAPPER}.v"),
        VIEW_TOP=WRAPPER, VIEW_SPEF="", VIEW_MODEL_INSTANCE=MODEL_INSTANCE))

    bad = []
    if flat["results"].get("spef_files") != "1":
        bad.append(f"{corner}: the flat side read no SPEF; see {flat_log}")
    if flat["results"].get("unannotated") != "0":
        bad.append(f"{corner}: {len(flat['unannotated'])} loaded nets without parasitics; see {flat_log}")

    # the model's pins against the netlist's ports
    if flat["ports"] != model_side["model_pins"]:
        missing = sorted(set(flat["ports"]) - set(model_side["model_pins"]))
        extra = sorted(set(model_side["model_pins"]) - set(flat["ports"]))
        turned = sorted(name for name in set(flat["ports"]) & set(model_side["model_pins"])
                        if flat["ports"][name] != model_side["model_pins"][name])
        for words, names in (("ports missing from the model", missing), ("model pins not in the netlist", extra),
                             ("pins of another direction", turned)):
            if names:
                bad.append(f"{corner}: {len(names)} {words}: {', '.join(names[:4])}")
    if flat["clocks"] != model_side["clocks"]:
        bad.append(f"{corner}: clocks differ, {flat['clocks']} flat and {model_side['clocks']} in the model")

    # A check that neither side has is listed where its port has others at that clock, such as the
    # hold of a reset that is set false.
    keys = sorted(set(flat["timing"]) | set(model_side["timing"]))
    values = {key: (flat["timing"].get(key, (None,))[0], model_side["timing"].get(key, (None,))[0]) for key in keys}
    timed_pairs = {key[:2] for key, pair in values.items() if pair != (None, None)}
    timed_ports = {port for port, _ in timed_pairs}
    absent = sorted((key[3], key[1], key[0]) for key, pair in values.items()
                    if pair == (None, None) and key[:2] in timed_pairs)

    rows = []
    one_sided = []
    worst = (0.0, "")
    for key in keys:
        flat_value, model_value = values[key]
        name = " ".join(key)
        if flat_value is None and model_value is None:
            continue
        if flat_value is None or model_value is None:
            side = "the model" if model_value is None else "the flat netlist"
            one_sided.append(f"{name} has no path in {side}")
            rows.append((*key, flat_value, model_value, None))
            continue
        difference = model_value - flat_value
        rows.append((*key, flat_value, model_value, difference))
        if abs(difference) > abs(worst[0]):
            worst = (difference, name)
        if abs(difference) > args.tolerance:
            bad.append(f"{corner}: {name} is {model_value:.2f} ps in the model, {flat_value:.2f} ps flat")
    bad += [f"{corner}: {text}" for text in one_sided]
    if not any(row[-1] is not None for row in rows):
        bad.append(f"{corner}: no port has a timed path on both sides; see {flat_log} and {model_log}")

    outputs = {name for name, direction in flat["ports"].items() if direction == "output"}
    clock_ports = sorted(set(flat["ports"]) - flat["data_inputs"] - outputs)
    untimed = set(flat["ports"]) - timed_ports - set(clock_ports)
    unclocked = {name: port_class(name, flat, false_from) for name in untimed}
    return {"bad": bad, "rows": rows, "worst": worst, "unclocked": unclocked, "absent": absent,
            "clock_ports": clock_ports, "ports": len(flat["ports"])}


def port_class(name, flat, false_from):
    """Why a port that is no clock has no path on the flat side."""
    if name in flat["drivers"]:
        driver = flat["drivers"][name]
        if driver == "none":
            return "undriven"
        return f"driven by {driver}" if driver.upper().startswith("TIE") else "no clocked path"
    if flat["loads"].get(name) == "0":
        return "unconnected"
    if name in false_from:
        return "set false"
    return "no clocked path"


def describe_unclocked(unclocked):
    classes = {}
    for name, reason in sorted(unclocked.items()):
        classes.setdefault(reason, []).append(name)
    return "; ".join(f"{' '.join(names)} ({reason})" for reason, names in classes.items())


def describe_absent(absent):
    groups = {}
    for check, clock, port in absent:
        groups.setdefault((check, clock), []).append(port)
    return "; ".join(f"{check} at {clock} of {' '.join(ports)}" for (check, clock), ports in groups.items())


def write_report(path, args, results, constraints):
    lines = [f"{args.top}: model against flat timing at {args.slew:g} ps input slew and {args.load:g} fF load,"
             f" tolerance {args.tolerance:g} ps"]
    if args.note:
        lines.append(args.note)
    lines += ["constraints taken from the view's SDC:"] + [f"  {line}" for line in constraints]
    for corner, result in results.items():
        compared = sum(row[-1] is not None for row in result["rows"])
        lines += ["", f"corner {corner}: {result['ports']} ports, {compared} figures compared, worst difference"
                  f" {result['worst'][0]:+.3f} ps ({result['worst'][1] or 'none'})",
                  f"clock ports: {' '.join(result['clock_ports']) or 'none'}",
                  f"unclocked on both sides: {describe_unclocked(result['unclocked']) or 'none'}",
                  f"checks absent on both sides: {describe_absent(result['absent']) or 'none'}",
                  f"{'port':<24} {'clock':<10} {'edge':<5} {'check':<11} {'flat':>10} {'model':>10} {'diff':>8}"]
        for port, clock, edge, check, flat, model, difference in result["rows"]:
            shown = [f"{value:10.3f}" if value is not None else f"{'none':>10}" for value in (flat, model)]
            diff = f"{difference:+8.3f}" if difference is not None else f"{'-':>8}"
            lines.append(f"{port:<24} {clock:<10} {edge:<5} {check:<11} {shown[0]} {shown[1]} {diff}")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


# LEF against DEF
def lef_macro(path, top, units):
    """SIZE and {pin: sorted shapes} of the macro, in database units."""
    text = pathlib.Path(path).read_text(errors="replace")
    block = re.search(rf"^\s*MACRO\s+{re.escape(top)}\s*$(.*?)^\s*END\s+{re.escape(top)}\s*$", text, re.M | re.S)
    if not block:
        raise CheckFailed(f"no MACRO {top} in {path}")

    def dbu(value):
        scaled = float(value) * units
        if abs(scaled - round(scaled)) > 1e-6:
            raise CheckFailed(f"{value} um in {path} is off the {units} per um grid")
        return round(scaled)

    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", block[1], re.M)
    if not size:
        raise CheckFailed(f"no SIZE in MACRO {top} of {path}")
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", block[1], re.M)
    shift = (dbu(origin[1]), dbu(origin[2])) if origin else (0, 0)
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", block[1], re.M | re.S):
        shapes = []
        layer = None
        in_port = False
        words = pin[2].replace(";", " ; ").split()
        index = 0
        while index < len(words):
            word = words[index]
            statement_end = words.index(";", index) if word not in ("PORT", "END") else index
            statement = words[index:statement_end]
            if word == "PORT":
                in_port = True
            elif word == "END":
                in_port = False
            elif in_port and word == "LAYER":
                layer = words[index + 1]
            elif in_port and word == "RECT" and layer:
                numbers = [value for value in statement[1:] if value != "MASK"]
                if len(numbers) not in (4, 5):
                    raise CheckFailed(f"unparsed shape of pin {pin[1]} in {path}: {' '.join(statement)}")
                x1, y1, x2, y2 = (dbu(value) for value in numbers[-4:])
                shapes.append((layer, min(x1, x2) + shift[0], min(y1, y2) + shift[1],
                               max(x1, x2) + shift[0], max(y1, y2) + shift[1]))
            elif in_port:
                raise CheckFailed(f"pin {pin[1]} in {path} has a {word}, which this check does not compare")
            index = statement_end + 1
        pins[pin[1]] = sorted(shapes)
    if not pins:
        raise CheckFailed(f"MACRO {top} in {path} has no pin")
    return (dbu(size[1]), dbu(size[2])), pins


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def def_pins(path):
    """Database units, die area and {pin: sorted shapes} relative to the die's lower left corner."""
    units = None
    die = None
    section = []
    with open(path, errors="replace") as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                xs = sorted({x for x, _ in points})
                ys = sorted({y for _, y in points})
                if len(points) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
                    raise CheckFailed(f"the die area of {path} is no rectangle: {line.strip()}")
                die = (xs[0], ys[0], xs[1], ys[1])
            elif line.startswith("PINS"):
                for line in lines:
                    if line.startswith("END PINS"):
                        break
                    section.append(line)
                break
    if units is None or die is None or not section:
        raise CheckFailed(f"{path} lacks its units, die area or PINS section")

    pins = {}
    for entry in " ".join(section).split(";"):
        words = entry.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-":
            raise CheckFailed(f"unparsed pin in {path}: {entry.strip()[:60]}")
        name = words[1].replace("\\", "")
        ports = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "PORT" or (word == "LAYER" and not ports):
                ports.append({"shapes": [], "place": None})
                if word == "PORT":
                    index += 1
                    continue
            if word == "LAYER":
                layer = words[index + 1]
                index += 2
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                if words[index:index + 8:4] != ["(", "("] or words[index + 3:index + 8:4] != [")", ")"]:
                    raise CheckFailed(f"unparsed shape of pin {name} in {path}")
                corners = [int(words[index + offset]) for offset in (1, 2, 5, 6)]
                ports[-1]["shapes"].append((layer, *corners))
                index += 8
            elif word in ("POLYGON", "VIA"):
                raise CheckFailed(f"pin {name} in {path} has a {word}, which this check does not compare")
            elif word in ("PLACED", "FIXED", "COVER"):
                if not ports:
                    raise CheckFailed(f"pin {name} in {path} is placed without a shape")
                ports[-1]["place"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                index += 6
            else:
                index += 1
        shapes = []
        for port in ports:
            if port["place"] is None:
                raise CheckFailed(f"pin {name} in {path} is not placed")
            x0, y0, orientation = port["place"]
            if orientation not in ORIENTATIONS:
                raise CheckFailed(f"pin {name} in {path} has the orientation {orientation}")
            for layer, x1, y1, x2, y2 in port["shapes"]:
                corners = [ORIENTATIONS[orientation](x, y) for x, y in ((x1, y1), (x2, y2))]
                xs = sorted(x + x0 - die[0] for x, _ in corners)
                ys = sorted(y + y0 - die[1] for _, y in corners)
                shapes.append((layer, xs[0], ys[0], xs[1], ys[1]))
        pins[name] = sorted(shapes)
    return units, (die[2] - die[0], die[3] - die[1]), pins


def compare_geometry(lef, def_file, top):
    units, die, placed = def_pins(def_file)
    size, pins = lef_macro(lef, top, units)

    def shown(shapes):
        return ", ".join(f"{layer} {x1 / units:g} {y1 / units:g} {x2 / units:g} {y2 / units:g}"
                         for layer, x1, y1, x2, y2 in shapes) or "nothing else"

    bad = []
    if size != die:
        bad.append(f"LEF SIZE {size[0]} x {size[1]}, DEF die {die[0]} x {die[1]} (units of 1/{units} um)")
    for name in sorted(set(pins) - set(placed)):
        bad.append(f"LEF pin {name} is not in the DEF")
    for name in sorted(set(placed) - set(pins)):
        bad.append(f"DEF pin {name} is not in the LEF")
    for name in sorted(set(pins) & set(placed)):
        if pins[name] != placed[name]:
            lef_only = sorted(set(pins[name]) - set(placed[name]))[:2]
            def_only = sorted(set(placed[name]) - set(pins[name]))[:2]
            bad.append(f"pin {name} has {shown(lef_only)} in the LEF and {shown(def_only)} in the DEF"
                       f" ({len(pins[name])} and {len(placed[name])} shapes)")
    return bad, len(pins), sum(len(shapes) for shapes in pins.values())


def check(args):
    views = pathlib.Path(args.views)
    netlist = views / f"{args.top}.v"
    view_sdc = views / f"{args.top}.sdc"
    lef = views / f"{args.top}.lef"
    require(netlist, view_sdc, lef, args.def_file)
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    bad, pin_count, shape_count = compare_geometry(lef, args.def_file, args.top)
    geometry = (f"LEF {len(bad)} faults against the DEF over {pin_count} pins" if bad else
                f"LEF SIZE and {pin_count} pins ({shape_count} shapes) equal to the DEF")

    constraints = session_constraints(view_sdc, work / "session.sdc")
    false_from = false_path_ports(constraints)
    ports = netlist_ports(netlist, args.top)
    write_wrapper(ports, args.top, work / f"{WRAPPER}.v")
    results = {}
    for corner, *libs in args.libs:
        results[corner] = compare_corner(args, corner, libs, work / "session.sdc", false_from)
        bad += results[corner]["bad"]
    write_report(work / "report.txt", args, results, constraints)

    corners = ", ".join(f"{corner} {result['worst'][0]:+.2f} ps" for corner, result in results.items())
    unclocked = {name: reason for result in results.values() for name, reason in result["unclocked"].items()}
    absent = sorted({entry for result in results.values() for entry in result["absent"]})
    clock_ports = sorted({name for result in results.values() for name in result["clock_ports"]})
    figure = (f"worst model less flat {corners} at {args.slew:g} ps input slew and {args.load:g} fF load; "
              f"clock ports {' '.join(clock_ports)}; "
              f"unclocked on both sides: {describe_unclocked(unclocked) or 'none'}; "
              f"absent on both sides: {describe_absent(absent) or 'none'}; {geometry}")
    if bad:
        raise CheckFailed(f"{len(bad)} faults, first {'; '.join(bad[:4])} ({figure}; see {work / 'report.txt'})")
    return figure


def main():
    parser = argparse.ArgumentParser(description="hand-off views of a level against its flat timing and its DEF")
    parser.add_argument("--layout", required=True, help="command that runs a timing script")
    parser.add_argument("--top", required=True, help="the level's module and model cell")
    parser.add_argument("--views", required=True, help="folder with the level's netlist, SPEF, SDC, LEF and Liberty")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--libs", nargs="+", action="append", required=True, metavar="CORNER LIB",
                        help="a corner and the libraries of the flat side there")
    parser.add_argument("--slew", type=float, default=20.0, help="input transition, ps")
    parser.add_argument("--load", type=float, default=10.0, help="output load, fF")
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    parser.add_argument("--note", default="", help="a line for the report")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--label", default="views")
    args = parser.parse_args()
    if any(len(entry) < 2 for entry in args.libs):
        parser.error("--libs needs a corner and at least one library")
    judge(args.label, lambda: check(args))


if __name__ == "__main__":
    main()
