# ECO round on the routed base top: the patched netlist comes in, new flops join the scan
# chains, new cells go into free sites near their logic, and only the nets that changed are
# routed again. Start cells keep their places and masters.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
set_propagated_clock [all_clocks]
source $::env(ECO_NETLIST_HOOK)
source $::env(ECO_FLOW)/stitch_new.tcl
source $::env(ECO_FLOW)/clock_leaves.tcl
source $::env(ECO_FLOW)/spares.tcl

set block [ord::get_db_block]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_dont_use $::env(DONT_USE_CELLS)
# the delay cells serve hold alone: as repeaters they are the weak drivers of long wires
set delay_cells {HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}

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

# Spare cells serve no logic, so the update would take them out. They are held as they are and
# kept for fixes in the metal layers alone.
utl::info FLW 968 "[spare_record $block $::env(ECO_SPARES_START)] spare cells at the start"
hold_spares $block 0

remove_fillers
global_route -start_incremental

# patched logic and its scan flops
set changed [eco_take_netlist $::env(ECO_TARGET_NETLIST)]
utl::info FLW 951 "$changed nets with other pins"
set stitched [eco_stitch $::env(ECO_BASE_CHAINS) {} $::env(ECO_CHAIN_FILE)]
utl::info FLW 952 "$stitched new scan flops stitched"
utl::info FLW 964 "[hold_spares $block 1] nets on the spares' pins held"

# Start cells are held while the new ones are legalized and repaired, so that no start cell
# moves or changes its master.
# Nets whose pins stayed are held too, so that repairs buffer only the patched logic.
# Start gates that drive the patch's nets stay free to be resized and legalized: the patch can
# give a weak gate of the base a long wire to its new loads, which nothing else can mend.
proc release_drivers {block start} {
  set ::released [dict create]
set ::hold_nets 1

# gates of the base on the paths that still miss the setup margin, which run through the patch
proc release_late_paths {block start {margin ""} {patch_only 1}} {
  if {$margin eq ""} {
    set margin $::env(ECO_SETUP_MARGIN)
  }
  set added 0
  foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 \
      -slack_max $margin] {
    set names {}
    set through_patch 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL"} {
        continue
      }
      if {![dict exists $start [$inst getName]]} {
        set through_patch 1
      } else {
        lappend names [$inst getName]
      }
    }
    if {$patch_only && !$through_patch} {
      continue
    }
    foreach name $names {
      set master [[$block findInst $name] getMaster]
      if {![dict exists $::released $name] && ![$master isBlock]
          && ![regexp {^(SDF|DFF|ICG|DHL|DLL|BUFx(12|16|24)f?_)} [$master getName]]} {
        dict set ::released $name 1
        incr added
      }
    }
  }
  return $added
}
  dict for {name net} [touched_nets $block $start] {
    if {[$net getSigType] eq "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set inst [[$net getFirstOutput] getInst]
    set master [$inst getMaster]
    if {[dict exists $start [$inst getName]] && ![$master isBlock]
        && ![regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]} {
      dict set ::released [$inst getName] 1
    }
  }
  return [dict size $::released]
}
set ::released [dict create]

proc hold_start_cells {block start hold} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] || [dict exists $::released $name] || [string match spare_* $name]} {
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
      if {$::hold_nets && ![$net isSpecial] && ![dict exists $touched [$net getName]]
          && ![dict exists $::spare_nets [$net getName]]} {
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
utl::info FLW 959 "[release_drivers $block $start] start gates drive nets of the patch and may be resized"

# New cells start at the middle of the pins that they join. Where the rows there are full, the
# start gates around them may shift a little, so that the new cells stay beside their logic;
# registers, clock cells and the tiles stay where they are.
proc pin_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"
        || [llength [$net getITerms]] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lassign [[$other getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return ""
  }
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] || [$inst isFixed]} {
    continue
  }
  set centre [pin_centre $inst]
  if {$centre ne ""} {
    $inst setLocation {*}$centre
  }
}
utl::info FLW 958 "[hang_new_registers $block $start $::env(ECO_CLOCK_LEAF_REACH) $::env(ECO_CLOCK_LEAF_LOAD)]\
  leaf buffers for the new registers"
hold_start_cells $block $start 1
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $start [$inst getName]] && ![$master isBlock] && [$inst getPlacementStatus] eq "LOCKED"
      && ![regexp {^(SDF|DFF|ICG|DHL|DLL|TAP)} [$master getName]] && ![string match clk* [$inst getName]]
      && ![string match spare_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement -max_displacement $::env(ECO_MAX_DISPLACEMENT)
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
set registers {}
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    lappend registers $inst
  }
}
utl::info FLW 962 "clock slew [format %.1f [register_clock_slew $registers]] ps on the extracted wires"
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [cell_state $inst]
}
global_route -start_incremental
hold_start_cells $block $start 1
set_dont_use $delay_cells
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_SLACK_MARGIN) -verbose
detailed_placement
hold_start_cells $block $start 0
route_again $block $routed

# repair under the layout tool's coupling model, as at the end of the base's routing; start
# cells and their untouched nets stay held, so that only the patch's nets get new cells
# From here on the repairs may buffer nets of the base too, for the misses that the patch's
# routes and cells bring to base paths; start cells stay as they are.
set ::hold_nets 0
source $::env(LAYOUT_CROSSTALK_HOOK)
set_case_analysis 0 [get_ports scan_en]

# gates of the base on paths that the patch's routes push under the bar may be resized too
extract_routed $rules $::env(RESULTS_DIR)/5_eco_coupled.spef
crosstalk_coupled $::env(CROSSTALK_CURES_OFF)
utl::info FLW 965 "[release_late_paths $block $start 0 0] start gates on paths under the bar may be resized"
hold_start_cells $block $start 1
crosstalk_repair $rules $::env(CROSSTALK_SETUP_MARGIN) $::env(CROSSTALK_HOLD_MARGIN) $::env(CROSSTALK_CURES_OFF) \
  $::env(CROSSTALK_AREA_PER_PERIOD) $::env(CROSSTALK_ROUNDS)
hold_start_cells $block $start 0
crosstalk_plain $::env(CROSSTALK_CURES_OFF)
unset_case_analysis [get_ports scan_en]
if {![design_is_routed]} {
  utl::error FLW 955 "the repair under the coupling model left nets unrouted"
}

# the repair under the model may cost plain slack on held paths: plain limits, setup and hold
# are repaired once more on the wires as they are now
extract_routed $rules $::env(RESULTS_DIR)/5_eco_final.spef
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [cell_state $inst]
}
global_route -start_incremental
hold_start_cells $block $start 1
repair_price $::env(CROSSTALK_AREA_PER_PERIOD)
set_dont_use $delay_cells
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
hold_start_cells $block $start 0
utl::info FLW 963 "[release_late_paths $block $start] more start gates on late paths through the patch may be resized"
hold_start_cells $block $start 1
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_SLACK_MARGIN) -verbose
repair_price 1.2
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
  } elseif {[[$block findInst $name] getLocation] ne [lindex $state 0]} {
    puts $changes "moved [list [string map {\\ ""} $name]] [dict get $now $name]"
  } elseif {[dict get $now $name] ne [lindex $state 1]} {
    puts $changes "resized [list [string map {\\ ""} $name]] [dict get $now $name]"
  }
}
dict for {name master} $now {
  if {![dict exists $start $name] && ![string match FILLER* $master] && ![string match DECAP* $master]} {
    puts $changes "added [list [string map {\\ ""} $name]] $master"
  }
}
close $changes

# every spare as at the start, and none used
spare_record $block $::env(ECO_SPARES_RESULT)
if {[catch {exec python3 $::env(ECO_FLOW)/spare_check.py --base $::env(ECO_SPARES_START) \
    --result $::env(ECO_SPARES_RESULT)} report]} {
  puts $report
  utl::error FLW 969 "spare cells differ between the start and the result"
}
puts $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc
