# The layout tool brings the loaded layout to the patched netlist: registers, blocks and ports
# get the new netlist's signals, cells that still serve stay, and new cells get a place near
# their logic that is not yet legal. It returns the number of nets whose pins changed.
proc eco_take_netlist {netlist} {
  return [update_netlist $netlist]
}
