source [file join [file dirname [info script]] load_flat.tcl]

set ignored $::env(FLAT_IGNORED_PINS)

# pins at the edge of each level: the top's ports and every block copy's pins
set inputs {}
set outputs {}
foreach port [get_ports *] {
  if {[get_name $port] in $ignored || [regsub {\[\d+\]$} [get_name $port] {}] in $ignored} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}
foreach block $blocks {
  foreach pin [get_pins $block/*] {
    set base [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]
    if {$base in $ignored} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
}

# registers that such a pin reaches or that reach it
set at_edge {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  dict set at_edge [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  if {![get_property $pin is_port]} {
    dict set at_edge [get_full_name [get_cells -of_objects $pin]] 1
  }
}
puts "RESULT edge_pins [llength $inputs] [llength $outputs]"

# Each flop's clock arrival is taken midway between early and late, as sign-off does. A flop
# whose clock pin the mode holds at a constant (a spare behind its closed gate) has no arrival
# and is counted apart.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set count 0
  set held 0
  set total 0.0
  set low 1e30
  set high -1e30
  set arrivals {}
  foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      continue
    }
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      incr held
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      puts "NO_ARRIVAL [get_full_name $pin]"
      continue
    }
    set arrival [expr {($early + $late) / 2.0}]
    dict set arrivals [get_full_name $cell] $arrival
    incr count
    set total [expr {$total + $arrival}]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  if {$count == 0} {
    puts "CLOCK $name PERIOD $period REGISTERS 0 HELD $held"
    continue
  }
  set mean [expr {$total / $count}]
  set worst 0.0
  set worst_cell none
  set edge_count 0
  dict for {cell arrival} $arrivals {
    if {![dict exists $at_edge $cell]} {
      continue
    }
    incr edge_count
    if {abs($arrival - $mean) > $worst} {
      set worst [expr {abs($arrival - $mean)}]
      set worst_cell $cell
    }
  }
  puts [format "CLOCK %s PERIOD %.1f REGISTERS %d HELD %d MEAN %.1f MIN %.1f MAX %.1f PORT_REGISTERS %d WORST_PORT %.1f AT %s" \
    $name $period $count $held $mean $low $high $edge_count $worst $worst_cell]
}
