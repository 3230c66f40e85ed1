# Port buffers and repeaters that the repairs turned into delay cells drive long wires: they
# become plain buffers again, and the port buffers are held, so that hold delay goes to the
# far end of the wire.
source $::env(FLOW_COMMON)/clock_nets.tcl

# the constraints' late derate on the tiles' arcs again (flow/top/global_route_margin.tcl)
set_timing_derate -late -cell_delay 1.05 [get_cells u_tile_*]

set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
set sized 0
global_route -start_incremental
foreach inst [$block getInsts] {
  set port_buffer [regexp {^(input|output)[0-9]+$} [$inst getName]]
  if {[string match HB* [[$inst getMaster] getName]] && ![regexp {^hold[0-9]+$} [$inst getName]]
      && ![drives_clock $inst]} {
    $inst swapMaster $buffer
    incr sized
  }
  if {$port_buffer} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# hold cells of the repairs before routing go to their loads (flow/common/hold_at_load.tcl)
source $::env(FLOW_COMMON)/hold_at_load.tcl
set moved [move_hold_cells $block $::env(HOLD_AT_LOAD_DISTANCE)]
detailed_placement
global_route -end_incremental
utl::info FLW 962 "$sized port buffers and repeaters back to $::env(PORT_BUFFER_CELL), $moved hold cells moved to their loads"
write_guides $::env(RESULTS_DIR)/route.guide
