# A flow step on revision B, with timing repairs that keep revision A's logic, and a step of the ECO's
# own after it where one is named

# The ECO rule lets sizes, buffers, inverter pairs, cloned gates and swaps of like pins change. The
# flow's setup repair also rebuilds small cones of logic, and sign-off's frozen check refused 1,064
# such changes on revision B, so here the repair swaps no pins, which keeps it from rebuilding logic.
rename repair_timing flow_repair_timing
proc repair_timing {args} {
  flow_repair_timing -skip_pin_swap {*}$args
}

# The setup repair on the global routes that changes only the cells of failing paths keeps revision
# A's area down. On revision B's placement it left the estimate 2.3 ns under the margin on the
# rotator's multiplier, so revision B's repair there takes all cells, as in release 1.0.
set ::setup_repair_all_cells 1

source $::env(REVISION_B_STEP)

if {[info exists ::env(REVISION_B_AFTER)]} {
  source $::env(REVISION_B_AFTER)
}
