# Revision B outline: the notch's top edge raised on revision A's final database

source flow/common.tcl

read_db $::env(REVISION_A_DB)
set block [ord::get_db_block]

# Fill and wires go, since every net is routed again.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# revision A's outline, which must be the frozen one
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
if {abs($die_width - $frozen_die_width) > 0.005 || abs($die_height - $frozen_die_height) > 0.005} {
  utl::error FLW 70 "the start database is [format %.2f $die_width] by [format %.2f $die_height] um, not the frozen outline"
}
set notch_x 0
set notch_y 0
foreach point [[$block getDieAreaPolygon] getPoints] {
  set x [microns [lindex $point 0]]
  set y [microns [lindex $point 1]]
  if {$x > 0 && $x < $die_width && $y > 0 && $y < $die_height} {
    set notch_x $x
    set notch_y $y
  }
}
if {!$notch_x} {
  utl::error FLW 71 "the start database has no notch"
}

# The strip is a tenth of the frozen outline's free area over the notch's width, rounded up to whole
# rows, so that the new edge falls on a boundary of the existing rows.
set macro_area 0.0
set halo_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set width [microns [$box dx]]
    set height [microns [$box dy]]
    set macro_area [expr {$macro_area + $width * $height}]
    set halo_area [expr {$halo_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo) - $width * $height}]
  }
}
set free_area [expr {0.75 * $die_width * $die_height - $macro_area - $halo_area}]
set notch_width [expr {$die_width - $notch_x}]
set exact_depth [expr {$revision_b_share * $free_area / $notch_width}]
set first_row [lindex [$block getRows] 0]
set site_master [$first_row getSite]
set row_height [microns [$site_master getHeight]]
set site_width [$site_master getWidth]
set depth [expr {$row_height * ceil($exact_depth / $row_height - 1e-9)}]
set new_notch_y [expr {$notch_y + $depth}]

# Macros keep their places, so none may reach into the strip with its halo.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[microns [$box xMax]] + $macro_halo > $notch_x && [microns [$box yMin]] - $macro_halo < $new_notch_y} {
      utl::error FLW 72 "[$inst getName] with its halo reaches into the revision B strip"
    }
  }
}

# Rows as they stand, kept through the new outline, which makes rows of its own.
set saved_rows {}
foreach row [$block getRows] {
  lappend saved_rows [list [$row getName] [$row getSite] [$row getOrigin] [$row getOrient] [$row getDirection] \
      [$row getSiteCount] [$row getSpacing]]
}

set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$die_width - $core_margin_x}]
set core_y1 [expr {$die_height - $core_margin_y}]
set core_notch_x [expr {$notch_x - $core_margin_x}]
set core_notch_y [expr {$new_notch_y + $core_margin_y}]
set outline [list 0 0 $notch_x 0 $notch_x $new_notch_y $die_width $new_notch_y $die_width $die_height 0 $die_height]
set core [list $core_x0 $core_y0 $core_notch_x $core_y0 $core_notch_x $core_notch_y $core_x1 $core_notch_y $core_x1 $core_y1 $core_x0 $core_y1]
initialize_floorplan -die_area $outline -core_area $core -site $site
source $::env(PLATFORM_DIR)/make_tracks.tcl

# Revision A's rows come back, less the strip: rows east of the notch's west edge below the new core
# edge go, and rows that cross that edge end at it.
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
set strip_x [dbu $core_notch_x]
set strip_y [dbu $core_notch_y]
set removed_rows 0
set cut_rows 0
foreach saved $saved_rows {
  lassign $saved name site origin orientation direction count spacing
  lassign $origin x y
  set x1 [expr {$x + $count * $spacing}]
  if {$y < $strip_y && $x1 > $strip_x} {
    if {$x >= $strip_x} {
      incr removed_rows
      continue
    }
    set count [expr {($strip_x - $x) / $spacing}]
    incr cut_rows
  }
  odb::dbRow_create $block $name $site $x $y $orientation $direction $count $spacing
}
utl::info FLW 73 "$removed_rows rows removed and $cut_rows cut at the notch's west edge"

# Taps in the strip go. The first row above the new edge has no row below it east of the notch, so
# like the row on revision A's edge it takes a tap between each two of its own.
set strip_taps 0
set edge_taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_cell} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] > $strip_x && [$box yMin] < $strip_y} {
    odb::dbInst_destroy $inst
    incr strip_taps
  } elseif {[$box yMin] == $strip_y && [$box xMin] >= $strip_x} {
    lappend edge_taps [$box xMin]
  }
}
set edge_taps [lsort -integer $edge_taps]
set tap_master [[ord::get_db] findMaster $tap_cell]
set edge_row ""
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == $strip_y && [[$row getBBox] xMax] > $strip_x} {
    set edge_row $row
  }
}
set added_taps 0
if {$edge_row ne "" && [llength $edge_taps] > 1} {
  set half_pitch [expr {([lindex $edge_taps 1] - [lindex $edge_taps 0]) / 2}]
  set row_end [[$edge_row getBBox] xMax]
  set candidates [concat [expr {[lindex $edge_taps 0] - $half_pitch}] [lmap x $edge_taps {expr {$x + $half_pitch}}]]
  foreach x $candidates {
    if {$x < $strip_x || $x + [$tap_master getWidth] > $row_end} {
      continue
    }
    set tap [odb::dbInst_create $block $tap_master "TAP_NOTCH_EDGE_$added_taps"]
    $tap setOrient [$edge_row getOrient]
    $tap setLocation $x $strip_y
    $tap setPlacementStatus LOCKED
    incr added_taps
  }
}
utl::info FLW 74 "$strip_taps taps removed from the strip and $added_taps added along the new edge"

# The sample and mark pins move north with their edge, at the same x and in the same order.
set sample_pins [list smp_mark smp_valid]
for {set bit 0} {$bit < 32} {incr bit} {
  lappend sample_pins "smp_data\[$bit\]"
}
foreach pin $sample_pins {
  set bpin [lindex [[$block findBTerm $pin] getBPins] 0]
  set box [$bpin getBBox]
  set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [expr {[microns [expr {([$box yMin] + [$box yMax]) / 2}]] + $depth}]
  place_pin -pin_name $pin -layer [$layer getName] -location [list $x $y] -pin_size [list [microns [$box dx]] [microns [$box dy]]]
}

# outline figures
set start_report [open $::env(REVISION_A_OUTLINE)]
set cell_area ""
foreach line [split [read $start_report] \n] {
  if {[lindex $line 0] eq "cell_area_um2"} {
    set cell_area [lindex $line 1]
  }
}
close $start_report
set new_free_area [expr {$free_area - $notch_width * $depth}]
set report [open build/floorplan/outline.rpt w]
foreach {name value} [list \
    die_width_um $die_width die_height_um $die_height notch_x_um $notch_x \
    revision_a_notch_y_um $notch_y revision_a_free_area_um2 $free_area \
    strip_depth_exact_um $exact_depth strip_depth_um $depth strip_rows [expr {round($depth / $row_height)}] \
    notch_y_um $new_notch_y core_notch_y_um $core_notch_y free_area_um2 $new_free_area \
    cell_area_um2 $cell_area utilization [expr {$cell_area / $new_free_area}] \
    rows_removed $removed_rows rows_cut $cut_rows taps_removed $strip_taps taps_added $added_taps] {
  puts $report [format "%-26s %.3f" $name $value]
}
close $report

write_db $floorplan_db
