# Hold delay goes to the receiving end of its wire. The hold repair puts its delay cells next to
# the driver, so that a weak delay cell drives the long wire and couples to it both ways (run
# top-22); next to the load, the wire stays with the path's own driver. Each hold cell moves to
# the centre of the loads at the end of its chain, and legalization places it near there.
proc hold_cell {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

proc hold_target {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getIoType] ne "INPUT"} {
        continue
      }
      set next [$load getInst]
      if {[hold_cell $next]} {
        lassign [hold_target $next] x y
      } else {
        lassign [$load getAvgXY] found x y
        if {!$found} {
          lassign [$next getLocation] x y
        }
      }
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return ""
  }
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

# moves every hold cell farther than the given distance (um) from its target; returns the count
proc move_hold_cells {block distance_um} {
  set limit [expr {$distance_um * [$block getDbUnitsPerMicron]}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![hold_cell $inst] || [$inst isFixed]} {
      continue
    }
    set target [hold_target $inst]
    if {$target eq ""} {
      continue
    }
    lassign $target x y
    lassign [$inst getLocation] now_x now_y
    if {abs($x - $now_x) + abs($y - $now_y) > $limit} {
      $inst setLocation $x $y
      incr moved
    }
  }
  return $moved
}
