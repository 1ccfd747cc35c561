# Options of laypnr's own that the layout steps use, behind procedures that the steps call

# repair_design, with the nets of ports under case analysis (scan_en) buffered as well
proc repair_design_with_case_ports {args} {
  repair_design -case_ports {*}$args
}

# detailed_route, with the given nets routed first and giving way last
proc detailed_route_first {nets args} {
  detailed_route -first_nets $nets {*}$args
}

# repair_timing -hold up to the margin alone, keeping the setup margin. Without -hold_missed_only the
# repair also pads ends that already meet the margin, up to about 0.11 ns on this design whatever
# margin it is given.
proc repair_hold_to_margin {hold_margin setup_margin} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -hold_missed_only
}

# repair_timing -setup that changes only the cells of paths that miss the margin, a few at a time,
# each change timed. Without -few_cells the repair on the global routes sizes all cells together
# before detailed routing, and upsizes thousands of cells on paths that already meet the margin.
proc repair_setup_failing_paths {setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -few_cells
}
