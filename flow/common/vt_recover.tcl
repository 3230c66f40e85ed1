# Power recovery by threshold voltage: SLVT cells of the data paths go back to LVT where the
# worst slack through the cell stays at least the margin after the swap, in the timing state
# that the session holds. The LVT cell has the same footprint and pins, so wires stay.
# Returns the number of cells swapped and the number tried.
proc recover_slvt {margin} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master] || [$inst isDoNotTouch]} {
      continue
    }
    set lvt [$db findMaster [regsub {_SL$} $master _L]]
    if {$lvt eq "NULL"} {
      continue
    }
    set pins [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    if {[llength $pins] == 0} {
      continue
    }
    set slack [get_property [lindex $pins 0] slack_max]
    if {$slack eq "" || $slack == "INF" || abs($slack) > 1e6} {
      set slack 1e6
    }
    if {$slack > $margin} {
      lappend candidates [list $slack $inst $lvt [lindex $pins 0]]
    }
  }
  set swapped 0
  foreach entry [lsort -real -decreasing -index 0 $candidates] {
    lassign $entry slack inst lvt pin
    set slvt [$inst getMaster]
    $inst swapMaster $lvt
    set after [get_property $pin slack_max]
    set worst [sta::worst_slack_cmd max]
    if {$after ne "" && $after != "INF" && abs($after) < 1e6 && $after < $margin} {
      $inst swapMaster $slvt
    } else {
      incr swapped
    }
  }
  list $swapped [llength $candidates]
}
