# The abstract in a routed top level: wires from below the notch to two sample pins, and from the
# west to a packet pin

proc report {passed name detail} {
  if {$passed} {
    puts "pass  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
  }
  return $passed
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef build/views/mouflon_trk.lef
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

# top pins under the notch and on the west edge
place_pin -pin_name sample_low -layer met2 -location [list [expr {$block_x + 1700}] 0] -pin_size {0.14 1}
place_pin -pin_name sample_high -layer met2 -location [list [expr {$block_x + 2400}] 0] -pin_size {0.14 1}
place_pin -pin_name packet -layer met3 -location [list 0 [expr {$block_y + 1100}]] -pin_size {1 0.3}

set_routing_layers -signal met1-met4
global_route
detailed_route -output_drc build/views/notch_route_drc.rpt

set block [ord::get_db_block]
set routed [lmap name {sample_low sample_high packet} {
  if {[[$block findNet $name] getWire] eq "NULL"} continue
  set name
}]
set drc [open build/views/notch_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $drc]]
close $drc
set passed [report [expr {[llength $routed] == 3 && $violations == 0}] "notch route" \
  "[llength $routed] of 3 nets routed ([join $routed {, }]), $violations violations"]
if {!$passed} {
  error "the top level could not reach the block's pins"
}
