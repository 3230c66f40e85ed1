# The SRAM's signal pins are 24 nm squares on its west edge, 24 nm from its M4 supply rails. A
# via from M5 dropped onto a pin puts its M4 pad within spacing of a rail, which the router
# can't mend afterwards, so M5 is kept off a thin strip along that edge and the pins are
# reached along M4.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set outside [expr {round(0.1 * $dbu)}]
set inside [expr {round(0.3 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block [$tech findLayer M5] [expr {[$box xMin] - $outside}] [$box yMin] \
    [expr {[$box xMin] + $inside}] [$box yMax]
}
