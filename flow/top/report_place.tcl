define_corners ss ff
foreach lib $::env(SS_LIBS) { read_liberty -corner ss $lib }
foreach lib $::env(FF_LIBS) { read_liberty -corner ff $lib }
read_db $::env(PLACED_DB)
read_sdc $::env(PLACED_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# summary
set block [ord::get_db_block]
set cells 0
set slvt 0
set macros 0
set area 0.0
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    incr macros
  } elseif {![string match TAPCELL* [$master getName]]} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "cells %d, SLVT %.1f%%, macros %d, utilization %.1f%%" $cells [expr {100.0 * $slvt / $cells}] \
  $macros [expr {100.0 * $area / $core_area}]]
foreach corner {ss ff} {
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}

# worst paths, with the half perimeter of every net that they cross
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc path_wire {path} {
  set block [ord::get_db_block]
  set total 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr total [net_span [$iterm getNet]]
      }
    } else {
      set bterm [$block findBTerm [get_full_name $pin]]
      if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"} {
        incr total [net_span [$bterm getNet]]
      }
    }
  }
  expr {$total / double([$block getDefUnits])}
}

puts "\nworst setup paths at ss: slack ps, wire um, start, end"
foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 20 -sort_by_slack] {
  puts [format "%8.1f %7.1f  %s  %s" [get_property $path slack] [path_wire $path] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
# failing endpoints by the units that they run between
set units [dict create]
foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set ends {}
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    regsub {[./].*} [get_full_name $pin] {} unit
    lappend ends $unit
  }
  dict incr units [join $ends " to "]
}
puts "\nfailing endpoints at ss by units"
dict for {between count} $units {
  puts [format "%6d  %s" $count $between]
}

puts ""
report_checks -corner ss -path_delay max -fields {capacitance slew fanout} -digits 1
report_checks -corner ff -path_delay min -group_path_count 5 -format end
