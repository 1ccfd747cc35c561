# Hand-off views read together: the abstract, the timing models, and a top level built from them

set views_dir build/views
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

# abstract, with the kit's technology LEF
read_lef $::env(TECH_LEF)
read_lef $views_dir/mouflon_trk.lef
set master [[ord::get_db] findMaster mouflon_trk]
set width [$master getWidth]
set height [$master getHeight]
set obstructions [$master getObstructions]
set lef_pins {}
set pin_layers {}
foreach mterm [$master getMTerms] {
  lappend lef_pins [$mterm getName]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict incr pin_layers [[$box getTechLayer] getName]
    }
  }
}
report [expr {[$master getType] eq "BLOCK"}] abstract \
  "class [$master getType], [microns $width] by [microns $height] um, [llength $lef_pins] pins, [llength $obstructions] obstructions"
report [expr {[dict size $pin_layers] > 0}] "pin layers" [join [lmap {layer count} $pin_layers {string cat "$count on $layer"}] ", "]

# The notch is the south-east quarter, and no obstruction may reach into it.
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]
set covering {}
foreach box $obstructions {
  if {[$box xMax] > $notch_x && [$box yMin] < $notch_y} {
    lappend covering "[[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
  }
}
report [expr {![llength $covering]}] notch "[llength $covering] obstructions reach into it" [lrange $covering 0 2]

# timing models, one corner each
set corners $::env(VIEW_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views_dir/mouflon_trk__$corner.lib
}

# Every model has exactly the abstract's signal pins, buses aside.
set signal_pins [lsearch -all -inline -not -regexp $lef_pins {^(VPWR|VGND)$}]
set buses [lsort -unique [lmap pin $signal_pins {regsub {\[\d+\]$} $pin ""}]]
foreach corner $corners {
  set model_pins [lmap pin [get_lib_pins mouflon_trk__$corner/mouflon_trk/*] {get_name $pin}]
  set missing [lmap pin $signal_pins {
    if {$pin in $model_pins} continue
    set pin
  }]
  set extra [lmap pin $model_pins {
    if {$pin in $signal_pins || $pin in $buses} continue
    set pin
  }]
  report [expr {![llength $missing] && ![llength $extra]}] "$corner model pins" \
    "[llength $missing] of the abstract's [llength $signal_pins] signal pins missing, [llength $extra] others" \
    [concat $missing $extra]
}

# top level with the block alone
read_verilog tests/cases/views/top.v
link_design views_top

read_sdc tests/cases/views/top.sdc

proc report_path {name paths} {
  if {![llength $paths]} {
    report 0 $name "no path"
    return
  }
  set path [lindex $paths 0]
  report 1 $name [format "ends at %s, slack %.3f ns" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}

# a path from a port into the block and one out of it, at each corner
foreach corner $corners {
  report_path "$corner smp_data\[0\] to the block" \
    [find_timing_paths -from [get_ports {smp_data[0]}] -corner $corner -path_delay max]
  report_path "$corner the block to pkt_out_data\[0\]" \
    [find_timing_paths -to [get_ports {pkt_out_data[0]}] -corner $corner -path_delay max]
}
report_checks -from [get_ports {smp_data[0]}] -corner [lindex $corners 0] -format full_clock_expanded

if {$failures} {
  error "$failures checks of the hand-off views failed"
}
