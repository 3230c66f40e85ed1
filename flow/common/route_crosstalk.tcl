# Final repair against crosstalk on the routed level (release 1.3): setup at SS and hold at FF
# are repaired under the layout tool's coupling model (aim at sign-off with coupling as
# sign-off finds it, fitted terms off; the state that the crosstalk check times) on extracted
# wires, on the nets and paths that the model names, to CROSSTALK_SETUP_MARGIN and
# CROSSTALK_HOLD_MARGIN. A power recovery follows under the same model: SLVT cells go back to
# LVT where the slack allows (a cell of the same footprint, so wires stay). The layout tool's
# procedures live with the tools (LAYOUT_CROSSTALK_HOOK).
source $::env(FLOW_COMMON)/clock_nets.tcl
source $::env(LAYOUT_CROSSTALK_HOOK)
set block [ord::get_db_block]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set cures_off $::env(CROSSTALK_CURES_OFF)
set setup_margin $::env(CROSSTALK_SETUP_MARGIN)
set hold_margin $::env(CROSSTALK_HOLD_MARGIN)

proc count_cells {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {![string match {*TAP*} [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

set before [count_cells $block]
set area_per_period $::env(CROSSTALK_AREA_PER_PERIOD)

# functional mode only: the shift paths keep their plain repair
set_case_analysis 0 [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)
# delay cells as repeaters are the weak drivers of long wires that the model charges most
if {[info exists ::env(CROSSTALK_DELAY_CELLS)]} {
  set_dont_use $::env(CROSSTALK_DELAY_CELLS)
}
crosstalk_repair $rules $setup_margin $hold_margin $cures_off $area_per_period \
  $::env(CROSSTALK_ROUNDS)
utl::info FLW 970 "crosstalk repair: cells $before -> [count_cells $block]"

# power recovery by threshold voltage, still under the model, on the wires as they are now:
# SLVT cells go back to LVT where the slack through them stays at the setup margin
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $::env(RESULTS_DIR)/5_2_route_crosstalk.spef
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(RESULTS_DIR)/5_2_route_crosstalk.spef
}
source $::env(FLOW_COMMON)/vt_recover.tcl
# A swap slows the cell's own paths, which the check at its pins sees, and moves the timing
# windows of its neighbours, which it does not: the swaps keep a guard above the margin, and
# a second repair under the model mends what the moved windows cost.
lassign [recover_slvt [expr {$setup_margin + $::env(CROSSTALK_RECOVER_GUARD)}]] swapped tried
utl::info FLW 971 "power recovery: $swapped of $tried SLVT cells back to LVT"
# repeaters that the repair made of delay cells become plain buffers, and their nets are routed
# again, before the second repair
if {[info exists ::env(PORT_BUFFER_CELL)]} {
  set buffer [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
  set swapped {}
  global_route -start_incremental
  foreach inst [$block getInsts] {
    if {[string match HB* [[$inst getMaster] getName]] && ![regexp {^hold[0-9]+$} [$inst getName]]
        && ![drives_clock $inst]} {
      $inst swapMaster $buffer
      lappend swapped $inst
    }
  }
  detailed_placement
  set nets [dict create]
  foreach inst $swapped {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
  utl::info FLW 973 "[llength $swapped] repeaters back to $::env(PORT_BUFFER_CELL)"
}

set before [count_cells $block]
crosstalk_repair $rules $setup_margin $hold_margin $cures_off $area_per_period \
  $::env(CROSSTALK_ROUNDS)
utl::info FLW 972 "crosstalk repair after the recovery: cells $before -> [count_cells $block]"
crosstalk_plain $cures_off
unset_case_analysis [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)
check_placement -verbose
