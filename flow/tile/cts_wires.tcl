source $::env(TILE_LAYOUT_OPTIONS)

# The clock routes on M4 to M6, while the platform estimates clock wires at 51 ohm/um, as
# on a thin layer. The tree builder and the repairs after it take M5 (19 ohm/um) instead.
set_wire_rc -clock -layer M5
