# clk_dsp trunk, with the tree builder's leaf trees below its taps

# The clk_dsp pin stands on the north edge, while the sinks fill the L down to the far corner of the
# west leg. A trunk of clkbuf_16 runs from the pin to a hub just below the north row, where the clock
# gates stand, and from there one chain for each gate and for the free branches runs to a tap at the
# centre of each column of each region. The builder grows a leaf tree below each tap, and the taps
# are then evened out by hand, since the builder balances none of them against another.

set block [ord::get_db_block]
set db [ord::get_db]
set trunk_master [$db findMaster $clock_trunk_buffer]
set pad_master [$db findMaster $clock_pad_buffer]
set sram_master [$db findMaster $clock_sram_buffer]

proc macro_of {prefix} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string first "$prefix." [$inst getName]] == 0} {
      return $inst
    }
  }
  error "no macro under $prefix"
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc iterm_xy {iterm} {
  set box [$iterm getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# region bounds from the outline and the macro rows
set die [$block getDieArea]
set notch_x [expr {[microns [$die xMax]] / 2}]
set north_row_bottom 1e9
set macro_boxes {}
foreach entry [concat $north_row $west_row_a $west_row_b] {
  set box [[macro_of [lindex $entry 0]] getBBox]
  lappend macro_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set north_row_top 1e9
foreach entry $north_row {
  set box [[macro_of [lindex $entry 0]] getBBox]
  set north_row_bottom [expr {min($north_row_bottom, [microns [$box yMin]])}]
  set north_row_top [expr {min($north_row_top, [microns [$box yMax]])}]
}
set north_row_middle [expr {($north_row_bottom + $north_row_top) / 2}]
set row_b_top 0
foreach entry $west_row_b {
  set row_b_top [expr {max($row_b_top, [microns [[[macro_of [lindex $entry 0]] getBBox] yMax]])}]
}

# The north row is split at half its height, since a leaf tree that reached both sides of a macro
# would run round its ends.
proc region_of {x y} {
  if {$y >= $::north_row_middle} {
    return north_edge
  }
  if {$y >= $::north_row_bottom} {
    return north_row
  }
  if {$x >= $::notch_x} {
    return north_east
  }
  if {$y >= $::row_b_top} {
    return elbow
  }
  return west_leg
}

# A trunk cell that would fall on a macro or its halo goes to the nearest edge of the halo.
proc clear_of_macros {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 - $::macro_halo - 2}]
    set y0 [expr {$y0 - $::macro_halo - 3}]
    set x1 [expr {$x1 + $::macro_halo + 2}]
    set y1 [expr {$y1 + $::macro_halo + 3}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [expr {$x - $x0}] [list $x0 $y] [expr {$x1 - $x}] [list $x1 $y] \
          [expr {$y - $y0}] [list $x $y0] [expr {$y1 - $y}] [list $x $y1]]
      set best [lindex [lsort -real -stride 2 -index 0 $moves] 1]
      lassign $best x y
    }
  }
  list $x $y
}

proc trunk_cell {name master xy} {
  lassign [clear_of_macros {*}$xy] x y
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# Puts a buffer ahead of the given input pins, which leave their net for the buffer's own.
proc drive_with {inst iterms} {
  set net [odb::dbNet_create $::block "[$inst getName]_out"]
  $net setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [output_iterm $inst] connect $net
  return $net
}

# Length of a straight stretch over the macros or the notch. A path that crossed the notch found no
# macro there, so on revision B one chain ran 2,449 um round through it with four buffers that the
# legalizer then put back into the rows.
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign [lmap value $point {microns $value}] x y
  if {$x > 0 && $x < [microns [$die xMax]] && $y > 0 && $y < [microns [$die yMax]]} {
    set notch_box [list $x 0 [microns [$die xMax]] $y]
  }
}
proc over_macros {x0 y0 x1 y1} {
  set length 0.0
  foreach box [concat $::macro_boxes [list $::notch_box]] {
    lassign $box bx0 by0 bx1 by1
    if {$y0 == $y1 && $y0 > $by0 && $y0 < $by1} {
      set length [expr {$length + max(0, min(max($x0, $x1), $bx1) - max(min($x0, $x1), $bx0))}]
    } elseif {$x0 == $x1 && $x0 > $bx0 && $x0 < $bx1} {
      set length [expr {$length + max(0, min(max($y0, $y1), $by1) - max(min($y0, $y1), $by0))}]
    }
  }
  return $length
}

# Buffers along a path from a point to the input of a cell: the first at the point, the next ones a
# trunk step apart at most, or up to the step's excess more where that saves a buffer. The path runs east or west to a column, north or south in it, and east or
# west again, in the column that keeps it off the macros and short: the start's, the end's or a gap
# of a macro row. Of paths equally short, one that climbs turns nearest its end, so that its long
# run lies in the band of logic at the hub rather than in the narrow strip along the north edge, and
# one that descends turns nearest its start, so that the chains to the bands below run east and west
# at the height of their own taps rather than all along the hub's.
# Returns the first buffer's input.
proc trunk_chain {name from to load} {
  lassign $from x0 y0
  lassign $to x1 y1
  set best {}
  set best_cost 1e18
  foreach via [concat [list $x0 $x1] $::gap_columns] {
    set late_turn [expr {$y1 > $y0 ? 1.01 : 0.99}]
    set cost [expr {10 * ([over_macros $x0 $y0 $via $y0] + [over_macros $via $y0 $via $y1] \
        + [over_macros $via $y1 $x1 $y1]) + abs($via - $x0) + abs($y1 - $y0) + $late_turn * abs($x1 - $via)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $via
    }
  }
  set path [list $x0 $y0 $best $y0 $best $y1 $x1 $y1]
  set length [expr {abs($best - $x0) + abs($y1 - $y0) + abs($x1 - $best)}]
  set steps [expr {max(1, int(ceil($length / $::clock_trunk_step - $::clock_trunk_step_excess)))}]
  utl::info FLW 98 [format "%s: %.0f um of path, %d buffers" $name $length $steps]
  for {set step [expr {$steps - 1}]} {$step >= 0} {incr step -1} {
    set inst [trunk_cell "${name}_$step" $::trunk_master [along_path $path [expr {$length * $step / $steps}]]]
    drive_with $inst [list $load]
    lappend ::trunk_cells $inst
    set load [$inst findITerm A]
  }
  return $load
}

proc along_path {path distance} {
  foreach {xa ya} [lrange $path 0 end-2] {xb yb} [lrange $path 2 end] {
    if {$xb eq ""} {
      break
    }
    set segment [expr {abs($xb - $xa) + abs($yb - $ya)}]
    if {$distance <= $segment} {
      set share [expr {$segment > 0 ? $distance / $segment : 0}]
      return [list [expr {$xa + ($xb - $xa) * $share}] [expr {$ya + ($yb - $ya) * $share}]]
    }
    set distance [expr {$distance - $segment}]
  }
  lrange $path end-1 end
}

# gaps between neighbours of each macro row
set gap_columns {}
foreach row_entries [list $north_row $west_row_a $west_row_b] {
  set previous ""
  foreach entry $row_entries {
    set box [[macro_of [lindex $entry 0]] getBBox]
    if {$previous ne ""} {
      lappend gap_columns [expr {($previous + [microns [$box xMin]]) / 2}]
    }
    set previous [microns [$box xMax]]
  }
}

# Bank gates, which hold one register bank each, stand at the centre of their registers and join the
# leaf trees as sinks. The unit gates at the top level feed the trunk.
proc is_unit_gate {inst} {
  regexp {^u_cg_\w+\.u_icg$} [$inst getName]
}
set bank_gates {}
foreach inst [$block getInsts] {
  if {![string match "*sdlclkp*" [[$inst getMaster] getName]] || [is_unit_gate $inst]} {
    continue
  }
  set sx 0.0
  set sy 0.0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [iterm_xy $iterm] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr count
    }
  }
  if {$count} {
    lassign [clear_of_macros [expr {$sx / $count}] [expr {$sy / $count}]] x y
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
  }
  lappend bank_gates $inst
}
utl::info FLW 79 "[llength $bank_gates] bank clock gates placed at their registers"

# sinks of clk_dsp, and the unit gates on it
set clock_net [$block findNet clk_dsp]
set gates {}
set root_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[is_unit_gate [$iterm getInst]]} {
    lappend gates [$iterm getInst]
  } else {
    lappend root_sinks $iterm
  }
}
set sources [list root $root_sinks]
set source_gates {}
foreach gate $gates {
  regsub -all {\W+} [regsub {\.u_icg$} [$gate getName] ""] _ label
  set sinks [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  lappend sources $label $sinks
  dict set source_gates $label $gate
}

# SRAM clock pins stay off the taps until the leaf trees stand (see below).
set macro_pins {}
foreach {label sinks} $sources {
  set registers {}
  foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict lappend macro_pins $label $iterm
    } else {
      lappend registers $iterm
    }
  }
  dict set sources $label $registers
}

# Sinks by region, and the region's columns, each at most one tap width wide
set counts {}
set macro_counts {}
set bounds {}
foreach {label sinks} $sources {
  foreach iterm $sinks {
    lassign [iterm_xy $iterm] x y
    set region [region_of $x $y]
    dict incr counts $region
    if {![dict exists $bounds $region]} {
      dict set bounds $region [list $x $x]
    }
    lassign [dict get $bounds $region] low high
    dict set bounds $region [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
  }
}
set regions {north_edge north_row north_east elbow west_leg}
proc column_of {region x} {
  lassign [dict get $::bounds $region] low high
  set columns [expr {max(1, int(ceil(($high - $low) / [dict get $::clock_tap_width $region])))}]
  expr {min($columns - 1, int(($x - $low) / (($high - $low) / $columns + 1e-6)))}
}

set groups {}
set centres {}
foreach {label sinks} $sources {
  foreach iterm $sinks {
    lassign [iterm_xy $iterm] x y
    set region [region_of $x $y]
    set column [column_of $region $x]
    dict lappend groups [list $label $region $column] $iterm
    dict lappend centres $region $x $y
    dict lappend centres "$region $column" $x $y
  }
}
proc centroid {points} {
  set sx 0.0
  set sy 0.0
  foreach {x y} $points {
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [expr {[llength $points] / 2}]
  list [expr {$sx / $n}] [expr {$sy / $n}]
}
# A source with only a few sinks in a column shares the tap of its nearest column with more, if that
# column's centre lies within its tap width: a bank gate alone in the north edge strip, on a tap 750 um
# below it, arrives about 0.65 ns after the other taps, and the balance pads every tap to it.
set shared 0
dict for {key iterms} $groups {
  if {[llength $iterms] >= $clock_tap_min_sinks} {
    continue
  }
  lassign $key label region column
  lassign [centroid [dict get $centres "$region $column"]] x y
  set nearest ""
  set distance 1e9
  dict for {other other_iterms} $groups {
    if {[lindex $other 0] ne $label || [llength $other_iterms] < $clock_tap_min_sinks} {
      continue
    }
    lassign [centroid [dict get $centres "[lindex $other 1] [lindex $other 2]"]] ox oy
    if {abs($ox - $x) + abs($oy - $y) < $distance} {
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      set nearest $other
    }
  }
  if {$nearest ne "" && $distance <= [dict get $clock_tap_width [lindex $nearest 1]]} {
    dict set groups $nearest [concat [dict get $groups $nearest] $iterms]
    dict unset groups $key
    incr shared
  } elseif {$nearest ne ""} {
    utl::info FLW 84 "[join $key _] keeps a tap of its own, [format %.0f $distance] um from the nearest column"
  }
}

# A tap stands at the sink nearest the middle of its own sinks' extent, since the farthest sink sets
# the latest arrival of its leaf tree. A sink is never on a macro.
proc tap_point {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [iterm_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set best {}
  set distance 1e9
  foreach x $xs y $ys {
    if {abs($x - $cx) + abs($y - $cy) < $distance} {
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      set best [list $x $y]
    }
  }
  return $best
}

dict for {label pins} $macro_pins {
  foreach iterm $pins {
    dict incr macro_counts [region_of {*}[iterm_xy $iterm]]
  }
}
foreach region $regions {
  if {[dict exists $counts $region]} {
    utl::info FLW 70 [format "clk_dsp %-10s %5d registers, %2d SRAM clock pins, centre %s" $region \
        [dict get $counts $region] [expr {[dict exists $macro_counts $region] ? [dict get $macro_counts $region] : 0}] \
        [lmap v [centroid [dict get $centres $region]] {format %.0f $v}]]
  }
}
utl::info FLW 78 "$shared small groups share the tap of a neighbouring column"

# The hub stands below the gap of the north row that the clock pin stands over.
set pin_box [[lindex [[$block findBTerm clk_dsp] getBPins] 0] getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set core [$block getCoreArea]
set core_top [microns [$core yMax]]
set hub [list $pin_x [expr {$north_row_bottom - $macro_halo - $clock_hub_setback}]]

# Pin to hub. The buffer that drives the hub stands one trunk step above it at most, at the pin
# where that is nearer, which saves a stage over a buffer at each end.
set trunk_cells {}
set pin_xy [list $pin_x [expr {$core_top - 3}]]
set hub_driver_xy [list $pin_x [expr {min($core_top - 3, [lindex $hub 1] + $clock_trunk_step)}]]
set hub_buffer [trunk_cell clock_trunk_hub $trunk_master $hub_driver_xy]
lappend trunk_cells $hub_buffer
set hub_net [drive_with $hub_buffer [concat $root_sinks [lmap gate $gates {$gate findITerm CLK}]]]
if {$hub_driver_xy ne $pin_xy} {
  [trunk_chain clock_trunk_pin $pin_xy $hub_driver_xy [$hub_buffer findITerm A]] connect $clock_net
} else {
  [$hub_buffer findITerm A] connect $clock_net
}

# Each source drives its chains from a buffer of its own at the hub, the free branches straight from
# the hub net and each gated one behind its gate. The hub net then carries six loads, and no gate
# drives more than one.
set root_buffer [trunk_cell clock_trunk_root $trunk_master $hub]
lappend trunk_cells $root_buffer
set root_net [drive_with $root_buffer {}]
[$root_buffer findITerm A] connect $hub_net

# gates to the hub
set offset [expr {-([llength $gates] - 1) / 2.0}]
foreach gate $gates {
  $gate setLocation [dbu [expr {$pin_x + 12 * $offset}]] [dbu [expr {[lindex $hub 1] - 10}]]
  set offset [expr {$offset + 1}]
}

# Clock pins of the registers that these sinks clock, through bank gates and the trees behind them
proc behind_gates {iterms} {
  set pins {}
  while {[llength $iterms]} {
    set iterm [lindex $iterms 0]
    set iterms [lrange $iterms 1 end]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match "*sdlclkp*" $master] || [regexp {__clk(buf|inv)_} $master]} {
      set output [output_iterm $inst]
      if {$output eq "" || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend iterms $load
        }
      }
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}

proc is_gate {iterm} {
  string match "*sdlclkp*" [[[$iterm getInst] getMaster] getName]
}

# Length of a rectilinear spanning tree over the points, an estimate of a net's wire.
proc tree_length {points} {
  set left [lrange $points 1 end]
  set inside [list [lindex $points 0]]
  set length 0.0
  while {[llength $left]} {
    set best 1e12
    set best_index 0
    set index 0
    foreach point $left {
      lassign $point x y
      foreach other $inside {
        lassign $other ox oy
        set distance [expr {abs($x - $ox) + abs($y - $oy)}]
        if {$distance < $best} {
          set best $distance
          set best_index $index
        }
      }
      incr index
    }
    set length [expr {$length + $best}]
    lappend inside [lindex $left $best_index]
    set left [lreplace $left $best_index $best_index]
  }
  return $length
}
# From each source at the hub, a chain to a tap at the centre of each column of each region.
set taps {}
foreach {label sinks} $sources {
  if {$label eq "root"} {
    set source_net $root_net
  } else {
    set gate_buffer [trunk_cell "clock_trunk_$label" $trunk_master $hub]
    lappend trunk_cells $gate_buffer
    set gate_net [[[dict get $source_gates $label] findITerm GCLK] getNet]
    set source_net [drive_with $gate_buffer {}]
    [$gate_buffer findITerm A] connect $gate_net
  }
  dict for {key iterms} $groups {
    lassign $key source region column
    if {$source ne $label} {
      continue
    }
    # The bank gates of a column get a tap of their own beside the registers' tap, on the same chain.
    # Below a shared tap, the builder balanced the free registers against the gates' registers, which
    # sit a gate and a buffer deeper: it put a level more above the free ones, and that made the
    # pilot tracker's tap with two gates the latest by 0.33 ns, which every other tap then matched.
    set free [lmap iterm $iterms {
      if {[is_gate $iterm]} continue
      set iterm
    }]
    set gated [lmap iterm $iterms {
      if {![is_gate $iterm]} continue
      set iterm
    }]
    set parts [expr {[llength $free] && [llength $gated] ? [list "" $free _gates $gated] : [list "" $iterms]}]
    # A tap with a few gates near it drives them itself: for two gates the builder put two levels of
    # buffers between.
    set centre [tap_point $iterms]
    set chain_net ""
    foreach {suffix part} $parts {
      set tap [trunk_cell "clock_tap_${label}_${region}_$column$suffix" $trunk_master $centre]
      lappend trunk_cells $tap
      set tap_net [drive_with $tap $part]
      set direct [expr {$suffix ne "" && [llength $part] <= $clock_gate_tap_direct
          && [tree_length [concat [list $centre] [lmap iterm $part {iterm_xy $iterm}]]] <= $bank_drive_wire}]
      dict set taps [$tap getName] [dict create net $tap_net input [$tap findITerm A] source $label \
          registers $part gates_only [expr {$suffix ne ""}] direct $direct \
          sinks [lmap iterm [behind_gates $part] {sta::db_to_sta_pin $iterm}]]
      if {$chain_net eq ""} {
        set first [trunk_chain "clock_trunk_${label}_${region}_$column" $hub $centre [$tap findITerm A]]
        $first connect $source_net
        set chain_net [[$tap findITerm A] getNet]
      } else {
        [$tap findITerm A] connect $chain_net
      }
    }
  }
}
utl::info FLW 71 "clk_dsp trunk: [llength $trunk_cells] buffers, [dict size $taps] taps"
global_connect
detailed_placement

# leaf trees below the taps; clk_sys keeps a tree of its own
# A bank gate alone would drive its registers with too slow an edge, and the tree builder put up to 27
# buffers in four levels behind one gate, which made its registers 1.2 ns late. So each gate drives one
# level of buffers instead, one at the centre of each group of its registers, the groups cut in
# halves across their longer side until none holds more than a leaf cluster's registers or spans more
# than 100 um.
proc split_sinks {iterms max_sinks diameter} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [iterm_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $max_sinks && max($width, $height) <= $diameter} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index 1 [lmap iterm $iterms {list $iterm [lindex [iterm_xy $iterm] $axis]}]]
  set half [expr {[llength $sorted] / 2}]
  concat [split_sinks [lmap pair [lrange $sorted 0 [expr {$half - 1}]] {lindex $pair 0}] $max_sinks $diameter] \
      [split_sinks [lmap pair [lrange $sorted $half end] {lindex $pair 0}] $max_sinks $diameter]
}
# Splits the loads in halves across their longer side until the tree from the driver at origin over
# each part is at most the given length.
proc split_by_wire {origin iterms length} {
  set points [lmap iterm $iterms {iterm_xy $iterm}]
  if {[llength $iterms] < 2 || [tree_length [concat [list $origin] $points]] <= $length} {
    return [list $iterms]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index 1 [lmap iterm $iterms {list $iterm [lindex [iterm_xy $iterm] $axis]}]]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_wire $origin [lmap pair [lrange $sorted 0 [expr {$half - 1}]] {lindex $pair 0}] $length] \
      [split_by_wire $origin [lmap pair [lrange $sorted $half end] {lindex $pair 0}] $length]
}
set bank_master [$db findMaster $bank_leaf_buffer]
set bank_buffers 0
foreach gate $bank_gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set registers [lmap iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  set group 0
  set reach 0.0
  lassign [iterm_xy [$gate findITerm GCLK]] gate_x gate_y
  regsub -all {\W+} [regsub {\.u_icg$} [$gate getName] ""] _ label
  foreach sinks [split_sinks $registers $bank_leaf_sinks $bank_leaf_diameter] {
    lassign [centroid [concat {*}[lmap iterm $sinks {iterm_xy $iterm}]]] x y
    set buffer [trunk_cell "clock_bank_${label}_$group" $bank_master [list $x $y]]
    lappend trunk_cells $buffer
    drive_with $buffer $sinks
    [$buffer findITerm A] connect $gated_net
    set reach [expr {max($reach, abs($x - $gate_x) + abs($y - $gate_y))}]
    incr group
    incr bank_buffers
  }
  # The gate cell drives like a clkbuf_4, so a bank spread far gets a trunk buffer beside the gate.
  # One such buffer for all the groups of an output buffer word gave 0.98 ns of slew at ss on
  # revision B, where its net, 1,080 um as a spanning tree, was routed in 2,400 um round the crowded
  # port corner. Where the groups' spanning tree from the gate is longer than 800 um, they are split
  # in halves by place, each half with a buffer of its own beside the gate.
  if {$reach > $bank_gate_reach} {
    set leaves [lmap iterm [$gated_net getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    set drive 0
    foreach loads [split_by_wire [list $gate_x $gate_y] $leaves $bank_drive_wire] {
      set buffer [trunk_cell "clock_bank_${label}_drive_$drive" $trunk_master [list $gate_x $gate_y]]
      lappend trunk_cells $buffer
      drive_with $buffer $loads
      [$buffer findITerm A] connect $gated_net
      incr drive
      incr bank_buffers
    }
  }
}
utl::info FLW 83 "$bank_buffers buffers behind [llength $bank_gates] bank gates"
global_connect
detailed_placement

set built_taps [lmap {name tap} $taps {
  if {[dict get $tap direct]} continue
  [dict get $tap net] getName
}]
utl::info FLW 91 "[expr {[dict size $taps] - [llength $built_taps]}] taps drive their gates without a tree"
clock_tree_synthesis -clk_nets [concat clk_sys $built_taps] \
    -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# A bank gate is a sink of its tree, and its registers sit below it in a tree of their own, so they
# see the clock later than the registers beside the gate. Each gate moves up its tree to the net at
# which its registers come nearest the median of the other registers there: those of its tap for
# clk_dsp, no higher than the tap's own output, and all of clk_sys for clk_sys. Moving a gate from
# one net to the one above makes it earlier by the buffer between them.
proc pin_arrival {iterm} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[sta::db_to_sta_pin $iterm] vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  expr {[$path arrival] * 1e9}
}
proc mean_arrival {iterms} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set arrival [pin_arrival $iterm]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  expr {$count ? $sum / $count : ""}
}
estimate_parasitics -placement

# the median arrival that each gate's registers aim at
set gate_references {}
dict for {name tap} $taps {
  set arrivals {}
  foreach iterm [dict get $tap registers] {
    if {![is_gate $iterm]} {
      set arrival [pin_arrival $iterm]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
  }
  foreach iterm [dict get $tap registers] {
    if {[is_gate $iterm] && [llength $arrivals]} {
      dict set gate_references [$iterm getInst] [median $arrivals]
    }
  }
}
set system_gates {}
foreach gate $bank_gates {
  if {![dict exists $gate_references $gate] && [clock_port [[$gate findITerm CLK] getNet]] eq "clk_sys"} {
    lappend system_gates $gate
  }
}
set gated {}
foreach iterm [behind_gates [lmap gate $system_gates {$gate findITerm CLK}]] {
  dict set gated $iterm 1
}
set arrivals {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [dict exists $gated $clock_pin]
      || ![regexp {__s(e?)df} [[$inst getMaster] getName]] || [clock_port [$clock_pin getNet]] ne "clk_sys"} {
    continue
  }
  set arrival [pin_arrival $clock_pin]
  if {$arrival ne ""} {
    lappend arrivals $arrival
  }
}
if {[llength $arrivals]} {
  foreach gate $system_gates {
    dict set gate_references $gate [median $arrivals]
  }
}

set hoisted 0
set lateness {}
dict for {gate reference} $gate_references {
  set clock_pin [$gate findITerm CLK]
  set late [expr {[mean_arrival [behind_gates [list $clock_pin]]] - $reference}]
  set net [$clock_pin getNet]
  set arrival [pin_arrival $clock_pin]
  set best_net $net
  set best_late $late
  set steps 0
  set best_steps 0
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "" || ![regexp {__clk(buf|inv)_} [[[$driver getInst] getMaster] getName]]
        || [string match "clock_tap_*" [[$driver getInst] getName]]} {
      break
    }
    set input [[$driver getInst] findITerm A]
    set up [pin_arrival $input]
    if {$up eq "" || $arrival eq ""} {
      break
    }
    set late [expr {$late - ($arrival - $up)}]
    set net [$input getNet]
    set arrival $up
    incr steps
    if {abs($late) < abs($best_late)} {
      set best_late $late
      set best_net $net
      set best_steps $steps
    }
  }
  if {$best_net ne [$clock_pin getNet]} {
    $clock_pin disconnect
    $clock_pin connect $best_net
    incr hoisted $best_steps
  }
}
estimate_parasitics -placement
dict for {gate reference} $gate_references {
  lappend lateness [expr {[mean_arrival [behind_gates [list [$gate findITerm CLK]]]] - $reference}]
}
utl::info FLW 81 [format "bank gates moved up %d buffers in their trees; their registers are %.3f to %.3f ns late" \
    $hoisted [tcl::mathfunc::min 0 {*}$lateness] [tcl::mathfunc::max 0 {*}$lateness]]

# The builder would give the SRAM clock pins a tree of their own, which came out up to 1.5 ns early.
# Each pin gets instead a copy of the leaf buffer of its own source nearest to it, placed at the pin,
# so that it sees the clock with the registers at its pins and with a sharp edge.
dict for {label pins} $macro_pins {
  set leaves {}
  dict for {name tap} $taps {
    if {[dict get $tap source] ne $label || [dict get $tap gates_only]} {
      continue
    }
    foreach iterm [dict get $tap registers] {
      set driver [driver_iterm [$iterm getNet]]
      if {$driver ne ""} {
        dict set leaves [$driver getInst] [iterm_xy $driver]
      }
    }
  }
  foreach iterm $pins {
    lassign [iterm_xy $iterm] x y
    set nearest ""
    set distance 1e9
    dict for {leaf xy} $leaves {
      lassign $xy lx ly
      if {abs($lx - $x) + abs($ly - $y) < $distance} {
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        set nearest $leaf
      }
    }
    regsub -all {\W+} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _ name
    set copy [trunk_cell "clock_sram_$name" $sram_master [list $x $y]]
    lappend trunk_cells $copy
    drive_with $copy [list $iterm]
    [$copy findITerm A] connect [[$nearest findITerm A] getNet]
    utl::info FLW 76 [format "%s copies %s, %.0f um away" [$copy getName] [$nearest getName] $distance]
  }
}

# Each tap whose sinks see the clock early gets pads in series ahead of it, in a few rounds, until
# it meets the latest tap. A tap's arrival is the middle of its sinks' spread, so that evening out
# the taps narrows the spread over all sinks.
proc tap_arrival {tap} {
  set arrivals {}
  foreach pin [dict get $tap sinks] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path ne "NULL"} {
      lappend arrivals [expr {[$path arrival] * 1e9}]
    }
  }
  expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}
}

# The builder puts a root buffer of its own beside each tap, and the tap drives nothing else. Where
# the latest tap is such a pair, the tap takes over the root buffer's loads and the next latest is
# looked at, until the latest drives gates or has been merged already. A merge takes 0.2 to 0.3 ns
# off the tap that every other tap is padded to, so the pads shrink too.
proc merge_root {name} {
  set tap_net [[output_iterm [$::block findInst $name]] getNet]
  set loads [lmap iterm [$tap_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {[llength $loads] != 1} {
    return 0
  }
  set root [[lindex $loads 0] getInst]
  if {[[$root getMaster] getName] ni $::clock_buffers || [regexp {^clock_} [$root getName]]} {
    return 0
  }
  set root_net [[output_iterm $root] getNet]
  [output_iterm $root] disconnect
  odb::dbInst_destroy $root
  set output [output_iterm [$::block findInst $name]]
  $output disconnect
  odb::dbNet_destroy $tap_net
  $output connect $root_net
  return 1
}
set merged {}
while {1} {
  estimate_parasitics -placement
  set latest_name ""
  set latest_arrival -1
  dict for {name tap} $taps {
    set arrival [tap_arrival $tap]
    if {$arrival > $latest_arrival} {
      set latest_arrival $arrival
      set latest_name $name
    }
  }
  if {$latest_name in $merged || [dict get $taps $latest_name direct] || ![merge_root $latest_name]} {
    break
  }
  lappend merged $latest_name
  dict set taps $latest_name net [[output_iterm [$block findInst $latest_name]] getNet]
  utl::info FLW 103 [format "%s, the latest tap at %.3f ns, drives its leaf tree without the builder's root buffer" \
      $latest_name $latest_arrival]
}

set pad_delay $clock_pad_delay
set pads {}
set added_pads {}
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set arrivals {}
  dict for {name tap} $taps {
    dict set arrivals $name [tap_arrival $tap]
  }

  # delay of one pad, from the last round's
  set gained 0.0
  set counted 0
  dict for {name count} $added_pads {
    set gained [expr {$gained + [dict get $arrivals $name] - [dict get $previous $name]}]
    incr counted $count
  }
  if {$counted} {
    set pad_delay [expr {$gained / $counted}]
    utl::info FLW 75 [format "a pad adds %.3f ns" $pad_delay]
  }
  set previous $arrivals
  set added_pads {}
  if {$round == 0} {
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  }
  set added 0
  dict for {name arrival} $arrivals {
    set count [expr {int(($latest - $arrival) / $pad_delay)}]
    if {$round == 0} {
      utl::info FLW 72 [format "%-34s arrival %.3f ns, %d pads" $name $arrival $count]
    }
    set input [dict get $taps $name input]
    for {set i 0} {$i < $count} {incr i} {
      set pad [trunk_cell "clock_pad_[string range $name 10 end]_[llength $pads]" $pad_master [iterm_xy $input]]
      lappend pads $pad
      set input_net [$input getNet]
      drive_with $pad [list $input]
      [$pad findITerm A] connect $input_net
      incr added
    }
    if {$count} {
      dict set added_pads $name $count
    }
  }
  utl::info FLW 73 [format "balance round %d: taps %.3f to %.3f ns, %d pads added" $round \
      [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] $added]
  if {!$added} {
    break
  }
}
utl::info FLW 74 "clk_dsp trunk: [llength $pads] pads"

# Pads come in steps of about 0.2 ns, and a tap takes only as many as keep it at or before the latest
# tap, since rounding up put taps up to 0.15 ns after it. A tap still early by more than a tenth of a
# step takes the smaller size that brings it nearest the latest tap.
estimate_parasitics -placement

# A merged tap drives its tree's first level, so a smaller size must keep the edge there sharp.
proc load_slew {inst} {
  set slew 0.0
  foreach iterm [[[output_iterm $inst] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    foreach vertex [[sta::db_to_sta_pin $iterm] vertices] {
      set slew [expr {max($slew, [$vertex slew rise max] * 1e9, [$vertex slew fall max] * 1e9)}]
    }
  }
  return $slew
}
set resized 0
dict for {name tap} $taps {
  set inst [$block findInst $name]
  set best [$inst getMaster]
  set best_error [expr {$latest - [tap_arrival $tap]}]
  if {$best_error < 0.1 * $pad_delay} {
    continue
  }
  foreach size $clock_tap_sizes {
    $inst swapMaster [$db findMaster $size]
    set error [expr {abs($latest - [tap_arrival $tap])}]
    if {$error < $best_error && ($name ni $merged || [load_slew $inst] <= $clock_balance_slew)} {
      set best [$inst getMaster]
      set best_error $error
    }
  }
  $inst swapMaster $best
  if {[$best getName] ne $clock_trunk_buffer} {
    incr resized
  }
}
utl::info FLW 77 "$resized taps take a smaller size"

foreach inst [concat $trunk_cells $pads] {
  set_dont_touch [$inst getName]
}
global_connect
detailed_placement
