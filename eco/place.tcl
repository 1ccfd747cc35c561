# Revision B placement: the strip's cells placed again, the others kept where they can stay

source flow/common.tcl

read_db $grid_db
set block [ord::get_db_block]

proc is_buffer {inst} {
  regexp {__((clk)?buf_\d+|bufbuf_\d+|dlygate4sd\d_1|clkdlybuf4s\d+_1|dlymetal6s\d+s_1)$} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Revision A's repairs stay, since they hold its timing. Some of them put a buffer between an SRAM
# pin register and the pin's inv_16, and such a buffer is not fixed, so revision B's placement moved
# it up to 60 um away and two address pins broke the slew limit. These buffers keep revision A's
# places, which lie outside the strip, and are fixed there. Taking them out instead left three
# registers driving their inverter at 0.40 ns.
set pin_buffers 0
set pin_nets {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    if {![regexp {^(addr|wmask)} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set inverter [[driver_iterm [$iterm getNet]] getInst]
    set net [[$inverter findITerm A] getNet]
    dict set pin_nets $net $inverter
    set source [driver_iterm $net]
    while {$source ne "" && [is_buffer [$source getInst]]} {
      [$source getInst] setPlacementStatus FIRM
      incr pin_buffers
      set net [[[$source getInst] findITerm A] getNet]
      dict set pin_nets $net $inverter
      set source [driver_iterm $net]
    }
  }
}
utl::info FLW 87 "$pin_buffers buffers in front of SRAM pin inverters fixed in place"

# The clock trees are built again for the moved sinks, so revision A's tree goes first: the buffers
# reached from a clock port through buffers and clock gates. The resizer keeps the buffers of the
# clk_dsp trunk, so each is taken out here: its loads move onto the net ahead of it, which carries the
# same clock, and the sinks end on the port's own net as the tree step expects.
proc bypass {inst} {
  set input [[$inst findITerm A] getNet]
  set output [output_net $inst]
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input
    $load setDoNotTouch $kept
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set tree {}
set nets {}
foreach port $clock_pins {
  lappend nets [[$block findBTerm $port] getNet]
}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_buffer $inst] && [output_net $inst] ne "NULL" && ![dict exists $tree $inst]} {
      dict set tree $inst 1
      lappend nets [output_net $inst]
    } elseif {[string match "*__sdlclkp*" $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend nets [[$inst findITerm GCLK] getNet]
    }
  }
}
foreach inst [dict keys $tree] {
  bypass $inst
}
utl::info FLW 80 "[dict size $tree] clock tree buffers removed"

# Revision A's repairs after placement (tree, timing, hold, slew and antennas) were made for its own
# places, and revision B's steps from the tree on repeat them for the new places. Kept, they put about
# 29,000 um2 more on revision B's placed layout than revision A's placement held, and filled the bands
# over the floorplan's limit. So the buffers, inverter pairs and diodes that they added go, and the
# cells that they resized get their placed size back. The repeaters that revision A's placement put
# in while it spread the cells and after it (rebuffer, load_slew and max_length) go as well, about
# 45,000 um2: they were sized for revision A's wires, and the repair after revision B's placement
# buffers its own. The logic that the repairs restructured stays, since the ECO must keep it, and so
# do the SRAM pin buffers fixed above.
set placed_masters {}
set def [open $::env(REVISION_A_PLACED_DEF)]
set in_components 0
while {[gets $def line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]
      && ![regexp {^(rebuffer|load_slew|max_length)} $name]} {
    dict set placed_masters [string map {\\ {}} $name] $master
  }
}
close $def

set repair_buffers 0
set repair_diodes 0
set restored_sizes 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] in {LOCKED FIRM FIXED}} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $placed_masters $name]} {
    set placed [dict get $placed_masters $name]
    if {$placed ne [$master getName] && [regsub {_\d+$} $placed {}] eq [regsub {_\d+$} [$master getName] {}]} {
      $inst swapMaster [[ord::get_db] findMaster $placed]
      incr restored_sizes
    }
  } elseif {[string match "*__diode_*" [$master getName]]} {
    odb::dbInst_destroy $inst
    incr repair_diodes
  } elseif {[is_buffer $inst] && [output_net $inst] ne "NULL" && ![llength [[output_net $inst] getBTerms]]} {
    bypass $inst
    incr repair_buffers
  }
}

# inverter pairs of those repairs: a first inverter with the inverters that it alone drives, until
# no such pair is left, since placement's repairs chain several pairs on one net
proc is_inverter {inst} {
  regexp {__(clk)?inv_\d+$} [[$inst getMaster] getName]
}
set repair_pairs 0
while 1 {
  set pairs {}
  foreach inst [$block getInsts] {
    if {![is_inverter $inst] || [dict exists $placed_masters [$inst getName]] || [$inst getPlacementStatus] in {LOCKED FIRM FIXED}} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [output_net $inst]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} {
      continue
    }
    set source [driver_iterm $input]
    if {$source ne "" && [is_inverter [$source getInst]] && ![dict exists $placed_masters [[$source getInst] getName]]} {
      continue
    }
    set seconds {}
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set load_output [output_net $load]
      if {![is_inverter $load] || [dict exists $placed_masters [$load getName]] || [$load getPlacementStatus] in {LOCKED FIRM FIXED}
          || $load_output eq "NULL" || [llength [$load_output getBTerms]]} {
        set seconds {}
        break
      }
      lappend seconds $load
    }
    if {[llength $seconds]} {
      lappend pairs $inst $seconds
    }
  }
  foreach {inst seconds} $pairs {
    set input [[$inst findITerm A] getNet]
    set output [output_net $inst]
    foreach second $seconds {
      set second_output [output_net $second]
      foreach iterm [$second_output getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $input
        $load setDoNotTouch $kept
      }
      odb::dbInst_destroy $second
      odb::dbNet_destroy $second_output
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr repair_pairs
  }
  if {![llength $pairs]} {
    break
  }
}
utl::info FLW 88 "revision A's later repairs taken back: $repair_buffers buffers, $repair_pairs inverter pairs, $repair_diodes diodes, $restored_sizes cells to their placed size"

read_timing_views
read_constraints
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

# Cells east of the notch's west edge and below the new core edge have no rows left under them.
set die [$block getDieArea]
set strip_x 0
set strip_y 0
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > 0 && $x < [$die xMax] && $y > 0 && $y < [$die yMax]} {
    set strip_x [expr {$x - [dbu $core_margin_x]}]
    set strip_y [expr {$y + [dbu $core_margin_y]}]
  }
}
set displaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {LOCKED FIRM FIXED}} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] > $strip_x && [$box yMin] < $strip_y} {
    $inst setPlacementStatus NONE
    incr displaced
  }
}
utl::info FLW 81 "$displaced cells displaced from the strip"

# Between the north row of SRAMs and the north edge, a strip 19 um high, revision B's placement had
# put registers of the rotator, engine and capture with their repeaters, whose nets run east and west
# along that strip to the channels between the SRAMs: the first global route found 400 to 650 gcell
# edges short there near (1656, 1684) um. The whole strip gets a soft blockage, which keeps the
# placer's cells out and lets the repairs' buffers in, and its cells are placed again. With the strip
# east of the notch's west edge alone kept free, the first route had no short edge, but after the
# repairs 40 stood at the notch's inner corner; with the whole strip free, none in any round (run
# record of release 1.2). Revision A's placement, with its wider band under the north row, leaves the
# strip as it is.
#
# On the outline of release 1.3 revision A's own placement puts about 25,000 um2 of cells into the
# strip, and placed again they took revision B's bands past their limit. Revision A's cells keep
# their places, fixed through global placement, and the blockage keeps out only what revision B
# places. At the strip's two ends its cells reach the band only through the narrow channels beside
# the row's end macros, and cells kept there filled those channels once the global routes were
# repaired (1,775 gcell edges short east of the gap between the symbol buffers, 2,736 beside
# u_bank0's west edge; run record on the notch corner), so the cells beyond the last gap of the row
# and within the setback of its west end are placed again.
set north_row_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set north_row_top [expr {max($north_row_top, [[$inst getBBox] yMax])}]
  }
}
set core [$block getCoreArea]
set edge_box [list [$core xMin] [expr {$north_row_top + [dbu $macro_halo]}] [$core xMax] [$core yMax]]
set edge_blockage [odb::dbBlockage_create $block {*}$edge_box]
$edge_blockage setSoft
set north_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^([^./]+)} [$inst getName] -> prefix]
      && [lsearch -index 0 $north_row $prefix] >= 0} {
    lappend north_boxes [$inst getBBox]
  }
}
set north_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $north_boxes]
set kept_x0 [expr {[[lindex $north_boxes 0] xMin] + [dbu 50.0]}]
set kept_x1 [expr {([[lindex $north_boxes end-1] xMax] + [[lindex $north_boxes end] xMin]) / 2}]
set edge_cells 0
set kept_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {LOCKED FIRM FIXED NONE}} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] > [lindex $edge_box 0] && [$box yMax] > [lindex $edge_box 1]} {
    if {[$box xMin] > $kept_x0 && [$box xMax] < $kept_x1} {
      $inst setPlacementStatus FIRM
      lappend kept_cells $inst
    } else {
      $inst setPlacementStatus NONE
      incr edge_cells
    }
  }
}
utl::info FLW 90 [format "soft blockage over the north edge strip from (%.1f, %.1f) to (%.1f, %.1f) um, %d cells placed again, %d kept from x = %.1f to %.1f um" \
    {*}[lmap value $edge_box {microns $value}] $edge_cells [llength $kept_cells] [microns $kept_x0] [microns $kept_x1]]

# Global placement goes on from the present places: the displaced cells start among the cells they
# connect to, and the others move only as far as the density needs. Spreading every cell evenly
# instead, with revision A's repair cells taken out, brought the band over the notch to 52% but left
# the elbow at 61%, since the placer keeps room for the wires round the notch's corner, and the
# repairs after it then added more area than revision A's cells had held. The cells need 0.62 of the
# sites that the placer may fill, above the density asked for, so it stops at 5% overflow rather than
# its usual 10%. That spreads the fullest bins a little further.
global_placement -incremental -density $place_density -overflow 0.05
foreach inst $kept_cells {
  $inst setPlacementStatus PLACED
}

# The placer moves port buffers towards their loads like any cell, and the sample pins' buffers,
# displaced by the notch's new edge, went furthest: smp_mark's stood 721 um from its pin, whose net
# then ran 537 to 963 um behind the driver that sign-off assumes at the port. A port's buffer goes
# back beside its pin.
set port_buffer_reach 50.0
set moved_port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![is_buffer $buffer] || [$buffer getPlacementStatus] in {LOCKED FIRM FIXED}} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  lassign [$buffer getLocation] x y
  if {abs($x - [$pin xMin]) + abs($y - [$pin yMin]) > [dbu $port_buffer_reach]} {
    $buffer setLocation [$pin xMin] [$pin yMin]
    incr moved_port_buffers
  }
}
utl::info FLW 105 "$moved_port_buffers port buffers moved back beside their pins"

# The nets from an SRAM pin register to its inv_16 also carry the register's scan output. Where the
# next flop of the chain now stands further from the net's driver than the chain stitching allows,
# the chain leaves through a buffer of its own beside that driver, as revision A's stitching does, so
# that the long wire does not slow the inverter's input.
set pin_register_buffers 0
dict for {net inverter} $pin_nets {
  set source [driver_iterm $net]
  if {$source eq ""} {
    continue
  }
  set driver [$source getInst]
  lassign [$driver getLocation] dx dy
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] ne "SCD"} {
      continue
    }
    lassign [[$load getInst] getLocation] lx ly
    if {abs($lx - $dx) + abs($ly - $dy) <= [dbu $scan_hop_limit]} {
      continue
    }
    set name "[$driver getName]_scan_buffer"
    set suffix ""
    while {[$block findInst "$name$suffix"] ne "NULL" || [$block findNet "[$driver getName]_scan$suffix"] ne "NULL"} {
      set suffix [expr {$suffix eq "" ? 1 : $suffix + 1}]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_buffer] "$name$suffix"]
    $buffer setLocation $dx $dy
    $buffer setPlacementStatus PLACED
    set chain [odb::dbNet_create $block "[$driver getName]_scan$suffix"]
    $load disconnect
    $load connect $chain
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $chain
    incr pin_register_buffers
  }
}
utl::info FLW 85 "$pin_register_buffers far chain hops at SRAM pin registers get a buffer of their own"

buffer_bare_ports

# Tie cells stand beside their loads, as in revision A's placement.
repair_tie_fanout

# The inverter pairs above leave about 2,600 of the repairs' inverters (12,600 um2) in trees whose
# first inverter also drives loads of its own. These trees are taken back after global placement, so
# that the repair below buffers their nets for revision B's wires in the room that they held. Taken
# back before it, they change the global placement itself, which then left the notch's inner corner at
# 154% of what detailed routing can fill (147% with them) or a 100 um bin at 76%.
# A load behind an even number of a tree's inverters moves onto the tree's input net, and the others
# onto its first inverter, which stays for them. A tree with pins on both sides of the corner stays
# whole, since its nets joined would run round the corner.
proc is_repair_inverter {inst} {
  global placed_masters pin_nets
  if {![is_inverter $inst] || [dict exists $placed_masters [$inst getName]] || [$inst getPlacementStatus] in {LOCKED FIRM FIXED}} {
    return 0
  }
  set output [output_net $inst]
  expr {$output ne "NULL" && [[$inst findITerm A] getNet] ne "NULL" && ![llength [$output getBTerms]] && ![dict exists $pin_nets $output]}
}

proc move_load {iterm net} {
  set load [$iterm getInst]
  set kept [$load isDoNotTouch]
  $load setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $load setDoNotTouch $kept
}

set roots {}
foreach inst [$block getInsts] {
  if {![is_repair_inverter $inst]} {
    continue
  }
  set source [driver_iterm [[$inst findITerm A] getNet]]
  if {$source eq "" || ![is_repair_inverter [$source getInst]]} {
    lappend roots $inst
  }
}

set repeater_trees 0
set repeater_inverters 0
set corner_trees 0
foreach root $roots {
  set input [[$root findITerm A] getNet]
  set first_output [output_net $root]
  set direct {}
  set inverted {}
  set inverters [list $root]
  set stack [list $root 1]
  while {[llength $stack]} {
    lassign [lrange $stack end-1 end] inst odd
    set stack [lrange $stack 0 end-2]
    foreach iterm [[output_net $inst] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_repair_inverter $load]} {
        lappend inverters $load
        lappend stack $load [expr {!$odd}]
      } elseif {$odd} {
        lappend inverted $iterm
      } else {
        lappend direct $iterm
      }
    }
  }
  if {[llength $inverters] == 1 && [llength $inverted]} {
    continue
  }

  # pins round the notch's corner, as for the nets counted below
  set below 0
  set east 0
  set source [driver_iterm $input]
  set pins [concat $direct $inverted]
  if {$source ne ""} {
    lappend pins $source
  }
  foreach iterm $pins {
    set box [[$iterm getInst] getBBox]
    if {[$box xMax] <= $strip_x && [$box yMin] < $strip_y} {
      set below 1
    } elseif {[$box xMin] >= $strip_x} {
      set east 1
    }
  }
  if {$below && $east} {
    incr corner_trees
    continue
  }

  foreach iterm $direct {
    move_load $iterm $input
  }
  foreach iterm $inverted {
    if {[$iterm getNet] ne $first_output} {
      move_load $iterm $first_output
    }
  }
  if {[llength $inverted]} {
    set inverters [lrange $inverters 1 end]
  }
  foreach inst $inverters {
    set output [output_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr repeater_inverters
  }
  incr repeater_trees
}
utl::info FLW 82 "$repeater_inverters inverters of $repeater_trees repeater trees taken back, $corner_trees trees round the notch's corner kept"

estimate_parasitics -placement
repair_design_with_case_ports -max_wire_length $max_wire_length
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement

utl::teeStringBegin
check_placement -verbose
set messages [utl::teeStringEnd]
if {[regexp -line {^\[(ERROR|WARNING) DPL.*$} $messages found]} {
  error "the placement is not legal: $found"
}

global_connect
check_supply_pins

# Nets round the notch's corner, with a pin in the west leg below the new core edge and another east
# of the notch's west edge, show whether the placement kept drivers and loads together. Nets of more
# than a few pins (resets, enables) cross the corner anyway and are buffered as trees.
set corner_span_limit 300.0
set corner_nets 0
set long_corner_nets 0
set longest 0
set longest_net ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 8} {
    continue
  }
  set below 0
  set east 0
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {[$box xMax] <= $strip_x && [$box yMin] < $strip_y} {
      set below 1
    } elseif {[$box xMin] >= $strip_x} {
      set east 1
    }
  }
  if {!$below || !$east} {
    continue
  }
  incr corner_nets
  set box [$net getTermBBox]
  set span [microns [expr {[$box dx] + [$box dy]}]]
  if {$span > $corner_span_limit} {
    incr long_corner_nets
  }
  if {$span > $longest} {
    set longest $span
    set longest_net [$net getName]
  }
}
utl::info FLW 86 "$corner_nets nets round the notch's corner, $long_corner_nets over $corner_span_limit um of pin span, the longest $longest_net with [format %.0f $longest] um"

# The strip's blockage serves this step's placement alone. Left in the database, it made the setup
# repair after the clock tree move nearly every cell out of the strip, taps and leaf buffers too, up
# to 240 um down into the channels between the SRAMs, away from the registers that they clock.
odb::dbBlockage_destroy $edge_blockage

estimate_parasitics -placement
report_worst_slack -max > build/place/timing.rpt
report_tns >> build/place/timing.rpt
report_worst_slack -min >> build/place/timing.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end >> build/place/timing.rpt
report_checks -path_delay max -group_path_count 3 -sort_by_slack >> build/place/timing.rpt
report_design_area > build/place/area.rpt

write_db $place_db
write_verilog build/place/mouflon_trk.v
