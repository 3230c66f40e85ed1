# The clock routes on M4 to M6, while the platform estimates clock wires at 51 ohm/um, as
# on a thin layer. The tree builder and the repairs after it take M5 (19 ohm/um) instead.
set_wire_rc -clock -layer M5

# The tree builder puts SRAMs and tiles on one macro tree, which clocks the SRAMs well ahead
# of the registers that they talk to. Their clock pins leave the clock net here and join the
# register tree once it is built (cts_repair.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 950 "[$inst getName]/$pin has no clock net"
    }
    lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 951 "[llength $::sram_clock_pins] SRAM clock pins taken off the tree"
