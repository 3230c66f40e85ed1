#!/usr/bin/env python3
"""Chain order of a scan chain file as lines for the layout scripts."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--chains", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.chains) as handle:
    chains = json.load(handle)["chains"]

with open(args.out, "w") as out:
    for chain in chains:
        out.write(f"chain {chain['clock']} {chain['scan_in']} {chain['scan_out']}\n")
        for cell in chain["cells"]:
            out.write(f"cell {cell}\n")
