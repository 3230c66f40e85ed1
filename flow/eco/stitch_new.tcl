# New scan flops join the chain of their own clock next to the nearest register of that chain:
# each goes in ahead of the successor of that register, and takes over its SI net, so that the
# successor's hold buffers now feed the new flop. A chain's last register is never the one, so
# the ends stay, and neither is a spare flop or the register just ahead of one, so spares keep
# their links. The tie cells that held the new SIs go.
source $::env(FLOW_COMMON)/scan_stitch.tcl

proc eco_stitch {chain_table new_pattern chain_file} {
  set block [ord::get_db_block]
  set by_name {}
  foreach inst [$block getInsts] {
    dict set by_name [string map {\\ ""} [$inst getName]] $inst
  }

  # base chains
  set chains {}
  set table [open $chain_table]
  while {[gets $table line] >= 0} {
    if {[lindex $line 0] eq "chain"} {
      lappend chains [list [lindex $line 1] [lindex $line 2] [lindex $line 3] {}]
    } else {
      lset chains end 3 end+1 [lindex $line 1]
    }
  }
  close $table

  # new flops: scan flops whose SI is held by a tie cell
  set new_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set driver [scan_si_driver $inst]
    if {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      lappend new_flops $inst
    }
  }

  foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops] {
    set domain [scan_clock_root [$flop findITerm CLK]]
    lassign [scan_location $flop] x y
    set best ""
    set best_distance ""
    for {set index 0} {$index < [llength $chains]} {incr index} {
      lassign [lindex $chains $index] clock in_port out_port cells
      if {$clock ne $domain} {
        continue
      }
      # any register but the last, which feeds scan_out, and none at a spare flop, whose links
      # stay
      for {set position 0} {$position < [llength $cells] - 1} {incr position} {
        if {[string match spare_* [lindex $cells $position]] || [string match spare_* [lindex $cells $position+1]]} {
          continue
        }
        lassign [scan_location [dict get $by_name [lindex $cells $position]]] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $index $position]
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 941 "no chain on clock '$domain' for [$flop getName]"
    }
    lassign $best index position
    set cells [lindex $chains $index 3]
    set successor [dict get $by_name [lindex $cells [expr {$position + 1}]]]

    # the new flop takes the successor's SI net and drives the successor's SI
    set tie_iterm [scan_si_driver $flop]
    set si_net [[$successor findITerm SI] getNet]
    odb::dbITerm_disconnect [$flop findITerm SI]
    odb::dbITerm_connect [$flop findITerm SI] $si_net
    odb::dbITerm_disconnect [$successor findITerm SI]
    odb::dbITerm_connect [$successor findITerm SI] [[$flop findITerm QN] getNet]
    set name [string map {\\ ""} [$flop getName]]
    dict set by_name $name $flop
    lset chains $index 3 [linsert $cells [expr {$position + 1}] $name]
    utl::info FLW 942 "$name after [lindex $cells $position] on $domain, [format %.1f [expr {$best_distance / 1000.0}]] um away"

    # the tie cell goes once nothing reads it
    set tie_net [$tie_iterm getNet]
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy [$tie_iterm getInst]
      odb::dbNet_destroy $tie_net
    }
  }

  # chain order for the scan simulation
  set file [open $chain_file w]
  puts $file "\{\"chains\": \["
  set separator ""
  foreach chain $chains {
    lassign $chain clock in_port out_port cells
    set length [llength $cells]
    puts $file "$separator  \{\"clock\": [scan_json_string $clock], \"scan_in\": [scan_json_string $in_port],\
      \"scan_out\": [scan_json_string $out_port], \"length\": $length, \"inverting_cells\": $length,\
      \"output_inverted\": [expr {$length % 2 ? "true" : "false"}],"
    puts $file "    \"cells\": \[[join [lmap name $cells { scan_json_string $name }] {, }]\]\}"
    set separator ","
    utl::info FLW 943 "chain $in_port to $out_port: $length flops on $clock"
  }
  puts $file "\]\}"
  close $file
  return [llength $new_flops]
}

# the cell output that drives a flop's SI
proc scan_si_driver {flop} {
  set net [[$flop findITerm SI] getNet]
  if {$net eq "NULL"} {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}
