# Nets left in routing violations, routed again

# Routing some nets again can leave a few violations where the routes crowd, beside the notch's
# inner corner on revision B. Routed again alone and ahead of the others, the nets in them kept
# meeting the same neighbours there, and rounds left 14 to 24 shorts. So every net with a pin within
# a few microns of a violation is taken up with them, and the router places them all as any other
# nets, for a few rounds; a layout with no violation is not touched.
proc violation_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  set boxes {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list [ord::microns_to_dbu [expr {$x0 - $::violation_window}]] [ord::microns_to_dbu [expr {$y0 - $::violation_window}]] \
          [ord::microns_to_dbu [expr {$x1 + $::violation_window}]] [ord::microns_to_dbu [expr {$y1 + $::violation_window}]]]
    }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name]} {
        continue
      }
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        dict set nets $name $net
      }
    }
  }
  close $file
  if {![llength $boxes]} {
    return [dict values $nets]
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set near 0
    foreach window $boxes {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

proc route_violations_again {report} {
  for {set round 1} {$round <= $::violation_rounds} {incr round} {
    set violated [violation_nets $report]
    if {![llength $violated]} {
      return
    }
    utl::info FLW 51 "round $round: [llength $violated] nets in and beside routing violations are routed again"
    global_route -start_incremental
    foreach net $violated {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $report -bottom_routing_layer met1 -top_routing_layer met4
  }
}
