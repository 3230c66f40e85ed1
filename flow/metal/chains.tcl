# scan chains traced in the database from each scan_out back to its scan_in: order, length and
# inversion (every scan flop inverts, and so does any inverter on a link)
source flow/common/scan_stitch.tcl
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set file [open $::env(CHAIN_FILE) w]
puts $file "\{\"chains\": \["
set separator ""
set total 0
# the level's own chains, by their ports in the start's chain table; the others pass through
# to the tiles
set ports {}
set table [open $::env(CHAIN_TABLE)]
while {[gets $table line] >= 0} {
  if {[lindex $line 0] eq "chain"} {
    lappend ports [lrange $line 2 3]
  }
}
close $table
foreach pair $ports {
  lassign $pair in_name out_name
  set out_port [$block findBTerm $out_name]
  set net [$out_port getNet]
  set cells {}
  set inverting 0
  set clock ""
  set steps 0
  while {1} {
    if {[incr steps] > 100000} {
      utl::error FLW 1020 "chain of [$out_port getName] does not end"
    }
    set driver ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $bterm
      }
    }
    if {$driver ne ""} {
      if {[$driver getName] ne $in_name} {
        utl::error FLW 1021 "chain of [$out_port getName] starts at [$driver getName]"
      }
      break
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      utl::error FLW 1022 "[$net getName] on the chain of [$out_port getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      SDFH* {
        set name [string map {\\ ""} [$inst getName]]
        set cells [linsert $cells 0 $name]
        incr inverting
        set root [scan_clock_root [$inst findITerm CLK]]
        if {$clock eq ""} {
          set clock $root
        } elseif {$root ne $clock} {
          utl::error FLW 1026 "chain of [$out_port getName] mixes clocks $clock and $root at [$inst getName]"
        }
        set net [[$inst findITerm SI] getNet]
      }
      BUF* - HB* {
        set net [[$inst findITerm A] getNet]
      }
      INV* {
        incr inverting
        set net [[$inst findITerm A] getNet]
      }
      AND2* {
        # a spare flop's scan output, gated by scan_en on B
        set net [[$inst findITerm A] getNet]
      }
      default {
        utl::error FLW 1023 "[$inst getName] ($master) on the chain of [$out_port getName] is no scan link"
      }
    }
  }
  set length [llength $cells]
  incr total $length
  puts $file "$separator  \{\"clock\": [json_string $clock], \"scan_in\": [json_string $in_name], \"scan_out\": [json_string [$out_port getName]],\
    \"length\": $length, \"inverting_cells\": $inverting, \"output_inverted\": [expr {$inverting % 2 ? "true" : "false"}],"
  puts $file "    \"cells\": \[[join [lmap name $cells { json_string $name }] {, }]\]\}"
  set separator ","
  utl::info FLW 1024 "[$out_port getName]: $length flops, $inverting inverting cells"
}
puts $file "\]\}"
close $file
utl::info FLW 1025 "[llength $ports] chains, $total flops"
