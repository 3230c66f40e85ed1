# Differences of the release 2.1 top from the release 2.0 reference beyond the comparison's
# tolerances, read from the first sign-off build of the release 2.1 top (run top-46). The top was
# laid out anew from the RTL with the ring node's frame alignment, so its tree, port buffers,
# repeaters and hold buffers differ. Every arc stays within the port budgets, which sign-off
# times and which are those of 2.0. The bounds are the largest differences of that build rounded
# up to whole ps. The integration notes state each difference for the chip.

[[stated]]
corners = ["ss", "ff"]
classes = ["clock arrival"]
clock = "clk"
ports = ["mean"]
largest_ps = 37
reason = "the mean arrival of clk at the registers is 36.2 ps later at SS and 15.6 ps at FF, since the top's tree was built anew"

[[stated]]
corners = ["ss", "ff"]
classes = ["clock insertion"]
clock = "clk"
ports = ["clk"]
largest_ps = 46
reason = "the earliest and latest registers of the new tree, which lies later as a whole"

[[stated]]
corners = ["ss", "ff"]
classes = ["clock insertion"]
clock = "ring_clk"
ports = ["ring_clk"]
largest_ps = 26
reason = "the ring's tree was built anew; its mean arrival moved by -5.7 ps at SS and -2.6 ps at FF"

[[stated]]
corners = ["ss", "ff"]
classes = ["clock-to-output", "clock-to-output (early)"]
clock = "clk"
ports = ["fec_*"]
largest_ps = 83
reason = "each output register's clock arrival and its path to the pin were laid out anew, inside the output budget of 400 ps"

[[stated]]
corners = ["ss", "ff"]
classes = ["setup", "hold"]
clock = "clk"
ports = ["eq_*"]
largest_ps = 149
reason = "each input's port buffer, repeaters and hold buffers were placed anew against the later tree, so its setup and hold arcs move together, inside the input budget of 356 ps"

[[stated]]
corners = ["ss", "ff"]
classes = ["setup"]
clock = "clk"
ports = ["rst_n"]
largest_ps = 35
reason = "the reset synchronizer and its path from the pin were placed anew against the later tree; the reset is asynchronous at the pin"

[[stated]]
corners = ["ss", "ff"]
classes = ["clock-to-output", "clock-to-output (early)"]
clock = "clk"
ports = ["scan_out*"]
largest_ps = 102
reason = "the chains' last flops and their wires to the pins were placed anew; the shift mode's budget is 5 ns"

[[stated]]
corners = ["ss", "ff"]
classes = ["setup", "hold"]
clock = "clk"
ports = ["scan_in*"]
largest_ps = 69
reason = "the chains' first flops and their wires from the pins were placed anew; the shift mode's budget is 5 ns"

[[stated]]
corners = ["ss", "ff"]
classes = ["setup", "hold"]
clock = "clk"
ports = ["scan_en"]
largest_ps = 235
reason = "scan_en's buffer tree, which the constraints bound only at 10 ns, was built anew"

[[stated]]
corners = ["ss", "ff"]
classes = ["setup", "hold"]
clock = "ring_clk"
ports = ["scan_en"]
largest_ps = 310
reason = "scan_en's buffer tree, which the constraints bound only at 10 ns, was built anew"

[[stated]]
corners = ["ss", "ff"]
classes = ["combinational", "combinational (early)"]
clock = "scan_en"
ports = ["scan_out*"]
largest_ps = 88
reason = "chain 33 ends in a spare flop whose scan output passes an AND with scan_en, so scan_out[33] follows scan_en's new buffer tree; the shift mode's budget is 5 ns"

[[stated]]
corners = ["ss", "ff"]
classes = ["clock-to-output", "clock-to-output (early)"]
clock = "ring_clk"
ports = ["ring_out_*", "scan_out*"]
largest_ps = 49
reason = "the ring domain and its chain's last flop were laid out anew; the ring ports' budget is 5 ns"

[[stated]]
corners = ["ss", "ff"]
classes = ["setup", "hold"]
clock = "ring_clk"
ports = ["ring_in_*", "ring_rst_n"]
largest_ps = 29
reason = "the ring domain was laid out anew with the node's two alignment registers on ring_in_valid; the ring ports' budget is 5 ns"
