# The global placer spreads cells across placement blockages. Cells that land on the keep-out
# move one site beyond its nearest edge, so that no stage has a cell in it; legalization follows.
set block [ord::get_db_block]
set gap [[[lindex [$block getRows] 0] getSite] getWidth]
set moved 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [$inst isFixed]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= [$area xMin] || [$box xMin] >= [$area xMax] || [$box yMax] <= [$area yMin] || [$box yMin] >= [$area yMax]} continue
    lassign [$inst getLocation] x y
    set shifts [list \
      [list [expr {[$area xMin] - [$box xMax] - $gap}] 0] \
      [list [expr {[$area xMax] - [$box xMin] + $gap}] 0] \
      [list 0 [expr {[$area yMin] - [$box yMax] - $gap}]] \
      [list 0 [expr {[$area yMax] - [$box yMin] + $gap}]]]
    set best [lindex [lsort -integer -index 0 [lmap shift $shifts {
      list [expr {abs([lindex $shift 0]) + abs([lindex $shift 1])}] {*}$shift
    }]] 0]
    $inst setLocation [expr {$x + [lindex $best 1]}] [expr {$y + [lindex $best 2]}]
    incr moved
  }
}
utl::info FLW 920 "$moved cells moved off the keep-out"
