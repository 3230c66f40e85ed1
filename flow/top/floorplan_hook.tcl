source $::env(TOP_FLOW)/floorplan_procs.tcl
source $::env(FLOORPLAN_DIR)/keepout.tcl
source $::env(FLOORPLAN_DIR)/pins.tcl

# scan flops in place of the plain ones, before the taps and the grid
source $::env(FLOW_COMMON)/scan_swap.tcl
scan_swap $::env(SCAN_ENABLE_PORT)
