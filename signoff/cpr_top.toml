include = "signoff/cpr_top.limits.toml"
design = "designs/cpr_top.json"

# the specification plans about 16,000 cells of the top's own, so synthesis may hold 24,000
[limits]
size_ratio = 0.75

[files]
synth = "build/top/synth/cpr_top.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

# The chains hold still in the functional mode; a tester beside the south edge bounds the
# scan ports to 200 ps of the core cycle.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# clock and reset pins, driven like every other pin
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# In scan shift every clock runs at 10 ns, and the tester takes 3 ns at each port.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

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
lef = "build/tile/views/cpr_tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "build/tile/views/cpr_tile_ss.lib", typical = "build/tile/views/cpr_tile_tt.lib", fast = "build/tile/views/cpr_tile_ff.lib" }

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
