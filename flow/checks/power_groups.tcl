set prefix $::env(POWER_PREFIX)

# routed layout at the typical corner
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
read_spef $::env(LAYOUT_SPEF)

# Clocks and port drivers come from the flow's constraints. The tree is built, so its slews
# are propagated, and the clocks mark which cells belong to it.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# activity of the workload
# The file holds one array entry per pin and port, named with dots for the hierarchy and
# without escapes. Only those entries are read, and the file's own loop is skipped.
namespace eval ::so {}
set source [open $::env(ACTIVITY_FILE)]
while {[gets $source line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} {
    eval $line
  }
}
close $source
if {![array exists ::so::activity]} {
  error "no activity entries in $::env(ACTIVITY_FILE)"
}

# The activity is in transitions per second.
set_cmd_units -time ns
proc activity_name {object} {
  string map {\\ {} / .} [get_full_name $object]
}
foreach pin [get_pins -hierarchical *] {
  set name [activity_name $pin]
  if {[info exists ::so::activity($name)]} {
    lassign $::so::activity($name) density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
  }
}
foreach port [all_inputs] {
  set name [activity_name $port]
  if {[info exists ::so::activity($name)]} {
    lassign $::so::activity($name) density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  }
}

# spares that a metal revision took, which count as logic and the flop as a register
set taken [dict create]
if {[info exists ::env(POWER_TAKEN_SPARES)] && $::env(POWER_TAKEN_SPARES) ne ""} {
  set record [open $::env(POWER_TAKEN_SPARES)]
  gets $record
  while {[gets $record line] >= 0} {
    set name [lindex [split $line \t] 0]
    if {[get_cells -quiet $name] eq ""} {
      error "$::env(POWER_TAKEN_SPARES) takes $name, which the design lacks"
    }
    dict set taken $name 1
  }
  close $record
}

# pins by the origin of their activity, and the registers' data and output pins
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
set origins [dict create]
set data_pins {}
set output_pins {}
set spare_clocks 0
set spare_toggling 0
set spare_annotated 0
set cells [get_cells -hierarchical *]
foreach inst $cells {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  set register [dict exists $registers [get_full_name $inst]]
  set spare [expr {[string match spare* [get_full_name $inst]] && ![dict exists $taken [get_full_name $inst]]}]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    set activity [get_property $pin activity]
    dict incr origins [lindex $activity 2]
    if {$register && $spare && [get_property $pin is_register_clock]} {
      incr spare_clocks
      if {[lindex $activity 0] > 0} {
        incr spare_toggling
        if {[lindex $activity 2] eq "user"} {
          incr spare_annotated
        }
      }
    }
    if {!$register || [get_property $pin is_register_clock]} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      lappend output_pins $pin {*}[lrange $activity 0 1]
    } else {
      lappend data_pins $pin {*}[lrange $activity 0 1]
    }
  }
}

# class of every cell
set classes [dict create]
set register_cells {}
foreach inst $cells {
  set name [get_full_name $inst]
  # The SRAM's view holds registers, so the layout's own type marks the macros.
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    set class macro
  } elseif {[dict exists $taken $name]} {
    set class [expr {[string match *_flop $name] ? "register" : "logic"}]
  } elseif {[string match spare* $name]} {
    set class spare
  } else {
    set class [expr {[dict exists $registers $name] ? "register" : "logic"}]
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      if {[llength [get_property $pin clocks]]} {
        set class clock
        break
      }
    }
  }
  dict set classes $name $class
  if {[dict exists $registers $name] && $class in {register spare}} {
    lappend register_cells $inst
  }
}

# power of every cell on the workload
set scene [sta::cmd_scene]
set power [dict create]
foreach inst $cells {
  dict set power [get_full_name $inst] [sta::instance_power $inst $scene]
}
report_power
set design [sta::design_power $scene]

# The kit's flops draw internal power at the clock pin for each edge with D, SE, SI and QN
# steady, at D, SE and SI when they change, and at QN when it changes. Holding every pin but
# the clock at density 0, with its own duty so that the tables' conditions keep their weights,
# leaves the clock pin's share. Letting QN move again adds the output pin's share. The
# activities were read beforehand because each read after a change propagates the whole
# design's activity again.
proc hold {pins} {
  foreach {pin density duty} $pins {
    set_power_activity -pins $pin -density 0 -duty $duty
  }
}
proc release {pins} {
  foreach {pin density duty} $pins {
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
  }
}
proc register_internal {} {
  set found [dict create]
  foreach inst $::register_cells {
    dict set found [get_full_name $inst] [lindex [sta::instance_power $inst $::scene] 0]
  }
  return $found
}
hold $data_pins
hold $output_pins
set clock_pin [register_internal]
release $output_pins
set without_data [register_internal]

set rows [open $prefix.instances.tsv w]
puts $rows [join {instance cell class internal_w switching_w leakage_w clock_pin_w output_pin_w} \t]
foreach inst $cells {
  set name [get_full_name $inst]
  set class [dict get $classes $name]
  set parts {0.0 0.0}
  if {[dict exists $registers $name] && $class in {register spare}} {
    set parts [list [dict get $clock_pin $name] [expr {[dict get $without_data $name] - [dict get $clock_pin $name]}]]
  }
  lassign [dict get $power $name] internal switching leakage
  puts $rows [join [list [string map {\\ {}} $name] [get_property $inst ref_name] $class $internal $switching \
    $leakage {*}$parts] \t]
}
close $rows

# totals of report_power and the annotation count
set summary [open $prefix.summary.tsv w]
puts $summary [join [list design_w {*}[lrange $design 0 3]] \t]
foreach origin [lsort [dict keys $origins]] {
  puts $summary [join [list pins $origin [dict get $origins $origin]] \t]
}
puts $summary [join [list spare_clock_pins $spare_clocks $spare_toggling $spare_annotated] \t]
close $summary
