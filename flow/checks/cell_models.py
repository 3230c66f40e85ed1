import argparse
import pathlib
import re
import sys

CELL = re.compile(r"\b(\w+)_ASAP7_75t_(L|SL|R)\b")
MODULE = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;", re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);")


def kit_cells(folder):
    """{base name: (port order, [declaration lines])} of every RVT model."""
    cells = {}
    for path in sorted(folder.glob("asap7sc7p5t_*_RVT_*.v")):
        text = path.read_text()
        for match in MODULE.finditer(text):
            ports = [port.strip() for port in match[2].split(",")]
            declarations = []
            for line in text[match.end():].splitlines():
                found = DECLARATION.match(line)
                if found:
                    declarations.append(f"{found[1]} {found[2].strip()};")
                elif line.strip() and declarations:
                    break
            cells[match[1]] = (ports, declarations)
    return cells


# The kit models its RVT cells only. An LVT or SLVT cell has the function and pins of its
# RVT twin, so its model is a shell around that twin, which is read from the kit in place.
def used_cells(sources):
    used = set()
    for path in sources:
        for base, flavour in CELL.findall(path.read_text()):
            if flavour != "R":
                used.add((base, flavour))
    return sorted(used)


def write_models(cells, sources, out):
    """Write the shells of the cells that the sources use; return (count, unknown names)."""
    lines = []
    unknown = []
    for base, flavour in used_cells(sources):
        if base not in cells:
            unknown.append(f"{base}_ASAP7_75t_{flavour}")
            continue
        ports, declarations = cells[base]
        lines.append(f"module {base}_ASAP7_75t_{flavour} ({', '.join(ports)});")
        lines.extend(f"  {line}" for line in declarations)
        lines.append(f"  {base}_ASAP7_75t_R twin ({', '.join(ports)});")
        lines.append("endmodule")
        lines.append("")
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("`timescale 1ns/10ps\n\n" + "\n".join(lines))
    return len(lines) and sum(line.startswith("module") for line in lines), unknown


def main():
    parser = argparse.ArgumentParser(description="models of the LVT and SLVT cells that the sources use")
    parser.add_argument("--kit", required=True, type=pathlib.Path, help="folder of the kit's RVT models")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("sources", nargs="+", type=pathlib.Path, help="netlists or RTL that name cells")
    args = parser.parse_args()

    missing = [path for path in [args.kit, *args.sources] if not path.exists()]
    if missing:
        sys.exit(f"missing {', '.join(map(str, missing))}")
    cells = kit_cells(args.kit)
    if not cells:
        sys.exit(f"no RVT cell model in {args.kit}")
    written, unknown = write_models(cells, args.sources, args.out)
    if unknown:
        sys.exit(f"no RVT model for {', '.join(unknown)}")
    print(f"{args.out}: {written} cell models")


if __name__ == "__main__":
    main()
