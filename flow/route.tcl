# Detailed routing on met1 to met4

source flow/common.tcl
source flow/route_violations.tcl

read_db $groute_db
read_corner_views
set ::clock_tree_built 1
read_modes
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The clock nets are routed first. Routed with the others, three clk_dsp trunk nets of revision B ran
# 2,200 to 2,700 um for 540 to 930 um of pin span through the crowded band under the north row, and
# the sample capture's taps came 0.6 ns late at sign-off, past the port skew limit.
set block [ord::get_db_block]
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] > 1} {
    lappend clock_nets [$net getName]
  }
}
detailed_route_first $clock_nets -output_drc build/route/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4

# A few nets leave the strips beside the SRAMs by long detours, and then break the slew limit at ss.
# Their wires are taken up, and they are routed again ahead of all others.
set detoured {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] ni {SIGNAL CLOCK} || $wire eq "NULL"} {
    continue
  }
  set box [$net getTermBBox]
  if {[$wire getLength] > $detour_length && [$wire getLength] > $detour_ratio * ([$box dx] + [$box dy])} {
    lappend detoured $net
  }
}
utl::info FLW 50 "[llength $detoured] nets with detours are routed again"
if {[llength $detoured]} {
  global_route -start_incremental
  foreach net $detoured {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route_first [lmap net $detoured {$net getName}] \
      -output_drc build/route/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
}

# nets left in violations, routed again
route_violations_again build/route/drc.rpt

check_antennas -report_file build/route/antenna.rpt
write_db $route_db
