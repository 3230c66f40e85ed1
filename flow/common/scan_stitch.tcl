# the clock port that reaches a clock pin, through buffers and clock gates
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# the net that carries a flop's scan data on: a spare flop's passes its own AND with the scan
# enable
proc scan_output {block flop} {
  if {[regexp {^(spare_[0-9]+)_flop$} [$flop getName] -> cluster]} {
    set gate [$block findInst ${cluster}_scan]
    if {$gate eq "NULL"} {
      utl::error FLW 915 "spare flop [$flop getName] has no scan output gate"
    }
    return [[$gate findITerm Y] getNet]
  }
  return [[$flop findITerm QN] getNet]
}

proc scan_location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# flops of one chain, in rows of about row_height that run east and west in turn
proc scan_serpentine {flops row_height} {
  set ys [lmap flop $flops { lindex [scan_location $flop] 1 }]
  set bottom [tcl::mathfunc::min {*}$ys]
  set keyed {}
  foreach flop $flops {
    lassign [scan_location $flop] x y
    set row [expr {int(($y - $bottom) / $row_height)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$flop getName] $flop]
  }
  set ordered [lsort -integer -index 1 [lsort -index 2 $keyed]]
  set ordered [lsort -integer -index 0 $ordered]
  return [lmap entry $ordered { lindex $entry 3 }]
}

proc scan_json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# The scan flops are stitched by location after a first global placement. Each chain is
# {clock scan_in scan_out}, and a flop that matches last_barred, such as a synchronizer's
# first stage, never ends one.
proc scan_stitch {chains last_barred chain_file} {
  set block [ord::get_db_block]
  set row_height [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

  # scan flops by clock domain
  set domains {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend domains [scan_clock_root [$inst findITerm CLK]] $inst
    }
  }

  # each domain's flops shared out among its chains in bands from south to north
  set chain_count {}
  foreach chain $chains {
    dict incr chain_count [lindex $chain 0]
  }
  foreach domain [dict keys $domains] {
    if {![dict exists $chain_count $domain]} {
      utl::error FLW 911 "[llength [dict get $domains $domain]] scan flops on clock '$domain' have no chain"
    }
  }

  set records {}
  set band {}
  dict for {domain count} $chain_count {
    if {![dict exists $domains $domain]} {
      utl::error FLW 912 "no scan flop on clock $domain"
    }
    set flops [dict get $domains $domain]
    set keyed [lmap flop $flops { list [lindex [scan_location $flop] 1] [$flop getName] $flop }]
    set sorted [lmap entry [lsort -integer -index 0 [lsort -index 1 $keyed]] { lindex $entry 2 }]
    set total [llength $sorted]
    for {set index 0} {$index < $count} {incr index} {
      set first [expr {$index * $total / $count}]
      set last [expr {($index + 1) * $total / $count - 1}]
      dict lappend band $domain [scan_serpentine [lrange $sorted $first $last] $row_height]
    }
  }

  foreach chain $chains {
    lassign $chain domain in_port out_port
    set flops [lindex [dict get $band $domain] 0]
    dict set band $domain [lrange [dict get $band $domain] 1 end]

    # a barred flop moves away from the end
    set end [expr {[llength $flops] - 1}]
    for {set index $end} {$index >= 0} {incr index -1} {
      set barred 0
      foreach pattern $last_barred {
        if {[string match $pattern [[lindex $flops $index] getName]]} {
          set barred 1
        }
      }
      if {!$barred} {
        break
      }
    }
    if {$index < 0} {
      utl::error FLW 913 "every flop of the chain to $out_port is barred from its end"
    }
    if {$index != $end} {
      set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
    }

    # scan_in to the first SI, each QN to the next SI, the last QN to scan_out
    set in_net [[$block findBTerm $in_port] getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block $in_port]
      [$block findBTerm $in_port] connect $in_net
    }
    set previous $in_net
    foreach flop $flops {
      odb::dbITerm_connect [$flop findITerm SI] $previous
      set previous [scan_output $block $flop]
    }

    set out_bterm [$block findBTerm $out_port]
    set old [$out_bterm getNet]
    $out_bterm disconnect
    # the tie cell that held scan_out goes with its net, once nothing else reads it
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$old getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old
      }
    }
    $out_bterm connect $previous

    # names as the netlist writes them, without the database's escapes
    lappend records [list $domain $in_port $out_port [lmap flop $flops { string map {\\ ""} [$flop getName] }]]
  }

  # chain order for the scan simulation; every SDFH stores the complement of SI
  set file [open $chain_file w]
  puts $file "\{\"chains\": \["
  set separator ""
  foreach record $records {
    lassign $record domain in_port out_port names
    set length [llength $names]
    puts $file "$separator  \{\"clock\": [scan_json_string $domain], \"scan_in\": [scan_json_string $in_port],\
      \"scan_out\": [scan_json_string $out_port], \"length\": $length, \"inverting_cells\": $length,\
      \"output_inverted\": [expr {$length % 2 ? "true" : "false"}],"
    puts $file "    \"cells\": \[[join [lmap name $names { scan_json_string $name }] {, }]\]\}"
    set separator ","
    utl::info FLW 914 "chain $in_port to $out_port: $length flops on $domain"
  }
  puts $file "\]\}"
  close $file
}
