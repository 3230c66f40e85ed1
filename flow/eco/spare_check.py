#!/usr/bin/env python3
"""Spare cells of the ECO's result against those of its base, from the round's two records."""
import argparse
import sys


def read_record(path):
    cells = {}
    pins = {}
    nets = {}
    roots = {}
    loads = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "cell" and len(words) == 7:
                cells[words[1]] = tuple(words[2:])
            elif kind == "pin" and len(words) == 4:
                pins[(words[1], words[2])] = words[3]
            elif kind == "net" and len(words) >= 2:
                nets[words[1]] = tuple(sorted(words[2:]))
            elif kind == "load" and len(words) == 3:
                loads.setdefault(words[1], []).append(words[2])
            elif kind == "root" and len(words) >= 3:
                roots[words[1]] = tuple(words[2:])
            else:
                raise SystemExit(f"{path}:{number}: unparsed line: {line.strip()}")
    return cells, pins, nets, roots, {name: tuple(sorted(pins)) for name, pins in loads.items()}


def differences(base, result):
    base_cells, base_pins, base_nets, _, base_loads = base
    cells, pins, nets, _, loads = result
    found = []
    for name in sorted(set(base_cells) | set(cells)):
        if name not in cells:
            found.append(f"{name} is gone")
        elif name not in base_cells:
            found.append(f"{name} is new")
        elif cells[name] != base_cells[name]:
            found.append(f"{name} is {' '.join(cells[name])}, was {' '.join(base_cells[name])}")
    for key in sorted(set(base_pins) | set(pins)):
        if key[0] not in base_cells or key[0] not in cells:
            continue
        if pins.get(key) != base_pins.get(key):
            found.append(f"{key[0]}/{key[1]} is on {pins.get(key, 'no pin')}, was on {base_pins.get(key, 'no pin')}")
    for name in sorted(set(base_nets) | set(nets)):
        if nets.get(name) != base_nets.get(name):
            added = sorted(set(nets.get(name, ())) - set(base_nets.get(name, ())))
            lost = sorted(set(base_nets.get(name, ())) - set(nets.get(name, ())))
            found.append(f"net {name} gains {' '.join(added) or 'nothing'} and loses {' '.join(lost) or 'nothing'}")
    for name in sorted(set(base_loads) | set(loads)):
        if loads.get(name) != base_loads.get(name):
            found.append(f"net {name} reaches {' '.join(loads.get(name, ())) or 'nothing'} past buffers, "
                         f"was {' '.join(base_loads.get(name, ())) or 'nothing'}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="spare record of the base")
    parser.add_argument("--result", required=True, help="spare record of the ECO's result")
    args = parser.parse_args()

    base = read_record(args.base)
    result = read_record(args.result)
    if not base[0]:
        print(f"FAIL spares: no spare cell in {args.base}")
        return 1
    found = differences(base, result)
    flops = sum(1 for master, *_ in base[0].values() if master.startswith("SDF"))
    if found:
        for line in found[:50]:
            print(f"FAIL spares: {line}")
        print(f"FAIL spares: {len(found)} differences between the base and the result")
        return 1
    print(f"PASS spares: {len(base[0])} spare cells ({flops} flops) with the same master, place, orientation "
          f"and connections at the base and the result, and {len(base[2])} spare nets with the same pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
