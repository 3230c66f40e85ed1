#!/usr/bin/env python3
"""Nets of a routed netlist that already compute a term of the metal revision's logic.

Every register named in the terms file is a variable; the combinational cells that only these
registers and ties feed are evaluated over all states of the variables, and each net whose
function equals a term, or its complement, is written out with its driver.
"""
import argparse
import gzip
import itertools
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def liberty_functions(paths):
    """cell: (inputs, {output: python expression})"""
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = cell.group(1)
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            inputs = []
            outputs = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 3000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk.split("pin (")[0])
                if direction and direction.group(1) == "input":
                    inputs.append(pin.group(1))
                elif direction and direction.group(1) == "output" and function:
                    outputs[pin.group(1)] = function.group(1)
            if outputs:
                cells[name] = (inputs, outputs)
    return cells


def python_expression(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", expression).strip()


def read_netlist(path):
    with open_text(path) as handle:
        text = handle.read()
    cells = []
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        cells.append((master, name.lstrip("\\").strip(), pins))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--terms", required=True, help="python file defining REGISTERS and TERMS")
    parser.add_argument("--depth", type=int, default=8)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    spec = {}
    exec(open(args.terms).read(), spec)
    registers = spec["REGISTERS"]
    functions = liberty_functions(args.liberty)
    cells = read_netlist(args.netlist)

    variables = list(registers)
    count = len(variables)
    size = 1 << count
    full = (1 << size) - 1
    values = {}
    for index, name in enumerate(variables):
        pattern = 0
        for state in range(size):
            if state >> index & 1:
                pattern |= 1 << state
        values[name] = pattern

    # register outputs: QN is the complement of the state
    signature = {}
    by_name = {name: (master, pins) for master, name, pins in cells}
    for name, instance in registers.items():
        if instance not in by_name:
            print(f"FAIL terms: register {instance} is not in {args.netlist}")
            return 1
        master, pins = by_name[instance]
        signature[pins["QN"]] = full & ~values[name]
    for master, name, pins in cells:
        if master.startswith("TIEHI"):
            signature[pins["H"]] = full
        elif master.startswith("TIELO"):
            signature[pins["L"]] = 0

    drivers = {}
    for master, name, pins in cells:
        if master in functions and not master.startswith(("SDF", "DFF", "ICG", "TIE")):
            inputs, outputs = functions[master]
            for output in outputs:
                if output in pins:
                    drivers[pins[output]] = (master, name, pins, inputs, outputs[output])

    readers = {}
    for master, name, pins in cells:
        for pin, net in pins.items():
            readers.setdefault(net, []).append((master, name, pin))

    compiled = {}
    frontier = set(signature)
    for _ in range(args.depth):
        new = set()
        for net in frontier:
            for master, name, pin in readers.get(net, []):
                if master not in functions or master.startswith(("SDF", "DFF", "ICG", "TIE")):
                    continue
                inputs, outputs = functions[master]
                pins = by_name[name][1]
                if not all(pins.get(port) in signature for port in inputs):
                    continue
                for output, function in outputs.items():
                    out_net = pins.get(output)
                    if out_net is None or out_net in signature:
                        continue
                    key = (master, output)
                    if key not in compiled:
                        compiled[key] = compile(python_expression(function), master, "eval")
                    result = eval(compiled[key], {"pins": {port: signature[pins[port]] for port in inputs}})
                    signature[out_net] = result & full
                    new.add(out_net)
        frontier = new

    def term_value(expression):
        environment = {name: values[name] for name in variables}
        return eval(expression, {}, environment) & full

    with open(args.out, "w") as out:
        for name, instance in registers.items():
            out.write(f"register {name} {instance}\n")
        for term, expression in spec["TERMS"].items():
            want = term_value(expression)
            found = []
            for net, value in signature.items():
                if value == want:
                    found.append((net, "true"))
                elif value == full & ~want:
                    found.append((net, "inverted"))
            for net, polarity in sorted(found):
                driver = drivers.get(net)
                where = f"{driver[1]} {driver[0]}" if driver else "register or tie"
                out.write(f"{term} {polarity} {net} {where}\n")
            if not found:
                out.write(f"{term} none\n")
    print(f"{len(signature)} nets evaluated over {count} registers; terms in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
