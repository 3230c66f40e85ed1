# each taken spare's arc on its worst path at SS on the final extraction: load, delay and the
# wire to its loads, for the comparison with the floorplan's derivation over the reach
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)

set taken [open $::env(METAL_TAKEN)]
gets $taken
while {[gets $taken line] >= 0} {
  set instance [lindex [split $line \t] 0]
  set output [expr {[string match *_flop $instance] ? "QN" : "Y"}]
  puts "spare $instance/$output"
  report_checks -through [get_pins $instance/$output] -path_delay max -fields {capacitance slew} -digits 1
}
close $taken
