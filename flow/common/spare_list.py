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
TAKEN_COLUMNS = ["instance", "master", "function", "cluster", "wire_um"]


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


def read_taken(path):
    """The spares that a metal revision took, by instance, from the round's record."""
    path = Path(path)
    if not path.is_file():
        raise SpareError(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != TAKEN_COLUMNS:
        raise SpareError(f"{path}:1: the header is not {' '.join(TAKEN_COLUMNS)}")
    taken = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(TAKEN_COLUMNS):
            raise SpareError(f"{path}:{number}: {len(fields)} fields instead of {len(TAKEN_COLUMNS)}: {line[:80]}")
        instance, master, function, cluster, wire = (field.strip() for field in fields)
        spare = spare_kind(instance)
        if spare is None:
            raise SpareError(f"{path}:{number}: {instance} is no spare cell")
        if instance in taken:
            raise SpareError(f"{path}:{number}: {instance} is taken twice")
        if not master or not function:
            raise SpareError(f"{path}:{number}: {instance} has no master or no function")
        if cluster != spare[0]:
            raise SpareError(f"{path}:{number}: {instance} is in cluster {spare[0]}, not {cluster}")
        try:
            wire_um = float(wire)
        except ValueError:
            raise SpareError(f"{path}:{number}: {instance} has the wire length {wire}")
        if not 0 <= wire_um < math.inf:
            raise SpareError(f"{path}:{number}: {instance} has the wire length {wire}")
        check_master(instance, spare[1], master)
        taken[instance] = dict(master=master, function=function, cluster=cluster, kind=spare[1], wire_um=wire_um)
    if not taken:
        raise SpareError(f"{path} names no spare cell")
    return taken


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


def cluster_centres(clusters):
    centres = []
    for kinds in clusters.values():
        xs = [spare["x"] for spare in kinds.values()]
        centres.append(((min(xs) + max(xs)) / 2, next(iter(kinds.values()))["y"]))
    return centres


def reach(centres, rows):
    """Distances from points along the rows to the nearest centre, with the farthest point."""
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


def check_clusters(spares, taken):
    clusters = collections.defaultdict(dict)
    for spare in spares:
        clusters[spare["cluster"]][spare["kind"]] = spare
    gone = collections.defaultdict(set)
    for name in taken:
        gone[taken[name]["cluster"]].add(taken[name]["kind"])
    incomplete = []
    for cluster, kinds in sorted(clusters.items()):
        missing = [kind for kind in KINDS if kind not in kinds and kind not in gone[cluster]]
        if missing:
            incomplete.append(f"cluster {cluster} lacks {' '.join(missing)}")
    if incomplete:
        raise SpareError(f"{len(incomplete)} incomplete clusters: " + "; ".join(incomplete[:5]))
    return clusters


def take(spares, taken, path):
    """The spares left after the record's, which the DEF must hold with the record's masters."""
    found = {spare["instance"].replace("\\", ""): spare for spare in spares}
    for name, record in taken.items():
        if name not in found:
            raise SpareError(f"{path} takes {name}, which the DEF lacks")
        if found[name]["master"] != record["master"]:
            raise SpareError(f"{path} takes {name} as a {record['master']}, but the DEF has a {found[name]['master']}")
    return [spare for spare in spares if spare["instance"].replace("\\", "") not in taken]


def print_reach(label, centres, rows):
    distances, (most, (x, y)) = reach(centres, rows)
    print(f"{label}: median {distances[len(distances) // 2]:.1f} um, "
          f"95% {distances[int(0.95 * (len(distances) - 1))]:.1f} um, most {most:.1f} um at ({x:.1f}, {y:.1f})")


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
    parser.add_argument("--taken", help="record of the spares that a metal revision took, left off the list")
    args = parser.parse_args()
    try:
        taken = read_taken(args.taken) if args.taken else {}
        spares, rows = read_spares(args.def_file)
        if not spares:
            raise SpareError(f"{args.def_file} holds no spare cells")
        if not rows:
            raise SpareError(f"{args.def_file} has no rows")
        free = take(spares, taken, args.taken)
        clusters = check_clusters(free, taken)
    except SpareError as error:
        print(f"spare_list: {error}", file=sys.stderr)
        return 1
    write_list(free, args.out)
    if taken:
        print(f"{len(free)} spare cells in {len(clusters)} clusters of {len(KINDS)} with {len(taken)} taken ones "
              f"left off, listed in {args.out}")
    else:
        print(f"{len(spares)} spare cells in {len(clusters)} clusters of {len(KINDS)}, listed in {args.out}")
    print_reach("reach from the rows to the nearest cluster", cluster_centres(clusters), rows)

    # The nearest cluster may have lost the kind that the next fix needs, so every taken kind
    # gets a reach of its own.
    for kind in sorted({record["kind"] for record in taken.values()}, key=KINDS.index):
        left = [(spare["x"], spare["y"]) for spare in free if spare["kind"] == kind]
        if left:
            print_reach(f"reach to an untaken {kind} ({len(left)} left)", left, rows)
        else:
            print(f"every {kind} is taken")
    return 0


if __name__ == "__main__":
    sys.exit(main())
