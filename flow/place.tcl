# Placement

source flow/common.tcl

read_db $grid_db
read_timing_views
read_constraints
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Free stretches of each row, by the row's lower edge. A tap alone in a row piece no wider than the
# tap distance may move within that piece, since every cell of the piece stays in its reach.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tap_reach [dbu $tap_distance]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set movable ""
  if {[[$inst getMaster] getName] eq $tap_cell} {
    foreach segment [dict get $rows [$box yMin]] {
      lassign $segment x0 x1
      if {$x0 <= [$box xMin] && [$box xMax] <= $x1 && $x1 - $x0 <= $tap_reach} {
        set movable $inst
      }
    }
  }
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax] $movable]
}

# Where a tap in the way can go instead, within its piece, or an empty string.
proc tap_room {row_y x0 x1 cx width span} {
  global taken
  lassign $span tap_x0 tap_x1 tap
  set tap_width [expr {$tap_x1 - $tap_x0}]
  foreach spot [list $x0 [expr {$x1 - $tap_width}]] {
    if {$spot < $cx + $width && $cx < $spot + $tap_width} {
      continue
    }
    set clear 1
    foreach other [dict get $taken $row_y] {
      if {$other ne $span && $spot < [lindex $other 1] && [lindex $other 0] < $spot + $tap_width} {
        set clear 0
      }
    }
    if {$clear} {
      return $spot
    }
  }
  return ""
}

# Nearest free place in the rows for a cell of the given width, with its lower left corner near x y.
proc free_place {x y width} {
  global rows taken row_height
  set best {}
  set best_cost 1e18
  dict for {row_y segments} $rows {
    set dy [expr {abs($row_y - $y)}]
    if {$dy > 20 * $row_height} {
      continue
    }
    foreach segment $segments {
      lassign $segment x0 x1 orientation site
      if {$x1 - $x0 < $width} {
        continue
      }
      set start [expr {$x0 + $site * round(double(min(max($x, $x0), $x1 - $width) - $x0) / $site)}]
      foreach step {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8 12 -12 16 -16} {
        set cx [expr {$start + $step * $site * 4}]
        set cost [expr {abs($cx - $x) + $dy}]
        if {$cx < $x0 || $cx + $width > $x1 || $cost >= $best_cost} {
          continue
        }
        set clear 1
        set moves {}
        if {[dict exists $taken $row_y]} {
          foreach span [dict get $taken $row_y] {
            if {$cx < [lindex $span 1] && [lindex $span 0] < $cx + $width} {
              set spot ""
              if {[lindex $span 2] ne ""} {
                set spot [tap_room $row_y $x0 $x1 $cx $width $span]
              }
              if {$spot eq ""} {
                set clear 0
                break
              }
              lappend moves $span $spot
            }
          }
        }
        if {$clear} {
          set best [list $cx $row_y $orientation $moves]
          set best_cost $cost
        }
      }
    }
  }
  if {$best eq ""} {
    error "no free place near [microns $x] [microns $y]"
  }
  lassign $best cx row_y orientation moves
  foreach {span spot} $moves {
    lassign $span tap_x0 tap_x1 tap
    set status [$tap getPlacementStatus]
    $tap setPlacementStatus PLACED
    $tap setLocation $spot $row_y
    $tap setPlacementStatus $status
    set spans [dict get $taken $row_y]
    set index [lsearch -exact $spans $span]
    dict set taken $row_y [lreplace $spans $index $index [list $spot [expr {$spot + $tap_x1 - $tap_x0}] $tap]]
  }
  dict lappend taken $row_y [list $cx [expr {$cx + $width}] ""]
  return [list $cx $row_y $orientation]
}

# Where a cell goes beside a macro pin: just outside the halo, on the pin's side of the macro.
proc beside_pin {macro iterm width} {
  global halo row_height
  set outline [$macro getBBox]
  set pin [$iterm getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set side [lindex [lsort -real -index 1 [list \
      [list west [expr {$px - [$outline xMin]}]] [list east [expr {[$outline xMax] - $px}]] \
      [list south [expr {$py - [$outline yMin]}]] [list north [expr {[$outline yMax] - $py}]]]] 0 0]
  switch $side {
    west {return [list [expr {[$outline xMin] - $halo - $width}] [expr {$py - $row_height / 2}]]}
    east {return [list [expr {[$outline xMax] + $halo}] [expr {$py - $row_height / 2}]]}
    south {return [list [expr {$px - $width / 2}] [expr {[$outline yMin] - $halo - $row_height}]]}
    north {return [list [expr {$px - $width / 2}] [expr {[$outline yMax] + $halo}]]}
  }
}

proc place_at {inst x y} {
  lassign [free_place $x $y [[$inst getMaster] getWidth]] x y orientation
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

proc is_flop {inst} {
  regexp {__s?e?df} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Pin cells stand in the channels beside their macro pins. The address and mask pins allow almost no
# slew, so the inv_16 that drives each of them goes first, right at the pin (review finding R11), and
# its register behind it. Then come the registers on the data pins: every read port is registered at
# its pins, since the read data arrive half a cycle before the register's edge.
set halo [dbu $macro_halo]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
set drivers 0
set registers {}
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    if {![regexp {^(addr|wmask)} [[$iterm getMTerm] getName]]} {
      continue
    }
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "" || ![string match "*__inv_16" [[$driver getMaster] getName]]} {
      error "[$macro getName]/[[$iterm getMTerm] getName] is not driven by an inv_16"
    }
    place_at $driver {*}[beside_pin $macro $iterm [[$driver getMaster] getWidth]]
    $driver setDoNotTouch 1
    [$iterm getNet] setDoNotTouch 1
    incr drivers
    set register [driver_of [[$driver findITerm A] getNet]]
    if {$register ne "" && [is_flop $register]} {
      lappend registers $register $macro $iterm
    }
  }
}
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isClocked] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set register [driver_of $net]
      if {$register ne "" && [is_flop $register]} {
        lappend registers $register $macro $iterm
      }
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D" && [is_flop [$load getInst]]} {
        lappend registers [$load getInst] $macro $iterm
      }
    }
  }
}
set placed_registers 0
foreach {register macro iterm} $registers {
  if {[$register getPlacementStatus] eq "FIRM"} {
    continue
  }
  place_at $register {*}[beside_pin $macro $iterm [[$register getMaster] getWidth]]
  incr placed_registers
}
utl::info FLW 30 "$drivers SRAM pin drivers and $placed_registers pin registers placed beside their pins"

global_placement -timing_driven -density $place_density

source flow/chains.tcl

buffer_bare_ports

# Tie cells stand beside their loads. The timing holds a tie net constant, so no repair sees its slew,
# and a tie net buffered across the die once broke the slew limit at sign-off.
repair_tie_fanout

source flow/scan_enable_tree.tcl

# scan_en is held by case analysis in both modes, so its net is buffered as a port under case analysis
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

estimate_parasitics -placement
report_worst_slack -max > build/place/timing.rpt
report_tns >> build/place/timing.rpt
report_worst_slack -min >> build/place/timing.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end >> build/place/timing.rpt
report_checks -path_delay max -group_path_count 3 -sort_by_slack >> build/place/timing.rpt
report_design_area > build/place/area.rpt

write_db $place_db
write_verilog build/place/mouflon_trk.v
