# stage at one corner
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(LAYOUT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# setup slack
set report [open $::env(REPORT_FILE) w]
puts $report "wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
puts $report "tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"

# cell mix and utilization, without taps and fill
set block [ord::get_db_block]
set cells 0
set slvt 0
set flops 0
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[string match *DF* [$master getName]]} {
    incr flops
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
puts $report "cells $cells, flops $flops, SLVT [format %.1f [expr {100.0 * $slvt / $cells}]]%"
puts $report "utilization [format %.1f [expr {100.0 * $area / $core_area}]]%"

# worst endpoints with their logic depth, the cells between the launching and the
# capturing register or port
puts $report ""
puts $report [format "%9s  %6s  %-50s %s" "slack/ps" levels startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 30 -sort_by_slack] {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set ends {}
  foreach pin [list $start $end] {
    if {![get_property $pin is_port]} {
      lappend ends [get_full_name [$pin instance]]
    }
  }
  set passed {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_full_name [$pin instance]] ni $ends} {
      dict set passed [get_full_name [$pin instance]] 1
    }
  }
  puts $report [format "%9.1f  %6d  %-50s %s" [sta::time_sta_ui [$path_end slack]] \
    [dict size $passed] [get_full_name $start] [get_full_name $end]]
}
close $report
