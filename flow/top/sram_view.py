"""Copy a Liberty view without its internal_power groups.

The power analysis charges each SRAM a fixed 3 mW, so the kit's own
per-edge energy must not be counted a second time.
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
    if "internal_power" in stripped:
        sys.exit(f"{source}: internal_power left after stripping")
    with open(target, "w") as handle:
        handle.write(stripped)


if __name__ == "__main__":
    main()
