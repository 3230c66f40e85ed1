# New registers are hung on leaves of the register tree once they stand where the round placed
# them. The netlist update joins each to the nearest clock net of any kind at the place that it
# first gives them: in release 1.2 three landed on the leaf of tile 5, about 150 ps ahead of the
# registers, on the 1.3 base others landed on a net of the tree's upper levels, and an x3 leaf
# buffer of twelve flops took four new ones, one of them 52 um away, which raised the clock slew
# of the released top from 26.9 to 53.4 ps.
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

proc is_register {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# New registers get leaf buffers of their own. Each group of new registers of one clock within
# ECO_CLOCK_LEAF_REACH of its first register, at most ECO_CLOCK_LEAF_LOAD of them, hangs on a
# new copy of the nearest leaf buffer of that clock, which is fed from the same upper net. The
# base leaves keep their loads, so their slew stays the base's. Where the nearest leaf is driven
# by a clock gate itself, the new registers hang on that leaf.
proc hang_new_registers {block start reach most} {
  set micron [$block getDbUnitsPerMicron]
  set reach [expr {round($reach * $micron)}]

  # register leaves of the base, by the clock source behind them
  set leaves [dict create]
  set seen [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]] || ![is_register $inst] || [string match spare_* [$inst getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [dict exists $seen [[$clock getNet] getName]]} {
      continue
    }
    set net [$clock getNet]
    dict set seen [$net getName] 1
    if {![register_leaf $net] || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    dict lappend leaves [clock_root $net] [list $net $x $y]
  }

  # new registers by clock source, in name order so that runs repeat
  set waiting [dict create]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[dict exists $start [$inst getName]] || ![is_register $inst]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set root [clock_root [$clock getNet]]
    if {![dict exists $leaves $root]} {
      utl::error FLW 956 "no register leaf of $root for [$inst getName]"
    }
    dict lappend waiting $root $inst
  }

  set count 0
  dict for {root registers} $waiting {
    while {[llength $registers] > 0} {
      # the first register and its nearest waiting neighbours within reach
      lassign [[lindex $registers 0] getLocation] first_x first_y
      set near {}
      foreach inst $registers {
        lassign [$inst getLocation] x y
        lappend near [list [expr {abs($x - $first_x) + abs($y - $first_y)}] $inst]
      }
      set group {}
      set rest {}
      foreach entry [lsort -integer -index 0 $near] {
        lassign $entry distance inst
        if {$distance <= $reach && [llength $group] < $most} {
          lappend group $inst
        } else {
          lappend rest $inst
        }
      }
      set registers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $rest]

      set xs [lmap inst $group { lindex [$inst getLocation] 0 }]
      set ys [lmap inst $group { lindex [$inst getLocation] 1 }]
      set centre_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set centre_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      set nearest ""
      set nearest_distance 0
      foreach leaf [dict get $leaves $root] {
        lassign $leaf net x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $net
          set nearest_distance $distance
        }
      }
      set driver [[$nearest getFirstOutput] getInst]
      set input [$driver findITerm A]
      if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
        set leaf $nearest
      } else {
        set name eco_clock_leaf_$count
        set buffer [odb::dbInst_create $block [$driver getMaster] $name]
        set leaf [odb::dbNet_create $block ${name}_net]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect [$input getNet]
        [$buffer findITerm Y] connect $leaf
        $buffer setLocation $centre_x $centre_y
        $buffer setPlacementStatus PLACED
        incr count
      }
      foreach inst $group {
        set clock [$inst findITerm CLK]
        $clock disconnect
        $clock connect $leaf
      }
      utl::info FLW 957 "[llength $group] new registers on [$leaf getName], a copy of [$nearest getName]\
        [format %.1f [expr {double($nearest_distance) / $micron}]] um away"
    }
  }
  return $count
}

# worst slew at the clock pins of the given registers
proc register_clock_slew {registers} {
  set worst 0.0
  foreach inst $registers {
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {$pin eq ""} {
      utl::error FLW 966 "no timing pin [$inst getName]/CLK"
    }
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}
