#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from verdict import CheckFailed, judge, require, run_tool  # noqa: E402

HERE = pathlib.Path(__file__).parent
RESULT = re.compile(r"^RESULT (\w+) (.+)$")
CLOCK = re.compile(r"^CLOCK (\S+) PERIOD ([\d.]+) REGISTERS (\d+) HELD (\d+)(?: MEAN (-?[\d.]+) MIN (-?[\d.]+) MAX (-?[\d.]+) "
                   r"PORT_REGISTERS (\d+) WORST_PORT ([\d.]+) AT (\S+))?$")
# sign-off's window around the mean clock arrival on ASAP7: 5% of the period, at least 30 ps
WINDOW_SHARE = 0.05
WINDOW_LEAST_PS = 30.0


def level_files(folder, corner):
    folder = pathlib.Path(folder)
    return folder / "layout" / "final.v", folder / "parasitics" / f"{corner}.spef"


def session(args, script, mode, sdc, corner, libs):
    top_netlist, top_spef = level_files(args.level, corner)
    netlists = [top_netlist]
    block_spef = ""
    if args.blocks:
        block_netlist, block_spef = level_files(args.block, corner)
        netlists.append(block_netlist)
    require(sdc, *netlists, top_spef, *([block_spef] if block_spef else []), *libs)
    environment = dict(os.environ, FLAT_LIBS=" ".join(map(str, libs)), FLAT_NETLISTS=" ".join(map(str, netlists)),
                       FLAT_TOP=args.top, FLAT_TOP_SPEF=str(top_spef), FLAT_BLOCK_MASTER=args.block_master,
                       FLAT_BLOCK_COUNT=str(args.blocks), FLAT_BLOCK_SPEF=str(block_spef), FLAT_SDC=str(sdc),
                       FLAT_IGNORED_PINS=" ".join(args.ignore))
    log = pathlib.Path(args.work) / f"{script}_{mode}_{corner}.log"
    text = run_tool(args.layout, [HERE / f"{script}.tcl"], log, args.timeout, environment=environment)
    spef_files = None
    for line in text.splitlines():
        match = RESULT.match(line.strip())
        if match and match[1] == "spef_files":
            spef_files = int(match[2])
    if spef_files != 1 + args.blocks:
        raise CheckFailed(f"{mode} {corner}: {spef_files} SPEF files read, expected {1 + args.blocks}; see {log}")
    return text, log


def timing(args, sessions):
    worst = {}
    for mode, corner, text, log in sessions:
        results = {}
        for line in text.splitlines():
            match = RESULT.match(line.strip())
            if match:
                results[match[1]] = match[2]
        for key in ("setup_wns", "hold_wns", "unannotated"):
            if key not in results:
                raise CheckFailed(f"{mode} {corner}: no {key} in {log}")
        if results["unannotated"] != "0":
            raise CheckFailed(f"{mode} {corner}: {results['unannotated']} loaded nets have no parasitics; see {log}")
        for side in ("setup", "hold"):
            value = results[f"{side}_wns"]
            if value == "none":
                raise CheckFailed(f"{mode} {corner}: no constrained {side} path; see {log}")
            slack = float(value)
            if side not in worst or slack < worst[side][0]:
                worst[side] = (slack, mode, corner, log)
    figure = ", ".join(f"{side} WNS {slack:.1f} ps ({mode} {corner})" for side, (slack, mode, corner, _) in worst.items())
    floors = {"setup": args.setup_floor, "hold": args.hold_floor}
    failing = [side for side, (slack, _, _, _) in worst.items() if slack < floors[side]]
    if failing:
        logs = ", ".join(str(worst[side][3]) for side in failing)
        raise CheckFailed(f"{figure}, floors {args.setup_floor:.1f} / {args.hold_floor:.1f} ps; paths in {logs}")
    return figure + f", over {len(sessions)} sessions"


def skew(args, sessions):
    parts = []
    bad = []
    for mode, corner, text, log in sessions:
        clocks = 0
        for line in text.splitlines():
            if not line.startswith("CLOCK "):
                continue
            match = CLOCK.match(line.strip())
            if not match:
                raise CheckFailed(f"unparsed line in {log}: {line.strip()}")
            name, period, registers, held = match[1], float(match[2]), int(match[3]), int(match[4])
            if registers == 0:
                continue
            clocks += 1
            mean, low, high = float(match[5]), float(match[6]), float(match[7])
            edge, worst, at = int(match[8]), float(match[9]), match[10]
            window = max(WINDOW_SHARE * period, WINDOW_LEAST_PS)
            if edge == 0:
                bad.append(f"{name} {corner}: no register at a port")
            held_text = f" ({held} more held by the mode)" if held else ""
            parts.append(f"{name} {corner} latency {mean:.0f} ps, skew {high - low:.1f} ps over {registers} flops{held_text}, "
                         f"port registers within {worst:.1f} of {window:.1f} ps")
            if worst > window:
                bad.append(f"{name} {corner}: {at} {worst:.1f} ps from the mean, window {window:.1f} ps")
            if args.port_goal is not None and worst > args.port_goal:
                bad.append(f"{name} {corner}: {at} {worst:.1f} ps from the mean, over the goal of {args.port_goal:.1f} ps")
            if args.skew_goal is not None and high - low > args.skew_goal:
                bad.append(f"{name} {corner}: skew {high - low:.1f} ps, over the goal of {args.skew_goal:.1f} ps")
        if clocks == 0:
            raise CheckFailed(f"{mode} {corner}: no clock reaches a flop; see {log}")
    if bad:
        raise CheckFailed("; ".join(bad))
    return "; ".join(parts)


def check(args):
    modes = dict(entry.split("=", 1) for entry in args.sdc)
    corners = {"SS": args.ss_libs, "FF": args.ff_libs}
    pathlib.Path(args.work).mkdir(parents=True, exist_ok=True)
    script = "flat_timing" if args.check == "timing" else "clock_skew"
    sessions = []
    for mode, sdc in modes.items():
        for corner, libs in corners.items():
            text, log = session(args, script, mode, sdc, corner, libs)
            sessions.append((mode, corner, text, log))
    return timing(args, sessions) if args.check == "timing" else skew(args, sessions)


def main():
    parser = argparse.ArgumentParser(description="timing of the levels linked flat, from their sign-off runs")
    parser.add_argument("--check", choices=("timing", "skew"), required=True)
    parser.add_argument("--layout", required=True, help="command that runs a timing script")
    parser.add_argument("--top", required=True)
    parser.add_argument("--level", required=True, help="sign-off folder of the top")
    parser.add_argument("--block", help="sign-off folder of the hardened block")
    parser.add_argument("--block-master", default="cpr_tile")
    parser.add_argument("--blocks", type=int, default=0, help="copies of the block in the top")
    parser.add_argument("--sdc", action="append", required=True, help="MODE=FILE")
    parser.add_argument("--ss-libs", nargs="+", required=True)
    parser.add_argument("--ff-libs", nargs="+", required=True)
    parser.add_argument("--ignore", nargs="*", default=["clk", "ring_clk", "scan_en"],
                        help="ports and block pins that no port register hangs on")
    parser.add_argument("--setup-floor", type=float, default=0.0, help="least setup slack, ps")
    parser.add_argument("--hold-floor", type=float, default=0.0, help="least hold slack, ps")
    parser.add_argument("--skew-goal", type=float, help="most skew over all flops of a clock, ps")
    parser.add_argument("--port-goal", type=float, help="farthest a port register may be from the mean, ps")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--label", default="flat")
    args = parser.parse_args()
    if args.blocks and not args.block:
        parser.error("--blocks needs --block")
    judge(args.label, lambda: check(args))


if __name__ == "__main__":
    main()
