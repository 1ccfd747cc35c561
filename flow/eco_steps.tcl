# Changes to a routed layout in place: the cells that a step changed are legalized with every other
# cell held, and only the nets whose pins changed are routed again.

source flow/route_violations.tcl

# The routed layout of a balance round or of a step after it (BALANCE_IN), with its extraction
# (BALANCE_SPEF), in both modes at both corners, and the routing layers and adjustments of the routing
# step for the nets that the step routes again.
proc open_balance_layout {} {
  read_db $::env(BALANCE_IN)
  read_corner_views
  set ::clock_tree_built 1
  read_modes
  set_wire_values
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  foreach {layer adjustment} $::routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  read_spef $::env(BALANCE_SPEF)
}

# each instance's master, to find the cells that a step adds or resizes
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# each signal and clock net's pins, to find the nets that a step changes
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

# The cells added or resized since cell_masters gave masters: a dict of instances.
proc changed_cells {masters} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      continue
    }
    dict set changed $inst 1
  }
  return $changed
}

# The names of the nets to route again: those of the changed cells, and those whose pins differ from
# pins_before.
proc changed_nets {changed pins_before} {
  set touched {}
  foreach inst [dict keys $changed] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  dict keys $touched
}

# Only the changed cells move; every other cell keeps its place for the legalizer, and the step stops
# if the legalizer moves one of them all the same.
proc place_changed_cells {changed} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $changed $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst [$inst getLocation]
    }
  }
  set_placement_padding -masters $::padded_cells -left 1 -right 1
  detailed_placement
  set moved 0
  foreach {inst location} $held {
    $inst setPlacementStatus PLACED
    if {[$inst getLocation] ne $location} {
      incr moved
    }
  }
  if {$moved} {
    error "$moved cells that the step did not change were moved by the legalizer"
  }
  global_connect
}

# The cells that drive a clock net, and those of the dict extra, are held (dont_touch) for a repair;
# returns those that were not held already, for the caller to free again.
proc hold_cells {extra} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} continue
    set hold [dict exists $extra $inst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set hold 1
        break
      }
    }
    if {$hold} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  return $held
}

# The named nets that still exist
proc existing_nets {names} {
  lmap name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} continue
    set net
  }
}

# The nets lose their wires and are routed again; the router's violations go to drc_report. With
# first set, they are routed ahead of all others and give way last, which keeps the other nets'
# routes; without it the router treats them as any other net, so that in a crowded spot it can move
# its neighbours or take a longer way round.
proc route_nets_again {nets drc_report {first 1}} {
  if {![llength $nets]} {
    return
  }
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  if {$first} {
    detailed_route_first [lmap net $nets {$net getName}] \
        -output_drc $drc_report -bottom_routing_layer met1 -top_routing_layer met4
  } else {
    detailed_route -output_drc $drc_report -bottom_routing_layer met1 -top_routing_layer met4
  }
}

# The changed cells are legalized and the nets to route again routed (first as in route_nets_again),
# with rounds for the nets left in routing violations, into the reports ROOT.drc and ROOT.antenna.
proc place_and_route_changes {changed nets root {first 1}} {
  place_changed_cells $changed
  route_nets_again [existing_nets $nets] $root.drc $first
  route_violations_again $root.drc
  check_antennas -report_file $root.antenna
}
