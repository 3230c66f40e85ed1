#!/usr/bin/env python3
"""Digest of a routed DEF: cells with master, place and orientation (fill included), pins, and
the wires and vias of each layer, regular and special.

  layout_digest.py write --def FINAL.def --lef TECH.lef ... --out DIGEST
  layout_digest.py compare --def FINAL.def --lef TECH.lef ... --digest DIGEST
  layout_digest.py nets --start START.def --final FINAL.def --lef ... --changed NETS.txt --out REPORT

compare fails on any difference from the digest. nets compares every net's wires and vias of two
DEFs, except those listed as changed, and the special nets, fill and cells too; it fails on any
difference and names the layers that a changed net's wiring uses in each DEF.
"""
import argparse
import collections
import hashlib
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")
KEYWORDS = {"ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD", "SHIELD"}


class DigestError(Exception):
    pass


def read_lef_vias(paths):
    """cut layer and metal layers of every via that the LEFs define"""
    vias = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "VIA" and len(words) >= 2:
                    name = words[1]
                    vias[name] = []
                elif words[0] == "END" and len(words) >= 2 and words[1] == name:
                    name = None
                elif name is not None and words[0] == "LAYER" and len(words) >= 2:
                    vias[name].append(words[1].rstrip(";"))
    return vias


def sections(path):
    """statements of each section of a DEF, as lists of words"""
    result = collections.defaultdict(list)
    header = []
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "FILLS", "BLOCKAGES") \
                        and len(words) == 3:
                    section = words[0]
                    continue
                header.append(words)
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue
            for word in words:
                statement.append(word)
                if word == ";":
                    result[section].append(statement)
                    statement = []
    if statement:
        raise DigestError(f"{path}: statement without an end: {' '.join(statement[:8])}")
    return header, result


def def_vias(statements):
    """layers of each via that the DEF's VIAS section defines"""
    vias = {}
    for words in statements:
        name = words[1]
        layers = []
        if "LAYERS" in words:
            index = words.index("LAYERS")
            layers = words[index + 1:index + 4]
        for index, word in enumerate(words):
            if word == "RECT" and words[index + 1] not in layers:
                layers.append(words[index + 1])
        vias[name] = layers
    return vias


def via_layers(vias, name):
    if name not in vias:
        raise DigestError(f"via {name} is defined in neither the LEFs nor the DEF")
    layers = vias[name]
    cuts = [layer for layer in layers if layer.startswith("V")]
    metals = [layer for layer in layers if not layer.startswith("V")]
    if len(cuts) != 1 or len(metals) != 2:
        raise DigestError(f"via {name} has layers {layers}")
    return cuts[0], metals


def wiring(words, vias, special):
    """(layer, element) of each wire, via and rectangle of one net's statement"""
    elements = []
    index = 0
    count = len(words)
    while index < count:
        if words[index] in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD") and index + 1 < count \
                and (words[index] != "SHIELD" or special):
            kind = words[index]
            index += 1
            if kind == "SHIELD":
                index += 1
            layer = words[index]
            index += 1
            attributes = []
            if special:
                attributes.append("w" + words[index])
                index += 1
            x = y = extension = None
            while index < count and words[index] not in KEYWORDS and words[index] != ";":
                word = words[index]
                if word == "+":
                    if index + 2 < count and words[index + 1] in ("SHAPE", "MASK"):
                        attributes.append(words[index + 1].lower() + words[index + 2])
                        index += 3
                        continue
                    break
                if word == "(":
                    end = words.index(")", index)
                    values = words[index + 1:end]
                    nx = x if values[0] == "*" else values[0]
                    ny = y if values[1] == "*" else values[1]
                    next_extension = values[2] if len(values) > 2 else "-"
                    if x is not None:
                        elements.append((layer, f"wire {layer} {' '.join(attributes)} {x} {y} {extension} "
                                                f"{nx} {ny} {next_extension}"))
                    x, y, extension = nx, ny, next_extension
                    index = end + 1
                    continue
                if word == "RECT":
                    end = words.index(")", index)
                    elements.append((layer, f"rect {layer} {x} {y} {' '.join(words[index + 2:end])}"))
                    index = end + 1
                    continue
                if word == "VIRTUAL":
                    end = words.index(")", index)
                    x, y = words[index + 2], words[index + 3]
                    index = end + 1
                    continue
                if word in ("TAPER", "STYLE", "MASK", "TAPERRULE"):
                    if word == "TAPER":
                        attributes.append("taper")
                        index += 1
                    else:
                        attributes.append(word.lower() + words[index + 1])
                        index += 2
                    continue
                if word == "DO":
                    raise DigestError(f"via array at ({x} {y}) on {layer} is not read")
                cut, metals = via_layers(vias, word)
                elements.append((cut, f"via {word} {x} {y}"))
                if layer in metals:
                    layer = metals[1] if layer == metals[0] else metals[0]
                index += 1
            continue
        index += 1
    return elements


def net_wiring(statements, vias, special):
    """net name: sorted elements"""
    nets = {}
    for words in statements:
        name = words[1]
        elements = wiring(words, vias, special)
        nets[name] = sorted(element for _, element in elements)
        nets[name + "\0layers"] = sorted({layer for layer, _ in elements})
    return nets


def components(statements):
    cells = []
    for words in statements:
        name, master = words[1], words[2]
        place = "unplaced"
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = f"{word} {words[index + 2]} {words[index + 3]} {words[index + 5]}"
        cells.append(f"{name} {master} {place}")
    return sorted(cells)


def layout(def_path, lef_paths):
    header, parts = sections(def_path)
    vias = read_lef_vias(lef_paths)
    vias.update(def_vias(parts.get("VIAS", [])))
    if not parts.get("COMPONENTS") or not parts.get("NETS"):
        raise DigestError(f"{def_path} has no COMPONENTS or no NETS")
    regular = net_wiring(parts["NETS"], vias, False)
    special = net_wiring(parts.get("SPECIALNETS", []), vias, True)
    return {
        "cells": components(parts["COMPONENTS"]),
        "pins": sorted(" ".join(words) for words in parts.get("PINS", [])),
        "regular": regular,
        "special": special,
        "vias": vias,
        "parts": parts,
        "die": [" ".join(words) for words in header if words[0] in ("DIEAREA", "UNITS")],
        "via_definitions": sorted(" ".join(words) for words in parts.get("VIAS", [])),
    }


def categories(design):
    """digest lines: category, count and hash"""
    groups = collections.defaultdict(list)
    groups["cells"] = design["cells"]
    groups["pins"] = design["pins"]
    groups["die"] = design["die"]
    groups["via_definitions"] = design["via_definitions"]
    for kind in ("regular", "special"):
        for words in design["parts"]["NETS" if kind == "regular" else "SPECIALNETS"]:
            name = words[1]
            for layer, element in wiring(words, design["vias"], kind == "special"):
                groups[f"{kind} {layer}"].append(f"{name} {element}")
    lines = []
    for group in sorted(groups):
        items = sorted(groups[group])
        digest = hashlib.sha256("\n".join(items).encode()).hexdigest()
        lines.append(f"{group.replace(' ', '_')} {len(items)} {digest}")
    return lines


def write(args):
    lines = categories(layout(args.def_file, args.lef))
    with open(args.out, "w") as out:
        out.write("# generated by signoff/layout_digest.py write; do not edit\n")
        out.write(f"# {args.label}\n" if args.label else "")
        for line in lines:
            out.write(line + "\n")
    print(f"digest of {args.def_file}: {len(lines)} categories")
    return 0


def compare(args):
    with open(args.digest) as handle:
        expected = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    if not expected:
        print(f"FAIL layout digest: {args.digest} holds no category")
        return 1
    found = categories(layout(args.def_file, args.lef))
    want = {line.split()[0]: line for line in expected}
    have = {line.split()[0]: line for line in found}
    bad = []
    for group in sorted(set(want) | set(have)):
        if want.get(group) != have.get(group):
            counts = [line.split()[1] if line else "absent" for line in (want.get(group), have.get(group))]
            bad.append(f"{group}: {counts[0]} items in the digest, {counts[1]} in the layout, or their content differs")
    if bad:
        print(f"FAIL layout digest: {args.def_file} is not the layout of {args.digest}")
        for line in bad:
            print("  " + line)
        return 1
    print(f"PASS layout digest: {args.def_file} equals {args.digest} in {len(want)} categories")
    return 0


def nets(args):
    start = layout(args.start, args.lef)
    final = layout(args.final, args.lef)
    with open(args.changed) as handle:
        kinds = {line.split()[0]: line.split()[1] if len(line.split()) > 1 else "route"
                 for line in handle if line.strip() and not line.startswith("#")}
    changed = set(kinds)
    bad = []
    report = []
    for kind in ("regular", "special"):
        names = {name for name in start[kind] if "\0" not in name} | {name for name in final[kind] if "\0" not in name}
        for name in sorted(names):
            if kind == "regular" and name in changed:
                layers = [sorted(set(design[kind].get(name + "\0layers", []))) for design in (start, final)]
                report.append(f"changed {name} ({kinds[name]}): layers {' '.join(layers[0]) or '-'} at the start, "
                              f"{' '.join(layers[1]) or '-'} after")
                # a branch only adds to the net's old wiring
                if kinds[name] == "branch":
                    lost = set(start[kind].get(name, [])) - set(final[kind].get(name, []))
                    if lost:
                        bad.append(f"branch net {name} lost {len(lost)} of its old wires and vias")
                continue
            if start[kind].get(name) != final[kind].get(name):
                bad.append(f"{kind} net {name} differs")
    unknown = sorted(changed - {name for name in final["regular"] if "\0" not in name})
    for name in unknown:
        bad.append(f"changed net {name} is not in {args.final}")
    if start["cells"] != final["cells"]:
        before, after = set(start["cells"]), set(final["cells"])
        for cell in sorted(before ^ after)[:20]:
            bad.append(f"cell {'only at the start' if cell in before else 'only after'}: {cell}")
    for part in ("pins", "die", "via_definitions"):
        if start[part] != final[part]:
            bad.append(f"{part.replace('_', ' ')} differ")
    with open(args.out, "w") as out:
        for line in report + bad:
            out.write(line + "\n")
        kept = sum(1 for name in start["regular"] if "\0" not in name and name not in changed)
        verdict = "FAIL" if bad else "PASS"
        summary = (f"{verdict} unchanged wiring: {kept} nets and {len(start['special']) // 2} special nets "
                   f"equal at the start and after, {len(changed)} changed nets "
                   f"({sum(1 for kind in kinds.values() if kind == 'branch')} of them branches on their old wiring), "
                   f"{len(start['cells'])} cells in place, {len(bad)} differences")
        out.write(summary + "\n")
    print(summary)
    for line in bad[:20]:
        print("  " + line)
    return 1 if bad else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("write", "compare"):
        command = commands.add_parser(name)
        command.add_argument("--def", dest="def_file", required=True)
        command.add_argument("--lef", nargs="+", required=True)
        if name == "write":
            command.add_argument("--out", required=True)
            command.add_argument("--label", default="")
        else:
            command.add_argument("--digest", required=True)
    command = commands.add_parser("nets")
    command.add_argument("--start", required=True)
    command.add_argument("--final", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--changed", required=True)
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return {"write": write, "compare": compare, "nets": nets}[args.command](args)
    except (DigestError, OSError, ValueError, IndexError) as error:
        print(f"FAIL layout digest: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
