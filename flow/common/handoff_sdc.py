#!/usr/bin/env python3
"""Write a mode's SDC for hand-off, with its port budgets as numbers.

The project's SDC takes its port budgets against the mean clock arrival at the
registers, through a procedure of the sign-off installation. The hand-off copy
counts them from the clock at the block's pin instead: an input's delay grows
by the mean arrival and an output's shrinks by it, the slow corner's for -max
and the fast corner's for -min.
"""

import argparse
import re
import sys

BUDGET = re.compile(r"^(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) (-?[0-9.]+) (.*)$")
HELPER = re.compile(r"^source \S*sdc\.tcl$")
REFERENCE = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]$")


def read_means(path):
    means = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"{path}: unparsed line {line.strip()!r}")
        means[fields[0]] = float(fields[1])
    return means


def main():
    parser = argparse.ArgumentParser(description="stand-alone SDC of a mode")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--slow", required=True, help="mean clock arrivals at the slow corner")
    parser.add_argument("--fast", required=True, help="mean clock arrivals at the fast corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    means = {"max": read_means(args.slow), "min": read_means(args.fast)}
    references = {}
    lines = []
    for number, line in enumerate(open(args.sdc), 1):
        line = line.rstrip("\n")
        if HELPER.match(line):
            continue
        if match := REFERENCE.match(line):
            references[match.group(1)] = match.group(2)
            continue
        if match := BUDGET.match(line):
            command, variable, bound, delay, rest = match.groups()
            clock = references.get(variable)
            if clock is None or clock not in means[bound]:
                sys.exit(f"{args.sdc}:{number}: no mean arrival for ${variable}")
            shift = means[bound][clock] if command == "set_input_delay" else -means[bound][clock]
            lines.append(f"{command} -clock {clock} -{bound} {float(delay) + shift:.1f} {rest}")
            continue
        if "at_mean_arrival" in line or "mean_clock_arrival" in line or "/opt/" in line or "$" + "env" in line:
            sys.exit(f"{args.sdc}:{number}: line left that needs the build machine: {line}")
        lines.append(line)

    head = [
        "# port budgets count from the clock at the block's pin; -max figures add the mean clock",
        "# arrival at the registers at SS, and -min figures that at FF: "
        + ", ".join(f"{clock} {means['max'][clock]:.1f} and {means['min'][clock]:.1f} ps"
                    for clock in sorted(set(references.values()))),
        "",
    ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(head + lines) + "\n")


if __name__ == "__main__":
    main()
