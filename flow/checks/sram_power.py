#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from verdict import CheckFailed, judge, require  # noqa: E402

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
# float rounding of the report's figures
ROUNDING_MW = 0.001


def configured_adders(path):
    """power.macro_mw of a sign-off configuration and the files that it includes."""
    adders = {}
    pending = [pathlib.Path(path)]
    while pending:
        current = pending.pop()
        require(current)
        try:
            data = tomllib.loads(current.read_text())
        except tomllib.TOMLDecodeError as error:
            raise CheckFailed(f"{current} is no TOML file ({error})")
        adders |= data.get("power", {}).get("macro_mw", {})
        included = data.get("include", [])
        pending += [pathlib.Path(name) for name in ([included] if isinstance(included, str) else included)]
    return adders


def run_power(path):
    """The power_mw of a sign-off report whose power check passed."""
    try:
        report = json.loads(pathlib.Path(path).read_text())
        status = report["checks"]["power"]["status"]
        total = float(report["figures"]["power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        raise CheckFailed(f"{path} has no passed power check with power_mw ({error})")
    if status != "pass":
        raise CheckFailed(f"the power check of {path} did not pass ({status})")
    return total


def read_instances(path, columns=COLUMNS, names=2):
    """Rows of a table of watts per instance, with the watts in mW after the first names columns."""
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != columns:
        raise CheckFailed(f"{path} does not start with the columns {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(columns):
                raise ValueError(f"{len(fields)} fields")
            rows.append((*fields[:names], *(float(field) * 1e3 for field in fields[names:])))
        except ValueError as error:
            raise CheckFailed(f"unparsed line {number} of {path}: {line[:60]} ({error})")
    return rows


def check(args):
    require(args.instances, args.report, args.block_report, args.config)
    rows = read_instances(args.instances)
    adders = configured_adders(args.config)
    sram_adder = float(adders.get(args.sram_master, 0.0))
    block_mw = run_power(args.block_report)
    total = run_power(args.report)

    srams = {row[0]: row for row in rows if row[1] == args.sram_master}
    blocks = {row[0]: row for row in rows if row[1] == args.block_master}
    own = sum(row[5] for row in rows if row[1] not in (args.sram_master, args.block_master))
    bad = []
    if len(srams) != args.srams:
        bad.append(f"{len(srams)} instances of {args.sram_master}, expected {args.srams}")
    if len(blocks) != args.blocks:
        bad.append(f"{len(blocks)} instances of {args.block_master}, expected {args.blocks}")
    if strays := [name for name in blocks if not re.fullmatch(args.block_pattern, name)]:
        bad.append(f"{args.block_master} instances off the pattern {args.block_pattern}: {', '.join(strays[:3])}")

    # The specification's 3 mW is the SRAM's own power: the configured adder on a view with no
    # internal or leakage power. The nets that the SRAM drives are the top's wiring, although the
    # drop analysis charges their switching at the SRAM's pins together with the adder.
    sram_own = {name: row[2] + row[4] + sram_adder for name, row in srams.items()}
    sram_charges = {name: row[5] + sram_adder for name, row in srams.items()}
    for name, row in sorted(srams.items()):
        if abs(row[2] + row[3] + row[4] - row[5]) > ROUNDING_MW:
            bad.append(f"{name}: internal, switching and leakage do not add up to the total of {row[5]:.3f} mW")
        if abs(sram_own[name] - args.sram_mw) > ROUNDING_MW:
            bad.append(f"{name} has {sram_own[name]:.3f} mW of its own ({row[2]:.3f} internal, {row[4]:.3f} "
                       f"leakage, {sram_adder:g} added), expected {args.sram_mw:g}")

    # A tile is charged its own run's power at its supply pins, on top of its Liberty row.
    block_charges = {name: row[5] + block_mw for name, row in blocks.items()}
    for name, charge in sorted(block_charges.items()):
        if charge <= 0:
            bad.append(f"{name} carries no load")

    floor = own + sum(sram_charges.values()) + sum(block_charges.values())
    if total < floor * (1 - args.tolerance):
        bad.append(f"the total of {total:.2f} mW is below the {floor:.2f} mW of tiles, SRAMs and own cells")
    wiring = [row[3] for row in srams.values()]
    figure = (f"{len(srams)} SRAMs at {min(sram_own.values(), default=0):.3f} to "
              f"{max(sram_own.values(), default=0):.3f} mW of their own, charged "
              f"{min(sram_charges.values(), default=0):.3f} to {max(sram_charges.values(), default=0):.3f} mW "
              f"with {min(wiring, default=0):.3f} to {max(wiring, default=0):.3f} mW on their output nets, "
              f"{len(blocks)} tiles at {block_mw:.2f} mW each, "
              f"own cells {own:.2f} mW, total {total:.2f} mW against a sum of {floor:.2f} mW")
    if bad:
        raise CheckFailed("; ".join(bad[:6]) + f" ({figure})")
    return figure


def main():
    parser = argparse.ArgumentParser(description="per-instance power of the top's sign-off run")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the top's run")
    parser.add_argument("--report", required=True, help="report.json of the top's run")
    parser.add_argument("--block-report", required=True, help="report.json of the tile's run")
    parser.add_argument("--config", required=True, help="the top's sign-off configuration")
    parser.add_argument("--sram-master", default="fakeregfile_128x64")
    parser.add_argument("--srams", type=int, default=8)
    parser.add_argument("--sram-mw", type=float, default=3.0)
    parser.add_argument("--block-master", default="cpr_tile")
    parser.add_argument("--block-pattern", default=r"u_tile_\d+")
    parser.add_argument("--blocks", type=int, default=8)
    parser.add_argument("--tolerance", type=float, default=0.001)
    parser.add_argument("--label", default="sram_power")
    args = parser.parse_args()
    judge(args.label, lambda: check(args))


if __name__ == "__main__":
    main()
