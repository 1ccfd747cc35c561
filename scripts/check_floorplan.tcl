# Floorplan and scan check of a placed layout

source flow/common.tcl

# the flow's database, or a DEF read with the kit's LEF
set design $::env(CHECK_DESIGN)
if {[file extension $design] eq ".def"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc report {ok name detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc um {value} {
  expr {double($value) / $::dbu}
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}
}

# outline: an L whose notch is the south-east quarter. Revision B (CHECK_REVISION=B) raises the
# notch's top edge by a tenth of revision A's free area over the notch's width, in whole rows, and
# CHECK_TARGET_UTILIZATION gives its starting utilization.
set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]
set revision [expr {[info exists ::env(CHECK_REVISION)] ? $::env(CHECK_REVISION) : "A"}]
if {[info exists ::env(CHECK_TARGET_UTILIZATION)]} {
  set target_utilization $::env(CHECK_TARGET_UTILIZATION)
}
set strip_depth 0.0
if {$revision eq "B"} {
  set free_area [expr {0.75 * $width * $height}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set free_area [expr {$free_area - ([um [$box dx]] + 2 * $macro_halo) * ([um [$box dy]] + 2 * $macro_halo)}]
    }
  }
  set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
  set strip_depth [expr {$row_height * ceil($revision_b_share * $free_area / ($width - $notch_x) / $row_height - 1e-9)}]
  set notch_y [expr {$notch_y + $strip_depth}]
}
set points {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  lappend points [list [um $x] [um $y]]
}
set expected [list [list 0 0] [list $notch_x 0] [list $notch_x $notch_y] [list $width $notch_y] [list $width $height] [list 0 $height]]
set corners 0
foreach corner $expected {
  foreach point $points {
    if {abs([lindex $point 0] - [lindex $corner 0]) < 0.01 && abs([lindex $point 1] - [lindex $corner 1]) < 0.01} {
      incr corners
      break
    }
  }
}
report [expr {[llength $points] == 6 && $corners == 6}] outline "[llength $points] corners, [format %.1f $width] by [format %.1f $height] um, notch [format %.1f $notch_x] by [format %.1f $notch_y] um"
set ratio [expr {$width / $height}]
report [expr {$ratio > 1.35 && $ratio < 1.65}] aspect "bounding box [format %.2f $ratio]:1, about 3:2"

# macros by the settings' rows, with their orientations and halos
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set rows [dict create north $north_row row_a $west_row_a row_b $west_row_b]
set placed {}
dict for {row entries} $rows {
  foreach entry $entries {
    lassign $entry prefix orientation
    set found [lsearch -all -inline -regexp [lmap inst $macros {$inst getName}] "^${prefix}\[./\]"]
    if {[llength $found] != 1} {
      report 0 "macro $prefix" "[llength $found] macros match"
      continue
    }
    set inst [$block findInst [lindex $found 0]]
    dict set placed $prefix [dict create inst $inst row $row box [box_um [$inst getBBox]]]
    report [expr {[$inst getOrient] eq $orientation}] "orientation $prefix" "[$inst getOrient], wanted $orientation"
    report [expr {[$inst getPlacementStatus] in {LOCKED FIRM FIXED}}] "fixed $prefix" [$inst getPlacementStatus]
  }
}
report [expr {[dict size $placed] == [llength $macros]}] "macro count" "[llength $macros] in the layout, [dict size $placed] in the settings"

set north_bottom $height
set row_a_top 0.0
set row_b_top 0.0
set row_b_east 0.0
dict for {prefix macro} $placed {
  lassign [dict get $macro box] x0 y0 x1 y1
  switch [dict get $macro row] {
    north {
      set north_bottom [expr {min($north_bottom, $y0)}]
      report [expr {abs($height - $y1 - $edge_channel) < 3.0}] "edge $prefix" "[format %.1f [expr {$height - $y1}]] um below the north edge"
    }
    row_a {
      set row_a_top [expr {max($row_a_top, $y1)}]
      report [expr {abs($y0 - $edge_channel) < 3.0}] "edge $prefix" "[format %.1f $y0] um above the south edge"
    }
    row_b {
      set row_b_top [expr {max($row_b_top, $y1)}]
      set row_b_east [expr {max($row_b_east, $x1)}]
    }
  }
}

# halos: no standard cell and no row within the halo of a macro
set halos {}
dict for {prefix macro} $placed {
  lassign [dict get $macro box] x0 y0 x1 y1
  lappend halos $prefix [list [expr {$x0 - $macro_halo + 0.01}] [expr {$y0 - $macro_halo + 0.01}] [expr {$x1 + $macro_halo - 0.01}] [expr {$y1 + $macro_halo - 0.01}]]
}
set intruders {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [box_um [$inst getBBox]]
  lappend cells $inst $box
  foreach {prefix halo} $halos {
    if {[overlap $box $halo] > 0} {
      lappend intruders "[$inst getName] in $prefix"
    }
  }
}
foreach row [$block getRows] {
  foreach {prefix halo} $halos {
    if {[overlap [box_um [$row getBBox]] $halo] > 0} {
      lappend intruders "[$row getName] in $prefix"
    }
  }
}
report [expr {![llength $intruders]}] halos "[llength $intruders] cells or rows within $macro_halo um of a macro [lrange $intruders 0 2]"

# notch, revision B strip and the die
set free_area [expr {0.75 * $width * $height - ($width - $notch_x) * $strip_depth}]
dict for {prefix macro} $placed {
  lassign [dict get $macro box] x0 y0 x1 y1
  set free_area [expr {$free_area - ($x1 - $x0 + 2 * $macro_halo) * ($y1 - $y0 + 2 * $macro_halo)}]
}
if {$revision ne "B"} {
  set strip_depth [expr {$revision_b_share * $free_area / $notch_x}]
  set strip [list $notch_x $notch_y $width [expr {$notch_y + $strip_depth}]]
} else {
  set strip [list $notch_x [expr {$notch_y - $strip_depth}] $width $notch_y]
}
set outside {}
set in_strip {}
foreach {prefix halo} $halos {
  lassign $halo x0 y0 x1 y1
  if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height || ($x1 > $notch_x && $y0 < $notch_y)} {
    lappend outside $prefix
  }
  if {[overlap $halo $strip] > 0} {
    lappend in_strip $prefix
  }
}
report [expr {![llength $outside]}] "macros in the L" "[llength $outside] macros whose halo leaves the die or enters the notch [join $outside]"
report [expr {![llength $in_strip]}] "revision B strip" "[format %.1f $strip_depth] um above the notch: [llength $in_strip] macros [join $in_strip]"

# utilization over the L, and each band of logic (review finding R10)
set cell_area 0.0
foreach {inst box} $cells {
  if {[string match "*tapvpwrvgnd*" [[$inst getMaster] getName]]} {
    continue
  }
  lassign $box x0 y0 x1 y1
  set cell_area [expr {$cell_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set utilization [expr {$cell_area / $free_area}]
report [expr {$utilization >= $target_utilization - 0.01 && $utilization <= $logic_band_limit}] utilization \
    "[format %.1f [expr {100 * $utilization}]]% of [format %.0f $free_area] um2 free, between [expr {round(100 * $target_utilization) - 1}]% and [expr {round(100 * $logic_band_limit)}]%"
set bands [dict create \
    north-east [list [list $notch_x [expr {$notch_y}] $width [expr {$north_bottom - $macro_halo}]]] \
    elbow [list [list 0 [expr {$row_b_top + $macro_halo}] $notch_x [expr {$north_bottom - $macro_halo}]] \
                [list [expr {$row_b_east + $macro_halo}] [expr {$row_a_top + $macro_halo}] $notch_x [expr {$row_b_top + $macro_halo}]]]]
dict for {band rectangles} $bands {
  set area 0.0
  set used 0.0
  foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    if {$x1 <= $x0 || $y1 <= $y0} {
      continue
    }
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    foreach {prefix halo} $halos {
      set area [expr {$area - [overlap $rectangle $halo]}]
    }
    foreach {inst box} $cells {
      if {![string match "*tapvpwrvgnd*" [[$inst getMaster] getName]]} {
        set used [expr {$used + [overlap $rectangle $box]}]
      }
    }
  }
  if {$area <= 0} {
    report 0 "band $band" "has no area"
    continue
  }
  set density [expr {$used / $area}]
  report [expr {$density <= $logic_band_limit}] "band $band" "[format %.1f [expr {100 * $density}]]% of [format %.0f $area] um2, at most [expr {round(100 * $logic_band_limit)}]%"
}

# Revision B: with CHECK_BIN_SIZE (um) and CHECK_BIN_LIMIT, the cells (taps aside) in square bins over
# the whole core, against the free row sites of each bin. Bins less than half covered by rows are left
# out, since their few sites say little.
if {[info exists ::env(CHECK_BIN_SIZE)]} {
  set bin_size $::env(CHECK_BIN_SIZE)
  set bin_limit $::env(CHECK_BIN_LIMIT)
  set sites {}
  set filled {}
  proc add_to_bins {name box sign} {
    upvar $name bins
    lassign $box x0 y0 x1 y1
    set size $::bin_size
    for {set i [expr {int($x0 / $size)}]} {$i * $size < $x1} {incr i} {
      for {set j [expr {int($y0 / $size)}]} {$j * $size < $y1} {incr j} {
        set share [expr {$sign * [overlap $box [list [expr {$i * $size}] [expr {$j * $size}] [expr {($i + 1) * $size}] [expr {($j + 1) * $size}]]]}]
        dict set bins $i,$j [expr {([dict exists $bins $i,$j] ? [dict get $bins $i,$j] : 0.0) + $share}]
      }
    }
  }
  foreach row [$block getRows] {
    add_to_bins sites [box_um [$row getBBox]] 1
  }
  foreach {inst box} $cells {
    if {[string match "*tapvpwrvgnd*" [[$inst getMaster] getName]]} {
      add_to_bins sites $box -1
    } else {
      add_to_bins filled $box 1
    }
  }
  set counted 0
  set over {}
  set worst 0.0
  set worst_bin ""
  dict for {key area} $sites {
    if {$area < 0.5 * $bin_size * $bin_size} {
      continue
    }
    incr counted
    set density [expr {([dict exists $filled $key] ? [dict get $filled $key] : 0.0) / $area}]
    lassign [split $key ,] i j
    if {$density > $worst} {
      set worst $density
      set worst_bin "at [expr {$i * $bin_size}] [expr {$j * $bin_size}] um"
    }
    if {$density > $bin_limit} {
      lappend over "[expr {$i * $bin_size}] [expr {$j * $bin_size}]"
    }
  }
  report [expr {$counted > 0 && ![llength $over]}] "bins" \
      "$counted bins of $bin_size um, fullest [format %.1f [expr {100 * $worst}]]% $worst_bin, [llength $over] over [expr {round(100 * $bin_limit)}]% [lrange $over 0 2]"
}

# pin sides
proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    return ""
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    return ""
  }
  return [box_um [[lindex $pins 0] getBBox]]
}
proc ports {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}
set tolerance 2.0
set wrong {}
foreach name [ports [concat $clock_pins $north_pins]] {
  set box [pin_box $name]
  if {$box eq "" || [lindex $box 3] < $height - $tolerance} {
    lappend wrong $name
  }
}
report [expr {![llength $wrong]}] "north pins" "[llength $wrong] of clocks, resets, scan and interrupt off the north edge [lrange $wrong 0 3]"
set wrong {}
foreach name [ports $packet_pins] {
  set box [pin_box $name]
  if {$box eq "" || [lindex $box 0] > $tolerance || [lindex $box 1] < $row_b_top || [lindex $box 3] > $north_bottom} {
    lappend wrong $name
  }
}
report [expr {![llength $wrong]}] "west pins" "[llength $wrong] packet pins off the west edge between row B and the north row [lrange $wrong 0 3]"
set sample_pins [list smp_mark smp_valid]
for {set bit 0} {$bit < 32} {incr bit} {
  lappend sample_pins "smp_data\[$bit\]"
}
set wrong {}
set last_x 0
foreach name $sample_pins {
  set box [pin_box $name]
  if {$box eq "" || [lindex $box 0] < $notch_x || abs([lindex $box 1] - $notch_y) > $tolerance || [lindex $box 0] <= $last_x} {
    lappend wrong $name
  } else {
    set last_x [lindex $box 0]
  }
}
report [expr {![llength $wrong]}] "notch pins" "[llength $wrong] sample pins off the notch top edge or out of bit order [lrange $wrong 0 3]"
set clock_x {}
foreach name $clock_pins {
  set box [pin_box $name]
  if {$box ne ""} {
    lappend clock_x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
  }
}
set near 0
if {[llength $clock_x] == [llength $clock_pins]} {
  set gap_centres {}
  set previous ""
  foreach entry $north_row {
    if {![dict exists $placed [lindex $entry 0]]} {
      continue
    }
    lassign [dict get $placed [lindex $entry 0] box] x0 y0 x1 y1
    if {$previous ne ""} {
      lappend gap_centres [expr {($previous + $x0) / 2}]
    }
    set previous $x1
  }
  set nearest [lindex [lsort -real -command {apply {{a b} {expr {abs($a - $::notch_x) < abs($b - $::notch_x) ? -1 : 1}}}} $gap_centres] 0]
  set near 1
  foreach x $clock_x {
    if {$nearest eq "" || abs($x - $nearest) > $clock_pin_spacing} {
      set near 0
    }
  }
}
report $near "clock pins" "above the north-row gap nearest the elbow"
set wrong {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    lassign [box_um [$bpin getBBox]] x0 y0 x1 y1
    if {!($x0 < $tolerance || ($x1 > $width - $tolerance && $y0 > $notch_y))} {
      lappend wrong "[$bterm getName] at [format %.1f $x0] [format %.1f $y0]"
    }
  }
}
report [expr {![llength $wrong]}] "supply feeds" "[llength $wrong] supply pins away from the outer edges [lrange $wrong 0 1]"

# SRAM address and mask drivers at their pins (review finding R11)
set far {}
set count 0
dict for {prefix macro} $placed {
  set inst [dict get $macro inst]
  foreach iterm [$inst getITerms] {
    if {![regexp {^(addr|wmask)} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr count
    set pin [box_um [$iterm getBBox]]
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "" || ![string match "*__inv_16" [[[$driver getInst] getMaster] getName]]} {
      lappend far "$prefix/[[$iterm getMTerm] getName] has no inv_16"
      continue
    }
    set out [box_um [$driver getBBox]]
    set distance [expr {abs(([lindex $pin 0] + [lindex $pin 2]) / 2 - ([lindex $out 0] + [lindex $out 2]) / 2) + abs(([lindex $pin 1] + [lindex $pin 3]) / 2 - ([lindex $out 1] + [lindex $out 3]) / 2)}]
    if {$distance > $driver_distance_limit} {
      lappend far "$prefix/[[$iterm getMTerm] getName] [format %.1f $distance] um"
    }
  }
}
report [expr {$count > 0 && ![llength $far]}] "pin drivers" "[llength $far] of $count address and mask pins with no inv_16 within $driver_distance_limit um [lrange $far 0 2]"

# routing layers: signals on met1 to met4, and pins no higher
report [expr {$signal_layers eq "met1-met4" && [string match "met*-met4" $clock_layers]}] "routing layers" "signals $signal_layers, clocks $clock_layers"
set high {}
set top_level [[[ord::get_db_tech] findLayer met4] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach layer [lmap box [$wire getGeometry] {[$box getTechLayer] getName}] {
      if {$layer eq "met5"} {
        lappend high [$net getName]
        break
      }
    }
  }
}
report [expr {![llength $high]}] "signal layers" "[llength $high] signal pins or wires above met4 [lrange $high 0 2]"

# Chains and enables are traced through buffers and inverters. Revision B is placed from revision A's
# final netlist, whose repairs also left double buffers and hold delay cells on them.
proc is_chain_repeater {inst} {
  regexp {__((clk)?(buf|inv)|bufbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_} [[$inst getMaster] getName]
}

# scan: every flip-flop is a scan flop whose enable comes from scan_en through buffers or inverter pairs
proc from_port {net port} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [expr {!$inverted}]
      }
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq "" || ![is_chain_repeater $source]} {
      return 0
    }
    if {[regexp {__(clk)?inv_} [[$source getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}
set plain {}
set loose {}
set flops 0
set checked_nets {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {__e?df} $name]} {
    lappend plain [$inst getName]
  } elseif {[regexp {__s(e?)df} $name]} {
    incr flops
    set enable [$inst findITerm SCE]
    set net [$enable getNet]
    if {$net eq "NULL"} {
      lappend loose [$inst getName]
      continue
    }
    if {![dict exists $checked_nets [$net getName]]} {
      dict set checked_nets [$net getName] [from_port $net scan_en]
    }
    if {![dict get $checked_nets [$net getName]]} {
      lappend loose [$inst getName]
    }
  }
}
report [expr {$flops > 0 && ![llength $plain]}] "scan flops" "$flops scan flops, [llength $plain] plain flops left [lrange $plain 0 2]"
report [expr {![llength $loose]}] "scan enable" "[llength $loose] scan flops whose enable does not come from scan_en [lrange $loose 0 2]"
# scan chains: each runs from its scan_in to its scan_out through flops of its own clock alone, the
# chains of a clock are balanced, every scan flop is in one, and none ends on a synchronizer's first stage
proc chain_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inverted]
      }
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return [list none "" $inverted]
    }
    set inst [$driver getInst]
    if {![is_chain_repeater $inst]} {
      return [list inst $inst $inverted]
    }
    if {[string match "*__inv_*" [[$inst getMaster] getName]] || [string match "*__clkinv_*" [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none "" $inverted]
}
set chained {}
set lengths {}
set traced {}
dict for {port numbers} $chain_clocks {
  foreach chain $numbers {
    set faults {}
    set length 0
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
      lassign {none "" 0} kind inst inverted
    } else {
      lassign [chain_source [$out getNet]] kind inst inverted
    }
    set last $inst
    while {$kind eq "inst"} {
      if {![regexp {__s(e?)df} [[$inst getMaster] getName]] || [[$inst findITerm Q] getNet] eq "NULL"} {
        lappend faults "[$inst getName] is no scan flop"
        break
      }
      if {[dict exists $chained $inst]} {
        lappend faults "[$inst getName] is in two chains or twice in one"
        break
      }
      dict set chained $inst $chain
      dict lappend traced $chain [$inst getName]
      incr length
      set flop_port [clock_port [[$inst findITerm CLK] getNet]]
      if {$flop_port ne $port} {
        lappend faults "[$inst getName] is on $flop_port"
      }
      if {$inverted} {
        lappend faults "the way out of [$inst getName] inverts"
      }
      lassign [chain_source [[$inst findITerm SCD] getNet]] kind inst inverted
    }
    if {$kind ne "port" || $inst ne "scan_in\[$chain\]"} {
      lappend faults "the chain does not reach scan_in\[$chain\]"
    }
    if {$last ne "" && [$last findITerm D] ne "NULL"} {
      set source [source_inst [[$last findITerm D] getNet]]
      set constant [expr {$source ne "" && [string match "*__conb_*" [[$source getMaster] getName]]}]
      set foreign [expr {$source ne "" && [$source findITerm CLK] ne "NULL" && [clock_port [[$source findITerm CLK] getNet]] ne $port}]
      if {$constant || $foreign} {
        lappend faults "it ends on [$last getName], a synchronizer's first stage"
      }
    }
    dict lappend lengths $port $length
    report [expr {![llength $faults]}] "chain $chain" "$length flops on $port [lrange $faults 0 2]"
  }
}
dict for {port counts} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
  report [expr {$spread <= 2}] "chain balance $port" "lengths $counts"
}
report [expr {[dict size $chained] == $flops}] "chained flops" "[dict size $chained] of $flops scan flops in chains"

# Revision B keeps revision A's chains: with CHECK_CHAINS naming revision A's chain list, each chain
# must hold the same flops in the same order from its scan input.
if {[info exists ::env(CHECK_CHAINS)]} {
  set listed {}
  set file [open $::env(CHECK_CHAINS)]
  foreach line [split [read $file] \n] {
    if {[regexp {^chain (\d+) } $line -> chain]} {
      dict set listed $chain {}
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
      dict lappend listed $chain $name
    }
  }
  close $file
  set moved {}
  dict for {chain names} $listed {
    set order [expr {[dict exists $traced $chain] ? [lreverse [dict get $traced $chain]] : {}}]
    if {$order ne $names} {
      set index 0
      while {[lindex $order $index] eq [lindex $names $index]} {
        incr index
      }
      lappend moved "chain $chain from flop $index ([lindex $names $index])"
    }
  }
  report [expr {[dict size $listed] > 0 && ![llength $moved]}] "chain order" \
      "[llength $moved] of [dict size $listed] chains differ from [file tail $::env(CHECK_CHAINS)] [lrange $moved 0 1]"
}

if {$failures} {
  error "$failures floorplan checks failed"
}
puts "floorplan check passed"
