"""Copy a Liberty view without its internal and leakage power.

The power analysis charges each SRAM a fixed 3 mW, its whole own power, so
the kit's per-edge energy and leakage must not be counted a second time.
"""

import re
import sys


def strip_groups(text, group):
    opening = re.compile(r"\b" + group + r"\s*\([^)]*\)\s*\{")
    kept = []
    position = 0
    while True:
        match = opening.search(text, position)
        if not match:
            kept.append(text[position:])
            return "".join(kept)
        kept.append(text[position:match.start()])
        depth = 1
        cursor = match.end()
        while depth:
            if text[cursor] == "{":
                depth += 1
            elif text[cursor] == "}":
                depth -= 1
            cursor += 1
        position = cursor


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()
    stripped = strip_groups(text, "internal_power")
    stripped = strip_groups(stripped, "leakage_power")
    stripped, count = re.subn(r"\bcell_leakage_power\s*:\s*[-+0-9.eE]+\s*;", "cell_leakage_power : 0;", stripped)
    if count != 1:
        sys.exit(f"{source}: {count} cell_leakage_power attributes, expected 1")
    for group in ("internal_power", "leakage_power ("):
        if group in stripped:
            sys.exit(f"{source}: {group.strip(' (')} left after stripping")
    with open(target, "w") as handle:
        handle.write(stripped)


if __name__ == "__main__":
    main()
