# Floorplan of the L

source flow/common.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_timing_views
read_verilog $netlist
link_design mouflon_trk
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]

# standard-cell area after the scan swap
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
      error "[$inst getName] has no scan twin $twin"
    }
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# macro rows by query: each entry names the wrapper instance whose SRAM it places
proc find_macro {prefix} {
  global macros
  set found {}
  foreach inst $macros {
    if {[regexp "^[string map {. \\.} $prefix]\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "$prefix matches [llength $found] macros"
  }
  return [lindex $found 0]
}

proc placed_size {inst orientation} {
  set master [$inst getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  if {[string match "*R90" $orientation] || [string match "*R270" $orientation]} {
    return [list $height $width]
  }
  return [list $width $height]
}

set rows [dict create north $north_row row_a $west_row_a row_b $west_row_b]
set placed {}
set macro_area 0.0
set halo_area 0.0
dict for {row entries} $rows {
  foreach entry $entries {
    lassign $entry prefix orientation
    set inst [find_macro $prefix]
    lassign [placed_size $inst $orientation] width height
    dict set placed $prefix [dict create inst $inst orientation $orientation width $width height $height row $row]
    set macro_area [expr {$macro_area + $width * $height}]
    set halo_area [expr {$halo_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo) - $width * $height}]
  }
}
if {[dict size $placed] != [llength $macros]} {
  error "the design has [llength $macros] macros and the rows place [dict size $placed]"
}

# Width: the north row with its gaps, and a halo beyond each end gap (review finding R12).
proc row_length {entries gap} {
  global placed
  set length [expr {([llength $entries] - 1) * $gap}]
  foreach entry $entries {
    set length [expr {$length + [dict get $placed [lindex $entry 0] width]}]
  }
  return $length
}
foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_master [$lib findSite $site]
  }
}
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]
set north_length [expr {[row_length $north_row $north_row_gap] + 2 * ($north_row_gap + $macro_halo)}]
set die_width [expr {2 * $site_width * ceil($north_length / (2 * $site_width))}]

# Height: the cells fill the target share of the free area, which is the L less macros and halos.
set free_area [expr {$cell_area / $target_utilization}]
set l_area [expr {$free_area + $macro_area + $halo_area}]
set rule_height [expr {$l_area / (0.75 * $die_width)}]

# The rows must still fit: the west leg below the north row with a band of logic between them.
set row_a_height 0.0
foreach entry $west_row_a {
  set row_a_height [expr {max($row_a_height, [dict get $placed [lindex $entry 0] height])}]
}
set row_b_height 0.0
foreach entry $west_row_b {
  set row_b_height [expr {max($row_b_height, [dict get $placed [lindex $entry 0] height])}]
}
set north_height 0.0
foreach entry $north_row {
  set north_height [expr {max($north_height, [dict get $placed [lindex $entry 0] height])}]
}
set west_leg_top [expr {$edge_channel + $row_a_height + $west_leg_row_gap + $row_b_height}]
set fit_height [expr {$west_leg_top + 2 * $macro_halo + $north_height + $edge_channel}]
set die_height [expr {max($rule_height, $fit_height)}]
set die_height [expr {2 * $row_height * ceil($die_height / (2 * $row_height))}]
if {$rule_height < $fit_height} {
  utl::warn FLW 1 "the macro rows set the height ([format %.1f $fit_height] um against [format %.1f $rule_height] um from the cell area)"
}

# A netlist that needs less area than the frozen one keeps the frozen outline at a lower utilization.
if {abs($die_width - $frozen_die_width) > 0.005 || $die_height - $frozen_die_height > 0.005} {
  utl::error FLW 2 "the netlist gives an outline of [format %.2f $die_width] by [format %.2f $die_height] um, not the frozen $frozen_die_width by $frozen_die_height um"
}
if {$die_height < $frozen_die_height - 0.005} {
  utl::warn FLW 3 "the netlist would fit [format %.2f $die_height] um of height, and keeps the frozen [format %.2f $frozen_die_height] um"
  set die_height $frozen_die_height
}
set frozen_free_area [expr {0.75 * $die_width * $die_height - $macro_area - $halo_area}]
if {$cell_area / $frozen_free_area < $least_utilization} {
  utl::error FLW 4 "the netlist fills [format %.1f [expr {100 * $cell_area / $frozen_free_area}]]% of the frozen outline's free area, below [format %.0f [expr {100 * $least_utilization}]]%"
}

set notch_x [expr {$die_width / 2}]
set notch_y [expr {$die_height / 2}]
set free_area [expr {0.75 * $die_width * $die_height - $macro_area - $halo_area}]
set revision_b_depth [expr {$revision_b_share * $free_area / $notch_x}]

# L-shaped die and core, with the notch in the south-east quarter
set outline [list 0 0 $notch_x 0 $notch_x $notch_y $die_width $notch_y $die_width $die_height 0 $die_height]
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$die_width - $core_margin_x}]
set core_y1 [expr {$die_height - $core_margin_y}]
set core_notch_x [expr {$notch_x - $core_margin_x}]
set core_notch_y [expr {$notch_y + $core_margin_y}]
set core [list $core_x0 $core_y0 $core_notch_x $core_y0 $core_notch_x $core_notch_y $core_x1 $core_notch_y $core_x1 $core_y1 $core_x0 $core_y1]
initialize_floorplan -die_area $outline -core_area $core -site $site
source $::env(PLATFORM_DIR)/make_tracks.tcl

# north row: centred on the die, a channel below the north edge
set x [expr {($die_width - [row_length $north_row $north_row_gap]) / 2}]
foreach entry $north_row {
  set prefix [lindex $entry 0]
  set macro [dict get $placed $prefix]
  dict set placed $prefix x $x
  dict set placed $prefix y [expr {$die_height - $edge_channel - [dict get $macro height]}]
  set x [expr {$x + [dict get $macro width] + $north_row_gap}]
}

# west leg: row A on the south edge, row B above it, both from the west edge
set x $edge_channel
foreach entry $west_row_a {
  set prefix [lindex $entry 0]
  dict set placed $prefix x $x
  dict set placed $prefix y $edge_channel
  set x [expr {$x + [dict get $placed $prefix width] + $west_leg_gap}]
}
set row_b_y [expr {$edge_channel + $row_a_height + $west_leg_row_gap}]
set x $edge_channel
foreach entry $west_row_b {
  set prefix [lindex $entry 0]
  dict set placed $prefix x $x
  dict set placed $prefix y $row_b_y
  set x [expr {$x + [dict get $placed $prefix width] + $west_leg_gap}]
}

# Macros sit on the placement grid, so rows are cut cleanly round them.
dict for {prefix macro} $placed {
  set x [expr {$site_width * round([dict get $macro x] / $site_width)}]
  set y [expr {$row_height * round([dict get $macro y] / $row_height)}]
  dict set placed $prefix x $x
  dict set placed $prefix y $y
  set inst [dict get $macro inst]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [dict get $macro orientation] -exact
  $inst setPlacementStatus LOCKED
}

# A macro is legal inside the L, clear of the notch and of the revision B strip with its halo, on the
# manufacturing grid, and its halo overlaps no other macro.
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
dict for {prefix macro} $placed {
  set box [[dict get $macro inst] getBBox]
  foreach value [list [$box xMin] [$box yMin]] {
    if {$value % $grid} {
      error "$prefix is off the manufacturing grid"
    }
  }
  set x0 [expr {[microns [$box xMin]] - $macro_halo}]
  set y0 [expr {[microns [$box yMin]] - $macro_halo}]
  set x1 [expr {[microns [$box xMax]] + $macro_halo}]
  set y1 [expr {[microns [$box yMax]] + $macro_halo}]
  if {$x0 < 0 || $y0 < 0 || $x1 > $die_width || $y1 > $die_height} {
    error "$prefix with its halo leaves the die"
  }
  if {$x1 > $notch_x && $y0 < $notch_y + $revision_b_depth} {
    error "$prefix with its halo reaches into the notch or the revision B strip"
  }
  foreach {other other_box} $boxes {
    lassign $other_box ox0 oy0 ox1 oy1
    if {$x0 < $ox1 - $macro_halo && $ox0 + $macro_halo < $x1 && $y0 < $oy1 - $macro_halo && $oy0 + $macro_halo < $y1} {
      error "$prefix and $other are closer than their halo"
    }
  }
  lappend boxes $prefix [list $x0 $y0 $x1 $y1]
}

# The gaps between neighbours of a row, and between rows A and B, hold the SRAM pin registers and
# drivers, which are placed by hand, so global placement keeps other cells out of them. The strips
# along the die edges take logic as well, since at the outline's utilization the bands of logic would
# otherwise pass their density limit.
proc macro_box {prefix} {
  set box [[dict get $::placed $prefix inst] getBBox]
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}
proc channel {x0 y0 x1 y1} {
  if {$x1 - $x0 > 1.0 && $y1 - $y0 > 1.0} {
    create_blockage -region [list $x0 $y0 $x1 $y1] -soft
  }
}
foreach row_entries [list $north_row $west_row_a $west_row_b] {
  set previous ""
  foreach entry $row_entries {
    lassign [macro_box [lindex $entry 0]] x0 y0 x1 y1
    if {$previous ne ""} {
      lassign $previous px0 py0 px1 py1
      channel $px1 [expr {min($y0, $py0)}] $x0 [expr {max($y1, $py1)}]
    }
    set previous [list $x0 $y0 $x1 $y1]
  }
}
set row_a_top 0
foreach entry $west_row_a {
  set row_a_top [expr {max($row_a_top, [lindex [macro_box [lindex $entry 0]] 3])}]
}
set row_b_bottom 1e9
set row_b_x0 1e9
set row_b_x1 0
foreach entry $west_row_b {
  lassign [macro_box [lindex $entry 0]] x0 y0 x1 y1
  set row_b_bottom [expr {min($row_b_bottom, $y0)}]
  set row_b_x0 [expr {min($row_b_x0, $x0)}]
  set row_b_x1 [expr {max($row_b_x1, $x1)}]
}
channel $row_b_x0 $row_a_top $row_b_x1 $row_b_bottom

# Row A ends a few tens of microns short of the notch. Logic placed in the strip beyond its last macro
# can leave only northwards through the strip's own width, which global routing found too narrow, so
# that strip holds pin cells alone, like the gaps.
lassign [macro_box [lindex $west_row_a end 0]] x0 y0 x1 y1
if {$core_notch_x - $x1 < $north_row_gap} {
  channel $x1 $y0 $core_notch_x $y1
}

# The same holds for the strips between the west leg and the south and west die edges. Logic there
# reached the elbow only round a macro, by detours of over a millimetre that broke the slew limit.
set row_a_y0 $y0
lassign [macro_box [lindex $west_row_a 0 0]] leg_x0
set leg_top 0
foreach entry $west_row_b {
  set leg_top [expr {max($leg_top, [lindex [macro_box [lindex $entry 0]] 3])}]
}
channel $core_x0 $core_y0 $core_notch_x $row_a_y0
channel $core_x0 $row_a_y0 $leg_x0 $leg_top

# taps, with rows cut round the macro halos
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# Clock pins stand on the north edge above the north-row gap nearest the elbow, where the clocks drop
# straight into the band of logic below. Resets, scan and interrupt share that stretch of the edge.
set clock_x 0
set previous ""
foreach entry $north_row {
  lassign [macro_box [lindex $entry 0]] x0 y0 x1 y1
  if {$previous ne ""} {
    set gap_x [expr {($previous + $x0) / 2}]
    if {abs($gap_x - $notch_x) < abs($clock_x - $notch_x)} {
      set clock_x $gap_x
    }
  }
  set previous $x1
}
# met2 tracks of the platform
set track_pitch 0.46
set track_offset 0.23
proc on_track {x} {
  expr {$::track_offset + $::track_pitch * round(($x - $::track_offset) / $::track_pitch)}
}
set pin_y [expr {$die_height - $pin_length / 2}]
set offset [expr {-$clock_pin_spacing / 2}]
foreach pin $clock_pins {
  place_pin -pin_name $pin -layer $pin_layer_vertical -location [list [on_track [expr {$clock_x + $offset}]] $pin_y] -pin_size [list 0.14 $pin_length]
  set offset [expr {$offset + $clock_pin_spacing}]
}
set_io_pin_constraint -pin_names $north_pins -region "top:[expr {$clock_x - $north_pin_span / 2}]-[expr {$clock_x + $north_pin_span / 2}]"

# packet streams on the west edge, between row B and the north row
lassign [macro_box [lindex $west_row_b 0 0]] x0 y0 x1 row_b_top
set north_bottom $die_height
foreach entry $north_row {
  lassign [macro_box [lindex $entry 0]] x0 y0 x1 y1
  set north_bottom [expr {min($north_bottom, $y0)}]
}
set_io_pin_constraint -pin_names $packet_pins -region "left:[expr {$row_b_top + $macro_halo}]-[expr {$north_bottom - $macro_halo}]"

# Samples and mark stand on the notch top edge in bit order, centred on it. The router counts the notch
# as an obstruction, so each pin keeps a small setback from the edge.
set sample_pins [list smp_mark smp_valid]
for {set bit 0} {$bit < 32} {incr bit} {
  lappend sample_pins "smp_data\[$bit\]"
}
set x [expr {0.75 * $die_width - $sample_pin_pitch * ([llength $sample_pins] - 1) / 2}]
set pin_y [expr {$notch_y + $notch_pin_setback + $pin_length / 2}]
foreach pin $sample_pins {
  place_pin -pin_name $pin -layer $pin_layer_vertical -location [list [on_track $x] $pin_y] -pin_size [list 0.14 $pin_length]
  set x [expr {$x + $sample_pin_pitch}]
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# outline figures
set report [open build/floorplan/outline.rpt w]
foreach {name value} [list \
    die_width_um $die_width die_height_um $die_height aspect_ratio [expr {$die_width / $die_height}] \
    notch_x_um $notch_x notch_y_um $notch_y cell_area_um2 $cell_area macro_area_um2 $macro_area \
    halo_area_um2 $halo_area free_area_um2 $free_area utilization [expr {$cell_area / $free_area}] \
    rule_height_um $rule_height fit_height_um $fit_height revision_b_depth_um $revision_b_depth] {
  puts $report [format "%-22s %.3f" $name $value]
}
dict for {prefix macro} $placed {
  lassign [macro_box $prefix] x0 y0 x1 y1
  puts $report [format "macro %-14s %-6s %9.2f %9.2f %9.2f %9.2f" $prefix [dict get $macro orientation] $x0 $y0 $x1 $y1]
}
close $report

write_db $floorplan_db
