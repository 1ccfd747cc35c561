# Clock trees, then setup and hold repair at the slow and fast corners

source flow/common.tcl

read_db $place_db
read_corner_views
read_constraints
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_cells -left 1 -right 1

# clk_dsp gets a trunk of its own with leaf trees below, clk_sys a tree from the builder
source flow/clock_trunk.tcl

# Port budgets count from the mean arrival at the registers, which only the built tree gives, so the
# constraints are read again.
set ::clock_tree_built 1
read_modes

estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_hold_to_margin $hold_margin $setup_margin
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
report_cts -out_file build/cts/tree.rpt
report_timing_figures build/cts/timing.rpt
report_design_area > build/cts/area.rpt

write_db $cts_db
