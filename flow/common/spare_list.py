#!/usr/bin/env python3
import argparse
import collections
import itertools
import math
import re
import sys
from pathlib import Path

KINDS = ("inv_0", "inv_1", "nand2_0", "nand2_1", "nor2_0", "nor2_1", "aoi", "oai", "buf", "flop", "gate",
         "scan", "tielo", "tiehi")
# masters that each kind may take; the gates follow the level's netlist, the rest are fixed
MASTERS = {"inv": r"INVx", "nand2": r"NAND2x", "nor2": r"NOR2x", "aoi": r"AOI[0-9]+x", "oai": r"OAI[0-9]+x",
           "buf": r"BUFx4_", "flop": r"SDFHx", "gate": r"ICGx", "scan": r"AND2x", "tielo": r"TIELOx1_",
           "tiehi": r"TIEHIx1_"}
NAME = re.compile(r"spare_([0-9]{2})_(" + "|".join(KINDS) + r")")
LOOKS_SPARE = re.compile(r"(^|[./])spare", re.IGNORECASE)
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)", re.S)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
ROW = re.compile(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
# spacing of the points along each row at which the reach is measured, in um
REACH_STEP = 1.0


class SpareError(Exception):
    pass


def spare_kind(name):
    """(cluster, kind) of a spare instance, None for any other cell."""
    plain = name.replace("\\", "")
    if not LOOKS_SPARE.search(plain):
        return None
    found = NAME.fullmatch(plain)
    if not found:
        raise SpareError(f"{name} looks like a spare cell but is no spare_<NN>_<kind> with a kind of "
                         f"{', '.join(KINDS)}")
    return found.group(1), found.group(2)


def check_master(name, kind, master):
    family = kind.rsplit("_", 1)[0] if kind[-1].isdigit() else kind
    if not re.match(MASTERS[family], master):
        raise SpareError(f"{name} is a {master}, which is no {kind} spare")


def statements(lines, path):
    """The statements of a DEF's COMPONENTS section, each joined up to its semicolon."""
    inside = False
    seen = False
    pending = []
    for number, line in lines:
        text = line.strip()
        if not inside:
            if text.startswith("COMPONENTS"):
                inside = True
                seen = True
            continue
        if text.startswith("END COMPONENTS"):
            if pending:
                raise SpareError(f"{path}:{number}: component without its semicolon")
            return
        pending.append(text)
        if text.endswith(";"):
            yield number, " ".join(pending)[:-1].strip()
            pending = []
    raise SpareError(f"{path}: {'no END COMPONENTS' if seen else 'no COMPONENTS section'}")


def read_spares(path):
    """The spares of a DEF and its rows as (x, y, length) in um."""
    path = Path(path)
    if not path.is_file():
        raise SpareError(f"{path}: missing")
    units = None
    spares = []
    rows = []
    with path.open() as handle:
        lines = enumerate(handle, 1)
        header = []
        for number, line in lines:
            if line.startswith("COMPONENTS"):
                header = [(number, line)]
                break
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                units = int(found.group(1))
            if line.startswith("ROW "):
                found = ROW.match(line)
                if not found:
                    raise SpareError(f"{path}:{number}: unparsed row: {line.strip()[:80]}")
                rows.append(tuple(int(value) for value in found.groups()))
        if units is None:
            raise SpareError(f"{path}: no UNITS DISTANCE MICRONS")
        for number, statement in statements(itertools.chain(header, lines), path):
            found = COMPONENT.fullmatch(statement)
            if not found:
                raise SpareError(f"{path}:{number}: unparsed component: {statement[:80]}")
            name, master, rest = found.groups()
            spare = spare_kind(name)
            if spare is None:
                continue
            cluster, kind = spare
            check_master(name, kind, master)
            place = PLACEMENT.search(rest)
            if not place:
                raise SpareError(f"{path}:{number}: {name} is not placed")
            status, x, y, orientation = place.groups()
            spares.append(dict(instance=name, master=master, x=int(x) / units, y=int(y) / units,
                               orientation=orientation, status=status, cluster=cluster, kind=kind))
    spans = [(x / units, y / units, (count - 1) * step_x / units if across == 1 else 0.0)
             for x, y, count, across, step_x, _ in rows]
    return spares, spans


def reach(clusters, rows):
    """Distances from points along the rows to the nearest cluster, with the farthest point."""
    centres = []
    for kinds in clusters.values():
        xs = [spare["x"] for spare in kinds.values()]
        centres.append(((min(xs) + max(xs)) / 2, next(iter(kinds.values()))["y"]))
    distances = []
    farthest = (0.0, None)
    for x0, y, length in rows:
        for step in range(int(length / REACH_STEP) + 1):
            x = x0 + step * REACH_STEP
            distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
            distances.append(distance)
            if distance > farthest[0]:
                farthest = (distance, (x, y))
    distances.sort()
    return distances, farthest


def check_clusters(spares):
    clusters = collections.defaultdict(dict)
    for spare in spares:
        clusters[spare["cluster"]][spare["kind"]] = spare
    incomplete = []
    for cluster, kinds in sorted(clusters.items()):
        missing = [kind for kind in KINDS if kind not in kinds]
        if missing:
            incomplete.append(f"cluster {cluster} lacks {' '.join(missing)}")
    if incomplete:
        raise SpareError(f"{len(incomplete)} incomplete clusters: " + "; ".join(incomplete[:5]))
    return clusters


def write_list(spares, out):
    rows = ["instance\tmaster\tx_um\ty_um\torientation\tcluster"]
    for spare in sorted(spares, key=lambda s: (s["cluster"], KINDS.index(s["kind"]))):
        rows.append(f"{spare['instance']}\t{spare['master']}\t{spare['x']:.3f}\t{spare['y']:.3f}\t"
                    f"{spare['orientation']}\t{spare['cluster']}")
    Path(out).write_text("\n".join(rows) + "\n")


def main():
    parser = argparse.ArgumentParser(description="spare cells of a routed level, from its final DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        spares, rows = read_spares(args.def_file)
        if not spares:
            raise SpareError(f"{args.def_file} holds no spare cells")
        if not rows:
            raise SpareError(f"{args.def_file} has no rows")
        clusters = check_clusters(spares)
    except SpareError as error:
        print(f"spare_list: {error}", file=sys.stderr)
        return 1
    write_list(spares, args.out)
    print(f"{len(spares)} spare cells in {len(clusters)} clusters of {len(KINDS)}, listed in {args.out}")
    distances, (most, (x, y)) = reach(clusters, rows)
    print(f"reach from the rows to the nearest cluster: median {distances[len(distances) // 2]:.1f} um, "
          f"95% {distances[int(0.95 * (len(distances) - 1))]:.1f} um, most {most:.1f} um at ({x:.1f}, {y:.1f})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
