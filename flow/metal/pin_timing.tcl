# slack at the pins that the metal revision changed, in one mode at one corner, on the final
# extraction: the REFUSED flop's inputs, the read data registers and the chain links around it
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)

set side $::env(PIN_SIDE)
set report [open $::env(REPORT_FILE) w]
set worst ""
foreach name $::env(PIN_LIST) {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    utl::error FLW 1030 "no pin $name"
  }
  set paths [find_timing_paths -to $pin -path_delay $side -group_path_count 1]
  if {![llength $paths]} {
    puts $report "[get_full_name $pin] unconstrained"
    set worst -inf
    continue
  }
  set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
  puts $report "[get_full_name $pin] [format %.1f $slack] ps"
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
puts $report "worst [format %.1f $worst] ps"
puts $report "design [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]]] ps"
close $report
