# Each DFFHQNxN becomes SDFHxN of the same drive and Vt. Both hold the complement of D on
# QN, so the function stays. The masters differ in pins, so each instance is rebuilt
# under its own name.
proc scan_swap {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0

  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
      continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      utl::error FLW 901 "no scan twin for [[$inst getMaster] getName]"
    }

    set name [$inst getName]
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
    incr swapped
  }

  utl::info FLW 902 "$swapped flops swapped for scan flops"
}
