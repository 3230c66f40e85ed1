# libraries of one corner
foreach lib [expr {[info exists ::env(LAYOUT_LIBS)] ? $::env(LAYOUT_LIBS) : ""}] {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# Liberty at that corner, on the routed tree and the final extraction
# The SDC has no driving cells, which the model would count into every arc, and no
# derates, which the level above applies to the block's arcs once more.
if {[info exists ::env(VIEW_LIB)]} {
  read_sdc $::env(LAYOUT_SDC)
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  if {[info exists ::env(VIEW_CROSSTALK_HOOK)]} {
    # a view for the level above's crosstalk analysis: the block's own paths timed under the
    # coupling model, in the state that the crosstalk check times (see flow/checks/crosstalk.tcl)
    read_spef -keep_capacitive_coupling $::env(LAYOUT_SPEF)
    source $::env(VIEW_CROSSTALK_HOOK)
    crosstalk_timing coupled
  } else {
    read_spef $::env(LAYOUT_SPEF)
  }
  write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_LIB)
}
