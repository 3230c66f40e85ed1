#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import cell_models  # noqa: E402
from verdict import CheckFailed, judge, require, run_tool  # noqa: E402

CHECKED = re.compile(r"^X_CHECK (\w+) CHECKED (\d+) UNKNOWN (\d+) FIRST_NS (-?[\d.]+)$")
SEEN = re.compile(r"^X_SEEN (\w+) (\d+)$")


def design_files(path):
    try:
        design = json.loads(pathlib.Path(path).read_text())
        return [pathlib.Path(name) for name in design["files"]]
    except (ValueError, KeyError, TypeError) as error:
        raise CheckFailed(f"{path} lists no design files ({error})")


def check(args):
    require(args.bench, args.kit, *args.source, *args.netlist, *([args.design] if args.design else []))
    sources = design_files(args.design) if args.design else []
    require(*sources)
    if not sources and not args.netlist:
        raise CheckFailed("neither a design nor a netlist to simulate")

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    cells = cell_models.kit_cells(pathlib.Path(args.kit))
    models = work / "cells.v"
    named = [*sources, *map(pathlib.Path, args.netlist), *map(pathlib.Path, args.source)]
    _, unknown = cell_models.write_models(cells, named, models)
    if unknown:
        raise CheckFailed(f"no simulation model for {', '.join(unknown[:5])}")
    kit_files = sorted(pathlib.Path(args.kit).glob("asap7sc7p5t_*_RVT_*.v"))
    files = [models, *kit_files, *args.package, *sources, *args.source, *args.netlist, args.bench]
    (work / "files.f").write_text("".join(f"{pathlib.Path(path).resolve()}\n" for path in files))

    log = run_tool(args.simulator, [work / "files.f", args.top], work / "simulation.log", args.timeout)
    lines = [line.strip() for line in log.splitlines()]
    if "X_TIMEOUT" in lines or "X_DONE" not in lines:
        raise CheckFailed(f"the testbench did not finish; see {work / 'simulation.log'}")
    checked = {}
    seen = {}
    for line in lines:
        if line.startswith("X_CHECK"):
            match = CHECKED.match(line)
            if not match:
                raise CheckFailed(f"unparsed line: {line}")
            checked[match[1]] = (int(match[2]), int(match[3]), float(match[4]))
        elif line.startswith("X_SEEN"):
            match = SEEN.match(line)
            if not match:
                raise CheckFailed(f"unparsed line: {line}")
            seen[match[1]] = int(match[2])
    if not checked:
        raise CheckFailed(f"the testbench reported no output; see {work / 'simulation.log'}")

    bad = [f"{name} unknown in {unknown_count} of {count} samples from {first:.3f} ns"
           for name, (count, unknown_count, first) in checked.items() if unknown_count]
    bad += [f"{name} never sampled" for name, (count, _, _) in checked.items() if count == 0]
    bad += [f"{name} never high" for name, count in seen.items() if count == 0]
    if bad:
        raise CheckFailed("; ".join(bad))
    samples = sum(count for count, _, _ in checked.values())
    traffic = ", ".join(f"{count} cycles of {name} high" for name, count in seen.items())
    return f"{len(checked)} outputs known in all {samples} samples after reset ({traffic})"


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation")
    parser.add_argument("--design", help="design description whose RTL is simulated")
    parser.add_argument("--netlist", action="append", default=[], help="netlist simulated in place of RTL")
    parser.add_argument("--package", action="append", default=[], help="packages that the testbench imports")
    parser.add_argument("--source", action="append", default=[], help="models of macros")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--simulator", required=True, help="command that takes a file list and a top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--label", default="reset_x")
    args = parser.parse_args()
    judge(args.label, lambda: check(args))


if __name__ == "__main__":
    main()
