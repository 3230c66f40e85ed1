set db [ord::get_db]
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

# buffers of the free-running register tree whose output is not inverted
set taps {}
set visited [dict create]
set pending [list [list [[$block findBTerm clk] getNet] 0]]
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net inverted
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal] || ![regexp {^(BUF|HB|INV|CKINV)} $master]} continue
    set output [output_of $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set output_inverted [expr {$inverted ^ [string match *INV* $master]}]
    if {!$output_inverted} {
      lappend taps $inst
    }
    lappend pending [list [$output getNet] $output_inverted]
  }
}
if {![llength $taps]} {
  utl::error FLW 952 "no buffer of the register tree found"
}

# clock arrival on the built tree, at the slow corner
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
estimate_parasitics -placement
set slow [lindex [lmap scene [sta::scenes] { $scene name }] 0]
set mean [mean_clock_arrival clk $slow]

# Each SRAM is clocked by its own strong buffer beside its clock pins, so that its clock pin
# arrives 20 ps ahead of the registers' mean at SS. The SRAM inputs keep over 100 ps of setup
# slack at SS, so an early clock costs nothing there.
# The two clock pins load that buffer with 50 fF. Hung on a tree net directly, the buffer and
# its wire of up to 60 um slowed the net's driver by up to 20 ps, and with it the port
# registers behind that driver. A small feed buffer beside the tap therefore joins the tree net
# and drives the wire to the SRAM's buffer. The twelve best candidates are timed with both
# buffers in place, and each is charged its miss of the target, the delay that it adds to the
# tap's output and 0.2 ps for each um of wire to the SRAM.
set sram_buffer BUFx12f_ASAP7_75t_L
set feed_buffer BUFx4_ASAP7_75t_L
set sram_lead 20.0
set wire_ps_per_um 0.2
set candidates 12
set added 0
foreach sram [lsort -unique [lmap entry $::sram_clock_pins { lindex $entry 0 }]] {
  set inst [$block findInst $sram]
  lassign [[$inst findITerm wclk] getAvgXY] found pin_x pin_y

  # strong buffer beside the clock pins, fed from a buffer at the tap
  set name [regsub -all {[^A-Za-z0-9]+} $sram _]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [$db findMaster $sram_buffer] ${name}_clkbuf]
  [output_of $buffer] connect $net
  foreach pin {wclk rclk} {
    [$inst findITerm $pin] connect $net
  }
  $buffer setLocation [expr {round($pin_x - 2.0 * $dbu)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  set feed_net [odb::dbNet_create $block ${name}_tap_clk]
  $feed_net setSigType CLOCK
  set feed [odb::dbInst_create $block [$db findMaster $feed_buffer] ${name}_tap_clkbuf]
  [output_of $feed] connect $feed_net
  [input_of $buffer] connect $feed_net
  $feed setPlacementStatus PLACED
  set clock_pin [get_pins -of_objects [get_cells $sram] -filter "name == wclk"]

  # The SRAM's clock pin lags the arrival at the tap's input by the two buffers and the wire
  # between them. That lag is read once, on the nearest tap, and the taps are ranked with it.
  set nearest ""
  foreach tap $taps {
    lassign [$tap getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $tap
      set nearest_distance $distance
    }
  }
  $feed setLocation {*}[$nearest getLocation]
  [input_of $feed] connect [[input_of $nearest] getNet]
  estimate_parasitics -placement
  set input_pin [get_pins [$nearest getName]/[[[input_of $nearest] getMTerm] getName]]
  set lag [expr {[get_property $clock_pin arrival_max_rise] - [get_property $input_pin arrival_max_rise]}]
  [input_of $feed] disconnect
  estimate_parasitics -placement

  set ranked {}
  foreach tap $taps {
    set input_pin [get_pins [$tap getName]/[[[input_of $tap] getMTerm] getName]]
    set arrival [get_property $input_pin arrival_max_rise]
    if {$arrival eq ""} continue
    lassign [$tap getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set output_pin [get_pins [$tap getName]/[[[output_of $tap] getMTerm] getName]]
    set cost [expr {abs($arrival + $lag - ($mean - $sram_lead)) + $wire_ps_per_um * $distance}]
    lappend ranked [list $cost $tap $distance $output_pin [get_property $output_pin arrival_max_rise]]
  }
  set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$candidates - 1}]]

  # each candidate timed with both buffers in place
  set chosen ""
  foreach entry $ranked {
    lassign $entry - tap distance output_pin unloaded
    $feed setLocation {*}[$tap getLocation]
    [input_of $feed] connect [[input_of $tap] getNet]
    estimate_parasitics -placement
    set arrival [get_property $clock_pin arrival_max_rise]
    set shift [expr {[get_property $output_pin arrival_max_rise] - $unloaded}]
    set target [expr {[mean_clock_arrival clk $slow] - $sram_lead}]
    set cost [expr {abs($arrival - $target) + abs($shift) + $wire_ps_per_um * $distance}]
    [input_of $feed] disconnect
    if {$chosen eq "" || $cost < $best} {
      set chosen $tap
      set best $cost
      set chosen_arrival $arrival
      set chosen_target $target
      set chosen_shift $shift
      set chosen_distance $distance
    }
  }
  $feed setLocation {*}[$chosen getLocation]
  [input_of $feed] connect [[input_of $chosen] getNet]
  estimate_parasitics -placement
  incr added
  utl::info FLW 953 "$sram clocked from beside the input of [$chosen getName],\
    [format %.1f $chosen_distance] um away, at [format %.1f $chosen_arrival] ps against a target of\
    [format %.1f $chosen_target] ps, delaying that buffer by [format %.1f $chosen_shift] ps"
}
utl::info FLW 954 "$added SRAMs on the register tree"

# SRAMs that share a net move each other, so their arrivals are given once all are on the tree
set mean [mean_clock_arrival clk $slow]
foreach sram [lsort -unique [lmap entry $::sram_clock_pins { lindex $entry 0 }]] {
  set arrival [get_property [get_pins -of_objects [get_cells $sram] -filter "name == wclk"] arrival_max_rise]
  utl::info FLW 955 "$sram clock pin at [format %.1f $arrival] ps, [format %+.1f [expr {$arrival - $mean}]] ps\
    from the registers' mean"
}

# Port budgets count from the mean clock arrival at the registers, which exists only once
# the tree is built, so the constraints are read again before the repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
estimate_parasitics -placement

# The repair's sizing leaves between 8 and 11% of the cells SLVT, depending on the paths that
# it takes on. A power recovery ahead of it, which keeps 60 ps of setup slack, first returns
# the cells of short paths to LVT.
repair_timing -recover_power 100 -setup_margin 60
repair_timing_helper
detailed_placement
check_placement -verbose
