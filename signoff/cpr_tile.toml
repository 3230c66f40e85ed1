include = "signoff/cpr_tile.limits.toml"
design = "designs/cpr_tile.json"

[files]
synth = "build/tile/synth/cpr_tile.v"
def = "build/tile/final.def"
gds = "build/tile/final.gds"

# Port budgets follow the top's floorplan: a top register's clock-to-output and the wire
# across a 12 um channel take the first 600 ps of the cycle at each tile pin.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/cpr_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

[[allow]]
what = "constant_output"
names = ["err_sum[0]", "err_sum[1]"]
reason = "every decision is an odd multiple of 4 (60 in acquisition), so each lane error is a multiple of 4 and the RTL ties the two low bits of err_sum to 0, keeping the port width of the interface"

# release 1.4: routed cells with 294 spare cells (26,617 in the trial of run both-31; 26,336 in
# release 1.3)
[[goal]]
figure = "placed_cells"
max = 26900
