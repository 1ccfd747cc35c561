# Cell area of a placed layout by cause, by logic band and by setup slack at placement
#
# CHECK_DESIGN is a placed database (revision A's placement, or revision B's), CHECK_REPORT the report.
# The slack of a cell is the worst setup slack at its output in the functional mode at ss, on the
# placement's wire estimate with ideal clocks, as the placement step reports it. Repair buffers are
# traced back through other repair buffers to the net that they serve.

source flow/common.tcl

read_timing_views
read_db $::env(CHECK_DESIGN)
read_constraints
set_wire_values
estimate_parasitics -placement
set block [ord::get_db_block]

source scripts/netlist_instances.tcl
set synthesized [netlist_instances $netlist]
set db [ord::get_db]

proc area_of {master} {
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# logic bands, as the floorplan check draws them: the band over the notch (north-east) and the elbow
# between the west leg's macros, the north row and the notch
set die [$block getDieArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]
set notch_x [expr {$width / 2}]
set notch_y 0.0
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {abs([microns $x] - $notch_x) < 0.01} {
    set notch_y [expr {max($notch_y, [microns $y])}]
  }
}
set north_bottom $height
set row_a_top 0.0
set row_b_top 0.0
set row_b_east 0.0
foreach {row entries} [list north $north_row row_a $west_row_a row_b $west_row_b] {
  foreach entry $entries {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] || ![string match "[lindex $entry 0]\[./\]*" [$inst getName]]} {
        continue
      }
      set box [$inst getBBox]
      switch $row {
        north {set north_bottom [expr {min($north_bottom, [microns [$box yMin]])}]}
        row_a {set row_a_top [expr {max($row_a_top, [microns [$box yMax]])}]}
        row_b {
          set row_b_top [expr {max($row_b_top, [microns [$box yMax]])}]
          set row_b_east [expr {max($row_b_east, [microns [$box xMax]])}]
        }
      }
    }
  }
}
set bands [list \
    north-east [list [list $notch_x $notch_y $width [expr {$north_bottom - $macro_halo}]]] \
    elbow [list [list 0 [expr {$row_b_top + $macro_halo}] $notch_x [expr {$north_bottom - $macro_halo}]] \
                [list [expr {$row_b_east + $macro_halo}] [expr {$row_a_top + $macro_halo}] $notch_x [expr {$row_b_top + $macro_halo}]]]]
proc band_of {inst} {
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach {band rectangles} $::bands {
    foreach rectangle $rectangles {
      lassign $rectangle x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        return $band
      }
    }
  }
  return rest
}

# worst setup slack at a cell's outputs, or an empty string where no output is timed
proc output_slack {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack > 1e20} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc slack_class {slack} {
  if {$slack eq ""} {
    return untimed
  }
  if {$slack < 1.0} {
    return near
  }
  if {$slack < 3.0} {
    return mid
  }
  return far
}

# the net that a repair buffer serves: up through repair buffers to the first other driver
proc is_repair {inst} {
  regexp {^(rebuffer|load_slew|max_length|max_cap)} [$inst getName]
}
proc served_net {inst} {
  set net [[$inst findITerm A] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_iterm $net]
    if {$driver eq "" || ![is_repair [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}
set served_kind {}
proc net_kind {net} {
  global served_kind
  set name [$net getName]
  if {[dict exists $served_kind $name]} {
    return [dict get $served_kind $name]
  }
  # the loads at the end of the repair buffers
  set loads 0
  set resets 0
  set pending [list $net]
  while {[llength $pending]} {
    set next [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$next getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_repair $load]} {
        foreach out [$load getITerms] {
          if {[$out isOutputSignal]} {
            lappend pending [$out getNet]
          }
        }
        continue
      }
      incr loads
      if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
        incr resets
      }
    }
  }
  set driver [driver_iterm $net]
  if {$driver ne "" && [[$driver getInst] getName] eq "scan_en_port_buffer"} {
    set kind "scan_en tree"
  } elseif {$resets > $loads / 2} {
    set kind "reset trees"
  } elseif {$loads >= 32} {
    set kind "nets of 32 loads or more"
  } else {
    set kind "nets of fewer than 32 loads"
  }
  dict set served_kind $name $kind
  return $kind
}

# cause of each cell
proc unit_of {name} {
  if {[regexp {^(u_[a-z0-9_]+)[./]} $name -> unit]} {
    return [regsub {[0-9]+$} $unit "*"]
  }
  return "top"
}
proc drive_of {master} {
  if {[regexp {_(\d+)$} $master -> drive]} {
    return [expr {$drive <= 1 ? "drive 0 and 1" : ($drive <= 2 ? "drive 2" : "drive 4 and up")}]
  }
  return "other"
}
# Synthesis writes its logic flat, so a logic cell goes to the unit of the first register, SRAM pin or
# port (top) whose input cone holds it, registers taken in name order.
set logic_unit {}
proc is_register {inst} {
  regexp {__s?e?df} [[$inst getMaster] getName]
}
set sinks {}
foreach inst [$block getInsts] {
  if {[is_register $inst] || [[$inst getMaster] isBlock]} {
    lappend sinks [list [string map {\\ ""} [$inst getName]] $inst]
  }
}
foreach entry [lsort -index 0 $sinks] {
  lassign $entry name inst
  set unit [unit_of $name]
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![$iterm isClocked] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      continue
    }
    set cell [$driver getInst]
    if {[is_register $cell] || [[$cell getMaster] isBlock] || [dict exists $logic_unit $cell]} {
      continue
    }
    dict set logic_unit $cell $unit
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
}

set rows {}
proc add {key area band slack} {
  global rows
  foreach column [list count area $band [slack_class $slack]] value [list 1 $area $area $area] {
    dict set rows $key $column [expr {([dict exists $rows $key $column] ? [dict get $rows $key $column] : 0) + $value}]
  }
}
set grown 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match "*tapvpwrvgnd*" [$master getName]] || [string match "*__fill_*" [$master getName]]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  set area [area_of $master]
  set band [band_of $inst]
  set slack [output_slack $inst]
  if {[dict exists $synthesized $name]} {
    set written [dict get $synthesized $name]
    set twin [scan_twin $written]
    set original [$db findMaster [expr {$twin ne "" ? $twin : $written}]]
    set register [expr {$twin ne ""}]
    if {$register} {
      add "synthesized: registers of [unit_of $name]" $area $band $slack
    } else {
      add "synthesized: logic of [expr {[dict exists $logic_unit $inst] ? [dict get $logic_unit $inst] : "top"}]" $area $band $slack
    }
    if {!$register} {
      add "synthesized logic at [drive_of [$master getName]]" $area $band $slack
    }
    if {$original ne "NULL" && [$master getName] ne [$original getName]} {
      set change [expr {$area - [area_of $original]}]
      add "synthesized cells [expr {$change >= 0 ? "sized up" : "sized down"}] (area change)" $change $band $slack
    }
    continue
  }
  switch -glob -- $name {
    rebuffer* - load_slew* - max_length* - max_cap* {
      set step [expr {[string match max_length* $name] ? "wire-length cut" : "slew, load and timing buffers"}]
      add "$step: [net_kind [served_net $inst]]" $area $band $slack
    }
    scan_en_tree_* {add "planned scan_en tree" $area $band $slack}
    remap* {add "logic rebuilt by setup repair" $area $band $slack}
    *_port_buffer* {add "port buffers" $area $band $slack}
    scan_in_buffer_* - *_scan_buffer {add "chain buffers" $area $band $slack}
    default {
      if {[string match "*__conb_*" [$master getName]]} {
        add "tie cells" $area $band $slack
      } else {
        regexp {^[A-Za-z_]*} $name prefix
        add "other: named $prefix*" $area $band $slack
      }
    }
  }
}

set report stdout
if {[info exists ::env(CHECK_REPORT)]} {
  set report [open $::env(CHECK_REPORT) w]
}
puts $report "cell area in um2 of [file tail $::env(CHECK_DESIGN)]; bands by cell centre; slack at the cell's output (setup, func, ss, placement estimate): near under 1 ns, mid 1 to 3 ns, far 3 ns and more, untimed (constant in the mode, or no timed output)"
set format "%-58s %7s %10s %10s %10s %10s %9s %9s %9s %9s"
puts $report [format $format cause cells area north-east elbow rest near mid far untimed]
set totals {}
foreach key [lsort [dict keys $rows]] {
  set line [list $key]
  foreach column {count area north-east elbow rest near mid far untimed} {
    set value [expr {[dict exists $rows $key $column] ? [dict get $rows $key $column] : 0}]
    lappend line [expr {$column eq "count" ? $value : [format %.0f $value]}]
    if {![string match "synthesized logic at *" $key] && ![string match "*(area change)" $key]} {
      dict set totals $column [expr {([dict exists $totals $column] ? [dict get $totals $column] : 0) + $value}]
    }
  }
  puts $report [format $format {*}$line]
}
set line [list "all cells (taps and fill aside)"]
foreach column {count area north-east elbow rest near mid far untimed} {
  set value [dict get $totals $column]
  lappend line [expr {$column eq "count" ? $value : [format %.0f $value]}]
}
puts $report [format $format {*}$line]
if {$report ne "stdout"} {
  close $report
}
