# Abstract of a final layout for chip integration

source flow/common.tcl

set views_dir $::env(VIEW_DIR)
read_db $::env(VIEW_DB)
set block [ord::get_db_block]

# The abstract blocks every layer in use over the whole bounding box, notch included, since a LEF
# macro has a rectangular size. The obstructions are cut back to the L below.
set raw_lef $views_dir/abstract_raw.lef
write_abstract_lef -bloat_occupied_layers $raw_lef

# Pieces of rectangle a that lie outside rectangle b, each as {x1 y1 x2 y2}
proc subtract {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  if {$bx1 >= $ax2 || $bx2 <= $ax1 || $by1 >= $ay2 || $by2 <= $ay1} {
    return [list $a]
  }
  set pieces {}
  if {$by1 > $ay1} {
    lappend pieces [list $ax1 $ay1 $ax2 $by1]
  }
  if {$by2 < $ay2} {
    lappend pieces [list $ax1 $by2 $ax2 $ay2]
  }
  set y1 [expr {max($ay1, $by1)}]
  set y2 [expr {min($ay2, $by2)}]
  if {$bx1 > $ax1} {
    lappend pieces [list $ax1 $y1 $bx1 $y2]
  }
  if {$bx2 < $ax2} {
    lappend pieces [list $bx2 $y1 $ax2 $y2]
  }
  return $pieces
}

proc box_microns {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# notch: the corner of the bounding box that the die polygon leaves out, up to the polygon's inner corner
set die [$block getDieArea]
set corners {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  lappend corners [list $x $y]
}
foreach corner $corners {
  lassign $corner x y
  if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
    set inner $corner
  }
}
foreach x [list [$die xMin] [$die xMax]] {
  foreach y [list [$die yMin] [$die yMax]] {
    if {[list $x $y] ni $corners} {
      set outer [list $x $y]
    }
  }
}
if {![info exists inner] || ![info exists outer]} {
  error "the die is not an L, so the abstract has no notch to keep free"
}
lassign $inner inner_x inner_y
lassign $outer outer_x outer_y
set notch [list [microns [expr {min($inner_x, $outer_x)}]] [microns [expr {min($inner_y, $outer_y)}]] \
  [microns [expr {max($inner_x, $outer_x)}]] [microns [expr {max($inner_y, $outer_y)}]]]
utl::info FLW 70 "notch kept free in the abstract: $notch"

# The sample pins stand just back from the notch edge, where the obstruction would hide them from
# the top level's router. Each is opened from the notch edge to its far end, with one track pitch
# round it, so that a wire can run in from the notch onto it. With only the layer's spacing round
# it, the router found no access point on the pin.
lassign $notch notch_x1 notch_y1 notch_x2 notch_y2
set reach [expr {$notch_pin_setback + 0.001}]
set slots {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_microns $box] x1 y1 x2 y2
      set layer [$box getTechLayer]
      set clearance [microns [$layer getPitch]]
      if {$x1 >= $notch_x1 && $x2 <= $notch_x2 && $y1 > $notch_y2 && $y1 - $notch_y2 <= $reach} {
        set slot [list [expr {$x1 - $clearance}] $notch_y2 [expr {$x2 + $clearance}] [expr {$y2 + $clearance}]]
      } elseif {$y1 >= $notch_y1 && $y2 <= $notch_y2 && $x2 < $notch_x1 && $notch_x1 - $x2 <= $reach} {
        set slot [list [expr {$x1 - $clearance}] [expr {$y1 - $clearance}] $notch_x1 [expr {$y2 + $clearance}]]
      } else {
        continue
      }
      dict lappend slots [$layer getName] $slot
    }
  }
}
set slot_count [tcl::mathop::+ 0 {*}[lmap {layer boxes} $slots {llength $boxes}]]
utl::info FLW 71 "$slot_count pin access slots cut from the obstructions at the notch edges"

# obstructions of the raw abstract, less the notch and the slots
proc lef_number {value} {
  regsub {\.?0+$} [format %.3f $value] ""
}

set in [open $raw_lef]
set out [open $views_dir/mouflon_trk.lef w]
set in_obstructions 0
set layer ""
while {[gets $in line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {[regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
  }
  regexp {^\s*LAYER\s+(\S+)} $line -> layer
  if {$in_obstructions && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
    set pieces [subtract [list $x1 $y1 $x2 $y2] $notch]
    if {[dict exists $slots $layer]} {
      foreach slot [dict get $slots $layer] {
        set pieces [concat {*}[lmap piece $pieces {subtract $piece $slot}]]
      }
    }
    foreach piece $pieces {
      puts $out "${indent}RECT [join [lmap value $piece {lef_number $value}]] ;"
    }
  } else {
    puts $out $line
  }
}
close $in
close $out
file delete $raw_lef
