read_db $::env(LAYOUT_DB)

if {[info exists ::env(EXPORT_DEF)]} {
  write_def $::env(EXPORT_DEF)
}

# The netlist for the equivalence check leaves out the taps and the ports in
# EXPORT_REMOVED_PORTS, which the stitched chains drive and the RTL ties low.
if {[info exists ::env(EXPORT_NETLIST)]} {
  set block [ord::get_db_block]
  foreach pattern [expr {[info exists ::env(EXPORT_REMOVED_PORTS)] ? $::env(EXPORT_REMOVED_PORTS) : ""}] {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
      }
    }
  }
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(EXPORT_NETLIST)
}
