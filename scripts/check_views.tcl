# Hand-off views of one revision read together: the abstract against the revision's own outline, the
# pin table, the timing models of both modes, and a top level built from them

source flow/settings.tcl

set views_dir $::env(VIEW_DIR)
set failures 0

proc report {passed name detail {examples {}}} {
  if {$passed} {
    puts "pass  $name: $detail"
  } else {
    puts "FAIL  $name: $detail [join $examples {, }]"
    incr ::failures
  }
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

# The revision's outline is the DIEAREA polygon of its final DEF. The notch runs from the L's inner
# corner to the corner of the bounding box that the polygon leaves out.
set def [open $::env(VIEW_DEF)]
set def_units 1000
while {[gets $def line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
  if {[regexp {^DIEAREA(.*);} $line -> corners]} {
    break
  }
}
close $def
set outline [lmap {x y} [regexp -all -inline {\-?\d+} $corners] {
  list [expr {double($x) / $def_units}] [expr {double($y) / $def_units}]
}]
set xs [lsort -real -unique [lmap point $outline {lindex $point 0}]]
set ys [lsort -real -unique [lmap point $outline {lindex $point 1}]]
set box_x [list [lindex $xs 0] [lindex $xs end]]
set box_y [list [lindex $ys 0] [lindex $ys end]]
foreach point $outline {
  lassign $point x y
  if {$x ni $box_x && $y ni $box_y} {
    set inner $point
  }
}
foreach x $box_x {
  foreach y $box_y {
    if {[list $x $y] ni $outline} {
      set outer [list $x $y]
    }
  }
}
set notch [list [expr {min([lindex $inner 0], [lindex $outer 0])}] [expr {min([lindex $inner 1], [lindex $outer 1])}] \
  [expr {max([lindex $inner 0], [lindex $outer 0])}] [expr {max([lindex $inner 1], [lindex $outer 1])}]]
lassign $notch notch_x1 notch_y1 notch_x2 notch_y2

# abstract, with the kit's technology LEF
read_lef $::env(TECH_LEF)
read_lef $views_dir/mouflon_trk.lef
set master [[ord::get_db] findMaster mouflon_trk]
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
set obstructions [$master getObstructions]
set lef_pins {}
set pin_layers {}
set pin_shapes {}
foreach mterm [$master getMTerms] {
  lappend lef_pins [$mterm getName]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      dict incr pin_layers $layer
      lappend pin_shapes [format "%s %s %.3f %.3f" [$mterm getName] $layer \
        [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
    }
  }
}
set box_width [expr {[lindex $box_x 1] - [lindex $box_x 0]}]
set box_height [expr {[lindex $box_y 1] - [lindex $box_y 0]}]
report [expr {[$master getType] eq "BLOCK" && abs($width - $box_width) < 0.001 && abs($height - $box_height) < 0.001}] abstract \
  "class [$master getType], $width by $height um against the outline's $box_width by $box_height um, [llength $lef_pins] pins, [llength $obstructions] obstructions"
report [expr {[dict size $pin_layers] > 0}] "pin layers" [join [lmap {layer count} $pin_layers {string cat "$count on $layer"}] ", "]

# No obstruction may reach into this revision's notch.
set covering {}
foreach box $obstructions {
  if {[microns [$box xMax]] > $notch_x1 && [microns [$box xMin]] < $notch_x2 && [microns [$box yMax]] > $notch_y1 && [microns [$box yMin]] < $notch_y2} {
    lappend covering "[[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
  }
}
report [expr {![llength $covering]}] notch "x = $notch_x1 to $notch_x2 um, y = $notch_y1 to $notch_y2 um, [llength $covering] obstructions reach into it" [lrange $covering 0 2]

# The pin table has one row for each pin shape of the abstract, at its centre and on its layer.
set table [open $views_dir/mouflon_trk.pins.csv]
set header [gets $table]
set rows {}
while {[gets $table line] >= 0} {
  lappend rows [split $line ,]
}
close $table
set table_shapes [lmap row $rows {
  lassign $row pin edge layer x y
  format "%s %s %.3f %.3f" $pin $layer $x $y
}]
set unmatched [concat \
  [lmap shape $table_shapes {if {$shape in $pin_shapes} continue; string cat "table: $shape"}] \
  [lmap shape $pin_shapes {if {$shape in $table_shapes} continue; string cat "abstract: $shape"}]]
report [expr {$header eq "pin,edge,layer,x,y" && [llength $rows] == [llength $pin_shapes] && ![llength $unmatched]}] "pin table" \
  "[llength $rows] rows for the abstract's [llength $pin_shapes] pin shapes, [llength $unmatched] unmatched" [lrange $unmatched 0 3]

# Each signal pin stands on its interface's edge. The sample pins stand just north of this
# revision's notch top edge, set back from it as the floorplan places them.
set sides {
  {pkt_*} west
  {clk_* rst_* scan_* irq} north
  {smp_*} {notch top}
}
set misplaced {}
set sample_heights {}
foreach row $rows {
  lassign $row pin edge layer x y
  if {$pin in {VPWR VGND}} {
    continue
  }
  set side ""
  foreach {patterns name} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $pin]} {
        set side $name
      }
    }
  }
  if {$edge ne $side} {
    lappend misplaced "$pin on $edge"
  }
  if {$side eq "notch top"} {
    lappend sample_heights [expr {$y - $notch_y2}]
  }
}
set sample_heights [lsort -real $sample_heights]
report [expr {![llength $misplaced]}] "pin sides" \
  "packets west, clocks, resets, scan and interrupt north, samples on the notch top edge, [llength $misplaced] elsewhere" \
  [lrange $misplaced 0 3]

set sample_height [expr {$notch_pin_setback + $pin_length / 2}]
set sample_ok [expr {[llength $sample_heights] == [llength [lsearch -all -glob $lef_pins smp_*]]}]
foreach height $sample_heights {
  if {abs($height - $sample_height) > 0.001} {
    set sample_ok 0
  }
}
report $sample_ok "sample pins" [format "%d pins, centred %.3f to %.3f um above the notch top edge at y = %.3f um" \
  [llength $sample_heights] [lindex $sample_heights 0] [lindex $sample_heights end] $notch_y2]

# timing models, one for each mode and corner, each read into a scene of its own
set corners $::env(VIEW_CORNERS)
set modes $::env(VIEW_MODES)
foreach mode $modes {
  foreach corner $corners {
    read_liberty $views_dir/mouflon_trk__${mode}_$corner.lib
  }
}

# Every model has exactly the abstract's signal pins, buses aside.
set signal_pins [lsearch -all -inline -not -regexp $lef_pins {^(VPWR|VGND)$}]
set buses [lsort -unique [lmap pin $signal_pins {regsub {\[\d+\]$} $pin ""}]]
foreach mode $modes {
  foreach corner $corners {
    set model_pins [lmap pin [get_lib_pins mouflon_trk__${mode}_$corner/mouflon_trk/*] {get_name $pin}]
    set missing [lmap pin $signal_pins {
      if {$pin in $model_pins} continue
      set pin
    }]
    set extra [lmap pin $model_pins {
      if {$pin in $signal_pins || $pin in $buses} continue
      set pin
    }]
    report [expr {![llength $missing] && ![llength $extra]}] "$mode $corner model pins" \
      "[llength $missing] of the abstract's [llength $signal_pins] signal pins missing, [llength $extra] others" \
      [concat $missing $extra]
  }
}

# Top level with the block alone, in both modes at every corner. Each mode's scenes are defined
# before its constraints are read, and the design is linked once the first mode has its scenes.
foreach mode $modes {
  set_mode $mode
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $views_dir/mouflon_trk__${mode}_$corner.lib
  }
  if {$mode eq [lindex $modes 0]} {
    read_verilog tests/cases/views/top.v
    link_design views_top
  }
  read_sdc -mode $mode tests/cases/views/top.$mode.sdc
}

# a path from a port into the block and one out of it, in each mode at each corner
set port_paths {
  func {{smp_data[0]} {pkt_out_data[0]}}
  shift {{scan_in[0]} {scan_out[0]}}
}
foreach mode $modes {
  lassign [dict get $port_paths $mode] input output
  set output_slacks {}
  foreach corner $corners {
    set scene ${mode}_$corner
    set paths [find_timing_paths -from [get_ports $input] -scenes $scene -path_delay max]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      report 1 "$scene $input to the block" [format "ends at %s, slack %.3f ns" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    } else {
      report 0 "$scene $input to the block" "no path"
    }
    set paths [find_timing_paths -to [get_ports $output] -scenes $scene -path_delay max]
    if {[llength $paths]} {
      set slack [get_property [lindex $paths 0] slack]
      lappend output_slacks $slack
      report 1 "$scene the block to $output" [format "slack %.3f ns" $slack]
    } else {
      report 0 "$scene the block to $output" "no path"
    }
  }

  # Each corner's model is written alone, so its clock to output must be its own: the faster the
  # corner, the more slack at the output.
  set rising [expr {[llength $output_slacks] == [llength $corners]}]
  foreach earlier [lrange $output_slacks 0 end-1] later [lrange $output_slacks 1 end] {
    if {$later <= $earlier} {
      set rising 0
    }
  }
  report $rising "$mode corners" "slack at $output from [join $corners {, }]: [join [lmap slack $output_slacks {format %.3f $slack}] {, }] ns"
}
report_checks -from [get_ports {smp_data[0]}] -scenes func_[lindex $corners 0] -format full_clock_expanded

if {$failures} {
  error "$failures checks of the hand-off views failed"
}
