#!/usr/bin/env python3
"""Fails if the scratch route's violations touch a changed net. The others lie between held
wires and the blocks or between held copies, which the scratch session alone has."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--drc", required=True)
parser.add_argument("--changes", required=True)
args = parser.parse_args()

with open(args.changes) as handle:
    changed = {line.split()[0] for line in handle if line.strip()}
with open(args.drc) as handle:
    text = handle.read()
violations = re.findall(r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = (.*?)\n", text)
if "violation type" in text and not violations:
    print(f"FAIL scratch route: {args.drc} has violations that were not read")
    sys.exit(1)
bad = []
for kind, sources, box in violations:
    nets = {source[4:] for source in sources.split() if source.startswith("net:")}
    if nets & changed:
        bad.append(f"{kind} between {sources} at {box}")
held = len(violations) - len(bad)
if bad:
    print(f"FAIL scratch route: {len(bad)} violations on changed nets")
    for line in bad:
        print("  " + line)
    sys.exit(1)
print(f"PASS scratch route: no violation on a changed net ({held} among held wires and blocks, "
      f"which the scratch session alone has)")
