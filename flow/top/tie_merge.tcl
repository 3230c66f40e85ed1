# The write mask of each SRAM is held high, and the tie repair of the floorplan gives each of its
# 64 pins a tie cell of its own (512 at the top). The pins stand in one column on the SRAM's west
# edge, so one tie cell serves them all. Returns the nets that lost or gained pins.
proc merge_mask_ties {block} {
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      lappend srams $inst
    }
  }
  set merged 0
  set kept_nets {}
  foreach inst $srams {
    set kept "NULL"
    foreach iterm [$inst getITerms] {
      if {![string match wmask_in* [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set tie "NULL"
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] && [string match TIEHI* [[[$pin getInst] getMaster] getName]]} {
          set tie [$pin getInst]
        }
      }
      if {$tie eq "NULL"} continue
      if {$kept eq "NULL"} {
        set kept $net
        lappend kept_nets $net
        continue
      }
      if {$net eq $kept} continue
      $iterm disconnect
      $iterm connect $kept
      if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr merged
      }
    }
  }
  utl::info FLW 980 "$merged tie cells of the SRAMs' write masks merged into one for each SRAM"
  return $kept_nets
}
