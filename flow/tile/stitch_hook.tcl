# spare cells, fixed ahead of every placement
source $::env(FLOW_COMMON)/spares.tcl
spare_cells $::env(SPARE_CLUSTERS) $::env(SPARE_CLOCK_PORT) $::env(SCAN_ENABLE_PORT)

# The pins are fixed by the floorplan, so the flow skips this placement. A quick one
# without timing gives the locations for stitching.
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isPlaced]} {
    incr placed
  }
}
if {$placed < [llength [[ord::get_db_block] getInsts]] / 2} {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

source $::env(FLOW_COMMON)/scan_stitch.tcl
scan_stitch $::env(SCAN_CHAINS) $::env(SCAN_LAST_BARRED) $::env(SCAN_CHAIN_FILE)
