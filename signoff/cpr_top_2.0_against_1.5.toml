# Differences of the release 2.0 top from the release 1.5 reference beyond the comparison's
# tolerances, read from the clean sign-off build of release 2.0 (run both-44). The top was laid
# out anew, so its tree, port buffers, repeaters and hold buffers differ. Every arc stays within
# the port budgets, which sign-off times and which are those of 1.5. The bounds are the largest
# differences of that build rounded up to whole ps. The integration notes state each difference
# for the chip.

[[stated]]
corners = ["ss"]
classes = ["clock arrival"]
clock = "clk"
ports = ["mean"]
largest_ps = 11
reason = "the mean arrival of clk at the registers is 10.1 ps earlier at SS and 1.1 ps at FF, since the late groups behind the SRAM clock buffers are gone and the tree was built anew"

[[stated]]
corners = ["ss", "ff"]
classes = ["clock insertion"]
clock = "clk"
ports = ["clk"]
largest_ps = 33
reason = "the earliest and latest registers of the new tree; the skew over all flops fell from 58.3 to 29.0 ps at SS"

[[stated]]
corners = ["ss", "ff"]
classes = ["clock insertion"]
clock = "ring_clk"
ports = ["ring_clk"]
largest_ps = 31
reason = "the ring's tree was built anew with REFUSED as an RTL register; its mean arrival moved by +1.2 ps at SS and +5.8 ps at FF"

[[stated]]
corners = ["ss", "ff"]
classes = ["clock-to-output", "clock-to-output (early)"]
clock = "clk"
ports = ["fec_*"]
largest_ps = 62
reason = "each output register's clock arrival and its path to the pin were laid out anew, inside the output budget of 400 ps"

[[stated]]
corners = ["ss", "ff"]
classes = ["setup", "hold"]
clock = "clk"
ports = ["eq_*"]
largest_ps = 101
reason = "each input's port buffer, repeaters and hold buffers were placed anew, so its setup and hold arcs move together, inside the input budget of 356 ps"

[[stated]]
corners = ["ss", "ff"]
classes = ["clock-to-output", "clock-to-output (early)"]
clock = "clk"
ports = ["scan_out*"]
largest_ps = 97
reason = "the chains' last flops and their wires to the pins were placed anew; the shift mode's budget is 5 ns"

[[stated]]
corners = ["ss", "ff"]
classes = ["setup", "hold"]
clock = "clk"
ports = ["scan_in*"]
largest_ps = 52
reason = "the chains' first flops and their wires from the pins were placed anew; the shift mode's budget is 5 ns"

[[stated]]
corners = ["ss", "ff"]
classes = ["setup", "hold"]
clock = "clk"
ports = ["scan_en"]
largest_ps = 284
reason = "scan_en's buffer tree, which the constraints bound only at 10 ns, was built anew"

[[stated]]
corners = ["ss", "ff"]
classes = ["setup", "hold"]
clock = "ring_clk"
ports = ["scan_en"]
largest_ps = 123
reason = "scan_en's buffer tree, which the constraints bound only at 10 ns, was built anew"

[[stated]]
corners = ["ss", "ff"]
classes = ["combinational", "combinational (early)"]
clock = "scan_en"
ports = ["scan_out*"]
largest_ps = 332
reason = "chain 33 ends in a spare flop whose scan output passes an AND with scan_en, so scan_out[33] follows scan_en's new buffer tree; the shift mode's budget is 5 ns"

[[stated]]
corners = ["ss", "ff"]
classes = ["clock-to-output", "clock-to-output (early)"]
clock = "ring_clk"
ports = ["ring_out_*"]
largest_ps = 64
reason = "the ring domain was laid out anew; the ring ports' budget is 5 ns"

[[stated]]
corners = ["ss", "ff"]
classes = ["setup", "hold"]
clock = "ring_clk"
ports = ["ring_in_*", "ring_rst_n", "scan_in*"]
largest_ps = 28
reason = "the ring domain was laid out anew; the ring ports' budget is 5 ns"
