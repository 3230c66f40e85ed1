# instances of a master by the one number in their names, such as u_tile_3
proc instances_of {master} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set numbers [regexp -all -inline {[0-9]+} [$inst getName]]
    if {[llength $numbers] != 1} {
      utl::error FLW 940 "cannot number $master instance [$inst getName]"
    }
    dict set found [lindex $numbers 0] [$inst getName]
  }
  return $found
}

# pins on one die edge, each at its distance along the edge in um
proc place_edge {edge layer size pins} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDefUnits]
  foreach {name along} $pins {
    switch $edge {
      west { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
      east { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
      south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}

# A keep-out: a placement blockage and routing blockages below the given layer. Rows are cut
# a margin beyond it, because a rail that ends at its edge is trimmed for spacing and would
# leave the cells beside it unpowered.
proc keep_out {area layers margin} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDefUnits]
  set box [lmap value $area { expr {round($value * $dbu)} }]
  odb::dbBlockage_create $block {*}$box
  foreach layer $layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
  }

  lassign $box left bottom right top
  lassign $margin margin_x margin_y
  set left [expr {$left - round($margin_x * $dbu)}]
  set right [expr {$right + round($margin_x * $dbu)}]
  set bottom [expr {$bottom - round($margin_y * $dbu)}]
  set top [expr {$top + round($margin_y * $dbu)}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $bottom || [$row_box yMin] >= $top} continue
    if {[$row_box xMax] <= $left || [$row_box xMin] >= $right} continue
    set site [$row getSite]
    set width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set x0 [$row_box xMin]
    set x1 [$row_box xMax]
    set y [$row_box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($left - $x0) / $width}]
    set east_start [expr {$x0 + (($right - $x0 + $width - 1) / $width) * $width}]
    set east_sites [expr {($x1 - $east_start) / $width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL $west_sites $width
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $width
    }
  }
}

# The monitor's corridor: a strip of the given width from the keep-out's north side to the
# die's north edge, centred on the keep-out, under the keep-out's own rule.
proc corridor {width layers margin} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set keepouts [lmap blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    $blockage getBBox
  }]
  if {[llength $keepouts] != 1} {
    utl::error FLW 990 "the corridor needs one keep-out, found [llength $keepouts]"
  }
  set keepout [lindex $keepouts 0]
  set centre [expr {([$keepout xMin] + [$keepout xMax]) / 2.0 / $dbu}]
  set area [list [expr {$centre - $width / 2.0}] [expr {[$keepout yMax] / double($dbu)}] \
    [expr {$centre + $width / 2.0}] [expr {[$die yMax] / double($dbu)}]]
  keep_out $area $layers $margin
  utl::info FLW 991 "corridor [format {%.3f %.3f %.3f %.3f} {*}$area]"
}
