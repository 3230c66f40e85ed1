# The patched netlist is brought to the base layout's scan structure: every register that the
# base holds gets its base master and its place in the base chains, and each new register
# becomes a scan flop whose SI waits on a tie cell until it is stitched by location.
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_verilog $::env(ECO_SYNTH_NETLIST)
link_design cpr_top

set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [[$block findBTerm scan_en] getNet]

# base masters of the registers
set base_master {}
set masters [open $::env(ECO_BASE_MASTERS)]
while {[gets $masters line] >= 0} {
  dict set base_master [lindex $line 0] [lindex $line 1]
}
close $masters

# every DFFHQN becomes a scan flop; new ones take the scan twin of their own drive
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie [odb::dbInst_create $block $tie_master eco_scan_tie]
set tie_net [odb::dbNet_create $block eco_scan_tie_low]
odb::dbITerm_connect [$tie findITerm L] $tie_net
set new_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set plain [string map {\\ ""} $name]
  if {[dict exists $base_master $plain]} {
    set twin [$db findMaster [dict get $base_master $plain]]
  } else {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    lappend new_flops $plain
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    odb::dbITerm_connect [$scan findITerm $pin] $net
  }
  odb::dbITerm_connect [$scan findITerm SE] $enable_net
  odb::dbITerm_connect [$scan findITerm SI] $tie_net
}
utl::info FLW 930 "[llength $new_flops] new registers: [join $new_flops { }]"

# The base's spare cells come in with their masters, tie nets, gated clocks and chain links, so
# that the netlist update finds them in the patched netlist and leaves them on their base nets.
# A spare pin on a net of the design joins the net of the port or cell output behind it (the
# clock, a clock gate, scan_en). A scan input on a net of the design is a link of its chain,
# which the chains below make.
set spares [open $::env(ECO_BASE_SPARES)]
set spare_pins {}
set spare_loads {}
set spare_roots {}
set spare_count 0
while {[gets $spares line] >= 0} {
  set words [split $line " "]
  switch [lindex $words 0] {
    cell {
      lassign $words - name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        utl::error FLW 932 "no master $master_name for spare $name"
      }
      odb::dbInst_create $block $master $name
      incr spare_count
    }
    pin {
      lappend spare_pins [lrange $words 1 3]
    }
    net {
    }
    load {
      dict lappend spare_loads [lindex $words 1] [lindex $words 2]
    }
    root {
      dict set spare_roots [lindex $words 1] [lrange $words 2 end]
    }
    default {
      utl::error FLW 933 "unparsed spare record line: $line"
    }
  }
}
close $spares
foreach entry $spare_pins {
  lassign $entry name pin net_name
  set iterm [[$block findInst $name] findITerm $pin]
  if {$net_name eq "-" || ($pin eq "SI" && ![string match spare_* $net_name])} {
    continue
  }
  if {[string match spare_* $net_name]} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
    odb::dbITerm_connect $iterm $net
    continue
  }
  set root [dict get $spare_roots $net_name]
  set net "NULL"
  if {[lindex $root 0] eq "port" && [$block findBTerm [lindex $root 1]] ne "NULL"} {
    set net [[$block findBTerm [lindex $root 1]] getNet]
  } elseif {[lindex $root 0] eq "pin" && [$block findInst [lindex $root 1]] ne "NULL"} {
    set net [[[$block findInst [lindex $root 1]] findITerm [lindex $root 2]] getNet]
  }
  if {$net eq "NULL"} {
    utl::error FLW 934 "spare pin $name/$pin is on $net_name, behind which the patched netlist has no $root"
  }
  odb::dbITerm_connect $iterm $net
}
utl::info FLW 935 "$spare_count spare cells of the base"

# base chains: scan_in to the first SI, each QN to the next SI, the last QN to scan_out
proc finish_chain {block by_name in_port out_port flops} {
  set in_net [[$block findBTerm $in_port] getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block $in_port]
    [$block findBTerm $in_port] connect $in_net
  }
  set previous $in_net
  foreach name $flops {
    if {![dict exists $by_name $name]} {
      utl::error FLW 931 "chain register $name is not in the patched netlist"
    }
    set flop [dict get $by_name $name]
    odb::dbITerm_connect [$flop findITerm SI] $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set out_bterm [$block findBTerm $out_port]
  set old [$out_bterm getNet]
  $out_bterm disconnect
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
}

set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ ""} [$inst getName]] $inst
}
set chains [open $::env(ECO_BASE_CHAINS)]
set current {}
while {[gets $chains line] >= 0} {
  if {[lindex $line 0] eq "chain"} {
    if {$current ne ""} {
      finish_chain $block $by_name {*}$current
    }
    set current [list [lindex $line 2] [lindex $line 3] {}]
  } else {
    lset current 2 end+1 [lindex $line 1]
  }
}
finish_chain $block $by_name {*}$current
close $chains

# Spare pins on their own nets, and the pins of the design that a spare net reaches past hold
# cells of the base, such as the scan input of the register behind a spare flop or a scan_out
# port, take over the links that the chains made.
foreach entry $spare_pins {
  lassign $entry name pin net_name
  if {[string match spare_* $net_name]} {
    odb::dbITerm_connect [[$block findInst $name] findITerm $pin] [$block findNet $net_name]
  }
}
dict for {net_name loads} $spare_loads {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 939 "spare net $net_name is not in the patched netlist"
  }
  foreach load $loads {
    set slash [string last / $load]
    set owner [string range $load 0 [expr {$slash - 1}]]
    set pin [string range $load [expr {$slash + 1}] end]
    if {$owner eq "port"} {
      set bterm [$block findBTerm $pin]
      if {$bterm eq "NULL"} {
        utl::error FLW 937 "no port $pin for spare net $net_name"
      }
      $bterm disconnect
      $bterm connect $net
      continue
    }
    set plain [string map {\\ ""} $owner]
    if {![dict exists $by_name $plain]} {
      utl::error FLW 938 "$owner on spare net $net_name is not in the patched netlist"
    }
    odb::dbITerm_connect [[dict get $by_name $plain] findITerm $pin] $net
  }
}

# Synthesis numbers its gates afresh, so a number can name another gate in the base layout.
# The patched gates take names of their own; registers and instances of the RTL keep theirs.
foreach inst [$block getInsts] {
  if {[regexp {^_[0-9]+_$} [$inst getName]]} {
    $inst rename "eco[$inst getName]"
  }
}

write_verilog $::env(ECO_TARGET_NETLIST)
