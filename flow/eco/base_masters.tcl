# masters of the base layout's registers, by name as the netlist writes them
read_db $::env(LAYOUT_DB)
set out [open $::env(ECO_BASE_MASTERS) w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    puts $out "[list [string map {\\ ""} [$inst getName]] $master]"
  }
}
close $out
