# stage at one corner
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

# Behind a built tree the port budgets follow the mean clock arrival, as in the flow.
if {[setting LAYOUT_PROPAGATED 0]} {
  set ::clock_tree_built 1
}
read_sdc $::env(LAYOUT_SDC)
if {[setting LAYOUT_PROPAGATED 0]} {
  set_propagated_clock [all_clocks]
}

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
switch [setting LAYOUT_PARASITICS placement] {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extraction {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $::env(REPORT_FILE).spef
    read_spef $::env(REPORT_FILE).spef
  }
}

# setup and hold slack
set report [open $::env(REPORT_FILE) w]
puts $report "wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
puts $report "tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts $report "hold wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
puts $report "hold tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] ps"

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
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
puts $report "utilization [format %.1f [expr {100.0 * $area / $core_area}]]%,\
  cell area [format %.0f [expr {double($area) / $dbu / $dbu}]] um2"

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
