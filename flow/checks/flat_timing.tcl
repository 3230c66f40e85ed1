source [file join [file dirname [info script]] load_flat.tcl]

# loaded nets without parasitics; a driver with no load needs none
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
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr unannotated
    puts "UNANNOTATED $name"
  }
}
puts "RESULT unannotated $unannotated"

# worst slack of each side, with the endpoints behind it
foreach {side word} {max setup min hold} {
  set slack [sta::worst_slack_cmd $side]
  if {$slack > 1e20} {
    puts "RESULT ${word}_wns none"
    continue
  }
  puts "RESULT ${word}_wns [format %.1f [sta::time_sta_ui $slack]]"
  puts "RESULT ${word}_tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]"
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 10 -sort_by_slack] {
    puts [format "PATH %s %9.1f %s -> %s" $word [sta::time_sta_ui [$path_end slack]] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}
