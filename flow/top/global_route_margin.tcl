source $::env(TOP_FLOW)/sram_access.tcl

# The repairs on global routes time the tiles' arcs late by STAR_LATE_DERATE instead of the
# constraints' 5%. At 1.2 that is about 50 ps on the star's paths out of the tiles, which the
# coupling model takes from them after routing, so those repairs size and buffer the star's long
# wires for it. The hook after global routing puts the constraints' derate back.
set_timing_derate -late -cell_delay $::env(STAR_LATE_DERATE) [get_cells u_tile_*]
