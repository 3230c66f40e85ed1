"""Summary of a crosstalk session pair (setup at SS, hold at FF) of one level."""

import argparse
import math
import re
import sys
from pathlib import Path

CLASSES = ("clock", "reset", "scan_en", "star")


CAUSES = ("star", "reset", "ECO", "hold delay cell", "weak driver", "other")


def cause_of(net):
    name, group, _quiet, _coupled, _delta, cell, driver, _slack = net
    if group in ("star", "reset"):
        return group
    if name.startswith("eco_") or driver.startswith("eco_"):
        return "ECO"
    if cell.startswith("HB") or re.match(r"hold[0-9]+$", driver):
        return "hold delay cell"
    if re.search(r"x1_|x1p|xp[0-9]", cell):
        return "weak driver"
    return "other"


class Failure(Exception):
    pass


def number(text, where):
    if text == "none":
        return None
    try:
        value = float(text)
    except ValueError as error:
        raise Failure(f"unparsed value {text!r} in {where}") from error
    if not math.isfinite(value):
        raise Failure(f"value {text!r} in {where}")
    return value


def read_summary(prefix):
    path = Path(f"{prefix}.summary")
    if not path.is_file():
        raise Failure(f"missing {path}")
    figures = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 2:
            raise Failure(f"unparsed line {line!r} in {path}")
        figures[fields[0]] = number(fields[1], path)
    for key in ("wire_ff", "coupled_ff", "plain_wns", "quiet_wns", "coupled_wns", "plain_boundary",
                "coupled_boundary"):
        if figures.get(key) is None:
            raise Failure(f"no {key} in {path}")
    return figures


def read_table(path, width):
    if not path.is_file():
        raise Failure(f"missing {path}")
    rows = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != width:
            raise Failure(f"unparsed line {line!r} in {path}")
        rows.append(fields)
    if not rows:
        raise Failure(f"{path} is empty")
    return rows


def read_side(prefix, side):
    summary = read_summary(prefix)
    ends = read_table(Path(f"{prefix}.ends.tsv"), 4)
    gaps = []
    for pin, plain, quiet, _coupled in ends:
        plain = number(plain, pin)
        quiet = number(quiet, pin)
        if plain is None or quiet is None:
            raise Failure(f"endpoint {pin} is timed with coupling only ({prefix})")
        gaps.append(abs(quiet - plain))
    nets = []
    for name, group, _plain, quiet, coupled, cell, driver, slack in read_table(Path(f"{prefix}.nets.tsv"), 8):
        quiet = number(quiet, name)
        coupled = number(coupled, name)
        delta = None if quiet is None or coupled is None else coupled - quiet
        nets.append((name, group, quiet, coupled, delta, cell, driver, number(slack, name)))
    paths = Path(f"{prefix}.paths.txt")
    if not paths.is_file() or "slack" not in paths.read_text():
        raise Failure(f"no paths in {paths}")
    return {"side": side, "summary": summary, "endpoints": len(ends), "gap": max(gaps), "nets": nets}


def pending_row(path, key):
    if not path or not key:
        return None
    if not Path(path).is_file():
        raise SystemExit(f"FAIL missing {path}")
    for line in Path(path).read_text().splitlines():
        fields = line.split(None, 1)
        if fields and fields[0] == key:
            return fields[1] if len(fields) > 1 else ""
    return None


def signed(value):
    return "none" if value is None else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", required=True)
    parser.add_argument("--setup", required=True, help="prefix of the SS session")
    parser.add_argument("--hold", required=True, help="prefix of the FF session")
    parser.add_argument("--setup-floor", type=float, required=True)
    parser.add_argument("--hold-floor", type=float, required=True)
    parser.add_argument("--bar", type=float, required=True,
                        help="least slack under coupling, in ps, at both corners")
    parser.add_argument("--boundary", default="the level's ports",
                        help="what the boundary figures go through")
    parser.add_argument("--pending", help="open items; a row keyed --key lists a miss as open")
    parser.add_argument("--key", help="key of this check in the open items, crosstalk-DESIGN")
    parser.add_argument("--tolerance", type=float, required=True,
                        help="ps that quiet timing may differ from plain timing at an endpoint")
    parser.add_argument("--worst", type=int, default=20)
    args = parser.parse_args()

    try:
        sides = [read_side(args.setup, "setup"), read_side(args.hold, "hold")]
        for data, corner in zip(sides, ("SS", "FF")):
            figures = data["summary"]
            if figures["coupled_ff"] <= 0:
                raise Failure(f"the parasitics at {corner} hold no couplings")
            if data["gap"] > args.tolerance:
                raise Failure(f"quiet timing at {corner} differs from plain timing by {data['gap']:.2f} ps "
                              f"at an endpoint, over {args.tolerance} ps")
    except Failure as error:
        print(f"FAIL {args.label}: {error}")
        return 1

    print(f"{args.label}: coupling model of the layout tool, fitted terms off, on the routed database")
    print()
    print("corner  check  plain      quiet      coupled    crosstalk  floor   bar     endpoints  quiet vs plain  coupled/wire fF")
    failures = []
    floors = {"setup": args.setup_floor, "hold": args.hold_floor}
    for data, corner in zip(sides, ("SS", "FF")):
        figures = data["summary"]
        side = data["side"]
        loss = figures["coupled_wns"] - figures["quiet_wns"]
        print(f"{corner:6}  {side:5}  {signed(figures['plain_wns']):9}  {signed(figures['quiet_wns']):9}  "
              f"{signed(figures['coupled_wns']):9}  {signed(loss):9}  {signed(floors[side]):6}  "
              f"{signed(args.bar):6}  {data['endpoints']:9}  {data['gap']:.2f} ps{'':7}  "
              f"{figures['coupled_ff']:.0f}/{figures['wire_ff']:.0f}")
        if figures["coupled_wns"] < args.bar:
            failures.append(f"{side} {signed(figures['coupled_wns'])} ps at {corner} under coupling, "
                            f"below the bar of {signed(args.bar)} ps")
        if figures["plain_wns"] < floors[side]:
            failures.append(f"plain {side} {signed(figures['plain_wns'])} ps at {corner}, "
                            f"below the floor of {signed(floors[side])} ps")

    print()
    print(f"boundary, worst slack through {args.boundary}:")
    for data, corner in zip(sides, ("SS", "FF")):
        figures = data["summary"]
        print(f"  {corner} {data['side']:5}  plain {signed(figures['plain_boundary'])}  "
              f"coupled {signed(figures['coupled_boundary'])}")

    for data, corner in zip(sides, ("SS", "FF")):
        worse = 1 if data["side"] == "setup" else -1
        timed = [net for net in data["nets"] if net[4] is not None]
        timed.sort(key=lambda net: -worse * net[4])
        print()
        print(f"{args.worst} worst nets by delta at {corner} ({data['side']}), stage delay in ps")
        print(f"  {'net':44} {'class':8} {'quiet':>8} {'coupled':>8} {'delta':>7}")
        for name, group, quiet, coupled, delta, cell, _driver, _slack in timed[:args.worst]:
            print(f"  {name:44} {group:8} {quiet:8.1f} {coupled:8.1f} {delta:+7.1f}  {cell}")

    print()
    print("net class  nets   worst delta SS (net)                        worst delta FF (net)")
    for group in CLASSES:
        cells = []
        count = 0
        for data in sides:
            worse = 1 if data["side"] == "setup" else -1
            members = [net for net in data["nets"] if net[1] == group]
            count = max(count, len(members))
            timed = [net for net in members if net[4] is not None]
            if not members:
                cells.append("no such nets")
            elif not timed:
                cells.append("not timed (constant or on no timed path)")
            else:
                worst = max(timed, key=lambda net: worse * net[4])
                cells.append(f"{worst[4]:+.1f} ({worst[0]})")
        print(f"{group:9}  {count:5}  {cells[0]:42}  {cells[1]}")

    print()
    print(f"nets on paths under the bar, by cause (driver's slack under coupling below {signed(args.bar)} ps)")
    print("cause                 SS nets  worst delta SS   FF nets  worst delta FF")
    for cause in CAUSES:
        cells = []
        for data in sides:
            worse = 1 if data["side"] == "setup" else -1
            under = [net for net in data["nets"] if net[4] is not None and net[7] is not None
                     and net[7] < args.bar and cause_of(net) == cause]
            if under:
                worst = max(under, key=lambda net: worse * net[4])
                cells.append(f"{len(under):7}  {worst[4]:+14.1f}")
            else:
                cells.append(f"{0:7}  {'none':>14}")
        print(f"{cause:20}  {cells[0]}   {cells[1]}")

    print()
    row = pending_row(args.pending, args.key)
    if failures and row is not None:
        for failure in failures:
            print(f"OPEN {args.label}: {failure}")
        print(f"OPEN {args.label}: listed in the open items: {row}")
        return 0
    if failures:
        for failure in failures:
            print(f"FAIL {args.label}: {failure}")
        return 1
    if row is not None:
        print(f"FAIL {args.label}: nothing fails under the open item {args.key}, whose row must go")
        return 1
    print(f"PASS {args.label}: coupled setup and hold at least {signed(args.bar)} ps, plain timing above "
          "its floors")
    return 0


if __name__ == "__main__":
    sys.exit(main())
