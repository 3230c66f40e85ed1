# ECO round on the routed base top: the patched netlist comes in, new flops join the scan
# chains, new cells go into free sites near their logic, and only the nets that changed are
# routed again. Start cells keep their places and masters.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
set_propagated_clock [all_clocks]
source $::env(ECO_NETLIST_HOOK)
source $::env(ECO_FLOW)/stitch_new.tcl

set block [ord::get_db_block]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_dont_use $::env(DONT_USE_CELLS)

proc cell_state {inst} {
  list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]
}

# nets of new, moved or resized cells, and of cells whose pins changed
proc touched_nets {block start} {
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [lrange [dict get $start $name] 0 1] eq [lrange [cell_state $inst] 0 1]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}

# start cells, fillers aside
set start [dict create]
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]] && ![string match DECAP* [[$inst getMaster] getName]]} {
    dict set start [$inst getName] [cell_state $inst]
  }
}
utl::info FLW 950 "[dict size $start] start cells"

remove_fillers
global_route -start_incremental

# patched logic and its scan flops
set changed [eco_take_netlist $::env(ECO_TARGET_NETLIST)]
utl::info FLW 951 "$changed nets with other pins"
set stitched [eco_stitch $::env(ECO_BASE_CHAINS) {} $::env(ECO_CHAIN_FILE)]
utl::info FLW 952 "$stitched new scan flops stitched"

# Start cells are held while the new ones are legalized and repaired, so that no start cell
# moves or changes its master.
# Nets whose pins stayed are held too, so that repairs buffer only the patched logic.
proc hold_start_cells {block start hold} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
      continue
    }
    if {$hold} {
      $inst setPlacementStatus LOCKED
      set_dont_touch $inst
    } else {
      $inst setPlacementStatus [lindex [dict get $start $name] 2]
      unset_dont_touch $inst
    }
  }
  if {$hold} {
    set ::held_nets {}
    set touched [touched_nets $block $start]
    foreach net [$block getNets] {
      if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
        set_dont_touch $net
        lappend ::held_nets $net
      }
    }
  } else {
    foreach net $::held_nets {
      unset_dont_touch $net
    }
  }
}

# Timing is repaired only once the new nets are routed and extracted: estimates of the start
# wires would call for buffers on paths that meet on the extracted layout.
hold_start_cells $block $start 1
detailed_placement
check_placement -verbose


proc route_again {block start} {
  set touched [touched_nets $block $start]
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 953 "[dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1
}

hold_start_cells $block $start 0
route_again $block $start

# limits, setup and hold on the extracted wires; only new cells and buffers change
proc extract_routed {rules spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
}
extract_routed $rules $::env(RESULTS_DIR)/5_eco_hold.spef
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [cell_state $inst]
}
global_route -start_incremental
hold_start_cells $block $start 1
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_SLACK_MARGIN) -verbose
detailed_placement
hold_start_cells $block $start 0
route_again $block $routed

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
if {![design_is_routed]} {
  utl::error FLW 954 "the ECO left nets unrouted"
}

# start cells that the patch replaced, and cells that came, for the frozen check's exceptions
set changes [open $::env(ECO_CHANGES) w]
set now [dict create]
foreach inst [$block getInsts] {
  dict set now [$inst getName] [[$inst getMaster] getName]
}
dict for {name state} $start {
  if {![dict exists $now $name]} {
    puts $changes "removed [list [string map {\\ ""} $name]] [lindex $state 1]"
  }
}
dict for {name master} $now {
  if {![dict exists $start $name] && ![string match FILLER* $master] && ![string match DECAP* $master]} {
    puts $changes "added [list [string map {\\ ""} $name]] $master"
  }
}
close $changes

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc
