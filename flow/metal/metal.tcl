# Metal revision of the released top: the new logic goes onto spare cells of the clusters
# nearest to the ring node, every cell keeps its master, place and orientation, and only the
# connections change. This session edits the netlist and writes the patched DEF, the list of
# changed nets, the spares taken and the revised chain table; routing follows in a scratch
# session (flow/metal/route.tcl).
read_db $::env(METAL_START_DB)
set block [ord::get_db_block]

# instances by their names as the netlist and chain table write them, without escapes
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ ""} [$inst getName]] $inst
}

proc inst_of {name} {
  global by_name
  if {![dict exists $by_name $name]} {
    utl::error FLW 1001 "no instance $name"
  }
  return [dict get $by_name $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# nets of the netlist that already compute a term, from flow/metal/find_terms.py
set candidates [dict create]
set terms [open $::env(METAL_TERMS)]
while {[gets $terms line] >= 0} {
  lassign $line term polarity net
  if {$term ne "register" && $polarity ne "none"} {
    dict lappend candidates $term:$polarity $net
  }
}
close $terms

# registers that the terms read; the logic goes to the clusters nearest to them
set registers {}
set terms [open $::env(METAL_TERMS)]
while {[gets $terms line] >= 0} {
  if {[lindex $line 0] eq "register"} {
    lappend registers [inst_of [lindex $line 2]]
  }
}
close $terms
set sum_x 0
set sum_y 0
foreach inst $registers {
  lassign [centre $inst] x y
  incr sum_x $x
  incr sum_y $y
}
set logic_centre [list [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]]

# clusters by distance from that centre, by their flops
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_flop$} [$inst getName] -> cluster]} {
    lappend clusters [list [distance [centre $inst] $logic_centre] $cluster]
  }
}
set clusters [lmap entry [lsort -integer -index 0 $clusters] { lindex $entry 1 }]
utl::info FLW 1002 "logic centre at ([expr {[lindex $logic_centre 0] / 1000.0}], [expr {[lindex $logic_centre 1] / 1000.0}]) um,\
  nearest clusters [lrange $clusters 0 3]"

# the net for a term: the candidate with a pin nearest to the cluster of the REFUSED flop
proc term_net {key near} {
  global candidates
  if {![dict exists $candidates $key]} {
    utl::error FLW 1003 "no net of the netlist computes $key"
  }
  set best ""
  foreach name [dict get $candidates $key] {
    set net [[ord::get_db_block] findNet $name]
    foreach iterm [$net getITerms] {
      set reach [distance [centre [$iterm getInst]] $near]
      if {$best eq "" || $reach < [lindex $best 0]} {
        set best [list $reach $net]
      }
    }
  }
  return [lindex $best 1]
}

# changed nets: those that lose a pin are routed again, those that only gain one get a branch
set changed [dict create]
proc mark {net how} {
  global changed
  set name [$net getName]
  if {$how eq "route" || ![dict exists $changed $name]} {
    dict set changed $name $how
  }
}

# spare cells and their nets are held against the repairs (dont_touch); the round lifts that
# for the ones that it changes
proc disconnect {iterm} {
  set net [$iterm getNet]
  [$iterm getInst] setDoNotTouch 0
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
    mark $net route
    odb::dbITerm_disconnect $iterm
  }
}

set added [dict create]
proc connect {iterm net} {
  global added
  disconnect $iterm
  $net setDoNotTouch 0
  odb::dbITerm_connect $iterm $net
  mark $net branch
  dict lappend added [$net getName] $iterm
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the spare flop of the nearest cluster holds REFUSED
set flop_cluster [lindex $clusters 0]
set flop [inst_of spare_${flop_cluster}_flop]
set flop_place [centre $flop]
set refused_qn [[$flop findITerm QN] getNet]

# chain 34 neighbours: two registers in a row of the ring chain on one leaf net, nearest to the flop
set chain_file [open $::env(METAL_BASE_CHAINS)]
set ring_cells {}
set in_ring 0
while {[gets $chain_file line] >= 0} {
  if {[lindex $line 0] eq "chain"} {
    set in_ring [expr {[lindex $line 2] eq $::env(METAL_RING_CHAIN)}]
  } elseif {$in_ring} {
    lappend ring_cells [lindex $line 1]
  }
}
close $chain_file
set best ""
for {set index 0} {$index < [llength $ring_cells] - 1} {incr index} {
  set first [inst_of [lindex $ring_cells $index]]
  set second [inst_of [lindex $ring_cells $index+1]]
  set leaf [[$first findITerm CLK] getNet]
  if {$leaf ne [[$second findITerm CLK] getNet]} {
    continue
  }
  set reach [expr {[distance [centre $first] $flop_place] + [distance [centre $second] $flop_place]}]
  if {$best eq "" || $reach < [lindex $best 0]} {
    set best [list $reach $first $second $leaf]
  }
}
if {$best eq ""} {
  utl::error FLW 1004 "no two registers in a row of $::env(METAL_RING_CHAIN) share a leaf net"
}
lassign $best reach before after leaf
utl::info FLW 1005 "[$flop getName] joins $::env(METAL_RING_CHAIN) between [$before getName] and [$after getName] on\
  [$leaf getName]"

# the core chain is joined around the flop: its successor takes the flop's SI net
set core_si [[$flop findITerm SI] getNet]
set scan_gate [inst_of spare_${flop_cluster}_scan]
set core_link [[$scan_gate findITerm Y] getNet]
set successors [lmap iterm [$core_link getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
if {[llength $successors] != 1} {
  utl::error FLW 1006 "[$core_link getName] feeds [llength $successors] pins, not one chain successor"
}
set successor [lindex $successors 0]
connect $successor $core_si
utl::info FLW 1007 "[[$successor getInst] getName] [[$successor getMTerm] getName] now follows [$core_si getName]"

# the flop takes its ring neighbour's SI net, and drives that neighbour's SI; its clock joins
# the neighbours' leaf net as a new branch, and its spare gate keeps its enables with its output open
set ring_si [[$after findITerm SI] getNet]
connect [$flop findITerm SI] $ring_si
connect [$after findITerm SI] $refused_qn
connect [$flop findITerm CLK] $leaf

# the flop's data input: the logic below
set outputs [dict create]
dict set outputs refused_next [$flop findITerm D]

# ring node's read data registers
proc data_register {bit} {
  inst_of "u_ring.u_node.ring_out_data\[$bit\]\$_DFFE_PP_"
}
foreach bit {0 1 2 3} {
  set data_d($bit) [[[data_register $bit] findITerm D] getNet]
  dict set outputs read_data$bit [[data_register $bit] findITerm D]
}

# the complement of a data bit where its driver is an inverter, and the inputs where it is a NAND2
proc driver_inputs {net master_pattern} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![string match $master_pattern [[$inst getMaster] getName]]} {
        utl::error FLW 1008 "[$net getName] is driven by [[$inst getMaster] getName], not $master_pattern"
      }
      set nets {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend nets [$input getNet]
        }
      }
      return $nets
    }
  }
  utl::error FLW 1009 "[$net getName] has no driver"
}
set data1_n [lindex [driver_inputs $data_d(1) INVx*] 0]
lassign [driver_inputs $data_d(2) NAND2x*] data2_a data2_b

# gates: role, kind, inputs by pin; each output drives a net of its own
set near $flop_place
set gates [list \
  [list commit_write nor2 [list A [term_net write_access:inverted $near] B [term_net commit_address:inverted $near]]] \
  [list refused_write_n nand2 [list A gate:commit_write B [term_net busy:true $near]]] \
  [list refused_clear nand2 [list A [term_net ring_reset:inverted $near] B [term_net accepted_write:inverted $near]]] \
  [list refused_next aoi [list A1 gate:refused_write_n A2 $refused_qn B gate:refused_clear]] \
  [list identifier_read nor2 [list A [term_net read:inverted $near] B [term_net identifier_address:inverted $near]]] \
  [list commit_read_n nand2 [list A [term_net read:true $near] B [term_net commit_address:true $near]]] \
  [list read_data0_n inv [list A $data_d(0)]] \
  [list read_data0 nor2 [list A gate:read_data0_n B gate:identifier_read]] \
  [list read_data1 oai [list A1 $data1_n A2 gate:identifier_read B1 gate:commit_read_n B2 $refused_qn]] \
  [list read_data2 aoi [list A1 $data2_a A2 $data2_b B gate:identifier_read]] \
  [list read_data3_n nor2 [list A $data_d(3) B gate:identifier_read]] \
  [list read_data3 inv [list A gate:read_data3_n]] \
]
set functions [dict create \
  commit_write "COMMIT write (write access to 0x20)" \
  refused_write_n "refused COMMIT write, low active" \
  refused_clear "REFUSED clear (ring reset or accepted COMMIT write)" \
  refused_next "REFUSED next state" \
  identifier_read "ID read" \
  commit_read_n "COMMIT read, low active" \
  read_data0_n "read data bit 0 from the ring node, inverted" \
  read_data0 "read data bit 0, 0 at ID" \
  read_data1 "read data bit 1, 0 at ID, REFUSED at COMMIT" \
  read_data2 "read data bit 2, 0 at ID" \
  read_data3_n "read data bit 3, 1 at ID, inverted" \
  read_data3 "read data bit 3, 1 at ID"]

# spares by kind, nearest cluster first; the kinds' masters come from the clusters as built
set free [dict create]
foreach cluster $clusters {
  foreach kind {inv nand2 nor2 aoi oai} {
    foreach inst [$block getInsts] {
      if {[regexp "^spare_${cluster}_${kind}(_\[0-9\])?\$" [$inst getName]]} {
        dict lappend free $kind $inst
      }
    }
  }
}
foreach kind [dict keys $free] {
  dict set free $kind [lsort -command {apply {{a b} {
    global clusters
    set ca [lsearch $clusters [lindex [split [$a getName] _] 1]]
    set cb [lsearch $clusters [lindex [split [$b getName] _] 1]]
    expr {$ca != $cb ? $ca - $cb : [string compare [$a getName] [$b getName]]}
  }}} [dict get $free $kind]]
}

set taken [open $::env(METAL_TAKEN_ROLES) w]
puts $taken "instance\tmaster\tfunction\tcluster\tnet"
set gate_nets [dict create]
foreach gate $gates {
  lassign $gate role kind pins
  set spares [dict get $free $kind]
  if {![llength $spares]} {
    utl::error FLW 1010 "no spare $kind left for $role"
  }
  set inst [lindex $spares 0]
  dict set free $kind [lrange $spares 1 end]

  # output net: the flop's pin where the gate drives one, else a net of its own
  set net [odb::dbNet_create $block metal_$role]
  dict set gate_nets $role $net
  connect [$inst findITerm Y] $net
  dict set changed [$net getName] route
  if {[dict exists $outputs $role]} {
    connect [dict get $outputs $role] $net
    dict set changed [$net getName] route
  }
  set cluster [lindex [split [$inst getName] _] 1]
  puts $taken "[$inst getName]\t[[$inst getMaster] getName]\t[dict get $functions $role]\t$cluster\tmetal_$role"
  dict set gate_inst $role $inst
}
puts $taken "[$flop getName]\t[[$flop getMaster] getName]\tREFUSED register (COMMIT bit 1)\t$flop_cluster\t[$refused_qn getName]"
close $taken

# inputs, once every output exists
foreach gate $gates {
  lassign $gate role kind pins
  set inst [dict get $gate_inst $role]
  foreach {pin source} $pins {
    if {[string match gate:* $source]} {
      set source [dict get $gate_nets [string range $source 5 end]]
    }
    connect [$inst findITerm $pin] $source
  }
}

# nets that only gained pins get a branch from the nearest of their old pins; the chain and tie
# nets that lost one are routed again. A net left with its driver alone keeps no wire.
set file [open $::env(METAL_CHANGES) w]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  set how [dict get $changed $name]
  set new_pins [expr {[dict exists $added $name] ? [dict get $added $name] : {}}]
  if {$how eq "route"} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $file "$name route [llength [$net getITerms]]"
    continue
  }
  set anchors {}
  foreach iterm [$net getITerms] {
    if {$iterm ni $new_pins} {
      lappend anchors [list [distance [centre [$iterm getInst]] [centre [[lindex $new_pins 0] getInst]]] $iterm]
    }
  }
  if {![llength $anchors] || [$net getWire] eq "NULL"} {
    utl::error FLW 1012 "$name gains pins but has no old pin or wire to branch from"
  }
  set line "$name branch [llength [$net getITerms]] new [join [lmap iterm $new_pins { pin_name $iterm }]] anchors"
  foreach anchor [lrange [lsort -integer -index 0 $anchors] 0 3] {
    set box [[lindex $anchor 1] getBBox]
    append line " [pin_name [lindex $anchor 1]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  puts $file $line
}
close $file
utl::info FLW 1011 "[dict size $changed] changed nets"

# pins whose timing the round reads on the routed result
set file [open $::env(METAL_PINS) w]
foreach iterm [list [$flop findITerm D] [$flop findITerm SI] [$after findITerm SI] $successor \
  {*}[lmap bit {0 1 2 3} { [data_register $bit] findITerm D }]] {
  puts $file [pin_name $iterm]
}
close $file

write_def $::env(METAL_PATCHED_DEF)
