#!/usr/bin/env python3
import argparse
import collections
import json
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "common"))
from spare_list import SpareError, read_taken, spare_kind  # noqa: E402
from sram_power import configured_adders, read_instances  # noqa: E402
from verdict import CheckFailed, judge, require  # noqa: E402

COLUMNS = ["instance", "cell", "class", "internal_w", "switching_w", "leakage_w", "clock_pin_w", "output_pin_w"]
CLASSES = {"clock", "register", "logic", "macro", "spare"}
SPARE_GROUPS = {"gate": "spare clock gates", "flop": "spare flops"}
# pins whose activity comes from the workload or, on the clock's own tree, from the clock
ANNOTATED = {"user", "clock"}
# Holding a flop's pins shifts the weights of its tables' conditions a little, so a share of a
# flop that hardly ever changes can come out just below zero.
SHARE_ROUNDING = 1e-3
SPLIT = ("The registers' clock pins are the flops' internal power in a second pass with D, SE, SI and QN "
         "held at density 0 and their own duty, so that only the clock pin's edges with the data steady draw "
         "it. A third pass lets QN move again for the output pin's share, and the data pins have the rest.")
SPARES = ("The spare cells' row above holds their own leakage, which the leakage rows leave out. A spare clock "
          "gate's internal power is drawn at its clock pin, since both of its enables stay low in the functional "
          "mode.")


def read_rows(path, taken):
    rows = read_instances(path, COLUMNS, 3)
    for number, row in enumerate(rows, 2):
        if row[2] not in CLASSES:
            raise CheckFailed(f"line {number} of {path} has the class {row[2]}")
        try:
            spare = spare_kind(row[0])
        except SpareError as error:
            raise CheckFailed(f"line {number} of {path}: {error}")
        if row[0] in taken:
            expected = "register" if spare[1] == "flop" else "logic"
            if row[2] != expected or row[1] != taken[row[0]]["master"]:
                raise CheckFailed(f"line {number} of {path} puts the taken {row[0]} ({row[1]}) in the class {row[2]}, "
                                  f"not a {taken[row[0]]['master']} in the class {expected}")
        elif (spare is not None) != (row[2] == "spare"):
            raise CheckFailed(f"line {number} of {path} puts {row[0]} in the class {row[2]}")
    missing = sorted(set(taken) - {row[0] for row in rows})
    if missing:
        raise CheckFailed(f"the record takes {' '.join(missing[:5])}, which {path} lacks")
    return rows


def read_summary(path):
    design = None
    pins = collections.Counter()
    spare_clock_pins = None
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "design_w" and len(fields) == 5:
                design = [float(field) * 1e3 for field in fields[1:]]
            elif fields[0] == "pins" and len(fields) == 3:
                pins[fields[1]] += int(fields[2])
            elif fields[0] == "spare_clock_pins" and len(fields) == 4:
                spare_clock_pins = tuple(int(field) for field in fields[1:])
            else:
                raise ValueError(f"{len(fields)} fields")
        except ValueError as error:
            raise CheckFailed(f"unparsed line {number} of {path}: {line[:60]} ({error})")
    if design is None:
        raise CheckFailed(f"{path} has no design_w line")
    if not pins:
        raise CheckFailed(f"{path} counts no pins")
    return design, pins, spare_clock_pins


def table(header, rows, out):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    out.append("  ".join(str(h).ljust(w) for h, w in zip(header, widths)))
    for row in rows:
        out.append("  ".join(str(row[0]).ljust(widths[0]) if i == 0 else str(value).rjust(widths[i])
                             for i, value in enumerate(row)))
    out.append("")


def mw(value):
    return "" if value is None else f"{value:.3f}"


def uw(value):
    return f"{value * 1e3:.3f}"


def groups(rows):
    parts = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    count = collections.Counter()
    negative = []
    for name, _, kind, internal, switching, leakage, clock_pin, output_pin in rows:
        count[kind] += 1
        if kind == "spare":
            spare = spare_kind(name)[1]
            group = SPARE_GROUPS.get(spare, "spare gates and ties")
            count[group] += 1
            parts[group][0] += internal
            parts[group][1] += switching
            parts[group][2] += leakage
            if spare == "flop":
                if min(clock_pin, internal - clock_pin) < -SHARE_ROUNDING * internal:
                    negative.append(name)
                parts["spare flops' clock pins"][0] += clock_pin
            continue
        if kind == "register":
            if min(clock_pin, output_pin, internal - clock_pin - output_pin) < -SHARE_ROUNDING * internal:
                negative.append(name)
            parts["registers' clock pins"][0] += clock_pin
            parts["register internal"][0] += internal - clock_pin
            parts["register internal"][1] += switching
            parts["register output pins"][0] += output_pin
            parts["register data pins"][0] += internal - clock_pin - output_pin
        elif kind == "clock":
            parts["clock tree"][0] += internal
            parts["clock tree"][1] += switching
        elif kind == "logic":
            parts["combinational"][0] += internal
            parts["combinational"][1] += switching
        if kind == "macro":
            parts["macros"][0] += internal
            parts["macros"][1] += switching
            parts["macros"][2] += leakage
        else:
            parts[f"leakage, {kind}"][2] += leakage
    return parts, count, negative


def check(args):
    instances = pathlib.Path(f"{args.data}.instances.tsv")
    summary = pathlib.Path(f"{args.data}.summary.tsv")
    require(instances, summary)
    try:
        taken = read_taken(args.taken) if args.taken else {}
    except SpareError as error:
        raise CheckFailed(str(error))
    rows = read_rows(instances, taken)
    design, pins, spare_clock_pins = read_summary(summary)
    parts, count, negative = groups(rows)
    bad = []
    flops = count["spare flops"]
    if flops and spare_clock_pins is None:
        bad.append(f"{summary} does not count the clock pins of the {flops} spare flops")
    elif flops:
        connected, toggling, annotated = spare_clock_pins
        if connected != flops:
            bad.append(f"{connected} of {flops} spare flops have a clock pin on a net")
        if annotated:
            bad.append(f"{annotated} of {flops} spare flops' clock pins toggle on the workload, so their clock "
                       "gates pass the clock in the functional mode")
        if toggling > annotated:
            bad.append(f"{toggling - annotated} of {flops} spare flops' clock pins toggle with an activity that the "
                       "analysis carried through their clock gates, since the workload gives them none")
    if not count["clock"]:
        bad.append("no cell drives a clock net, so the constraints defined no clock")
    if not count["register"]:
        bad.append("no registers")
    if negative:
        bad.append(f"{len(negative)} registers have a pin whose share is negative, such as {negative[0]}")

    out = [f"power at TT in mW on {args.design}"]
    names = ["clock tree", "registers' clock pins", "register internal", "combinational"]
    leakage = {kind: parts[f"leakage, {kind}"][2] for kind in ("clock", "register", "logic")}
    rows_out = [[name, mw(parts[name][0]), "" if name == "registers' clock pins" else mw(parts[name][1]), "",
                 mw(sum(parts[name]))] for name in names]
    rows_out[3:3] = [[f"  of which {label}", mw(parts[f"register {label}"][0]), "", "", ""]
                     for label in ("data pins", "output pins")]
    spare_names = ["spare clock gates", "spare flops", "spare gates and ties"]
    spares = [sum(parts[name][i] for name in spare_names) for i in range(3)]
    rows_out.append([f"spare cells ({count['spare']})", mw(spares[0]), mw(spares[1]), mw(spares[2]), mw(sum(spares))])
    rows_out.append(["leakage", "", "", mw(sum(leakage.values())), mw(sum(leakage.values()))])
    rows_out += [[f"  of which {label}", "", "", mw(leakage[kind]), ""]
                 for kind, label in (("clock", "clock tree"), ("register", "registers"), ("logic", "the rest"))]
    own = sum(sum(parts[name]) for name in names) + sum(spares) + sum(leakage.values())
    rows_out.append(["own cells", "", "", "", mw(own)])
    if count["macro"]:
        rows_out.append([f"macros, their own rows ({count['macro']})", mw(parts["macros"][0]),
                         mw(parts["macros"][1]), mw(parts["macros"][2]), mw(sum(parts["macros"]))])
    grouped = own + sum(parts["macros"])
    rows_out.append(["report_power, whole design", mw(design[0]), mw(design[1]), mw(design[2]), mw(design[3])])
    table(["group", "internal", "switching", "leakage", "total"], rows_out, out)
    out.append(SPLIT)
    out.append("")

    out.append(f"spare cells at TT in uW on {args.design}")
    rows_spare = []
    for name, label in zip(spare_names, ("clock gates", "flops", "gates, buffers and ties")):
        rows_spare.append([label, f"{count[name]:,}"] + [uw(value) for value in parts[name]] + [uw(sum(parts[name]))])
        if name == "spare flops":
            rows_spare.append(["  of which clock pins", "", uw(parts["spare flops' clock pins"][0]), "", "", ""])
    rows_spare.append(["spare cells", f"{count['spare']:,}"] + [uw(value) for value in spares] + [uw(sum(spares))])
    table(["group", "cells", "internal", "switching", "leakage", "total"], rows_spare, out)
    out.append(SPARES)
    if taken:
        out.append(f"The {len(taken)} spares that the metal revision took ({', '.join(sorted(taken))}) are not in "
                   "these rows. They are counted with the combinational cells, and a taken flop with the registers.")
    out.append("")

    difference = grouped - design[3]
    if abs(difference) > args.tolerance * abs(design[3]):
        bad.append(f"the groups add up to {grouped:.3f} mW against {design[3]:.3f} mW of report_power "
                   f"({difference / design[3]:+.2%}, at most {args.tolerance:.1%})")

    total_pins = sum(pins.values())
    unannotated = total_pins - sum(pins[origin] for origin in ANNOTATED)
    out.append(f"pins: {total_pins:,}, annotated from the workload {pins['user']:,}, given their clock's own "
               f"activity on the ungated tree {pins['clock']:,}, propagated {pins['propagated']:,}, "
               f"other {unannotated - pins['propagated']:,}")
    if unannotated > args.unannotated * total_pins:
        bad.append(f"{unannotated:,} of {total_pins:,} pins have no annotated activity "
                   f"({unannotated / total_pins:.2%}, at most {args.unannotated:.0%})")

    block = own + sum(parts["macros"])
    if args.block or args.config:
        adders = configured_adders(args.config) if args.config else {}
        masters = collections.Counter(row[1] for row in rows if row[2] == "macro")
        block_rows = []
        for master, number in sorted(masters.items()):
            each = None
            source = ""
            if master in dict(args.block):
                path = dict(args.block)[master]
                require(path)
                each = json.loads(pathlib.Path(path).read_text())["own_mw"]
                source = "own run"
            elif master in adders:
                each = float(adders[master])
                source = "configured"
            if each is None:
                bad.append(f"{number} instances of {master} have no power of their own")
                continue
            block += number * each
            block_rows.append([f"{master} x {number} ({source})", mw(each), mw(number * each)])
        block_rows.append(["macros' own rows", "", mw(sum(parts["macros"]))])
        block_rows.append(["own cells", "", mw(own)])
        block_rows.append(["block total", "", mw(block)])
        table(["part", "each", "total"], block_rows, out)

    if args.signoff_report:
        require(args.signoff_report)
        figures = json.loads(pathlib.Path(args.signoff_report).read_text())["figures"]
        theirs = {key: figures[f"{key}_power_mw"] for key in ("clock", "sequential", "combinational")}
        ours = {"clock": parts["clock tree"][0] + parts["clock tree"][1] + leakage["clock"]
                + sum(parts["spare clock gates"]),
                "sequential": sum(parts["registers' clock pins"]) + sum(parts["register internal"])
                + leakage["register"] + sum(parts["spare flops"]),
                "combinational": sum(parts["combinational"]) + leakage["logic"] + sum(parts["spare gates and ties"])}
        compare = [[key, mw(theirs[key]), mw(ours[key]), f"{(ours[key] - theirs[key]) / theirs[key]:+.2%}"]
                   for key in theirs]
        their_own = sum(theirs.values())
        compare.append(["own cells", mw(their_own), mw(own), f"{(own - their_own) / their_own:+.2%}"])
        if args.block or args.config:
            compare.append(["block total", mw(figures["power_mw"]), mw(block),
                            f"{(block - figures['power_mw']) / figures['power_mw']:+.2%}"])
        table(["sign-off group", "sign-off", "here", "difference"], compare, out)

    if args.json:
        result = {"design": args.design, "own_mw": own, "block_mw": block, "report_power_mw": design[3],
                  "groups_mw": {name: sum(parts[name]) for name in names} | {"leakage": sum(leakage.values()),
                                                                                "spare cells": sum(spares)},
                  "clock_tree_leakage_mw": leakage["clock"], "macros_mw": sum(parts["macros"]),
                  "pins": dict(pins)}
        pathlib.Path(args.json).write_text(json.dumps(result, indent=1) + "\n")

    print("\n".join(out))
    figure = (f"own cells {own:.3f} mW in groups that add up with the macros to {grouped:.3f} mW against "
              f"{design[3]:.3f} mW of report_power, {unannotated:,} of {total_pins:,} pins without activity, "
              f"{count['spare']} spare cells drawing {uw(sum(spares))} uW")
    if taken:
        figure += f", {len(taken)} taken ones counted as logic or registers"
    if bad:
        raise CheckFailed("; ".join(bad[:6]) + f" ({figure})")
    return figure


def pair(text):
    master, _, path = text.partition("=")
    if not path:
        raise argparse.ArgumentTypeError(f"expected MASTER=FILE, got {text}")
    return master, path


def main():
    parser = argparse.ArgumentParser(description="power of a routed level by group, from the layout session's tables")
    parser.add_argument("--data", required=True, help="prefix of the session's instances.tsv and summary.tsv")
    parser.add_argument("--design", default="the design")
    parser.add_argument("--tolerance", type=float, default=0.005, help="share by which the groups may miss the total")
    parser.add_argument("--unannotated", type=float, default=0.01, help="share of pins that may lack activity")
    parser.add_argument("--block", type=pair, action="append", default=[],
                        help="MASTER=JSON: a hardened block's own power, from its own run of this script")
    parser.add_argument("--config", help="sign-off configuration whose power.macro_mw charges the other macros")
    parser.add_argument("--signoff-report", help="report.json of the level's sign-off run, to compare with")
    parser.add_argument("--json", help="file for the groups, which the top's run reads as --block")
    parser.add_argument("--taken", help="record of the spares that a metal revision took, counted as logic "
                        "and the flop as a register")
    parser.add_argument("--label", default="power groups")
    args = parser.parse_args()
    judge(args.label, lambda: check(args))


if __name__ == "__main__":
    main()
