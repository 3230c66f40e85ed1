# mean clock arrival at the registers of a routed level, at one corner
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)

set report [open $::env(MEANS_FILE) w]
foreach clock $::env(MEANS_CLOCKS) {
  puts $report "$clock [format %.1f [mean_clock_arrival $clock]]"
}
close $report
