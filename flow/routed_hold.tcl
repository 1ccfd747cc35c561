# Hold on the routed layout
#
# The repairs ahead of routing hold the margin on estimated wires. On revision B's extracted routes a
# few scan hops between units came up to 0.03 ns short at ff, so the ends that miss the margin on the
# routed extraction get a hold repair, and only the nets that it touched are routed again.

proc routed_hold_worst {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  utl::teeStringBegin
  report_worst_slack -min -digits 4
  set text [utl::teeStringEnd]
  if {![regexp {worst slack min (-?[0-9.]+)} $text -> value]} {
    error "no hold slack in the report: $text"
  }
  return $value
}

set block [ord::get_db_block]
set worst [routed_hold_worst]
utl::info FLW 51 "hold on the routed extraction: worst $worst ns"
if {$worst < $routed_hold_margin} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental
  repair_hold_to_margin $routed_hold_margin $setup_margin
  detailed_placement

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route_first [dict keys $touched] \
      -output_drc build/route/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
  utl::info FLW 52 "[dict size $touched] nets routed again after the hold repair; worst hold now [routed_hold_worst] ns"
}
