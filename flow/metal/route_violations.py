#!/usr/bin/env python3
"""Fails if the scratch route's violations touch a changed net. The others lie between held
wires and the blocks or between held copies, which the scratch session alone has."""
import argparse
import re
import sys


def violations_on(drc_path, nets):
    """violations that name one of the nets, and the number of the others"""
    with open(drc_path) as handle:
        text = handle.read()
    violations = re.findall(r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = (.*?)\n", text)
    if text.count("violation type") != len(violations):
        raise ValueError(f"{drc_path} has violations that were not read")
    bad = []
    for kind, sources, box in violations:
        named = {source[4:] for source in sources.split() if source.startswith("net:")}
        if named & nets:
            bad.append(f"{kind} between {sources} at {box}")
    return bad, len(violations) - len(bad)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drc", required=True)
    parser.add_argument("--changes", required=True)
    args = parser.parse_args()
    try:
        with open(args.changes) as handle:
            changed = {line.split()[0] for line in handle if line.strip()}
        bad, held = violations_on(args.drc, changed)
    except (ValueError, OSError) as error:
        print(f"FAIL scratch route: {error}")
        return 1
    if bad:
        print(f"FAIL scratch route: {len(bad)} violations on changed nets")
        for line in bad:
            print("  " + line)
        return 1
    print(f"PASS scratch route: no violation on a changed net ({held} among held wires and blocks, "
          f"which the scratch session alone has)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
