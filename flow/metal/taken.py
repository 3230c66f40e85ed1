#!/usr/bin/env python3
"""Record of the spare cells that the metal revision took: instance, master, function,
cluster and the wire length of the net that each drives in the final DEF."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--roles", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.roles) as handle:
    rows = [line.rstrip("\n").split("\t") for line in handle][1:]
wanted = {row[4] for row in rows}

units = 1000
lengths = {}
current = None
in_nets = False
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if re.match(r"NETS \d+ ;", line):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        words = line.split()
        if words and words[0] == "-":
            current = words[1].replace("\\", "") if words[1].replace("\\", "") in wanted else None
            if current:
                lengths[current] = 0
        stripped = line.strip()
        if current and (stripped.startswith("+ ROUTED") or stripped.startswith("NEW")):
            for x1, y1, x2, y2 in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", line):
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                lengths[current] += abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))

missing = sorted(wanted - set(lengths))
if missing:
    print(f"FAIL taken spares: nets {' '.join(missing)} are not in {args.def_file}")
    sys.exit(1)
with open(args.out, "w") as out:
    out.write("instance\tmaster\tfunction\tcluster\twire_um\n")
    for instance, master, function, cluster, net in rows:
        out.write(f"{instance}\t{master}\t{function}\t{cluster}\t{lengths[net] / units:.1f}\n")
