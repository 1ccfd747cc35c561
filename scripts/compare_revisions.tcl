# Revision B's final layout against revision A's: the SRAMs, the pins of the kept edges, the sample
# pins and the strip that the notch's top edge moves across

source flow/common.tcl

set failures 0
proc report {passed item detail} {
  if {$passed} {
    puts "pass  $item: $detail"
  } else {
    puts "FAIL  $item: $detail"
    incr ::failures
  }
}

# Outline, rows, macros and pin shapes of the loaded layout, in database units. A horizontal die edge
# that is neither the north nor the south one is the notch's top, and such a vertical edge its side.
proc layout_facts {} {
  set block [ord::get_db_block]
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

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict set macros [$inst getName] [list [[$inst getMaster] getName] [$inst getOrient] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set pins {}
  set signals {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} {
      lappend signals [$bterm getName]
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set edge [nearest_edge $edges [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        dict lappend pins [$bterm getName] [list $edge [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  dict create points $points edges $edges macros $macros pins $pins signals $signals row_height $row_height
}

proc nearest_edge {edges x y} {
  set best ""
  foreach edge $edges {
    lassign $edge name x1 y1 x2 y2
    set distance [expr {hypot(max($x1 - $x, 0, $x - $x2), max($y1 - $y, 0, $y - $y2))}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

proc edge_of {facts name} {
  foreach edge [dict get $facts edges] {
    if {[lindex $edge 0] eq $name} {
      return [lrange $edge 1 end]
    }
  }
  error "the outline has no $name edge"
}

# shapes of a pin on the given edges, without the edge
proc shapes_on {facts pin edge_names} {
  set shapes {}
  if {[dict exists $facts pins $pin]} {
    foreach shape [dict get $facts pins $pin] {
      if {[lindex $shape 0] in $edge_names} {
        lappend shapes [lrange $shape 1 end]
      }
    }
  }
  lsort $shapes
}

proc describe {shapes} {
  join [lmap shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    format "%s %.3f %.3f %.3f %.3f" $layer [microns $x1] [microns $y1] [microns $x2] [microns $y2]
  }] ", "
}

read_db $::env(REVISION_A_DB)
set a [layout_facts]
ord::clear
read_db $::env(REVISION_B_DB)
set b [layout_facts]

# The strip is measured between the two outlines. Every other corner of the L stays where it was.
lassign [edge_of $a "notch top"] notch_x1 a_notch_y notch_x2
lassign [edge_of $b "notch top"] b_notch_x1 b_notch_y b_notch_x2
set depth [expr {$b_notch_y - $a_notch_y}]
set moved [lsort [lmap point [dict get $a points] {
  lassign $point x y
  if {$y == $a_notch_y && $x >= $notch_x1 && $x <= $notch_x2} {
    set y [expr {$y + $depth}]
  }
  list $x $y
}]]
report [expr {$depth > 0 && $moved eq [lsort [dict get $b points]]}] outline \
  [format "notch top edge from y = %.3f to %.3f um over x = %.3f to %.3f um, the other corners %s" \
    [microns $a_notch_y] [microns $b_notch_y] [microns $b_notch_x1] [microns $b_notch_x2] \
    [expr {$moved eq [lsort [dict get $b points]] ? "unchanged" : "moved"}]]

# A tenth of revision A's free area over the notch's width, rounded to whole rows either way
set die_area 0.0
set points [dict get $a points]
foreach start $points end [concat [lrange $points 1 end] [lrange $points 0 0]] {
  lassign $start x1 y1
  lassign $end x2 y2
  set die_area [expr {$die_area + [microns $x1] * [microns $y2] - [microns $x2] * [microns $y1]}]
}
set die_area [expr {abs($die_area) / 2}]
set free_area $die_area
dict for {name macro} [dict get $a macros] {
  lassign $macro master orient x1 y1 x2 y2
  set width [microns [expr {$x2 - $x1}]]
  set height [microns [expr {$y2 - $y1}]]
  set free_area [expr {$free_area - ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
}
set rule_depth [expr {$revision_b_share * $free_area / [microns [expr {$notch_x2 - $notch_x1}]]}]
set row_height [dict get $a row_height]
report [expr {$depth % $row_height == 0 && abs([microns $depth] - $rule_depth) < [microns $row_height]}] "strip depth" \
  [format "%.3f um, %.2f rows of %.2f um, against %.3f um for a tenth of the free area over the notch's width" \
    [microns $depth] [expr {double($depth) / $row_height}] [microns $row_height] $rule_depth]

# SRAMs, each at its place and orientation of revision A
set a_macros [dict get $a macros]
set b_macros [dict get $b macros]
foreach name [lsort [dict keys $a_macros]] {
  lassign [dict get $a_macros $name] master orient x1 y1
  set where [format "%s at %.3f %.3f %s" $master [microns $x1] [microns $y1] $orient]
  if {![dict exists $b_macros $name]} {
    report 0 "SRAM $name" "missing in revision B, $where in revision A"
    continue
  }
  lassign [dict get $b_macros $name] b_master b_orient b_x1 b_y1
  set b_where [format "%s at %.3f %.3f %s" $b_master [microns $b_x1] [microns $b_y1] $b_orient]
  if {$b_where eq $where} {
    report 1 "SRAM $name" "$where in both"
  } else {
    report 0 "SRAM $name" "$b_where in revision B, $where in revision A"
  }
}
foreach name [lsort [dict keys $b_macros]] {
  if {![dict exists $a_macros $name]} {
    report 0 "SRAM $name" "in revision B only"
  }
}

# No SRAM or its halo may reach into the strip.
set halo [dbu $macro_halo]
set inside {}
set nearest ""
dict for {name macro} $b_macros {
  lassign $macro master orient x1 y1 x2 y2
  if {$x2 + $halo <= $notch_x1 || $x1 - $halo >= $notch_x2} {
    continue
  }
  if {$y2 + $halo > $a_notch_y && $y1 - $halo < $b_notch_y} {
    lappend inside $name
  } elseif {$y1 - $halo >= $b_notch_y && ($nearest eq "" || $y1 - $halo - $b_notch_y < $nearest_gap)} {
    set nearest $name
    set nearest_gap [expr {$y1 - $halo - $b_notch_y}]
  }
}
if {[llength $inside]} {
  report 0 strip "[join $inside {, }] with the halo reaches into it"
} elseif {$nearest ne ""} {
  report 1 strip [format "no SRAM or halo in it, and the nearest, %s, stands %.3f um above it with its halo" $nearest [microns $nearest_gap]]
} else {
  report 1 strip "no SRAM stands over the notch"
}

# Every pin on the west or north edge keeps its layer, shape and place.
set a_pins [dict get $a pins]
set b_pins [dict get $b pins]
set kept {west north}
foreach pin [lsort -dictionary [dict keys $a_pins]] {
  set shapes [shapes_on $a $pin $kept]
  if {![llength $shapes]} {
    continue
  }
  set b_shapes [shapes_on $b $pin $kept]
  if {$b_shapes eq $shapes} {
    set detail [expr {[llength $shapes] == 1 ? [describe $shapes] : "[llength $shapes] shapes"}]
    report 1 "pin $pin" "$detail in both"
  } else {
    set only_b [lmap shape $b_shapes {if {$shape in $shapes} continue; set shape}]
    set only_a [lmap shape $shapes {if {$shape in $b_shapes} continue; set shape}]
    report 0 "pin $pin" "revision B has [describe $only_b] where revision A has [describe $only_a]"
  }
}

# Each sample and mark pin keeps its layer, shape and x, and moves north by the strip's depth.
set sample_pins {}
foreach pin [dict get $a signals] {
  set shapes [shapes_on $a $pin {{notch top}}]
  if {[llength $shapes]} {
    lappend sample_pins [list $pin [lindex $shapes 0 1]]
  }
}
set sample_pins [lmap entry [lsort -integer -index 1 $sample_pins] {lindex $entry 0}]
foreach pin $sample_pins {
  set expected [lsort [lmap shape [shapes_on $a $pin {{notch top}}] {
    lassign $shape layer x1 y1 x2 y2
    list $layer $x1 [expr {$y1 + $depth}] $x2 [expr {$y2 + $depth}]
  }]]
  set b_shapes [shapes_on $b $pin {{notch top}}]
  if {$b_shapes eq $expected} {
    report 1 "pin $pin" "[describe $b_shapes], moved north by [format %.3f [microns $depth]] um"
  } else {
    set all_b [expr {[dict exists $b_pins $pin] ? [describe [lmap shape [dict get $b_pins $pin] {lrange $shape 1 end}]] : "no shape"}]
    report 0 "pin $pin" "revision B has $all_b where [describe $expected] was due"
  }
}

# the signal pins' order along the edge
set b_order {}
dict for {pin shapes} $b_pins {
  if {$pin ni [dict get $b signals]} {
    continue
  }
  foreach shape $shapes {
    if {[lindex $shape 0] eq "notch top"} {
      lappend b_order [list $pin [lindex $shape 2]]
    }
  }
}
set b_order [lmap entry [lsort -integer -index 1 $b_order] {lindex $entry 0}]
report [expr {$b_order eq $sample_pins}] "sample pin order" \
  "[llength $b_order] signal pins on revision B's notch top edge and [llength $sample_pins] on revision A's, [expr {$b_order eq $sample_pins ? "in the same order" : "not in the same order"}] from west to east"

# the same ports in both
set missing [lmap pin [dict keys $a_pins] {if {[dict exists $b_pins $pin]} continue; set pin}]
set extra [lmap pin [dict keys $b_pins] {if {[dict exists $a_pins $pin]} continue; set pin}]
set detail "[dict size $a_pins] in revision A, [dict size $b_pins] in revision B"
if {[llength $missing]} {
  append detail ", missing in revision B: [join $missing {, }]"
}
if {[llength $extra]} {
  append detail ", new in revision B: [join $extra {, }]"
}
report [expr {![llength $missing] && ![llength $extra]}] ports $detail

if {$failures} {
  error "$failures items differ between the revisions"
}
puts "compare: every item passed"
