# New registers take the leaf of the nearest base flop on the register tree. The netlist update
# joins them to the nearest clock net of any kind: in release 1.2 three of them landed on the
# leaf of tile 5, about 150 ps ahead of the registers, and on the 1.3 base others landed on a
# net of the tree's upper levels, whose slew at their pins broke the limit.
proc clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms] > 0} {
        return [[lindex $bterms 0] getName]
      }
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match {BUF*} $master] && ![string match {INV*} $master]} {
      return [$inst getName]
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net $input
  }
}

# a leaf of the register tree clocks flops alone: no tile, SRAM, clock gate or tree buffer
proc register_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

proc move_new_registers {block start} {
  # base flops on register leaves, with their places, leaves and roots
  set flops {}
  set roots [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set net [$clock getNet]
    if {![dict exists $roots [$net getName]]} {
      dict set roots [$net getName] [expr {[register_leaf $net] ? [clock_root $net] : ""}]
    }
    if {[dict get $roots [$net getName]] ne ""} {
      lappend flops [list {*}[$inst getLocation] $net [dict get $roots [$net getName]]]
    }
  }

  # each new register on any other clock net takes the leaf of its nearest base flop
  set moved 0
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [register_leaf [$clock getNet]]} {
      continue
    }
    set root [clock_root [$clock getNet]]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach flop $flops {
      lassign $flop flop_x flop_y net flop_root
      if {$flop_root ne $root} {
        continue
      }
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 956 "no register leaf of $root for [$inst getName]"
    }
    utl::info FLW 957 "[$inst getName] from [[$clock getNet] getName] to [$best getName], its nearest\
      flop [format %.1f [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]] um away"
    $clock disconnect
    $clock connect $best
    incr moved
  }
  return $moved
}
