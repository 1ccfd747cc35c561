# The abstract of one revision in a routed top level: wires from below the notch to two sample pins on
# the revision's notch top edge, and from the west to a packet pin

source flow/settings.tcl

proc report {passed name detail} {
  if {$passed} {
    puts "pass  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
  }
  return $passed
}

# the revision's notch, from the DIEAREA of its final DEF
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
foreach point $outline {
  lassign $point x y
  if {$x ni [list [lindex $xs 0] [lindex $xs end]] && $y ni [list [lindex $ys 0] [lindex $ys end]]} {
    lassign $point notch_x notch_y
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(VIEW_DIR)/mouflon_trk.lef
read_verilog tests/cases/views/notch_top.v
link_design notch_top

initialize_floorplan -die_area {0 0 2800 2000} -core_area {10 10 2790 1990} -site unithd
source $::env(PLATFORM_DIR)/make_tracks.tcl

# The block's pins lie on its own tracks, so it is placed on the top level's met2 and met3 grids.
set tech [ord::get_db_tech]
set x_pitch [expr {[[$tech findLayer met2] getPitch] / 1000.0}]
set y_pitch [expr {[[$tech findLayer met3] getPitch] / 1000.0}]
set block_x [expr {round(100.0 / $x_pitch) * $x_pitch}]
set block_y [expr {round(100.0 / $y_pitch) * $y_pitch}]
place_inst -name u_trk -location [list $block_x $block_y] -status LOCKED

# top pins under the notch, on the met2 grid, and on the west edge
set notch_width [expr {[lindex $xs end] - $notch_x}]
foreach name {sample_low sample_high} share {0.35 0.9} {
  set x [expr {$x_pitch * round(($block_x + $notch_x + $share * $notch_width) / $x_pitch)}]
  place_pin -pin_name $name -layer met2 -location [list $x 0] -pin_size {0.14 1}
}
place_pin -pin_name packet -layer met3 -location [list 0 [expr {$block_y + 1100}]] -pin_size {1 0.3}

set_routing_layers -signal met1-met4
global_route
detailed_route -output_drc $::env(VIEW_DIR)/notch_route_drc.rpt

set block [ord::get_db_block]
set routed [lmap name {sample_low sample_high packet} {
  if {[[$block findNet $name] getWire] eq "NULL"} continue
  set name
}]
set drc [open $::env(VIEW_DIR)/notch_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $drc]]
close $drc
set passed [report [expr {[llength $routed] == 3 && $violations == 0}] "notch route" \
  "[llength $routed] of 3 nets routed ([join $routed {, }]), $violations violations"]

# The sample wires rise through the notch and end on the pins just above its top edge, with no more
# than a via's enclosure beyond the pins.
set edge_y [expr {$block_y + $notch_y}]
set pin_top [expr {$notch_pin_setback + $pin_length}]
set reach {}
foreach name {sample_low sample_high} {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set top 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set top [expr {max($top, [[$path_shape cget -shape] yMax])}]
    }
  }
  lappend reach [expr {double($top) / [$tech getDbUnitsPerMicron] - $edge_y}]
}
set top_ok [expr {[llength $reach] == 2}]
foreach height $reach {
  if {$height < $notch_pin_setback || $height > $pin_top + 0.2} {
    set top_ok 0
  }
}
set passed [expr {[report $top_ok "notch edge" [format "sample wires end %s um above the notch top edge, which lies at y = %.3f um in the block" \
  [join [lmap height $reach {format %.3f $height}] " and "] $notch_y]] && $passed}]
if {!$passed} {
  error "the top level could not reach the block's pins as placed"
}
