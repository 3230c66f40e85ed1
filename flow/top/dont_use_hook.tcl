# The flow's floorplan and post-placement repairs do not read the list of barred cells
# themselves, and would swap flops to SLVT. The list is set ahead of them.
set_dont_use $::env(DONT_USE_CELLS)
