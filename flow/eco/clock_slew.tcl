foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# the given SPEF, else a fresh extraction of the routed wires
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
  read_spef $::env(LAYOUT_SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(SLEW_REPORT).spef
  read_spef $::env(SLEW_REPORT).spef
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc pin_kind {master} {
  if {[$master isBlock]} {
    return macro
  }
  switch -regexp [$master getName] {
    {^(SDF|DFF|DHL|DLL)} { return register }
    {^ICG} { return gate }
    default { return tree }
  }
}

proc worst_slew {pin} {
  set worst 0.0
  foreach edge {rise fall} {
    set slew [get_property $pin slew_max_$edge]
    if {![string is double -strict $slew]} {
      utl::error FLW 970 "no slew at [get_full_name $pin]"
    }
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

# every input pin on a clock net: tree buffers, clock gates, register and macro clock pins
set rows {}
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set source "[[$driver getInst] getName] [[[$driver getInst] getMaster] getName]"
  } elseif {[llength [$net getBTerms]] > 0} {
    set source "port [[lindex [$net getBTerms] 0] getName]"
  } else {
    set source "undriven"
  }
  set sinks 0
  set net_worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      utl::error FLW 971 "no timing pin for $name"
    }
    set slew [worst_slew $pin]
    lappend rows [list $slew $name [[$inst getMaster] getName] [pin_kind [$inst getMaster]] [$net getName]]
    set net_worst [expr {max($net_worst, $slew)}]
    incr sinks
  }
  if {$sinks > 0} {
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($micron)}]
    lappend nets [list $net_worst [$net getName] $source $sinks $length \
      [get_property [get_nets [$net getName]] capacitance]]
  }
}

# worst pin of each kind; sign-off's figure is that of the register clock pins
set rows [lsort -real -decreasing -index 0 $rows]
set nets [lsort -real -decreasing -index 0 $nets]
set worst [dict create]
foreach row $rows {
  if {![dict exists $worst [lindex $row 3]]} {
    dict set worst [lindex $row 3] $row
  }
}
if {![dict exists $worst register]} {
  utl::error FLW 972 "no register clock pin found"
}

set report [open $::env(SLEW_REPORT) w]
lassign [dict get $worst register] slew name master kind net
puts $report "registers [format %.1f $slew] ps at $name on $net"
foreach kind {gate tree macro} {
  if {[dict exists $worst $kind]} {
    lassign [dict get $worst $kind] slew name master kind net
    puts $report "$kind [format %.1f $slew] ps at $name on $net"
  }
}
puts $report "[llength $rows] clock pins on [llength $nets] clock nets"

puts $report "\npin slew (ps), pin, master, kind, net"
foreach row [lrange $rows 0 [expr {$::env(SLEW_WORST) - 1}]] {
  lassign $row slew name master kind net
  puts $report "pin [format %.1f $slew] $name $master $kind $net"
}
puts $report "\nnet worst slew (ps), net, driver, sinks, wire (um), capacitance (fF)"
foreach row [lrange $nets 0 [expr {$::env(SLEW_WORST) - 1}]] {
  lassign $row slew name source sinks length capacitance
  puts $report "net [format %.1f $slew] $name $source $sinks [format %.1f $length] [format %.2f $capacitance]"
}
close $report

if {[info exists ::env(SLEW_ALL)]} {
  set every [open $::env(SLEW_ALL) w]
  foreach row $rows {
    lassign $row slew name master kind net
    puts $every "[format %.2f $slew] $name $master $kind $net"
  }
  close $every
}
utl::info FLW 973 "register clock slew [format %.1f [lindex [dict get $worst register] 0]] ps"
