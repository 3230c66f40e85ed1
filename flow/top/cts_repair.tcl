set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# leaf drivers of the free-running register tree, behind an even number of inverters
set leaves {}
set visited [dict create]
set pending [list [list [[$block findBTerm clk] getNet] 0]]
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net inverted
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  set registers 0
  set driver "NULL"
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set output [output_of $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] [expr {$inverted ^ [string match *INV* $master]}]]
      }
    } elseif {[string match *DF* $master]} {
      incr registers
    }
  }
  if {$registers && !$inverted && $driver ne "NULL"} {
    lappend leaves $driver
  }
}
if {![llength $leaves]} {
  utl::error FLW 952 "no leaf of the register tree found"
}

# Each SRAM gets a copy of the nearest leaf driver, on that driver's own input net, so it is
# clocked from the register tree. Its two clock pins (25 fF each) would slow a shared leaf.
set added 0
foreach sram [lsort -unique [lmap entry $::sram_clock_pins { lindex $entry 0 }]] {
  set inst [$block findInst $sram]
  lassign [[$inst findITerm wclk] getAvgXY] found pin_x pin_y
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set name [regsub -all {[^A-Za-z0-9]+} $sram _]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [$nearest getMaster] ${name}_clkbuf]
  [input_of $buffer] connect [[input_of $nearest] getNet]
  [output_of $buffer] connect $net
  foreach pin {wclk rclk} {
    [$inst findITerm $pin] connect $net
  }
  $buffer setLocation [expr {round($pin_x - 2.0 * $dbu)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  incr added
  utl::info FLW 953 "$sram clocked from a copy of [$nearest getName],\
    [format %.1f [expr {$best / double($dbu)}]] um away"
}
utl::info FLW 954 "$added SRAMs on the register tree"

# Port budgets count from the mean clock arrival at the registers, which exists only once
# the tree is built, so the constraints are read again before the repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
