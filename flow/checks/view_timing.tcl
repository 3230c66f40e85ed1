# libraries and netlist of one side at one corner
set_cmd_units -time ps -capacitance fF
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)

set spef_count 0
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
  incr spef_count
}
puts "RESULT spef_files $spef_count"

# clocks and false paths of the view's constraints, then one setting for every port
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_input_transition $::env(VIEW_SLEW) [all_inputs]
set_load $::env(VIEW_LOAD) [all_outputs]
set data_inputs [all_inputs -no_clocks]
set clocks [all_clocks]
# Crossings would pair a port with the wrong capture clock, so every clock is a group of its own.
if {[llength $clocks] > 1} {
  set groups {}
  foreach clock $clocks {
    lappend groups -group [get_name $clock]
  }
  set_clock_groups -asynchronous {*}$groups
}
foreach clock $clocks {
  set_input_delay 0 -clock $clock -add_delay $data_inputs
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
  puts "CLOCK [get_name $clock] [sta::time_sta_ui [$clock period]]"
}

foreach port [get_ports *] {
  puts "PORT [get_full_name $port] [get_property $port direction]"
}
foreach port $data_inputs {
  puts "DATA_INPUT [get_full_name $port]"
}

# drivers of the outputs and loads of the inputs, which name a port that has no path
# An unconnected pin's net reads NULL rather than empty.
proc net_pins {object direction} {
  set net [get_nets -quiet -of_objects $object]
  if {$net eq "" || $net eq "NULL"} {
    return {}
  }
  get_pins -quiet -of_objects $net -filter "direction == $direction"
}

foreach port [all_outputs] {
  set driver [lindex [net_pins $port output] 0]
  set cell [expr {$driver eq "" ? "none" : [get_property [get_cells -of_objects $driver] ref_name]}]
  puts "DRIVER [get_full_name $port] $cell"
}
foreach port $data_inputs {
  puts "LOADS [get_full_name $port] [llength [net_pins $port input]]"
}
if {[info exists ::env(VIEW_MODEL_INSTANCE)] && $::env(VIEW_MODEL_INSTANCE) ne ""} {
  foreach pin [get_pins $::env(VIEW_MODEL_INSTANCE)/*] {
    puts "MODEL_PIN [get_property $pin lib_pin_name] [get_property $pin direction]"
  }
}

# loaded nets without parasitics; a driver with no load needs none
if {$spef_count} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set unannotated 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr unannotated
      puts "UNANNOTATED $name"
    }
  }
  puts "RESULT unannotated $unannotated"
}

# Each input gets the worst setup and hold requirement (capture edge less slack) and each output
# the worst arrival, per clock and edge. Both sides answer the same queries, so the figures
# compare directly whatever paths they include.
proc worst_path {arguments} {
  lindex [find_timing_paths {*}$arguments -group_path_count 1 -sort_by_slack] 0
}

foreach port $data_inputs {
  set name [get_full_name $port]
  foreach clock $clocks {
    foreach edge {rise fall} {
      foreach {side check} {max setup min hold} {
        set path_end [worst_path [list -${edge}_from $port -to $clock -path_delay $side]]
        if {$path_end eq ""} {
          puts "TIMING $name [get_name $clock] $edge $check none"
          continue
        }
        set value [expr {[sta::time_sta_ui [$path_end target_clk_time]] - [sta::time_sta_ui [$path_end slack]]}]
        puts "TIMING $name [get_name $clock] $edge $check [format %.3f $value]\
          [get_full_name [get_property $path_end endpoint]]"
      }
    }
  }
}

foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach clock $clocks {
    foreach edge {rise fall} {
      foreach {side check} {max output_max min output_min} {
        set path_end [worst_path [list -from $clock -${edge}_to $port -path_delay $side]]
        if {$path_end eq ""} {
          puts "TIMING $name [get_name $clock] $edge $check none"
          continue
        }
        set value [sta::time_sta_ui [$path_end data_arrival_time]]
        puts "TIMING $name [get_name $clock] $edge $check [format %.3f $value]\
          [get_full_name [get_property $path_end startpoint]]"
      }
    }
  }
}
puts "RESULT done 1"
