# spares by name
proc spare_cells {block} {
  set spares {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend spares $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares]
}

proc spare_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [list port [[lindex $bterms 0] getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return -
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      return [list pin [$inst getName] [[$driver getMTerm] getName]]
    }
    set net [$input getNet]
  }
  return -
}

# pins that a spare's own net reaches through buffers, inverter pairs of the repairs and hold
# cells, which the patched netlist lacks, and its pins of the design: the scan input behind a
# spare flop, say
proc spare_loads {net} {
  set loads {}
  set nets [list $net]
  set first $net
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      lappend loads port/[$bterm getName]
    }
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set output ""
      foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
          set output [$candidate getNet]
        }
      }
      set spare [string match spare_* [$inst getName]]
      if {!$spare && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && $output ne ""} {
        lappend nets $output
      } elseif {!$spare || $current ne $first} {
        lappend loads [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return [lsort $loads]
}

# The record names each spare's master, place, orientation and status, the net of each pin
# ("-" when open) and every pin of each spare net, so that a new load on a tie net shows. It also
# names the pins of the design that a spare net reaches past buffers and hold cells, and what
# drives each net of the design on a spare pin (a port, or a cell output such as a clock gate),
# where the patched netlist joins the spare. Words are written plain, since names hold no spaces.
proc spare_record {block file} {
  set out [open $file w]
  set spare_nets [dict create]
  set design_nets [dict create]
  foreach inst [spare_cells $block] {
    lassign [$inst getLocation] x y
    puts $out [join [list cell [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]]
    foreach iterm [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} \
        [$inst getITerms]] {
      if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set name [expr {$net eq "NULL" ? "-" : [$net getName]}]
      puts $out [join [list pin [$inst getName] [[$iterm getMTerm] getName] $name]]
      if {$net eq "NULL"} {
        continue
      }
      if {[string match spare_* $name]} {
        dict set spare_nets $name $net
      } else {
        dict set design_nets $name $net
      }
    }
  }
  foreach name [lsort [dict keys $spare_nets]] {
    set net [dict get $spare_nets $name]
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lappend pins {*}[lmap bterm [$net getBTerms] { string cat port / [$bterm getName] }]
    puts $out [join [list net $name {*}[lsort $pins]]]
    foreach load [spare_loads $net] {
      puts $out [join [list load $name $load]]
    }
  }
  foreach name [lsort [dict keys $design_nets]] {
    puts $out [join [list root $name {*}[spare_root [dict get $design_nets $name]]]]
  }
  close $out
  return [llength [spare_cells $block]]
}

# Spares and their own nets stay as they are through the update and every repair. After the
# update the nets of the design on their pins are held too, since a repair that buffers one (a
# hold buffer on a spare flop's scan input, say) moves the spare's pin to a new net. The update
# itself refuses to change a held net, so these are held only once it is done. Clock nets are
# left free for the new registers' leaf buffers; no repair buffers them.
proc hold_spares {block design_nets} {
  set ::spare_nets [dict create]
  foreach inst [spare_cells $block] {
    set_dont_touch $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"
          && ($design_nets || [string match spare_* [$net getName]])} {
        dict set ::spare_nets [$net getName] $net
      }
    }
  }
  dict for {name net} $::spare_nets {
    set_dont_touch $net
  }
  return [dict size $::spare_nets]
}
