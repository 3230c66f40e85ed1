include = "signoff/cpr_top.limits.toml"
design = "designs/cpr_top.json"

# the specification plans about 16,000 cells of the top's own, so synthesis may hold 24,000
[limits]
size_ratio = 0.75

[files]
synth = "build/top/synth/cpr_top.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/top/lib/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "cpr_tile"
lef = "build/tile/cpr_tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "build/tile/cpr_tile_ss.lib", fast = "build/tile/cpr_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "reset pins, asynchronous at the top and synchronized to their own clocks"
