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

# Revision B's first detailed route has no violation, but routing its detoured nets again ahead of
# the others left 24 shorts at the notch's inner corner, where its nets between the west leg and the
# band over the notch turn, and rounds of routing the nets in violations again left 2 to 20 there.
# So revision B keeps its first routes, and its nets near the slew limit are left to the routed slew
# step after the balance, which sizes their drivers and routes them as any other nets.
set ::reroute_detours 0

source $::env(REVISION_B_STEP)

if {[info exists ::env(REVISION_B_AFTER)]} {
  source $::env(REVISION_B_AFTER)
}
