# Whether a cell drives a clock net. The swaps of delay cells back to plain buffers leave such
# cells alone: the clock tree builder balances the tree with them (run both-34, release 2.0).
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
