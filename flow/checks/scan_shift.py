#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import cell_models  # noqa: E402
import netlist_ports  # noqa: E402
from verdict import CheckFailed, judge, require, run_tool  # noqa: E402

BIT = re.compile(r"^(\w+)\[(\d+)\]$")
RESULT = re.compile(r"^CHAIN (\d+) LENGTH (\d+) COMPARED (\d+) MISMATCHES (\d+) UNKNOWN (\d+) FIRST (-?\d+)$")
TESTBENCH = "scan_shift_tb"


def port_bit(name, port):
    match = BIT.match(name)
    if not match or match[1] != port:
        raise CheckFailed(f"chain pin {name} is not a bit of {port}")
    return int(match[2])


def read_chains(path):
    try:
        chains = json.loads(pathlib.Path(path).read_text())["chains"]
    except (ValueError, KeyError, TypeError) as error:
        raise CheckFailed(f"{path} is no chain file ({error})")
    table = []
    for number, chain in enumerate(chains):
        try:
            entry = {
                "clock": str(chain["clock"]),
                "in": port_bit(chain["scan_in"], "scan_in"),
                "out": port_bit(chain["scan_out"], "scan_out"),
                "length": int(chain["length"]),
                "inverted": bool(chain["output_inverted"]),
            }
            inverting = int(chain["inverting_cells"])
        except (KeyError, TypeError, ValueError) as error:
            raise CheckFailed(f"{path}: chain {number} lacks a field ({error})")
        if entry["length"] <= 0:
            raise CheckFailed(f"{path}: chain {number} has no flop")
        if "cells" in chain and len(chain["cells"]) != entry["length"]:
            raise CheckFailed(f"{path}: chain {number} lists {len(chain['cells'])} cells for a length of {entry['length']}")
        if entry["inverted"] != bool(inverting % 2):
            raise CheckFailed(f"{path}: chain {number} has {inverting} inverting cells but output_inverted {entry['inverted']}")
        table.append(entry)
    return table


# Chain c of tile t is chain (tile chains) * t + c of the level above.
def through_tiles(path, tiles):
    inner = read_chains(path)
    width = len(inner)
    chains = []
    for tile in range(tiles):
        for chain in inner:
            chains.append(dict(chain, **{"in": width * tile + chain["in"], "out": width * tile + chain["out"]}))
    return chains


def testbench(top, ports, chains, cycles):
    clocks = sorted({chain["clock"] for chain in chains})
    lines = ["`timescale 1ns/1ps", "", f"module {TESTBENCH};", ""]
    for direction, name, width in ports:
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {name};" if width > 1 else f"  {kind} {name};")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for _, name, _ in ports)
    lines += [f"  {top} dut (", connections, "  );", ""]

    count = len(chains)
    lines += [
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        f"  int scan_bit_in [CHAINS] = '{{{', '.join(str(chain['in']) for chain in chains)}}};",
        f"  int scan_bit_out [CHAINS] = '{{{', '.join(str(chain['out']) for chain in chains)}}};",
        f"  int length [CHAINS] = '{{{', '.join(str(chain['length']) for chain in chains)}}};",
        f"  bit inverted [CHAINS] = '{{{', '.join(str(int(chain['inverted'])) for chain in chains)}}};",
        "  bit history [CHAINS][CYCLES];",
        "  bit [31:0] state [CHAINS];",
        "  int compared [CHAINS];",
        "  int mismatches [CHAINS];",
        "  int unknown [CHAINS];",
        "  int first [CHAINS];",
        "  logic seen;",
        "  bit expected;",
        "",
        "  initial begin",
    ]
    for direction, name, width in ports:
        if direction == "input" and name not in clocks and name not in ("scan_en", "scan_in"):
            lines.append(f"    {name} = 'x;")
    lines += [f"    {clock} = 1'b0;" for clock in clocks]
    lines += [
        "    scan_en = 1'b1;",
        "    scan_in = 'x;",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      state[c] = 32'h9e3779b9 * (c + 1);",
        "      compared[c] = 0;",
        "      mismatches[c] = 0;",
        "      unknown[c] = 0;",
        "      first[c] = -1;",
        "    end",
        "",
        "    // sample, then drive the next bit, with the clocks low",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        if (cycle >= length[c]) begin",
        "          seen = scan_out[scan_bit_out[c]];",
        "          expected = history[c][cycle - length[c]] ^ inverted[c];",
        "          compared[c]++;",
        "          if ($isunknown(seen)) begin",
        "            unknown[c]++;",
        "          end else if (seen != expected) begin",
        "            mismatches[c]++;",
        "          end",
        "          if (first[c] < 0 && ($isunknown(seen) || seen != expected)) begin",
        "            first[c] = cycle;",
        "          end",
        "        end",
        "        state[c] ^= state[c] << 13;",
        "        state[c] ^= state[c] >> 17;",
        "        state[c] ^= state[c] << 5;",
        "        history[c][cycle] = state[c][0];",
        "        scan_in[scan_bit_in[c]] = state[c][0];",
        "      end",
        "      #5;",
    ]
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines.append("      #5;")
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines += [
        "    end",
        "",
        "    for (int c = 0; c < CHAINS; c++) begin",
        '      $display("CHAIN %0d LENGTH %0d COMPARED %0d MISMATCHES %0d UNKNOWN %0d FIRST %0d",',
        "               c, length[c], compared[c], mismatches[c], unknown[c], first[c]);",
        "    end",
        '    $display("SCAN DONE");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def check(args):
    require(*args.netlist, args.chains, *args.source, *args.require, args.kit, *([args.tile_chains] if args.tile_chains else []))
    text = pathlib.Path(args.netlist[0]).read_text()
    ports = netlist_ports.ports(text, args.top)
    if not ports:
        raise CheckFailed(f"{args.netlist[0]} holds no module {args.top} with ports")
    widths = {name: width for _, name, width in ports}
    for needed in ("scan_en", "scan_in", "scan_out"):
        if needed not in widths:
            raise CheckFailed(f"{args.top} has no port {needed}")

    chains = read_chains(args.chains)
    if args.tile_chains:
        chains = through_tiles(args.tile_chains, args.tiles) + chains
    chains.sort(key=lambda chain: chain["in"])
    for side, port in (("in", "scan_in"), ("out", "scan_out")):
        bits = sorted(chain[side] for chain in chains)
        if bits != list(range(widths[port])):
            raise CheckFailed(f"the chains use {port} bits {bits[:3]}... ({len(bits)}), the netlist has {widths[port]}")
    for clock in {chain["clock"] for chain in chains}:
        if clock not in widths:
            raise CheckFailed(f"chain clock {clock} is no port of {args.top}")

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    cells = cell_models.kit_cells(pathlib.Path(args.kit))
    models = work / "cells.v"
    written, unknown = cell_models.write_models(cells, [pathlib.Path(path) for path in args.netlist], models)
    if unknown:
        raise CheckFailed(f"no simulation model for {', '.join(unknown[:5])}")
    cycles = max(chain["length"] for chain in chains) + args.margin
    bench = work / f"{TESTBENCH}.sv"
    bench.write_text(testbench(args.top, ports, chains, cycles))
    kit_files = sorted(pathlib.Path(args.kit).glob("asap7sc7p5t_*_RVT_*.v"))
    files = [models, *kit_files, *args.source, *args.netlist, bench]
    (work / "files.f").write_text("".join(f"{pathlib.Path(path).resolve()}\n" for path in files))

    log = run_tool(args.simulator, [work / "files.f", TESTBENCH], work / "simulation.log", args.timeout)
    results = {}
    for line in log.splitlines():
        if line.startswith("CHAIN"):
            match = RESULT.match(line.strip())
            if not match:
                raise CheckFailed(f"unparsed line in {work / 'simulation.log'}: {line.strip()}")
            number, length, compared, mismatches, unknown_bits, first = map(int, match.groups())
            results[number] = (length, compared, mismatches, unknown_bits, first)
    if "SCAN DONE" not in log.splitlines() or len(results) != len(chains):
        raise CheckFailed(f"the simulation ended early ({len(results)} of {len(chains)} chains); see {work / 'simulation.log'}")

    bad = []
    for number, chain in enumerate(chains):
        length, compared, mismatches, unknown_bits, first = results[number]
        if compared < args.margin or mismatches or unknown_bits:
            bad.append(f"chain {chain['in']} (length {length}): {mismatches} wrong and {unknown_bits} unknown bits "
                       f"of {compared}, first at shift {first}")
    if bad:
        raise CheckFailed(f"{len(bad)} of {len(chains)} chains fail; " + "; ".join(bad[:4]))
    lengths = [chain["length"] for chain in chains]
    return (f"{len(chains)} chains, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}, "
            f"{args.margin} bits of each chain out as expected ({cycles} shifts)")


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain of a netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="the top's netlist first, then its blocks'")
    parser.add_argument("--chains", required=True, help="chain file of the top")
    parser.add_argument("--tile-chains", help="chain file of the hardened tile, whose chains run through the top")
    parser.add_argument("--tiles", type=int, default=0)
    parser.add_argument("--source", action="append", default=[], help="models of macros")
    parser.add_argument("--require", action="append", default=[], help="files that must exist")
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--simulator", required=True, help="command that takes a file list and a top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--margin", type=int, default=256)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--label", default="scan_shift")
    args = parser.parse_args()
    judge(args.label, lambda: check(args))


if __name__ == "__main__":
    main()
