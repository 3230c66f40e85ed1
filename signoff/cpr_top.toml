include = "signoff/cpr_top.limits.toml"
design = "designs/cpr_top.json"
# DRC and LVS read the GDS with all eight tiles merged in, so every tool gets three times as long
patience = 3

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

# Bumps stand on a grid of 21.6 x 25 um, VDD and VSS in turn along each column and row, so
# each rail has one every 21.6 x 50 um. A bump feeds its rail's M9 straps under its 16 um pad,
# two of them, at three points each.
[power]
sources.VDD = [
  ["M9", 7.68, 9.0], ["M9", 7.68, 15.0], ["M9", 7.68, 21.0], ["M9", 18.48, 9.0], ["M9", 18.48, 15.0], ["M9", 18.48, 21.0],
  ["M9", 7.68, 59.0], ["M9", 7.68, 65.0], ["M9", 7.68, 71.0], ["M9", 18.48, 59.0], ["M9", 18.48, 65.0], ["M9", 18.48, 71.0],
  ["M9", 7.68, 109.0], ["M9", 7.68, 115.0], ["M9", 7.68, 121.0], ["M9", 18.48, 109.0], ["M9", 18.48, 115.0], ["M9", 18.48, 121.0],
  ["M9", 7.68, 159.0], ["M9", 7.68, 165.0], ["M9", 7.68, 171.0], ["M9", 18.48, 159.0], ["M9", 18.48, 165.0], ["M9", 18.48, 171.0],
  ["M9", 7.68, 209.0], ["M9", 7.68, 215.0], ["M9", 7.68, 221.0], ["M9", 18.48, 209.0], ["M9", 18.48, 215.0], ["M9", 18.48, 221.0],
  ["M9", 7.68, 259.0], ["M9", 7.68, 265.0], ["M9", 7.68, 271.0], ["M9", 18.48, 259.0], ["M9", 18.48, 265.0], ["M9", 18.48, 271.0],
  ["M9", 29.28, 34.0], ["M9", 29.28, 40.0], ["M9", 29.28, 46.0], ["M9", 40.08, 34.0], ["M9", 40.08, 40.0], ["M9", 40.08, 46.0],
  ["M9", 29.28, 84.0], ["M9", 29.28, 90.0], ["M9", 29.28, 96.0], ["M9", 40.08, 84.0], ["M9", 40.08, 90.0], ["M9", 40.08, 96.0],
  ["M9", 29.28, 134.0], ["M9", 29.28, 140.0], ["M9", 29.28, 146.0], ["M9", 40.08, 134.0], ["M9", 40.08, 140.0], ["M9", 40.08, 146.0],
  ["M9", 29.28, 184.0], ["M9", 29.28, 190.0], ["M9", 29.28, 196.0], ["M9", 40.08, 184.0], ["M9", 40.08, 190.0], ["M9", 40.08, 196.0],
  ["M9", 29.28, 234.0], ["M9", 29.28, 240.0], ["M9", 29.28, 246.0], ["M9", 40.08, 234.0], ["M9", 40.08, 240.0], ["M9", 40.08, 246.0],
  ["M9", 50.88, 9.0], ["M9", 50.88, 15.0], ["M9", 50.88, 21.0], ["M9", 61.68, 9.0], ["M9", 61.68, 15.0], ["M9", 61.68, 21.0],
  ["M9", 50.88, 59.0], ["M9", 50.88, 65.0], ["M9", 50.88, 71.0], ["M9", 61.68, 59.0], ["M9", 61.68, 65.0], ["M9", 61.68, 71.0],
  ["M9", 50.88, 109.0], ["M9", 50.88, 115.0], ["M9", 50.88, 121.0], ["M9", 61.68, 109.0], ["M9", 61.68, 115.0], ["M9", 61.68, 121.0],
  ["M9", 50.88, 159.0], ["M9", 50.88, 165.0], ["M9", 50.88, 171.0], ["M9", 61.68, 159.0], ["M9", 61.68, 165.0], ["M9", 61.68, 171.0],
  ["M9", 50.88, 209.0], ["M9", 50.88, 215.0], ["M9", 50.88, 221.0], ["M9", 61.68, 209.0], ["M9", 61.68, 215.0], ["M9", 61.68, 221.0],
  ["M9", 50.88, 259.0], ["M9", 50.88, 265.0], ["M9", 50.88, 271.0], ["M9", 61.68, 259.0], ["M9", 61.68, 265.0], ["M9", 61.68, 271.0],
  ["M9", 72.48, 34.0], ["M9", 72.48, 40.0], ["M9", 72.48, 46.0], ["M9", 83.28, 34.0], ["M9", 83.28, 40.0], ["M9", 83.28, 46.0],
  ["M9", 72.48, 84.0], ["M9", 72.48, 90.0], ["M9", 72.48, 96.0], ["M9", 83.28, 84.0], ["M9", 83.28, 90.0], ["M9", 83.28, 96.0],
  ["M9", 72.48, 134.0], ["M9", 72.48, 140.0], ["M9", 72.48, 146.0], ["M9", 83.28, 134.0], ["M9", 83.28, 140.0], ["M9", 83.28, 146.0],
  ["M9", 72.48, 184.0], ["M9", 72.48, 190.0], ["M9", 72.48, 196.0], ["M9", 83.28, 184.0], ["M9", 83.28, 190.0], ["M9", 83.28, 196.0],
  ["M9", 72.48, 234.0], ["M9", 72.48, 240.0], ["M9", 72.48, 246.0], ["M9", 83.28, 234.0], ["M9", 83.28, 240.0], ["M9", 83.28, 246.0],
  ["M9", 94.08, 9.0], ["M9", 94.08, 15.0], ["M9", 94.08, 21.0], ["M9", 104.88, 9.0], ["M9", 104.88, 15.0], ["M9", 104.88, 21.0],
  ["M9", 94.08, 59.0], ["M9", 94.08, 65.0], ["M9", 94.08, 71.0], ["M9", 104.88, 59.0], ["M9", 104.88, 65.0], ["M9", 104.88, 71.0],
  ["M9", 94.08, 109.0], ["M9", 94.08, 115.0], ["M9", 94.08, 121.0], ["M9", 104.88, 109.0], ["M9", 104.88, 115.0], ["M9", 104.88, 121.0],
  ["M9", 94.08, 159.0], ["M9", 94.08, 165.0], ["M9", 94.08, 171.0], ["M9", 104.88, 159.0], ["M9", 104.88, 165.0], ["M9", 104.88, 171.0],
  ["M9", 94.08, 209.0], ["M9", 94.08, 215.0], ["M9", 94.08, 221.0], ["M9", 104.88, 209.0], ["M9", 104.88, 215.0], ["M9", 104.88, 221.0],
  ["M9", 94.08, 259.0], ["M9", 94.08, 265.0], ["M9", 94.08, 271.0], ["M9", 104.88, 259.0], ["M9", 104.88, 265.0], ["M9", 104.88, 271.0],
  ["M9", 115.68, 34.0], ["M9", 115.68, 40.0], ["M9", 115.68, 46.0], ["M9", 126.48, 34.0], ["M9", 126.48, 40.0], ["M9", 126.48, 46.0],
  ["M9", 115.68, 84.0], ["M9", 115.68, 90.0], ["M9", 115.68, 96.0], ["M9", 126.48, 84.0], ["M9", 126.48, 90.0], ["M9", 126.48, 96.0],
  ["M9", 115.68, 134.0], ["M9", 115.68, 140.0], ["M9", 115.68, 146.0], ["M9", 126.48, 134.0], ["M9", 126.48, 140.0], ["M9", 126.48, 146.0],
  ["M9", 115.68, 184.0], ["M9", 115.68, 190.0], ["M9", 115.68, 196.0], ["M9", 126.48, 184.0], ["M9", 126.48, 190.0], ["M9", 126.48, 196.0],
  ["M9", 115.68, 234.0], ["M9", 115.68, 240.0], ["M9", 115.68, 246.0], ["M9", 126.48, 234.0], ["M9", 126.48, 240.0], ["M9", 126.48, 246.0],
  ["M9", 137.28, 9.0], ["M9", 137.28, 15.0], ["M9", 137.28, 21.0], ["M9", 148.08, 9.0], ["M9", 148.08, 15.0], ["M9", 148.08, 21.0],
  ["M9", 137.28, 59.0], ["M9", 137.28, 65.0], ["M9", 137.28, 71.0], ["M9", 148.08, 59.0], ["M9", 148.08, 65.0], ["M9", 148.08, 71.0],
  ["M9", 137.28, 109.0], ["M9", 137.28, 115.0], ["M9", 137.28, 121.0], ["M9", 148.08, 109.0], ["M9", 148.08, 115.0], ["M9", 148.08, 121.0],
  ["M9", 137.28, 159.0], ["M9", 137.28, 165.0], ["M9", 137.28, 171.0], ["M9", 148.08, 159.0], ["M9", 148.08, 165.0], ["M9", 148.08, 171.0],
  ["M9", 137.28, 209.0], ["M9", 137.28, 215.0], ["M9", 137.28, 221.0], ["M9", 148.08, 209.0], ["M9", 148.08, 215.0], ["M9", 148.08, 221.0],
  ["M9", 137.28, 259.0], ["M9", 137.28, 265.0], ["M9", 137.28, 271.0], ["M9", 148.08, 259.0], ["M9", 148.08, 265.0], ["M9", 148.08, 271.0],
  ["M9", 158.88, 34.0], ["M9", 158.88, 40.0], ["M9", 158.88, 46.0], ["M9", 169.68, 34.0], ["M9", 169.68, 40.0], ["M9", 169.68, 46.0],
  ["M9", 158.88, 84.0], ["M9", 158.88, 90.0], ["M9", 158.88, 96.0], ["M9", 169.68, 84.0], ["M9", 169.68, 90.0], ["M9", 169.68, 96.0],
  ["M9", 158.88, 134.0], ["M9", 158.88, 140.0], ["M9", 158.88, 146.0], ["M9", 169.68, 134.0], ["M9", 169.68, 140.0], ["M9", 169.68, 146.0],
  ["M9", 158.88, 184.0], ["M9", 158.88, 190.0], ["M9", 158.88, 196.0], ["M9", 169.68, 184.0], ["M9", 169.68, 190.0], ["M9", 169.68, 196.0],
  ["M9", 158.88, 234.0], ["M9", 158.88, 240.0], ["M9", 158.88, 246.0], ["M9", 169.68, 234.0], ["M9", 169.68, 240.0], ["M9", 169.68, 246.0],
  ["M9", 180.48, 9.0], ["M9", 180.48, 15.0], ["M9", 180.48, 21.0], ["M9", 191.28, 9.0], ["M9", 191.28, 15.0], ["M9", 191.28, 21.0],
  ["M9", 180.48, 59.0], ["M9", 180.48, 65.0], ["M9", 180.48, 71.0], ["M9", 191.28, 59.0], ["M9", 191.28, 65.0], ["M9", 191.28, 71.0],
  ["M9", 180.48, 109.0], ["M9", 180.48, 115.0], ["M9", 180.48, 121.0], ["M9", 191.28, 109.0], ["M9", 191.28, 115.0], ["M9", 191.28, 121.0],
  ["M9", 180.48, 159.0], ["M9", 180.48, 165.0], ["M9", 180.48, 171.0], ["M9", 191.28, 159.0], ["M9", 191.28, 165.0], ["M9", 191.28, 171.0],
  ["M9", 180.48, 209.0], ["M9", 180.48, 215.0], ["M9", 180.48, 221.0], ["M9", 191.28, 209.0], ["M9", 191.28, 215.0], ["M9", 191.28, 221.0],
  ["M9", 180.48, 259.0], ["M9", 180.48, 265.0], ["M9", 180.48, 271.0], ["M9", 191.28, 259.0], ["M9", 191.28, 265.0], ["M9", 191.28, 271.0],
  ["M9", 202.08, 34.0], ["M9", 202.08, 40.0], ["M9", 202.08, 46.0], ["M9", 212.88, 34.0], ["M9", 212.88, 40.0], ["M9", 212.88, 46.0],
  ["M9", 202.08, 84.0], ["M9", 202.08, 90.0], ["M9", 202.08, 96.0], ["M9", 212.88, 84.0], ["M9", 212.88, 90.0], ["M9", 212.88, 96.0],
  ["M9", 202.08, 134.0], ["M9", 202.08, 140.0], ["M9", 202.08, 146.0], ["M9", 212.88, 134.0], ["M9", 212.88, 140.0], ["M9", 212.88, 146.0],
  ["M9", 202.08, 184.0], ["M9", 202.08, 190.0], ["M9", 202.08, 196.0], ["M9", 212.88, 184.0], ["M9", 212.88, 190.0], ["M9", 212.88, 196.0],
  ["M9", 202.08, 234.0], ["M9", 202.08, 240.0], ["M9", 202.08, 246.0], ["M9", 212.88, 234.0], ["M9", 212.88, 240.0], ["M9", 212.88, 246.0],
  ["M9", 223.68, 9.0], ["M9", 223.68, 15.0], ["M9", 223.68, 21.0], ["M9", 234.48, 9.0], ["M9", 234.48, 15.0], ["M9", 234.48, 21.0],
  ["M9", 223.68, 59.0], ["M9", 223.68, 65.0], ["M9", 223.68, 71.0], ["M9", 234.48, 59.0], ["M9", 234.48, 65.0], ["M9", 234.48, 71.0],
  ["M9", 223.68, 109.0], ["M9", 223.68, 115.0], ["M9", 223.68, 121.0], ["M9", 234.48, 109.0], ["M9", 234.48, 115.0], ["M9", 234.48, 121.0],
  ["M9", 223.68, 159.0], ["M9", 223.68, 165.0], ["M9", 223.68, 171.0], ["M9", 234.48, 159.0], ["M9", 234.48, 165.0], ["M9", 234.48, 171.0],
  ["M9", 223.68, 209.0], ["M9", 223.68, 215.0], ["M9", 223.68, 221.0], ["M9", 234.48, 209.0], ["M9", 234.48, 215.0], ["M9", 234.48, 221.0],
  ["M9", 223.68, 259.0], ["M9", 223.68, 265.0], ["M9", 223.68, 271.0], ["M9", 234.48, 259.0], ["M9", 234.48, 265.0], ["M9", 234.48, 271.0],
  ["M9", 245.28, 34.0], ["M9", 245.28, 40.0], ["M9", 245.28, 46.0], ["M9", 256.08, 34.0], ["M9", 256.08, 40.0], ["M9", 256.08, 46.0],
  ["M9", 245.28, 84.0], ["M9", 245.28, 90.0], ["M9", 245.28, 96.0], ["M9", 256.08, 84.0], ["M9", 256.08, 90.0], ["M9", 256.08, 96.0],
  ["M9", 245.28, 134.0], ["M9", 245.28, 140.0], ["M9", 245.28, 146.0], ["M9", 256.08, 134.0], ["M9", 256.08, 140.0], ["M9", 256.08, 146.0],
  ["M9", 245.28, 184.0], ["M9", 245.28, 190.0], ["M9", 245.28, 196.0], ["M9", 256.08, 184.0], ["M9", 256.08, 190.0], ["M9", 256.08, 196.0],
  ["M9", 245.28, 234.0], ["M9", 245.28, 240.0], ["M9", 245.28, 246.0], ["M9", 256.08, 234.0], ["M9", 256.08, 240.0], ["M9", 256.08, 246.0],
  ["M9", 266.88, 9.0], ["M9", 266.88, 15.0], ["M9", 266.88, 21.0], ["M9", 277.68, 9.0], ["M9", 277.68, 15.0], ["M9", 277.68, 21.0],
  ["M9", 266.88, 59.0], ["M9", 266.88, 65.0], ["M9", 266.88, 71.0], ["M9", 277.68, 59.0], ["M9", 277.68, 65.0], ["M9", 277.68, 71.0],
  ["M9", 266.88, 109.0], ["M9", 266.88, 115.0], ["M9", 266.88, 121.0], ["M9", 277.68, 109.0], ["M9", 277.68, 115.0], ["M9", 277.68, 121.0],
  ["M9", 266.88, 159.0], ["M9", 266.88, 165.0], ["M9", 266.88, 171.0], ["M9", 277.68, 159.0], ["M9", 277.68, 165.0], ["M9", 277.68, 171.0],
  ["M9", 266.88, 209.0], ["M9", 266.88, 215.0], ["M9", 266.88, 221.0], ["M9", 277.68, 209.0], ["M9", 277.68, 215.0], ["M9", 277.68, 221.0],
  ["M9", 266.88, 259.0], ["M9", 266.88, 265.0], ["M9", 266.88, 271.0], ["M9", 277.68, 259.0], ["M9", 277.68, 265.0], ["M9", 277.68, 271.0],
  ["M9", 288.48, 34.0], ["M9", 288.48, 40.0], ["M9", 288.48, 46.0], ["M9", 299.28, 34.0], ["M9", 299.28, 40.0], ["M9", 299.28, 46.0],
  ["M9", 288.48, 84.0], ["M9", 288.48, 90.0], ["M9", 288.48, 96.0], ["M9", 299.28, 84.0], ["M9", 299.28, 90.0], ["M9", 299.28, 96.0],
  ["M9", 288.48, 134.0], ["M9", 288.48, 140.0], ["M9", 288.48, 146.0], ["M9", 299.28, 134.0], ["M9", 299.28, 140.0], ["M9", 299.28, 146.0],
  ["M9", 288.48, 184.0], ["M9", 288.48, 190.0], ["M9", 288.48, 196.0], ["M9", 299.28, 184.0], ["M9", 299.28, 190.0], ["M9", 299.28, 196.0],
  ["M9", 288.48, 234.0], ["M9", 288.48, 240.0], ["M9", 288.48, 246.0], ["M9", 299.28, 234.0], ["M9", 299.28, 240.0], ["M9", 299.28, 246.0],
  ["M9", 310.08, 9.0], ["M9", 310.08, 15.0], ["M9", 310.08, 21.0], ["M9", 320.88, 9.0], ["M9", 320.88, 15.0], ["M9", 320.88, 21.0],
  ["M9", 310.08, 59.0], ["M9", 310.08, 65.0], ["M9", 310.08, 71.0], ["M9", 320.88, 59.0], ["M9", 320.88, 65.0], ["M9", 320.88, 71.0],
  ["M9", 310.08, 109.0], ["M9", 310.08, 115.0], ["M9", 310.08, 121.0], ["M9", 320.88, 109.0], ["M9", 320.88, 115.0], ["M9", 320.88, 121.0],
  ["M9", 310.08, 159.0], ["M9", 310.08, 165.0], ["M9", 310.08, 171.0], ["M9", 320.88, 159.0], ["M9", 320.88, 165.0], ["M9", 320.88, 171.0],
  ["M9", 310.08, 209.0], ["M9", 310.08, 215.0], ["M9", 310.08, 221.0], ["M9", 320.88, 209.0], ["M9", 320.88, 215.0], ["M9", 320.88, 221.0],
  ["M9", 310.08, 259.0], ["M9", 310.08, 265.0], ["M9", 310.08, 271.0], ["M9", 320.88, 259.0], ["M9", 320.88, 265.0], ["M9", 320.88, 271.0],
  ["M9", 331.68, 34.0], ["M9", 331.68, 40.0], ["M9", 331.68, 46.0], ["M9", 342.48, 34.0], ["M9", 342.48, 40.0], ["M9", 342.48, 46.0],
  ["M9", 331.68, 84.0], ["M9", 331.68, 90.0], ["M9", 331.68, 96.0], ["M9", 342.48, 84.0], ["M9", 342.48, 90.0], ["M9", 342.48, 96.0],
  ["M9", 331.68, 134.0], ["M9", 331.68, 140.0], ["M9", 331.68, 146.0], ["M9", 342.48, 134.0], ["M9", 342.48, 140.0], ["M9", 342.48, 146.0],
  ["M9", 331.68, 184.0], ["M9", 331.68, 190.0], ["M9", 331.68, 196.0], ["M9", 342.48, 184.0], ["M9", 342.48, 190.0], ["M9", 342.48, 196.0],
  ["M9", 331.68, 234.0], ["M9", 331.68, 240.0], ["M9", 331.68, 246.0], ["M9", 342.48, 234.0], ["M9", 342.48, 240.0], ["M9", 342.48, 246.0],
  ["M9", 353.28, 9.0], ["M9", 353.28, 15.0], ["M9", 353.28, 21.0], ["M9", 364.08, 9.0], ["M9", 364.08, 15.0], ["M9", 364.08, 21.0],
  ["M9", 353.28, 59.0], ["M9", 353.28, 65.0], ["M9", 353.28, 71.0], ["M9", 364.08, 59.0], ["M9", 364.08, 65.0], ["M9", 364.08, 71.0],
  ["M9", 353.28, 109.0], ["M9", 353.28, 115.0], ["M9", 353.28, 121.0], ["M9", 364.08, 109.0], ["M9", 364.08, 115.0], ["M9", 364.08, 121.0],
  ["M9", 353.28, 159.0], ["M9", 353.28, 165.0], ["M9", 353.28, 171.0], ["M9", 364.08, 159.0], ["M9", 364.08, 165.0], ["M9", 364.08, 171.0],
  ["M9", 353.28, 209.0], ["M9", 353.28, 215.0], ["M9", 353.28, 221.0], ["M9", 364.08, 209.0], ["M9", 364.08, 215.0], ["M9", 364.08, 221.0],
  ["M9", 353.28, 259.0], ["M9", 353.28, 265.0], ["M9", 353.28, 271.0], ["M9", 364.08, 259.0], ["M9", 364.08, 265.0], ["M9", 364.08, 271.0],
]
sources.VSS = [
  ["M9", 5.08, 34.0], ["M9", 5.08, 40.0], ["M9", 5.08, 46.0], ["M9", 15.88, 34.0], ["M9", 15.88, 40.0], ["M9", 15.88, 46.0],
  ["M9", 5.08, 84.0], ["M9", 5.08, 90.0], ["M9", 5.08, 96.0], ["M9", 15.88, 84.0], ["M9", 15.88, 90.0], ["M9", 15.88, 96.0],
  ["M9", 5.08, 134.0], ["M9", 5.08, 140.0], ["M9", 5.08, 146.0], ["M9", 15.88, 134.0], ["M9", 15.88, 140.0], ["M9", 15.88, 146.0],
  ["M9", 5.08, 184.0], ["M9", 5.08, 190.0], ["M9", 5.08, 196.0], ["M9", 15.88, 184.0], ["M9", 15.88, 190.0], ["M9", 15.88, 196.0],
  ["M9", 5.08, 234.0], ["M9", 5.08, 240.0], ["M9", 5.08, 246.0], ["M9", 15.88, 234.0], ["M9", 15.88, 240.0], ["M9", 15.88, 246.0],
  ["M9", 26.68, 9.0], ["M9", 26.68, 15.0], ["M9", 26.68, 21.0], ["M9", 37.48, 9.0], ["M9", 37.48, 15.0], ["M9", 37.48, 21.0],
  ["M9", 26.68, 59.0], ["M9", 26.68, 65.0], ["M9", 26.68, 71.0], ["M9", 37.48, 59.0], ["M9", 37.48, 65.0], ["M9", 37.48, 71.0],
  ["M9", 26.68, 109.0], ["M9", 26.68, 115.0], ["M9", 26.68, 121.0], ["M9", 37.48, 109.0], ["M9", 37.48, 115.0], ["M9", 37.48, 121.0],
  ["M9", 26.68, 159.0], ["M9", 26.68, 165.0], ["M9", 26.68, 171.0], ["M9", 37.48, 159.0], ["M9", 37.48, 165.0], ["M9", 37.48, 171.0],
  ["M9", 26.68, 209.0], ["M9", 26.68, 215.0], ["M9", 26.68, 221.0], ["M9", 37.48, 209.0], ["M9", 37.48, 215.0], ["M9", 37.48, 221.0],
  ["M9", 26.68, 259.0], ["M9", 26.68, 265.0], ["M9", 26.68, 271.0], ["M9", 37.48, 259.0], ["M9", 37.48, 265.0], ["M9", 37.48, 271.0],
  ["M9", 48.28, 34.0], ["M9", 48.28, 40.0], ["M9", 48.28, 46.0], ["M9", 59.08, 34.0], ["M9", 59.08, 40.0], ["M9", 59.08, 46.0],
  ["M9", 48.28, 84.0], ["M9", 48.28, 90.0], ["M9", 48.28, 96.0], ["M9", 59.08, 84.0], ["M9", 59.08, 90.0], ["M9", 59.08, 96.0],
  ["M9", 48.28, 134.0], ["M9", 48.28, 140.0], ["M9", 48.28, 146.0], ["M9", 59.08, 134.0], ["M9", 59.08, 140.0], ["M9", 59.08, 146.0],
  ["M9", 48.28, 184.0], ["M9", 48.28, 190.0], ["M9", 48.28, 196.0], ["M9", 59.08, 184.0], ["M9", 59.08, 190.0], ["M9", 59.08, 196.0],
  ["M9", 48.28, 234.0], ["M9", 48.28, 240.0], ["M9", 48.28, 246.0], ["M9", 59.08, 234.0], ["M9", 59.08, 240.0], ["M9", 59.08, 246.0],
  ["M9", 69.88, 9.0], ["M9", 69.88, 15.0], ["M9", 69.88, 21.0], ["M9", 80.68, 9.0], ["M9", 80.68, 15.0], ["M9", 80.68, 21.0],
  ["M9", 69.88, 59.0], ["M9", 69.88, 65.0], ["M9", 69.88, 71.0], ["M9", 80.68, 59.0], ["M9", 80.68, 65.0], ["M9", 80.68, 71.0],
  ["M9", 69.88, 109.0], ["M9", 69.88, 115.0], ["M9", 69.88, 121.0], ["M9", 80.68, 109.0], ["M9", 80.68, 115.0], ["M9", 80.68, 121.0],
  ["M9", 69.88, 159.0], ["M9", 69.88, 165.0], ["M9", 69.88, 171.0], ["M9", 80.68, 159.0], ["M9", 80.68, 165.0], ["M9", 80.68, 171.0],
  ["M9", 69.88, 209.0], ["M9", 69.88, 215.0], ["M9", 69.88, 221.0], ["M9", 80.68, 209.0], ["M9", 80.68, 215.0], ["M9", 80.68, 221.0],
  ["M9", 69.88, 259.0], ["M9", 69.88, 265.0], ["M9", 69.88, 271.0], ["M9", 80.68, 259.0], ["M9", 80.68, 265.0], ["M9", 80.68, 271.0],
  ["M9", 91.48, 34.0], ["M9", 91.48, 40.0], ["M9", 91.48, 46.0], ["M9", 102.28, 34.0], ["M9", 102.28, 40.0], ["M9", 102.28, 46.0],
  ["M9", 91.48, 84.0], ["M9", 91.48, 90.0], ["M9", 91.48, 96.0], ["M9", 102.28, 84.0], ["M9", 102.28, 90.0], ["M9", 102.28, 96.0],
  ["M9", 91.48, 134.0], ["M9", 91.48, 140.0], ["M9", 91.48, 146.0], ["M9", 102.28, 134.0], ["M9", 102.28, 140.0], ["M9", 102.28, 146.0],
  ["M9", 91.48, 184.0], ["M9", 91.48, 190.0], ["M9", 91.48, 196.0], ["M9", 102.28, 184.0], ["M9", 102.28, 190.0], ["M9", 102.28, 196.0],
  ["M9", 91.48, 234.0], ["M9", 91.48, 240.0], ["M9", 91.48, 246.0], ["M9", 102.28, 234.0], ["M9", 102.28, 240.0], ["M9", 102.28, 246.0],
  ["M9", 113.08, 9.0], ["M9", 113.08, 15.0], ["M9", 113.08, 21.0], ["M9", 123.88, 9.0], ["M9", 123.88, 15.0], ["M9", 123.88, 21.0],
  ["M9", 113.08, 59.0], ["M9", 113.08, 65.0], ["M9", 113.08, 71.0], ["M9", 123.88, 59.0], ["M9", 123.88, 65.0], ["M9", 123.88, 71.0],
  ["M9", 113.08, 109.0], ["M9", 113.08, 115.0], ["M9", 113.08, 121.0], ["M9", 123.88, 109.0], ["M9", 123.88, 115.0], ["M9", 123.88, 121.0],
  ["M9", 113.08, 159.0], ["M9", 113.08, 165.0], ["M9", 113.08, 171.0], ["M9", 123.88, 159.0], ["M9", 123.88, 165.0], ["M9", 123.88, 171.0],
  ["M9", 113.08, 209.0], ["M9", 113.08, 215.0], ["M9", 113.08, 221.0], ["M9", 123.88, 209.0], ["M9", 123.88, 215.0], ["M9", 123.88, 221.0],
  ["M9", 113.08, 259.0], ["M9", 113.08, 265.0], ["M9", 113.08, 271.0], ["M9", 123.88, 259.0], ["M9", 123.88, 265.0], ["M9", 123.88, 271.0],
  ["M9", 134.68, 34.0], ["M9", 134.68, 40.0], ["M9", 134.68, 46.0], ["M9", 145.48, 34.0], ["M9", 145.48, 40.0], ["M9", 145.48, 46.0],
  ["M9", 134.68, 84.0], ["M9", 134.68, 90.0], ["M9", 134.68, 96.0], ["M9", 145.48, 84.0], ["M9", 145.48, 90.0], ["M9", 145.48, 96.0],
  ["M9", 134.68, 134.0], ["M9", 134.68, 140.0], ["M9", 134.68, 146.0], ["M9", 145.48, 134.0], ["M9", 145.48, 140.0], ["M9", 145.48, 146.0],
  ["M9", 134.68, 184.0], ["M9", 134.68, 190.0], ["M9", 134.68, 196.0], ["M9", 145.48, 184.0], ["M9", 145.48, 190.0], ["M9", 145.48, 196.0],
  ["M9", 134.68, 234.0], ["M9", 134.68, 240.0], ["M9", 134.68, 246.0], ["M9", 145.48, 234.0], ["M9", 145.48, 240.0], ["M9", 145.48, 246.0],
  ["M9", 156.28, 9.0], ["M9", 156.28, 15.0], ["M9", 156.28, 21.0], ["M9", 167.08, 9.0], ["M9", 167.08, 15.0], ["M9", 167.08, 21.0],
  ["M9", 156.28, 59.0], ["M9", 156.28, 65.0], ["M9", 156.28, 71.0], ["M9", 167.08, 59.0], ["M9", 167.08, 65.0], ["M9", 167.08, 71.0],
  ["M9", 156.28, 109.0], ["M9", 156.28, 115.0], ["M9", 156.28, 121.0], ["M9", 167.08, 109.0], ["M9", 167.08, 115.0], ["M9", 167.08, 121.0],
  ["M9", 156.28, 159.0], ["M9", 156.28, 165.0], ["M9", 156.28, 171.0], ["M9", 167.08, 159.0], ["M9", 167.08, 165.0], ["M9", 167.08, 171.0],
  ["M9", 156.28, 209.0], ["M9", 156.28, 215.0], ["M9", 156.28, 221.0], ["M9", 167.08, 209.0], ["M9", 167.08, 215.0], ["M9", 167.08, 221.0],
  ["M9", 156.28, 259.0], ["M9", 156.28, 265.0], ["M9", 156.28, 271.0], ["M9", 167.08, 259.0], ["M9", 167.08, 265.0], ["M9", 167.08, 271.0],
  ["M9", 177.88, 34.0], ["M9", 177.88, 40.0], ["M9", 177.88, 46.0], ["M9", 188.68, 34.0], ["M9", 188.68, 40.0], ["M9", 188.68, 46.0],
  ["M9", 177.88, 84.0], ["M9", 177.88, 90.0], ["M9", 177.88, 96.0], ["M9", 188.68, 84.0], ["M9", 188.68, 90.0], ["M9", 188.68, 96.0],
  ["M9", 177.88, 134.0], ["M9", 177.88, 140.0], ["M9", 177.88, 146.0], ["M9", 188.68, 134.0], ["M9", 188.68, 140.0], ["M9", 188.68, 146.0],
  ["M9", 177.88, 184.0], ["M9", 177.88, 190.0], ["M9", 177.88, 196.0], ["M9", 188.68, 184.0], ["M9", 188.68, 190.0], ["M9", 188.68, 196.0],
  ["M9", 177.88, 234.0], ["M9", 177.88, 240.0], ["M9", 177.88, 246.0], ["M9", 188.68, 234.0], ["M9", 188.68, 240.0], ["M9", 188.68, 246.0],
  ["M9", 199.48, 9.0], ["M9", 199.48, 15.0], ["M9", 199.48, 21.0], ["M9", 210.28, 9.0], ["M9", 210.28, 15.0], ["M9", 210.28, 21.0],
  ["M9", 199.48, 59.0], ["M9", 199.48, 65.0], ["M9", 199.48, 71.0], ["M9", 210.28, 59.0], ["M9", 210.28, 65.0], ["M9", 210.28, 71.0],
  ["M9", 199.48, 109.0], ["M9", 199.48, 115.0], ["M9", 199.48, 121.0], ["M9", 210.28, 109.0], ["M9", 210.28, 115.0], ["M9", 210.28, 121.0],
  ["M9", 199.48, 159.0], ["M9", 199.48, 165.0], ["M9", 199.48, 171.0], ["M9", 210.28, 159.0], ["M9", 210.28, 165.0], ["M9", 210.28, 171.0],
  ["M9", 199.48, 209.0], ["M9", 199.48, 215.0], ["M9", 199.48, 221.0], ["M9", 210.28, 209.0], ["M9", 210.28, 215.0], ["M9", 210.28, 221.0],
  ["M9", 199.48, 259.0], ["M9", 199.48, 265.0], ["M9", 199.48, 271.0], ["M9", 210.28, 259.0], ["M9", 210.28, 265.0], ["M9", 210.28, 271.0],
  ["M9", 221.08, 34.0], ["M9", 221.08, 40.0], ["M9", 221.08, 46.0], ["M9", 231.88, 34.0], ["M9", 231.88, 40.0], ["M9", 231.88, 46.0],
  ["M9", 221.08, 84.0], ["M9", 221.08, 90.0], ["M9", 221.08, 96.0], ["M9", 231.88, 84.0], ["M9", 231.88, 90.0], ["M9", 231.88, 96.0],
  ["M9", 221.08, 134.0], ["M9", 221.08, 140.0], ["M9", 221.08, 146.0], ["M9", 231.88, 134.0], ["M9", 231.88, 140.0], ["M9", 231.88, 146.0],
  ["M9", 221.08, 184.0], ["M9", 221.08, 190.0], ["M9", 221.08, 196.0], ["M9", 231.88, 184.0], ["M9", 231.88, 190.0], ["M9", 231.88, 196.0],
  ["M9", 221.08, 234.0], ["M9", 221.08, 240.0], ["M9", 221.08, 246.0], ["M9", 231.88, 234.0], ["M9", 231.88, 240.0], ["M9", 231.88, 246.0],
  ["M9", 242.68, 9.0], ["M9", 242.68, 15.0], ["M9", 242.68, 21.0], ["M9", 253.48, 9.0], ["M9", 253.48, 15.0], ["M9", 253.48, 21.0],
  ["M9", 242.68, 59.0], ["M9", 242.68, 65.0], ["M9", 242.68, 71.0], ["M9", 253.48, 59.0], ["M9", 253.48, 65.0], ["M9", 253.48, 71.0],
  ["M9", 242.68, 109.0], ["M9", 242.68, 115.0], ["M9", 242.68, 121.0], ["M9", 253.48, 109.0], ["M9", 253.48, 115.0], ["M9", 253.48, 121.0],
  ["M9", 242.68, 159.0], ["M9", 242.68, 165.0], ["M9", 242.68, 171.0], ["M9", 253.48, 159.0], ["M9", 253.48, 165.0], ["M9", 253.48, 171.0],
  ["M9", 242.68, 209.0], ["M9", 242.68, 215.0], ["M9", 242.68, 221.0], ["M9", 253.48, 209.0], ["M9", 253.48, 215.0], ["M9", 253.48, 221.0],
  ["M9", 242.68, 259.0], ["M9", 242.68, 265.0], ["M9", 242.68, 271.0], ["M9", 253.48, 259.0], ["M9", 253.48, 265.0], ["M9", 253.48, 271.0],
  ["M9", 264.28, 34.0], ["M9", 264.28, 40.0], ["M9", 264.28, 46.0], ["M9", 275.08, 34.0], ["M9", 275.08, 40.0], ["M9", 275.08, 46.0],
  ["M9", 264.28, 84.0], ["M9", 264.28, 90.0], ["M9", 264.28, 96.0], ["M9", 275.08, 84.0], ["M9", 275.08, 90.0], ["M9", 275.08, 96.0],
  ["M9", 264.28, 134.0], ["M9", 264.28, 140.0], ["M9", 264.28, 146.0], ["M9", 275.08, 134.0], ["M9", 275.08, 140.0], ["M9", 275.08, 146.0],
  ["M9", 264.28, 184.0], ["M9", 264.28, 190.0], ["M9", 264.28, 196.0], ["M9", 275.08, 184.0], ["M9", 275.08, 190.0], ["M9", 275.08, 196.0],
  ["M9", 264.28, 234.0], ["M9", 264.28, 240.0], ["M9", 264.28, 246.0], ["M9", 275.08, 234.0], ["M9", 275.08, 240.0], ["M9", 275.08, 246.0],
  ["M9", 285.88, 9.0], ["M9", 285.88, 15.0], ["M9", 285.88, 21.0], ["M9", 296.68, 9.0], ["M9", 296.68, 15.0], ["M9", 296.68, 21.0],
  ["M9", 285.88, 59.0], ["M9", 285.88, 65.0], ["M9", 285.88, 71.0], ["M9", 296.68, 59.0], ["M9", 296.68, 65.0], ["M9", 296.68, 71.0],
  ["M9", 285.88, 109.0], ["M9", 285.88, 115.0], ["M9", 285.88, 121.0], ["M9", 296.68, 109.0], ["M9", 296.68, 115.0], ["M9", 296.68, 121.0],
  ["M9", 285.88, 159.0], ["M9", 285.88, 165.0], ["M9", 285.88, 171.0], ["M9", 296.68, 159.0], ["M9", 296.68, 165.0], ["M9", 296.68, 171.0],
  ["M9", 285.88, 209.0], ["M9", 285.88, 215.0], ["M9", 285.88, 221.0], ["M9", 296.68, 209.0], ["M9", 296.68, 215.0], ["M9", 296.68, 221.0],
  ["M9", 285.88, 259.0], ["M9", 285.88, 265.0], ["M9", 285.88, 271.0], ["M9", 296.68, 259.0], ["M9", 296.68, 265.0], ["M9", 296.68, 271.0],
  ["M9", 307.48, 34.0], ["M9", 307.48, 40.0], ["M9", 307.48, 46.0], ["M9", 318.28, 34.0], ["M9", 318.28, 40.0], ["M9", 318.28, 46.0],
  ["M9", 307.48, 84.0], ["M9", 307.48, 90.0], ["M9", 307.48, 96.0], ["M9", 318.28, 84.0], ["M9", 318.28, 90.0], ["M9", 318.28, 96.0],
  ["M9", 307.48, 134.0], ["M9", 307.48, 140.0], ["M9", 307.48, 146.0], ["M9", 318.28, 134.0], ["M9", 318.28, 140.0], ["M9", 318.28, 146.0],
  ["M9", 307.48, 184.0], ["M9", 307.48, 190.0], ["M9", 307.48, 196.0], ["M9", 318.28, 184.0], ["M9", 318.28, 190.0], ["M9", 318.28, 196.0],
  ["M9", 307.48, 234.0], ["M9", 307.48, 240.0], ["M9", 307.48, 246.0], ["M9", 318.28, 234.0], ["M9", 318.28, 240.0], ["M9", 318.28, 246.0],
  ["M9", 329.08, 9.0], ["M9", 329.08, 15.0], ["M9", 329.08, 21.0], ["M9", 339.88, 9.0], ["M9", 339.88, 15.0], ["M9", 339.88, 21.0],
  ["M9", 329.08, 59.0], ["M9", 329.08, 65.0], ["M9", 329.08, 71.0], ["M9", 339.88, 59.0], ["M9", 339.88, 65.0], ["M9", 339.88, 71.0],
  ["M9", 329.08, 109.0], ["M9", 329.08, 115.0], ["M9", 329.08, 121.0], ["M9", 339.88, 109.0], ["M9", 339.88, 115.0], ["M9", 339.88, 121.0],
  ["M9", 329.08, 159.0], ["M9", 329.08, 165.0], ["M9", 329.08, 171.0], ["M9", 339.88, 159.0], ["M9", 339.88, 165.0], ["M9", 339.88, 171.0],
  ["M9", 329.08, 209.0], ["M9", 329.08, 215.0], ["M9", 329.08, 221.0], ["M9", 339.88, 209.0], ["M9", 339.88, 215.0], ["M9", 339.88, 221.0],
  ["M9", 329.08, 259.0], ["M9", 329.08, 265.0], ["M9", 329.08, 271.0], ["M9", 339.88, 259.0], ["M9", 339.88, 265.0], ["M9", 339.88, 271.0],
  ["M9", 350.68, 34.0], ["M9", 350.68, 40.0], ["M9", 350.68, 46.0], ["M9", 361.48, 34.0], ["M9", 361.48, 40.0], ["M9", 361.48, 46.0],
  ["M9", 350.68, 84.0], ["M9", 350.68, 90.0], ["M9", 350.68, 96.0], ["M9", 361.48, 84.0], ["M9", 361.48, 90.0], ["M9", 361.48, 96.0],
  ["M9", 350.68, 134.0], ["M9", 350.68, 140.0], ["M9", 350.68, 146.0], ["M9", 361.48, 134.0], ["M9", 361.48, 140.0], ["M9", 361.48, 146.0],
  ["M9", 350.68, 184.0], ["M9", 350.68, 190.0], ["M9", 350.68, 196.0], ["M9", 361.48, 184.0], ["M9", 361.48, 190.0], ["M9", 361.48, 196.0],
  ["M9", 350.68, 234.0], ["M9", 350.68, 240.0], ["M9", 350.68, 246.0], ["M9", 361.48, 234.0], ["M9", 361.48, 240.0], ["M9", 361.48, 246.0],
]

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
