#!/usr/bin/env python3
"""Stands in for the layout tool in the tests of held-mask routing. Each net to route takes the
wiring of the statement with the same name and pins in the routed*.def files beside this script,
or stays bare."""
import os
import re
import sys
from pathlib import Path

CASES = Path(__file__).resolve().parent
STATEMENT = re.compile(r"^    - (\S+) (.*?;\n)", re.S | re.M)


def pins(text):
    return frozenset(re.findall(r"\( (\S+) (\S+) \)", text.split("+", 1)[0]))


def nets_section(text):
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = text.index("END NETS", start.end())
    return start.end(), end


if len(sys.argv) < 2 or not sys.argv[-1].endswith("route.tcl"):
    sys.exit("no route script given")
status = int(os.environ.get("STAND_IN_EXIT", "0"))
if status:
    print("route stopped")
    sys.exit(status)

routes = {}
for path in sorted(CASES.glob("routed*.def")):
    text = path.read_text()
    begin, end = nets_section(text)
    for match in STATEMENT.finditer(text[begin:end]):
        routes[match.group(1), pins(match.group(2))] = match.group(0)

scratch = Path(os.environ["METAL_SCRATCH_DEF"]).read_text()
walled = set(os.environ.get("STAND_IN_WALLED", "").split())
short = os.environ.get("STAND_IN_SHORT")
begin, end = nets_section(scratch)
routed = []
for match in STATEMENT.finditer(scratch[begin:end]):
    name, net_pins = match.group(1), pins(match.group(2))
    blocked = sorted(pin for pin in walled if tuple(pin.split("/")) in net_pins)
    if blocked:
        print(f"[WARNING DRT-9911] net {name} pins walled in: {', '.join(blocked)}")
    routed.append(match.group(0) if blocked else routes.get((name, net_pins), match.group(0)))

Path(os.environ["METAL_ROUTED_DEF"]).write_text(scratch[:begin] + "".join(routed) + scratch[end:])
report = (CASES / "route_drc.rpt").read_text()
if short:
    report += (f"violation type: Short\n\tsrcs: net:{short} net:VSS \n"
               f"\tbbox = (3.8250, 1.0710) - (3.8430, 1.0890) on Layer M1\n")
Path(os.environ["METAL_ROUTE_DRC"]).write_text(report)
print(f"routed {len(routed)} nets")
