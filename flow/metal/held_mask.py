#!/usr/bin/env python3
"""Held-mask routing of the metal revision, the DEF side.

scratch: the patched DEF with every unchanged net made special, its wires and vias as special
wiring, so that the router sees them only as shapes. A changed net that lost a pin is left
unrouted. A net that only gained pins keeps its old wiring as special wiring of the same net,
which the router treats as its own and other nets' obstacle, and its new pins with the old pin
nearest to them are the net's pins to route (the branch).

splice: the routed scratch DEF's wiring of the changed nets goes into the patched DEF; a branch's
wiring is added to its net's old wiring. Every other line of the patched DEF is kept as it is.
"""
import argparse
import re
import sys

def lef_widths(path):
    widths = {}
    layer = None
    routing = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer, routing = words[1], False
            elif layer and words[0] == "TYPE":
                routing = words[1].rstrip(";") == "ROUTING"
            elif layer and routing and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = round(float(words[1]) * 1000)
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
    return widths


def read_changes(path):
    changes = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[1] == "route":
                changes[words[0]] = ("route", None, [])
            elif words[1] == "branch":
                split = words.index("anchors")
                anchors = [(words[index], tuple(int(value) for value in words[index + 1:index + 5]))
                           for index in range(split + 1, len(words), 5)]
                changes[words[0]] = ("branch", anchors, words[4:split])
            else:
                raise ValueError(f"{path}: unknown change '{words[1]}'")
    return changes


def split_def(path):
    """lines before NETS, the NETS statements (each a list of lines), lines after"""
    before, statements, after = [], [], []
    state = "before"
    current = []
    with open(path) as handle:
        for line in handle:
            if state == "before":
                before.append(line)
                if re.match(r"NETS \d+ ;", line):
                    state = "nets"
            elif state == "nets":
                if line.startswith("END NETS"):
                    if current:
                        raise ValueError(f"{path}: unfinished net statement")
                    after.append(line)
                    state = "after"
                    continue
                current.append(line)
                if line.rstrip().endswith(";"):
                    statements.append(current)
                    current = []
            else:
                after.append(line)
    if state != "after":
        raise ValueError(f"{path}: no complete NETS section")
    return before, statements, after


def statement_name(lines):
    words = lines[0].split()
    if words[0] != "-":
        raise ValueError(f"net statement starts with '{lines[0].strip()}'")
    return words[1]


def split_statement(lines):
    """connections and properties as words, and the wiring as words"""
    words = " ".join(line.strip() for line in lines).split()
    for index, word in enumerate(words):
        if word == "+" and index + 1 < len(words) and words[index + 1] in ("ROUTED", "FIXED", "COVER"):
            return words[:index], words[index:]
    return words[:-1], []


def connections(words):
    pins = []
    index = 2
    while index < len(words) and words[index] == "(":
        pins.append((words[index + 1], words[index + 2]))
        index += 4
    return pins, words[index:]


def special_wiring(wiring, widths, ndr_widths):
    """special wiring lines for regular wiring words"""
    paths = []
    index = 0
    count = len(wiring)
    while index < count:
        word = wiring[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = wiring[index + 1]
            index += 2
            taper = False
            x = y = extension = None
            while index < count and wiring[index] not in ("NEW", "+", ";"):
                word = wiring[index]
                if word == "TAPER":
                    taper = True
                    index += 1
                    continue
                if word in ("TAPERRULE", "STYLE", "MASK"):
                    raise ValueError(f"wiring keyword {word} is not read")
                if word == "(":
                    end = wiring.index(")", index)
                    values = wiring[index + 1:end]
                    nx = x if values[0] == "*" else int(values[0])
                    ny = y if values[1] == "*" else int(values[1])
                    width = widths[layer] if taper else ndr_widths.get(layer, widths[layer])
                    next_extension = int(values[2]) if len(values) > 2 else width // 2
                    if x is not None:
                        paths.append(f"{layer} {width} ( {x} {y} {extension} ) ( {nx} {ny} {next_extension} )")
                    x, y, extension = nx, ny, next_extension
                    index = end + 1
                    continue
                if word == "RECT":
                    end = wiring.index(")", index)
                    dx1, dy1, dx2, dy2 = (int(value) for value in wiring[index + 2:end])
                    x1, y1, x2, y2 = x + dx1, y + dy1, x + dx2, y + dy2
                    # a special wire's width must be even; an odd patch grows by one unit
                    if (y2 - y1) % 2:
                        y2 += 1
                    if (x2 - x1) % 2:
                        x2 += 1
                    if x2 - x1 >= y2 - y1:
                        middle = (y1 + y2) // 2
                        paths.append(f"{layer} {y2 - y1} ( {x1} {middle} 0 ) ( {x2} {middle} 0 )")
                    else:
                        middle = (x1 + x2) // 2
                        paths.append(f"{layer} {x2 - x1} ( {middle} {y1} 0 ) ( {middle} {y2} 0 )")
                    index = end + 1
                    continue
                if word == "VIRTUAL":
                    raise ValueError("VIRTUAL points are not read")
                paths.append(f"{layer} 0 ( {x} {y} ) {word}")
                layer = None
                index += 1
            if layer is None and index < count and wiring[index] not in ("NEW", "+", ";"):
                raise ValueError("wiring continues after a via")
            continue
        index += 1
    return paths


def held_lines(name, pins, paths, use):
    lines = [f"    - {name}" + "".join(f" ( {inst} {pin} )" for inst, pin in pins) + "\n"]
    for number, path in enumerate(paths):
        lines.append(f"      {'+ ROUTED' if number == 0 else 'NEW'} {path}\n")
    lines.append(f"      + USE {use} ;\n")
    return lines


def ndr_table(before):
    rules = {}
    current = None
    for line in before:
        words = line.split()
        if len(words) >= 2 and words[0] == "-" and current is None and "NONDEFAULTRULES" in "".join(rules.get("_seen", [])):
            current = words[1]
            rules[current] = {}
        if words[:1] == ["NONDEFAULTRULES"]:
            rules["_seen"] = ["NONDEFAULTRULES"]
            current = None
        elif words[:2] == ["END", "NONDEFAULTRULES"]:
            rules.pop("_seen", None)
            current = None
        elif current and words[:2] == ["+", "LAYER"] and "WIDTH" in words:
            rules[current][words[2]] = int(words[words.index("WIDTH") + 1])
        elif current and words[:1] == [";"]:
            current = None
    rules.pop("_seen", None)
    return rules


# The held copy of a branch's net leaves out its shapes at the old pin that the branch starts
# from, up to M2, so that the router can reach that pin. Each branch is routed alone, so only
# the branch itself can lie over them, and it is the same net.
PIN_LAYERS = ("M1", "M2")
PIN_MARGIN = 100
HELD_SUFFIX = "__held"


def near_pin(path, box):
    words = path.split()
    if words[0] not in PIN_LAYERS:
        return False
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)", path)
    xs = [int(x) for x, _ in points]
    ys = [int(y) for _, y in points]
    half = int(words[1]) // 2 + PIN_MARGIN
    return (min(xs) - half <= box[2] and max(xs) + half >= box[0] and
            min(ys) - half <= box[3] and max(ys) + half >= box[1])


def scratch(args):
    """the nets to route in this pass are regular, every other net is special wiring"""
    widths = lef_widths(args.lef)
    changes = read_changes(args.changes)
    avoid = set()
    if args.avoid:
        with open(args.avoid) as handle:
            avoid = {line.split()[0] for line in handle if line.strip()}
    if args.branch and changes.get(args.branch, ("",))[0] != "branch":
        raise ValueError(f"{args.branch} is no branch of {args.changes}")
    before, statements, after = split_def(args.patched)
    rules = ndr_table(before)
    regular = []
    special = []
    seen = set()
    for lines in statements:
        name = statement_name(lines)
        head, wiring = split_statement(lines)
        pins, properties = connections(head)
        use = properties[properties.index("USE") + 1] if "USE" in properties else "SIGNAL"
        rule = properties[properties.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in properties else None
        ndr = rules.get(rule, {}) if rule else {}
        change = changes.get(name)
        if change is not None:
            seen.add(name)
        routed_here = (change is not None and change[0] == "route" and not args.branch) or name == args.branch
        if not routed_here:
            special.extend(held_lines(name, pins, special_wiring(wiring, widths, ndr), use))
            continue
        how, anchor, new_pins = change
        if how == "route":
            if wiring:
                raise ValueError(f"net {name} to be routed again still has wiring")
            regular.append(f"    - {name}" + "".join(f" ( {inst} {pin} )" for inst, pin in pins)
                           + f" + USE {use} ;\n")
            continue
        usable = [(pin, box) for pin, box in anchor if pin not in avoid]
        if not usable:
            raise ValueError(f"every old pin of net {name} that a branch may start from is walled in")
        anchor, box = usable[0]
        branch = [tuple(pin.rsplit("/", 1)) for pin in [anchor] + new_pins]
        for pin in branch:
            if pin not in pins:
                raise ValueError(f"branch pin {pin} is not on net {name}")
        old = [pin for pin in pins if pin not in branch]
        paths = [path for path in special_wiring(wiring, widths, ndr) if not near_pin(path, box)]
        special.extend(held_lines(name + HELD_SUFFIX, old, paths, use))
        regular.append(f"    - {name}" + "".join(f" ( {inst} {pin} )" for inst, pin in branch)
                       + f" + USE {use} ;\n")
        print(f"branch of {name} from {anchor}")
    missing = sorted(set(changes) - seen)
    if missing:
        raise ValueError(f"changed nets not in the DEF: {' '.join(missing[:10])}")

    # the scratch DEF: the special nets of the patched DEF are followed by the held nets
    out = []
    in_special = False
    special_count = 0
    for line in before[:-1]:
        match = re.match(r"SPECIALNETS (\d+) ;", line)
        if match:
            in_special = True
            special_count = int(match.group(1))
            out.append(None)
            continue
        if in_special and line.startswith("END SPECIALNETS"):
            in_special = False
            out.extend(special)
        out.append(line)
    held = sum(1 for line in special if line.startswith("    - "))
    out = [f"SPECIALNETS {special_count + held} ;\n" if line is None else line for line in out]
    out.append(f"NETS {len(regular)} ;\n")
    out.extend(regular)
    out.extend(after)
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"scratch DEF: {held} nets held as special wiring, {len(regular)} to route")
    return 0


def routed_wiring(path):
    """net: wiring lines of the routed scratch DEF"""
    _, statements, _ = split_def(path)
    wiring = {}
    for lines in statements:
        name = statement_name(lines)
        body = []
        started = False
        for line in lines[1:]:
            stripped = line.strip()
            if stripped.startswith("+ ROUTED") or stripped.startswith("+ FIXED"):
                started = True
            elif stripped.startswith("+ ") and not stripped.startswith("+ ROUTED"):
                if started and not stripped.startswith("NEW"):
                    started = False
            if started:
                body.append(stripped.rstrip(";").rstrip())
        wiring[name] = [text for text in body if text]
    return wiring


def splice(args):
    changes = read_changes(args.changes)
    if args.branch and changes.get(args.branch, ("",))[0] != "branch":
        raise ValueError(f"{args.branch} is no branch of {args.changes}")
    routed = routed_wiring(args.routed)
    before, statements, after = split_def(args.patched)
    out = list(before)
    for lines in statements:
        name = statement_name(lines)
        how = changes.get(name, ("",))[0]
        if (args.branch and name != args.branch) or (not args.branch and how != "route"):
            out.extend(lines)
            continue
        paths = routed.get(name, [])
        if name not in routed:
            raise ValueError(f"routed scratch DEF lacks net {name}")
        head, wiring = split_statement(lines)
        if how == "route":
            pins = len(connections(head)[0])
            if pins > 1 and not paths:
                raise ValueError(f"net {name} with {pins} pins has no wiring after routing")
            text = " ".join(head)
            body = [f"    {text}\n"]
            for number, path in enumerate(paths):
                path = re.sub(r"^\+ (ROUTED|FIXED) ", "", path)
                path = re.sub(r"^NEW ", "", path)
                body.append(f"      {'+ ROUTED' if number == 0 else 'NEW'} {path}\n")
            body[-1] = body[-1].rstrip("\n") + " ;\n" if paths else body[-1].rstrip("\n") + " ;\n"
            out.extend(body)
            continue
        if not paths:
            raise ValueError(f"branch of net {name} has no wiring after routing")
        # old statement up to its wiring's end, then the branch as NEW paths
        kept = [line for line in lines]
        last = kept[-1]
        properties = ""
        wiring_end = len(kept) - 1
        while wiring_end >= 0 and not (kept[wiring_end].strip().startswith("NEW") or
                                       kept[wiring_end].strip().startswith("+ ROUTED")):
            wiring_end -= 1
        if wiring_end < 0:
            raise ValueError(f"net {name} has no old wiring to branch from")
        tail = kept[wiring_end + 1:]
        wire_line = kept[wiring_end].rstrip("\n")
        if wire_line.rstrip().endswith(";"):
            wire_line = wire_line.rstrip()[:-1].rstrip()
            tail = [" ;\n"] if not tail else tail
            properties = "end"
        out.extend(kept[:wiring_end])
        out.append(wire_line + "\n")
        # A via that the branch sets on its old pin where the old wiring has the same one is
        # left out: two identical cuts read as a short.
        old_vias = set(re.findall(r"(?:ROUTED|NEW) (\S+) \( (\S+) (\S+) \) (\S+)\s*;?\s*$", "\n".join(kept), re.M))
        for path in paths:
            path = re.sub(r"^\+ (ROUTED|FIXED) ", "", path)
            path = re.sub(r"^NEW ", "", path)
            via = re.fullmatch(r"(\S+) \( (\S+) (\S+) \) (\S+)", path.strip())
            if via and via.groups() in old_vias:
                continue
            out.append(f"      NEW {path}\n")
        if properties == "end":
            out[-1] = out[-1].rstrip("\n") + " ;\n"
        else:
            out.extend(tail)
    out.extend(after)
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"spliced {args.branch or 'the rerouted nets'} into {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("scratch")
    command.add_argument("--patched", required=True)
    command.add_argument("--changes", required=True)
    command.add_argument("--lef", required=True)
    command.add_argument("--avoid", help="old pins that the router found walled in")
    command.add_argument("--branch", help="the branch of this pass; without it, the nets routed again")
    command.add_argument("--out", required=True)
    command = commands.add_parser("splice")
    command.add_argument("--patched", required=True)
    command.add_argument("--changes", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--branch")
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return scratch(args) if args.command == "scratch" else splice(args)
    except (ValueError, KeyError, OSError) as error:
        print(f"FAIL held-mask routing: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
