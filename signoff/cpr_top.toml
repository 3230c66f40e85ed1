# The drop analysis's supply points stand for a bump array of 21.6 x 25 um, with VDD and VSS
# in turn along each column and row. make bump-map derives them from the die and the M9 straps.
include = ["signoff/cpr_top.limits.toml", "signoff/cpr_top.bumps.toml"]
design = "designs/cpr_top.json"
# DRC and LVS read the GDS with all eight tiles merged in, so every tool gets three times as long
patience = 3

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

# In scan shift every clock runs at 10 ns. The tester takes at least 3 ns at each port, and the
# shift SDC gives it half the period.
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

# ring handshakes: each request and acknowledge level enters the other domain through a
# two-flop synchronizer (cpr_sync)
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_commit.commit_request", "u_ring.u_commit.commit_acknowledge",
        "u_ring.u_status.status_request", "u_ring.u_status.u_request_sync.stage2"]
reason = "request and acknowledge levels of the commit and status handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_commit.hold_*"]
to = ["u_ring.u_commit.received_*", "u_ring.u_commit.cfg_*"]
reason = "settings held in the ring domain, loaded by the core when the synchronized commit request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_status.snapshot_*"]
to = ["u_ring.u_regs.view_*"]
reason = "status held in the core domain, loaded by the ring when the synchronized status request arrives"

# The tile drives the two low bits of err_sum with zeros, because every lane error is a
# multiple of 4, so its timing view gives them no clock.
[[crossing]]
scheme = "static"
from = ["u_tile_*.err_sum"]
to = ["u_error_sum.error_total"]
reason = "constant low bits of the tiles' error sums"

# release 2.0 goals, fixed from trial U of run both-43 before the sign-off layout: the top's own
# cells with the spares at the trial's 29,166 and a small margin (the architecture's estimate
# 29,500), block power not above release 1.5's, the clock slew, and the plain floors at the top.
# The clock skew and port-register goals are the project's clock skew check's, the coupled bar
# and the flat floors its crosstalk and flat timing checks'.
[[goal]]
figure = "placed_cells"
max = 29300

[[goal]]
figure = "power_mw"
max = 176.351

[[goal]]
figure = "clock_slew_ps"
max = 60

[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.005
