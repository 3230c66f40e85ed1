foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)

# Behind a built tree the port budgets follow the mean clock arrival, as in sign-off.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# The couplings are kept as pairs of nets so that their sum shows that the file holds them.
# The coupling model itself goes by the routed wires and the timing windows.
read_spef -keep_capacitive_coupling $::env(LAYOUT_SPEF)
source $::env(CROSSTALK_HOOK)

set prefix $::env(CROSSTALK_PREFIX)
set side $::env(CROSSTALK_SIDE)
set summary [open $prefix.summary w]
lassign [crosstalk_couplings] wire_ff coupled_ff
puts $summary "wire_ff $wire_ff"
puts $summary "coupled_ff $coupled_ff"

# net classes
proc is_repeater {inst} {
  string match {[BIH][UNB][FV1-9]*} [get_property $inst ref_name]
}

proc repeater_output {inst} {
  get_pins -quiet -of_objects $inst -filter "direction == output"
}

# nets behind the given pins through buffers and inverters, in both directions
proc repeater_tree {pins} {
  set nets {}
  set queue {}
  foreach pin $pins {
    lappend queue [get_nets -quiet -of_objects $pin]
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "" || [dict exists $nets [get_full_name $net]]} {
      continue
    }
    dict set nets [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net] {
      set inst [get_cells -of_objects $pin]
      if {![is_repeater $inst]} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend queue [get_nets -quiet -of_objects [repeater_output $inst]]
      } else {
        foreach input [get_pins -quiet -of_objects $inst -filter "direction == input"] {
          lappend queue [get_nets -quiet -of_objects $input]
        }
      }
    }
  }
  dict keys $nets
}

# Seeds are ports at the tile and the tiles' pins at the top. The star runs from the hub's
# broadcast registers to the tiles and from the tiles' sums back to the hub.
set block_pins {}
set macros {}
foreach cell [get_cells *] {
  switch [get_property $cell ref_name] {
    cpr_tile {
      lappend block_pins {*}[get_pins -of_objects $cell]
      lappend macros $cell
    }
    fakeregfile_128x64 {
      lappend macros $cell
    }
  }
}

proc seeds {names} {
  global block_pins
  set found {}
  foreach name $names {
    lappend found {*}[get_ports -quiet $name]
    foreach pin $block_pins {
      if {[string match $name [get_property $pin lib_pin_name]]} {
        lappend found $pin
      }
    }
  }
  return $found
}

set star_ports {phase_cos* phase_sin* choice_index* cfg_* err_sum* err_count* dist_sum*}
set reset_registers {*reset_sync.stage* tile_reset_n* rst_n_q*}
set reset_seeds [seeds {rst_n ring_rst_n}]
foreach register $reset_registers {
  lappend reset_seeds {*}[get_pins -quiet -of_objects [get_cells -quiet $register] -filter "direction == output"]
}

set classes {}
foreach net [repeater_tree [seeds $star_ports]] {
  dict set classes $net star
}
foreach net [repeater_tree $reset_seeds] {
  dict set classes $net reset
}
foreach net [repeater_tree [seeds scan_en]] {
  dict set classes $net scan_en
}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set classes [$net getName] clock
  }
}

# stage delay of every driven and timed net: the driver's worst arc and its worst wire
set drivers {}
foreach net [get_nets *] {
  set name [get_full_name $net]
  set loads {}
  set driver ""
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      lappend loads $pin
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      set driver $port
    } else {
      lappend loads $port
    }
  }
  if {$driver ne "" && [llength $loads] > 0} {
    lappend drivers [list $name $driver $loads]
  }
}

proc stage_delays {side} {
  global drivers
  set pick [expr {$side eq "max" ? "max" : "min"}]
  set stages {}
  foreach entry $drivers {
    lassign $entry name driver loads
    # nets held constant or on no timed path have delays but no slack, and are left out
    set slack [get_property $driver slack_$side]
    if {$slack eq "" || abs($slack) > 1e6} {
      continue
    }
    set worst ""
    foreach rf {rise fall} {
      set cell 0.0
      if {![get_property $driver is_port]} {
        set arcs {}
        foreach edge [get_timing_edges -of_objects [get_cells -of_objects $driver]] {
          if {[get_full_name [get_property $edge to_pin]] eq [get_full_name $driver]} {
            lappend arcs [get_property $edge delay_${side}_$rf]
          }
        }
        if {[llength $arcs] > 0} {
          set cell [tcl::mathfunc::$pick {*}$arcs]
        }
      }
      set wires {}
      foreach load $loads {
        foreach edge [get_timing_edges -from $driver -to $load] {
          lappend wires [get_property $edge delay_${side}_$rf]
        }
      }
      if {[llength $wires] == 0} {
        continue
      }
      set stage [expr {$cell + [tcl::mathfunc::$pick {*}$wires]}]
      if {$worst eq "" || ($side eq "max" ? $stage > $worst : $stage < $worst)} {
        set worst $stage
      }
    }
    if {$worst ne ""} {
      dict set stages $name $worst
    }
  }
  return $stages
}

# slack at every endpoint
set endpoints [concat [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] \
  [get_pins -quiet -of_objects $macros -filter "direction == input"] \
  [all_outputs]]

proc endpoint_slacks {side} {
  global endpoints
  set slacks {}
  foreach pin $endpoints {
    set slack [get_property $pin slack_$side]
    if {$slack ne "" && abs($slack) < 1e6} {
      dict set slacks [get_full_name $pin] $slack
    }
  }
  return $slacks
}

# boundary: the worst slack through the level's ports, or through the tiles' pins at the top
if {[llength $block_pins] > 0} {
  set boundary_pins $block_pins
} else {
  set boundary_pins [get_ports -quiet *]
}

proc boundary_slack {side} {
  global boundary_pins
  set worst ""
  foreach pin $boundary_pins {
    set slack [get_property $pin slack_$side]
    if {$slack ne "" && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no timed path through the boundary"
  }
  return $worst
}

proc record {state} {
  global side summary
  puts $summary "${state}_wns [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]"
  puts $summary "${state}_tns [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]"
  puts $summary "${state}_boundary [format %.2f [boundary_slack $side]]"
  return [list [endpoint_slacks $side] [stage_delays $side]]
}

# plain timing, then the coupling model without and with crosstalk
crosstalk_timing plain
lassign [record plain] plain_slacks plain_stages
crosstalk_timing quiet
lassign [record quiet] quiet_slacks quiet_stages
crosstalk_timing coupled
lassign [record coupled] coupled_slacks coupled_stages
report_checks -path_delay $side -group_path_count 5 -sort_by_slack -fields {capacitance slew net} -digits 1 \
  > $prefix.paths.txt
close $summary

set table [open $prefix.ends.tsv w]
dict for {pin slack} $coupled_slacks {
  set plain [expr {[dict exists $plain_slacks $pin] ? [dict get $plain_slacks $pin] : "none"}]
  set quiet [expr {[dict exists $quiet_slacks $pin] ? [dict get $quiet_slacks $pin] : "none"}]
  puts $table "$pin\t$plain\t$quiet\t$slack"
}
close $table

# each net's driver, its cell and its slack under coupling
set driver_of {}
foreach entry $drivers {
  lassign $entry name driver loads
  dict set driver_of $name $driver
}
proc driver_fields {net} {
  global driver_of side
  if {![dict exists $driver_of $net]} {
    return "none\tnone\tnone"
  }
  set driver [dict get $driver_of $net]
  if {[get_property $driver is_port]} {
    set cell port
    set name [get_full_name $driver]
  } else {
    set inst [get_cells -of_objects $driver]
    set cell [get_property $inst ref_name]
    set name [get_full_name $inst]
  }
  set slack [get_property $driver slack_$side]
  if {$slack eq "" || abs($slack) > 1e6} {
    set slack none
  }
  return "$cell\t$name\t$slack"
}

set table [open $prefix.nets.tsv w]
dict for {net stage} $coupled_stages {
  set class [expr {[dict exists $classes $net] ? [dict get $classes $net] : "other"}]
  set quiet [expr {[dict exists $quiet_stages $net] ? [dict get $quiet_stages $net] : "none"}]
  set plain [expr {[dict exists $plain_stages $net] ? [dict get $plain_stages $net] : "none"}]
  puts $table "$net\t$class\t$plain\t$quiet\t$stage\t[driver_fields $net]"
}
# class members without a stage delay
dict for {net class} $classes {
  if {![dict exists $coupled_stages $net]} {
    puts $table "$net\t$class\tnone\tnone\tnone\t[driver_fields $net]"
  }
}
close $table
puts "CROSSTALK SESSION DONE"
