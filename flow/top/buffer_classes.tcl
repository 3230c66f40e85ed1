set prefix $::env(OUTPUT_PREFIX)
set timed [info exists ::env(LAYOUT_SPEF)]

# libraries at both corners
if {$timed} {
  define_corners ss ff
  foreach lib $::env(SS_LIBS) { read_liberty -corner ss $lib }
  foreach lib $::env(FF_LIBS) { read_liberty -corner ff $lib }
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# every instance with its master, area and box
set cells [open $prefix.cells.tsv w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  puts $cells [join [list [$inst getName] [$master getName] [$master getType] [format %.5f $area] \
    [format %.3f [expr {double([$box xMin]) / $dbu}]] [format %.3f [expr {double([$box yMin]) / $dbu}]] \
    [format %.3f [expr {double([$box xMax]) / $dbu}]] [format %.3f [expr {double([$box yMax]) / $dbu}]]] \t]
}
close $cells

# An earlier stage needs the census alone.
if {!$timed} {
  exit
}

# driver and loads of every signal net
set nets [open $prefix.nets.tsv w]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    set term "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $term
    } else {
      lappend drivers $term
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers port:[$bterm getName]
    } else {
      lappend loads port:[$bterm getName]
    }
  }
  puts $nets [join [list [$net getName] [join $drivers " "] [join $loads " "]] \t]
}
close $nets

# timing on the routed extraction, with the port budgets at the mean clock arrival
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

proc db_pin_name {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# clock arrival and slew at the registers of clk, the tiles and both SRAM clocks
set sinks [all_registers -clock clk -edge_triggered -clock_pins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend sinks {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "name == wclk || name == rclk"]
  }
}
set clock [open $prefix.clock.tsv w]
set seen {}
foreach pin $sinks {
  set name [db_pin_name $pin]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  foreach scene {ss ff} {
    with_output_to_variable arrival [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> early late]} {
      error "no rising clk arrival at $name in $scene"
    }
    with_output_to_variable slew [list report_slews -scene $scene $pin]
    if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $slew -> slew_early slew_late]} {
      error "no rising slew at $name in $scene"
    }
    puts $clock [join [list $name $scene $early $late $slew_early $slew_late] \t]
  }
}
close $clock

# slack at every register data pin and output port, worst over both corners
set endpoints [open $prefix.endpoints.tsv w]
foreach pin [all_registers -data_pins] {
  puts $endpoints [join [list [db_pin_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]] \t]
}
foreach port [all_outputs] {
  puts $endpoints [join [list port:[get_name $port] [get_property $port slack_max] [get_property $port slack_min]] \t]
}
close $endpoints

# worst paths into each SRAM by pin group, and out of it
set paths [open $prefix.sram.tsv w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set cell [get_cells [$inst getName]]
  set groups [dict create]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set name [get_name $pin]
    if {$name ni {wclk rclk}} {
      dict lappend groups in:[regsub {\[.*} $name {}] $pin
    }
  }
  dict set groups out [get_pins -of_objects $cell -filter "direction == output"]

  dict for {group pins} $groups {
    set flag [expr {$group eq "out" ? "-through" : "-to"}]
    foreach scene {ss ff} {
      foreach {check delay} {setup max hold min} {
        set path [lindex [find_timing_paths $flag $pins -path_delay $delay -corner $scene \
          -group_path_count 1 -sort_by_slack] 0]
        if {$path eq ""} {
          puts $paths [join [list [$inst getName] $group $scene $check none] \t]
          continue
        }
        set start [get_property $path startpoint]
        set launch_pins [get_pins -of_objects [$start instance] -filter "is_register_clock == 1"]
        if {[llength $launch_pins] > 1} {
          set launch_pins [get_pins -of_objects [$start instance] -filter "name == rclk"]
        }
        with_output_to_variable arrival [list report_arrival -scene $scene -digits 3 [lindex $launch_pins 0]]
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> early late]} {
          error "no launch clock arrival for [get_full_name $start]"
        }
        set launch [expr {$delay eq "min" ? $early : $late}]

        # hold buffers on the data path, with their share of its delay
        set holds 0
        set hold_delay 0.0
        set previous ""
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          set time [get_property $point arrival]
          if {![get_property $pin is_port] && [string match hold* [get_name [$pin instance]]] \
            && [get_property $pin direction] eq "output"} {
            incr holds
            set hold_delay [expr {$hold_delay + $time - $previous}]
          }
          set previous $time
        }

        # The path's own methods give seconds, its properties picoseconds.
        puts $paths [join [list [$inst getName] $group $scene $check \
          [format %.2f [get_property $path slack]] [get_full_name $start] \
          [get_full_name [get_property $path endpoint]] $launch \
          [format %.3f [expr {[$path target_clk_arrival] * 1e12}]] \
          [format %.3f [expr {[$path margin] * 1e12}]] \
          [format %.3f [expr {[$path check_crpr] * 1e12}]] $holds [format %.3f $hold_delay]] \t]
      }
    }
  }
}
close $paths
