# Placement and the repairs price the power of a random test at the tile's ports, a percent
# of it against a percent of area. At that price placement also lines the registers up along
# their clock, which shortens the leaves of the tree. The test ends with each session, so
# placement, the clock tree step and global routing each read this file.
set_power_test -vectorless
set_opt_config -area_per_power 1
