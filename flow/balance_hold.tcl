# Timing after the routed balance
#
# The balance moves the clock at registers by up to 0.3 ns (balance.tcl), and on revision A it took
# sign-off's hold slack from +0.067 to +0.025 ns, where nothing repaired it. This step times the
# balanced layout on OpenRCX's extraction (BALANCE_SPEF, the kit's slow rules, as the balance reads
# it), in both modes at both corners. Where setup misses the setup margin, the cells of the failing
# paths are repaired up to it; ends under the hold margin are repaired up to that, keeping the setup
# margin. The clock tree's cells are held. The added and resized cells alone move, and only the nets
# whose pins changed, and those of the resized cells, are routed again. The report gives the slack and
# clk_dsp's clock pin arrivals on the extraction before the repairs, and the cells that the repairs
# changed.

source flow/common.tcl
source flow/route_violations.tcl

read_db $::env(BALANCE_IN)
read_corner_views
set ::clock_tree_built 1
read_modes
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
read_spef $::env(BALANCE_SPEF)
set db [ord::get_db]
set block [ord::get_db_block]
set report_file $::env(BALANCE_REPORT)

proc worst {side scenes} {
  tcl::mathfunc::min {*}[lmap scene $scenes {worst_slack $side -scene $scene}]
}
proc slack_line {} {
  join [lmap scene {slow fast shift_slow shift_fast} {
    format "%s setup %.3f hold %.3f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]
  }] ", "
}

# each signal net's pins, to find the nets that the repairs change
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}

set before [slack_line]
utl::info FLW 95 "on the extraction before the repairs: $before"

# clk_dsp's clock pins at the slow corner as the balance's last round left them, derate included
set arrivals [lmap pin [all_registers -clock [get_clocks clk_dsp] -clock_pins] {
  get_property $pin arrival_max_rise
}]
set clock_pins [format "clk_dsp clock pins at ss: %d, %.3f to %.3f ns, mean %.3f ns" [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
utl::info FLW 99 $clock_pins

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [net_pins]

# Sign-off holds every register's clock pin to 150 ps of slew at tt. On revision B a clk_sys leaf
# buffer, a clkbuf_4 with 8 registers, gave 151.5 ps there and 0.243 ns at ss, a ratio of 1.6; the
# slowest pin of revision A had 120.6 ps at tt and 0.187 ns at ss. A clock buffer whose registers see
# more than clock_pin_slew at ss here takes the next size up of the balance's clock buffers until they
# don't. The SRAMs' clock pins are left out: sign-off's limit is on registers, and the buffers beside
# the SRAMs are held where the tree step put them.
proc clock_pin_slew_drivers {} {
  set drivers {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $::clock_pin_slew} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set driver [driver_iterm [$iterm getNet]]
    if {$driver ne ""} {
      dict set drivers [$driver getInst] 1
    }
  }
  dict keys $drivers
}
set ladder [lreverse $clock_balance_sizes]
set upsized 0
for {set step 0} {$step < [llength $ladder]} {incr step} {
  set drivers [clock_pin_slew_drivers]
  set grown 0
  foreach inst $drivers {
    set index [lsearch $ladder [[$inst getMaster] getName]]
    if {$index >= 0 && $index + 1 < [llength $ladder]} {
      $inst swapMaster [$db findMaster [lindex $ladder [expr {$index + 1}]]]
      incr grown
    }
  }
  incr upsized $grown
  if {!$grown} break
}
set left [llength [clock_pin_slew_drivers]]
utl::info FLW 100 "$upsized clock buffer sizes up for register clock pins over $clock_pin_slew ns of slew at ss, $left drivers over it still"
if {$left} {
  utl::warn FLW 101 "$left clock drivers at their largest size leave register clock pins over $clock_pin_slew ns of slew at ss"
}

# The clock trees' cells, those that drive a clock net, are held as the tree step and the balance
# left them.
set held_clock {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      $inst setDoNotTouch 1
      lappend held_clock $inst
      break
    }
  }
}
utl::info FLW 97 "[llength $held_clock] clock tree cells held besides those held already"

if {[worst -max {slow shift_slow}] < $setup_margin} {
  repair_setup_failing_paths $setup_margin
}
if {[worst -min {slow fast shift_slow shift_fast}] < $hold_margin} {
  repair_hold_to_margin $hold_margin $setup_margin
}
foreach inst $held_clock {
  $inst setDoNotTouch 0
}

# the cells that the repairs added or resized, and the nets to route again
set changed {}
set touched_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  dict set changed $inst 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
      dict set touched_nets [[$iterm getNet] getName] 1
    }
  }
}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched_nets $name 1
  }
}
set removed [llength [lmap name [dict keys $masters] {
  if {[$block findInst $name] ne "NULL"} continue
  set name
}]]
utl::info FLW 96 "[dict size $changed] cells added or resized, $removed removed, [dict size $touched_nets] nets to route again"

if {[dict size $touched_nets]} {
  # Only the changed cells move; every other cell keeps its place for the legalizer.
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $changed $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst [$inst getLocation]
    }
  }
  set_placement_padding -masters $padded_cells -left 1 -right 1
  detailed_placement
  set moved 0
  foreach {inst location} $held {
    $inst setPlacementStatus PLACED
    if {[$inst getLocation] ne $location} {
      incr moved
    }
  }
  if {$moved} {
    error "$moved cells that the repairs did not change were moved by the legalizer"
  }
  global_connect
  set nets [lmap name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set net
  }]
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route_first [lmap net $nets {$net getName}] \
      -output_drc [file rootname $report_file].drc -bottom_routing_layer met1 -top_routing_layer met4
  route_violations_again [file rootname $report_file].drc
  check_antennas -report_file [file rootname $report_file].antenna
}

set file [open $report_file w]
puts $file "on the extraction before the repairs: $before"
puts $file $clock_pins
puts $file "[dict size $changed] cells added or resized, $removed removed, [dict size $touched_nets] nets routed again"
foreach inst [dict keys $changed] {
  puts $file [format "  %-60s %s" [$inst getName] [[$inst getMaster] getName]]
}
close $file
write_db $::env(BALANCE_OUT)
