# Pin placement table of a final layout, one row for each pin shape, with its centre in microns

source flow/common.tcl

read_db $::env(VIEW_DB)
set block [ord::get_db_block]

# Die edges from the outline polygon. A horizontal edge that is neither the north nor the south one
# is the notch's top, and such a vertical edge is the notch's side.
set die [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
set edges {}
foreach start $points end [concat [lrange $points 1 end] [lrange $points 0 0]] {
  lassign $start x1 y1
  lassign $end x2 y2
  if {$y1 == $y2} {
    set name [expr {$y1 == [$die yMax] ? "north" : $y1 == [$die yMin] ? "south" : "notch top"}]
  } else {
    set name [expr {$x1 == [$die xMin] ? "west" : $x1 == [$die xMax] ? "east" : "notch side"}]
  }
  lappend edges [list $name [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
}

# the edge nearest a point
proc nearest_edge {x y} {
  set best ""
  foreach edge $::edges {
    lassign $edge name x1 y1 x2 y2
    set dx [expr {max($x1 - $x, 0, $x - $x2)}]
    set dy [expr {max($y1 - $y, 0, $y - $y2)}]
    set distance [expr {hypot($dx, $dy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

set rows {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      lappend rows [list [$bterm getName] [nearest_edge $x $y] [[$box getTechLayer] getName] [microns $x] [microns $y]]
    }
  }
}

# rows by edge, then along it
set edge_order {north west {notch top} {notch side} east south}
set rows [lsort -command {apply {{a b} {
  set order [expr {[lsearch $::edge_order [lindex $a 1]] - [lsearch $::edge_order [lindex $b 1]]}]
  if {$order == 0} {
    set order [expr {[lindex $a 1] in {west east {notch side}} ? [lindex $a 4] - [lindex $b 4] : [lindex $a 3] - [lindex $b 3]}]
  }
  expr {$order < 0 ? -1 : $order > 0}
}}} $rows]

set out [open $::env(PIN_TABLE) w]
puts $out "pin,edge,layer,x,y"
foreach row $rows {
  lassign $row pin edge layer x y
  puts $out [format "%s,%s,%s,%.3f,%.3f" $pin $edge $layer $x $y]
}
close $out
utl::info FLW 80 "[llength $rows] pin shapes written to $::env(PIN_TABLE)"
