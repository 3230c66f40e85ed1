# Spare cells for metal-only fixes: clusters on a regular grid over the free rows, placed and
# fixed before global placement. Each cluster holds the level's most used small gates, an x4
# buffer, a scan flop behind its own clock gate and its own tie cells. The flop shifts with its
# chain and holds in the functional mode.
#
# The timer takes a clock gate whose functional enable is a constant 0 as closed even while its
# test enable is high, so a tied enable would leave the flop unclocked in shift, and the flop
# after it with untimed data. Both enables are on the scan enable, which holds the functional
# one low in the functional mode. The flop's scan output passes an AND with the scan enable, so
# that in the functional mode the next flop's scan input is a constant, not data from an
# unclocked flop, and the flop lies outside every functional cone.

proc spare_most_used {counts pattern} {
  set best ""
  set most 0
  foreach master [lsort [dict keys $counts]] {
    if {[regexp $pattern $master] && [dict get $counts $master] > $most} {
      set best $master
      set most [dict get $counts $master]
    }
  }
  if {$best eq ""} {
    utl::error FLW 981 "no master of the netlist matches $pattern"
  }
  return $best
}

proc spare_masters {block} {
  set counts {}
  foreach inst [$block getInsts] {
    dict incr counts [[$inst getMaster] getName]
  }
  set inverter [spare_most_used $counts {^INVx[0-9]+_ASAP7_75t_}]
  regexp {_ASAP7_75t_(\w+)$} $inverter -> vt
  return [list \
    inv_0 $inverter inv_1 $inverter \
    nand2_0 [spare_most_used $counts {^NAND2x}] nand2_1 [spare_most_used $counts {^NAND2x}] \
    nor2_0 [spare_most_used $counts {^NOR2x}] nor2_1 [spare_most_used $counts {^NOR2x}] \
    aoi [spare_most_used $counts {^AOI[0-9]+x}] oai [spare_most_used $counts {^OAI[0-9]+x}] \
    buf BUFx4_ASAP7_75t_$vt \
    flop [spare_most_used $counts {^SDFHx}] \
    gate [spare_most_used $counts {^ICGx}] \
    scan [spare_most_used $counts {^AND2x}] \
    tielo TIELOx1_ASAP7_75t_$vt tiehi TIEHIx1_ASAP7_75t_$vt]
}

# rows by their place in the stack of row heights, to find the rows beside a point quickly
proc spare_row_index {block} {
  set rows [$block getRows]
  set height [[[lindex $rows 0] getSite] getHeight]
  set base [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] yMin }]]
  set index [dict create height $height base $base]
  foreach row $rows {
    dict lappend index [expr {([[$row getBBox] yMin] - $base) / $height}] $row
  }
  return $index
}

proc spare_rows_between {index low high} {
  set height [dict get $index height]
  set base [dict get $index base]
  set rows {}
  for {set level [expr {int(floor(($low - $base) / double($height)))}]} \
      {$level * $height + $base < $high} {incr level} {
    if {[dict exists $index $level]} {
      lappend rows {*}[dict get $index $level]
    }
  }
  return $rows
}

# occupied spans of each row, from the instances already placed
proc spare_occupied {block index} {
  set spans {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach row [spare_rows_between $index [$box yMin] [$box yMax]] {
      set row_box [$row getBBox]
      if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax]} continue
      if {[$box xMax] <= [$row_box xMin] || [$box xMin] >= [$row_box xMax]} continue
      dict lappend spans [$row getName] [list [$box xMin] [$box xMax]]
    }
  }
  return $spans
}

# the free start nearest to x for a run of the given width in one row, or "" if none lies
# within reach
proc spare_fit {row spans x width reach} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [$box xMin]
  set busy [lsort -integer -index 0 $spans]
  set best ""
  set gaps {}
  set start $origin
  foreach span $busy {
    lassign $span low high
    if {$low > $start} {
      lappend gaps [list $start $low]
    }
    set start [expr {max($start, $high)}]
  }
  lappend gaps [list $start [$box xMax]]
  foreach gap $gaps {
    lassign $gap low high
    set low [expr {$origin + (($low - $origin + $site - 1) / $site) * $site}]
    if {$high - $low < $width} continue
    set wanted [expr {$origin + round(($x - $width / 2.0 - $origin) / $site) * $site}]
    set place [expr {min(max($wanted, $low), $high - $width)}]
    set place [expr {$origin + (($place - $origin) / $site) * $site}]
    set distance [expr {abs($place + $width / 2.0 - $x)}]
    if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 1])} {
      set best [list $place $distance]
    }
  }
  return [expr {$best eq "" ? "" : [lindex $best 0]}]
}

# the rows and starts for a cluster near a point, or "" where none fits within reach
proc spare_spot {index spans x y width reach rise} {
  set rows {}
  foreach row [spare_rows_between $index [expr {$y - $rise - [dict get $index height]}] [expr {$y + $rise}]] {
    set box [$row getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {abs($centre - $y) <= $rise} {
      lappend rows [list [expr {abs($centre - $y)}] [$row getName] $row]
    }
  }
  foreach entry [lsort -real -index 0 [lsort -index 1 $rows]] {
    set row [lindex $entry 2]
    set busy [expr {[dict exists $spans [$row getName]] ? [dict get $spans [$row getName]] : {}}]
    set start [spare_fit $row $busy $x $width $reach]
    if {$start ne ""} {
      return [list $row $start]
    }
  }
  return ""
}

# A grid point may take a row up to half a pitch above or below it, so that the channels
# between macros, narrower than a pitch, get clusters too; along the row it stays within a
# quarter pitch.
proc spare_points {block index spans pitch width} {
  set core [$block getCoreArea]
  set points {}
  for {set y [expr {[$core yMin] + $pitch / 2.0}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
    for {set x [expr {[$core xMin] + $pitch / 2.0}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
      set spot [spare_spot $index $spans $x $y $width [expr {$pitch / 4.0}] [expr {$pitch / 2.0}]]
      if {$spot ne ""} {
        lappend points [list $x $y {*}$spot]
        lassign $spot row start
        dict lappend spans [$row getName] [list $start [expr {$start + $width}]]
      }
    }
  }
  return $points
}

proc spare_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 982 "[[$inst getMaster] getName] has no pin $pin"
  }
  odb::dbITerm_connect $iterm $net
}

proc spare_cells {clusters clock_port enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set masters [spare_masters $block]
  set width 0
  dict for {kind name} $masters {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      utl::error FLW 983 "no master $name for the spare $kind"
    }
    dict set masters $kind $master
    incr width [$master getWidth]
  }
  set clock [[$block findBTerm $clock_port] getNet]
  set enable [[$block findBTerm $enable_port] getNet]

  # the pitch that puts about the wanted number of clusters on free rows
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {$area + double([$box dx]) * [$box dy]}]
  }
  set index [spare_row_index $block]
  set spans [spare_occupied $block $index]
  # The free rows cover only part of the core at the top, so the pitch is searched: coarser
  # while too many points land on rows, finer while too few, each turn halving the step.
  set pitch [expr {sqrt($area / $clusters)}]
  set factor 1.08
  set last 0
  for {set step 0} {$step < 60} {incr step} {
    set points [spare_points $block $index $spans $pitch $width]
    set count [llength $points]
    if {$count >= $clusters && $count <= 1.1 * $clusters} break
    set way [expr {$count < $clusters ? -1 : 1}]
    if {$last != 0 && $way != $last} {
      set factor [expr {sqrt($factor)}]
    }
    set last $way
    set pitch [expr {$way < 0 ? $pitch / $factor : $pitch * $factor}]
  }
  if {[llength $points] < $clusters} {
    utl::error FLW 986 "no pitch puts $clusters spare clusters on free rows"
  }

  set dbu [$block getDefUnits]
  set number 0
  foreach point $points {
    lassign $point x y row start
    set cluster [format %02d $number]
    set orient [$row getOrient]
    set row_y [[$row getBBox] yMin]
    set busy [expr {[dict exists $spans [$row getName]] ? [dict get $spans [$row getName]] : {}}]
    set cells {}
    set at $start
    dict for {kind master} $masters {
      set inst [odb::dbInst_create $block $master spare_${cluster}_$kind]
      $inst setOrient $orient
      $inst setLocation $at $row_y
      $inst setPlacementStatus FIRM
      dict set cells $kind $inst
      set at [expr {$at + [$master getWidth]}]
    }
    dict lappend spans [$row getName] [list $start $at]

    # ties to every gate input and the flop's data
    set low [odb::dbNet_create $block spare_${cluster}_lo]
    set high [odb::dbNet_create $block spare_${cluster}_hi]
    spare_connect [dict get $cells tielo] L $low
    spare_connect [dict get $cells tiehi] H $high
    foreach kind {inv_0 inv_1 nand2_0 nand2_1 aoi buf} {
      set inst [dict get $cells $kind]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          odb::dbITerm_connect $iterm $low
        }
      }
    }
    foreach kind {nor2_0 nor2_1 oai} {
      set inst [dict get $cells $kind]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          odb::dbITerm_connect $iterm $high
        }
      }
    }

    # the flop behind its own gate, on the clock and the scan enable
    set gate [dict get $cells gate]
    set flop [dict get $cells flop]
    set scan [dict get $cells scan]
    set gated [odb::dbNet_create $block spare_${cluster}_gclk]
    set output [odb::dbNet_create $block spare_${cluster}_qn]
    set scan_out [odb::dbNet_create $block spare_${cluster}_so]
    spare_connect $gate CLK $clock
    spare_connect $gate ENA $enable
    spare_connect $gate SE $enable
    spare_connect $gate GCLK $gated
    spare_connect $flop CLK $gated
    spare_connect $flop D $low
    spare_connect $flop SE $enable
    spare_connect $flop QN $output
    spare_connect $scan A $output
    spare_connect $scan B $enable
    spare_connect $scan Y $scan_out

    # the gates and ties keep their ties; the flop, its gate and its scan output stay free for
    # the tree, the chain and hold repair
    dict for {kind inst} $cells {
      if {$kind ni {flop gate scan}} {
        $inst setDoNotTouch 1
      }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    incr number
  }
  global_connect

  utl::info FLW 984 "[expr {$number * [dict size $masters]}] spare cells in $number clusters at a pitch of\
    [format %.2f [expr {$pitch / $dbu}]] um, each [format %.2f [expr {double($width) / $dbu}]] um wide"
  dict for {kind master} $masters {
    utl::info FLW 985 "spare $kind: [$master getName]"
  }
}
