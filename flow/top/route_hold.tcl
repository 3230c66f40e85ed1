# Hold is repaired once more on the routed wires, since the estimates before routing put the
# hold slack 10 to 50 ps below what extraction gives (run top-11). The repairs before routing
# aim below zero, and this one brings every endpoint to the flow's margin on extracted wires.
source $::env(FLOW_COMMON)/clock_nets.tcl
set block [ord::get_db_block]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(RESULTS_DIR)/5_2_route_hold.spef

proc extract_routed {rules spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
}

# cells and places before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

extract_routed $rules $spef
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_SLACK_MARGIN) -verbose
source $::env(FLOW_COMMON)/hold_at_load.tcl
utl::info FLW 961 "[move_hold_cells $block $::env(HOLD_AT_LOAD_DISTANCE)] hold cells moved to their loads"

# repeaters that the repairs made of delay cells become plain buffers, as before global routing
set buffer [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
set sized 0
foreach inst [$block getInsts] {
  if {[string match HB* [[$inst getMaster] getName]] && ![regexp {^hold[0-9]+$} [$inst getName]]
      && ![drives_clock $inst]} {
    $inst swapMaster $buffer
    incr sized
  }
}
utl::info FLW 964 "$sized repeaters back to $::env(PORT_BUFFER_CELL)"
detailed_placement

# nets of new, moved or resized cells lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 960 "[dict size $touched] nets routed again after the hold repair"
global_route -end_incremental
detailed_route {*}$::all_args
check_placement -verbose

# final repair against crosstalk (flow/common/route_crosstalk.tcl)
source $::env(FLOW_COMMON)/route_crosstalk.tcl

# one tie cell for each SRAM's write mask; only those nets are routed again
source $::env(TOP_FLOW)/tie_merge.tcl
global_route -start_incremental
foreach net [merge_mask_ties $block] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route {*}$::all_args
check_placement -verbose

# The chip counts the stream inputs' budget from the mean arrival over the registers of both
# levels, which the tiles' registers put about 5 ps below the top's own at FF, and flat timing
# read their hold 6.6 ps below the top's alone, 3.4 ps against its floor of 5 ps (run both-47).
# Those inputs alone get their hold repaired once more as if their data came
# ROUTE_HOLD_PORT_OFFSET earlier. Every other endpoint's plain hold is positive here, and a
# margin below 0 pads no end that meets it, so no other is touched.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
extract_routed $rules $::env(RESULTS_DIR)/5_2_route_ports.spef
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set core [at_mean_arrival clk]
set stream_in [get_ports {eq_valid eq_pilot eq_data[*]}]
global_route -start_incremental
set_input_delay {*}$core -min -$::env(ROUTE_HOLD_PORT_OFFSET) $stream_in
repair_timing -hold -hold_margin -1 -verbose
set_input_delay {*}$core -min 0 $stream_in
utl::info FLW 962 "[move_hold_cells $block $::env(HOLD_AT_LOAD_DISTANCE)] stream input hold cells moved to their loads"
detailed_placement
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 963 "[dict size $touched] nets routed again after the stream inputs' hold repair"
global_route -end_incremental
detailed_route {*}$::all_args
check_placement -verbose
