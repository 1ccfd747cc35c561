# Revision B: nets near the slew limit on the detailed routes, routed again

# Revision B's routes crowd more round the notch than revision A's. A net of eight scan enable pins
# beside the notch's west edge ran 332 um for 104 um of span, below the routing step's detour rule,
# and came to 0.77 ns at sign-off. Every net that comes within a tenth of the limit on the flow's
# extraction is routed again, ahead of all others, and the check is made once more on the new routes.
# Clock nets too: the nets behind two bank gates ran 2,400 um for 1,100 um of spanning tree across the
# crowded port corner, and reached 0.98 ns at sign-off.
set routed_slew_limit [expr {0.9 * 0.75}]

# The scan enable and mode are constants in each mode, so the timing shows no slew on their nets,
# where sign-off finds it. Their constants are lifted here, in both modes.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en scan_mode}]
}
set_mode func

proc near_limit_nets {limit report} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $report.spef
  read_spef $report.spef
  set_max_transition $limit [current_design]
  report_check_types -max_slew -violators > $report
  set block [ord::get_db_block]
  set nets {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {![regexp {^(\S+)/(\w+)\s.*VIOLATED} $line -> name pin]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  close $file
  return [dict values $nets]
}

set slow_nets [near_limit_nets $routed_slew_limit build/route/near_slew.rpt]
utl::info FLW 88 "[llength $slow_nets] nets within a tenth of the slew limit are routed again"
if {[llength $slow_nets]} {
  global_route -start_incremental
  foreach net $slow_nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route_first [lmap net $slow_nets {$net getName}] \
      -output_drc build/route/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
  route_violations_again build/route/drc.rpt
  set left [near_limit_nets $routed_slew_limit build/route/near_slew.rpt]
  utl::info FLW 89 "[llength $left] nets stay within a tenth of the slew limit"
  check_antennas -report_file build/route/antenna.rpt
  write_db $route_db
}
