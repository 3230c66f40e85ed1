set failures {}
set listed {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}

foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# every query of the SDC must find something; -quiet marks a query that may come back empty
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query ::ci_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::ci_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      fail "QUERY $args matches nothing in $::env(CI_SDC)"
    }
    return $found
  }]
}
read_sdc $::env(CI_SDC)
foreach query $queries {
  rename $query {}
  rename ::ci_$query $query
}

# endpoints and registers without timing
# A register whose clock pin the mode holds at a constant, such as a spare flop behind its
# closed gate in the functional mode, has no clock to miss there, and its inputs capture
# nothing, as in sign-off.
proc held_register {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    return 0
  }
  set clock_pins [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
  if {[llength $clock_pins] == 0} {
    return 0
  }
  foreach clock_pin $clock_pins {
    if {[sta::pin_sim_logic_value $clock_pin] ni {0 1}} {
      return 0
    }
  }
  return 1
}

set setup_report $::env(CI_REPORT).setup
check_setup -verbose -unconstrained_endpoints -no_clock > $setup_report
set report [open $setup_report]
set warning ""
set held {}
foreach line [split [read $report] "\n"] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> warning]} {
    dict set held $warning {}
    dict set listed $warning {}
  } elseif {[regexp {^Warning: (.*)$} $line -> text]} {
    fail "$text ($::env(CI_SDC))"
    set warning ""
  } elseif {$warning ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
    dict lappend listed $warning $name
    if {[held_register $name]} {
      dict lappend held $warning $name
    }
  }
}
close $report
dict for {warning names} $listed {
  set open [expr {[llength $names] - [llength [dict get $held $warning]]}]
  if {$open > 0 || [llength $names] == 0} {
    fail "[expr {[llength $names] ? $open : "some"}] $warning, besides [llength [dict get $held $warning]]\
      on registers whose clock the mode holds ($::env(CI_SDC))"
  } elseif {[llength $names]} {
    puts "held: [llength $names] $warning on registers whose clock the mode holds ($::env(CI_SDC))"
  }
}

# macros: placed and fixed inside the core, on the grid, apart from each other
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name $box]
}

# supplies: every supply pin on a net of its kind, and each supply net one connected grid
# The grid is checked as at the floorplan, since cells before legalization stand off their rails.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "[expr {$unconnected - 10}] more supply pins are not on a supply net"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -floorplanning -net [$net getName]} message]} {
      fail "supply net [$net getName]: $message"
    }
  }
}

set summary [open $::env(CI_REPORT) w]
foreach failure $failures {
  puts $summary "FAIL: $failure"
}
puts $summary "[llength $failures] failed"
close $summary
if {[llength $failures]} {
  exit 1
}
