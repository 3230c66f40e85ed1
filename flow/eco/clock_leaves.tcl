# New registers that the netlist update joined to the clock leaf of a tile or an SRAM take the
# nearest leaf of the register tree instead. Those leaves run about 150 ps ahead of the
# registers' (release 1.2: three of the new registers on the leaf of tile 5).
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

# a leaf that clocks no tile and no SRAM
proc register_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] isBlock]} {
      return 0
    }
  }
  return 1
}

proc move_new_registers {block start} {
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {[string match clkbuf_leaf_* [$driver getName]] && [register_leaf $net]} {
      lappend leaves [list $net [clock_root $net] [$driver getLocation]]
    }
  }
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
    foreach leaf $leaves {
      lassign $leaf net leaf_root location
      if {$leaf_root ne $root} {
        continue
      }
      set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 956 "no register leaf of $root for [$inst getName]"
    }
    utl::info FLW 957 "[$inst getName] from [[$clock getNet] getName] to [$best getName],\
      [format %.1f [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]] um away"
    $clock disconnect
    $clock connect $best
    incr moved
  }
  return $moved
}
