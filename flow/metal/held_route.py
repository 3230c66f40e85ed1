#!/usr/bin/env python3
"""Held-mask routing of the metal revision in passes: first the nets that are routed again,
then each branch alone, every other net held as special wiring (flow/metal/held_mask.py). A
branch whose old pin the router finds walled in starts from the next nearest one."""
import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from held_mask import read_changes  # noqa: E402
from route_violations import violations_on  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        with open(log) as handle:
            tail = handle.readlines()[-15:]
        raise RuntimeError(f"{' '.join(command[:3])} failed, see {log}:\n" + "".join(tail))


def walled_in(log):
    with open(log) as handle:
        text = handle.read()
    pins = []
    for line in re.findall(r"DRT-9911\][^:]*: (.*)", text):
        pins += [pin for pin in re.split(r"[ ,]+", line.strip()) if "/" in pin]
    return pins


def one_pass(args, label, start, branch, avoid):
    work = os.path.join(args.work, label)
    os.makedirs(work, exist_ok=True)
    scratch = os.path.join(work, "scratch.def")
    routed = os.path.join(work, "routed.def")
    avoid_file = os.path.join(work, "avoid.txt")
    with open(avoid_file, "w") as handle:
        handle.writelines(pin + "\n" for pin in sorted(avoid))
    command = [sys.executable, os.path.join(HERE, "held_mask.py"), "scratch", "--patched", start,
               "--changes", args.changes, "--lef", args.lef, "--avoid", avoid_file, "--out", scratch]
    if branch:
        command += ["--branch", branch]
    run(command, os.path.join(work, "scratch.log"))
    environment = dict(os.environ, METAL_SCRATCH_DEF=scratch, METAL_ROUTED_DEF=routed,
                       METAL_ROUTE_DRC=os.path.join(work, "drc.rpt"))
    log = os.path.join(work, "route.log")
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(args.layout) + [os.path.join(HERE, "route.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment)
    if result.returncode:
        raise RuntimeError(f"the scratch route of {label} failed, see {log}")
    return work, routed, walled_in(log)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--layout", required=True, help="the layout tool's command line")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changes = read_changes(args.changes)
    reroute = {name for name, change in changes.items() if change[0] == "route"}
    branches = sorted(name for name, change in changes.items() if change[0] == "branch")
    summary = []
    try:
        work, routed, walled = one_pass(args, "reroute", args.patched, None, set())
        if walled:
            raise RuntimeError(f"pins of nets routed again are walled in: {' '.join(walled)}")
        bad, held = violations_on(os.path.join(work, "drc.rpt"), reroute)
        if bad:
            raise RuntimeError(f"{len(bad)} violations on nets routed again: " + "; ".join(bad[:5]))
        stage = os.path.join(work, "spliced.def")
        run([sys.executable, os.path.join(HERE, "held_mask.py"), "splice", "--patched", args.patched,
             "--changes", args.changes, "--routed", routed, "--out", stage], os.path.join(work, "splice.log"))
        summary.append(f"rerouted {len(reroute)} nets, {held} violations among held wires only")

        for number, branch in enumerate(branches):
            avoid = set()
            for attempt in range(len(changes[branch][1])):
                label = f"branch{number:02d}_{attempt}"
                work, routed, walled = one_pass(args, label, stage, branch, avoid)
                anchors = [pin for pin, _ in changes[branch][1] if pin not in avoid]
                if anchors and anchors[0] in walled:
                    avoid.add(anchors[0])
                    continue
                break
            else:
                raise RuntimeError(f"every old pin of {branch} is walled in")
            bad, held = violations_on(os.path.join(work, "drc.rpt"), {branch})
            if bad:
                raise RuntimeError(f"{len(bad)} violations on the branch of {branch}: " + "; ".join(bad[:5]))
            spliced = os.path.join(work, "spliced.def")
            run([sys.executable, os.path.join(HERE, "held_mask.py"), "splice", "--patched", stage,
                 "--changes", args.changes, "--routed", routed, "--branch", branch, "--out", spliced],
                os.path.join(work, "splice.log"))
            stage = spliced
            summary.append(f"branch of {branch} from {[pin for pin, _ in changes[branch][1] if pin not in avoid][0]}"
                           f" (pass {label})")
    except (RuntimeError, ValueError, OSError) as error:
        print(f"FAIL held-mask routing: {error}")
        return 1
    os.replace(stage, args.out)
    for line in summary:
        print(line)
    print(f"PASS held-mask routing: {len(reroute)} nets routed again and {len(branches)} branches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
