# Nets left in routing violations, routed again

# Routing some nets again can leave a few violations where the routes crowd, beside the notch's
# inner corner on revision B. The nets in them are taken up and routed again, ahead of all others,
# for a few rounds; a layout with none left is not touched.
proc violation_nets {report} {
  set nets {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name]} {
        continue
      }
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        dict set nets $name $net
      }
    }
  }
  close $file
  return [dict values $nets]
}

proc route_violations_again {report} {
  for {set round 1} {$round <= $::violation_rounds} {incr round} {
    set violated [violation_nets $report]
    if {![llength $violated]} {
      return
    }
    utl::info FLW 51 "round $round: [llength $violated] nets in routing violations are routed again"
    global_route -start_incremental
    foreach net $violated {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route_first [lmap net $violated {$net getName}] \
        -output_drc $report -bottom_routing_layer met1 -top_routing_layer met4
  }
}
