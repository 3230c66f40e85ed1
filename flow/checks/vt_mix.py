#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from verdict import CheckFailed, judge, require  # noqa: E402

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^({NAME})\s+(?:#\s*\(.*\)\s*)?({NAME})\s*\((.*)\)$", re.S)
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
DECLARATIONS = ("input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [statement.strip() for statement in text.split(";") if statement.strip()]


def count_cells(path, top, macros):
    counts = collections.Counter()
    inside = False
    found = False
    for statement in statements(pathlib.Path(path).read_text()):
        words = statement.split()
        if words[0] == "module":
            inside = len(words) > 1 and re.split(r"[\s(#]", statement.split(None, 1)[1])[0] == top
            found = found or inside
            continue
        if words[0] == "endmodule":
            inside = False
            rest = statement[len("endmodule"):].strip()
            if not rest:
                continue
            words = rest.split()
            statement = rest
            if words[0] == "module":
                inside = re.split(r"[\s(#]", rest.split(None, 1)[1])[0] == top
                found = found or inside
                continue
        if not inside or words[0] in DECLARATIONS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise CheckFailed(f"unparsed statement in {path}: {statement[:80]}")
        master = match[1]
        cell = CELL.match(master)
        if cell:
            if not PHYSICAL.match(cell[1]):
                counts[cell[2]] += 1
        elif master in macros:
            counts["macro"] += 1
        else:
            raise CheckFailed(f"{path}: instance {match[2]} of {master} is neither a kit cell nor a listed macro")
    if not found:
        raise CheckFailed(f"{path} holds no module {top}")
    return counts


def check(args):
    require(args.netlist)
    counts = count_cells(args.netlist, args.top, set(args.macro))
    cells = counts["R"] + counts["L"] + counts["SL"]
    if cells == 0:
        raise CheckFailed(f"{args.netlist} holds no standard cell in {args.top}")
    share = 100.0 * counts["SL"] / cells
    figure = (f"SLVT {counts['SL']} of {cells} cells ({share:.1f}%, limit {args.max_pct:g}%), "
              f"LVT {counts['L']}, RVT {counts['R']}, macros {counts['macro']}")
    if share > args.max_pct:
        raise CheckFailed(figure)
    return figure


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", action="append", default=[], help="masters that are not standard cells")
    parser.add_argument("--max-pct", type=float, default=25.0)
    parser.add_argument("--label", default="vt_mix")
    args = parser.parse_args()
    judge(args.label, lambda: check(args))


if __name__ == "__main__":
    main()
