# Parasitics and timing model of the final layout at one corner

source flow/common.tcl

set corner $::env(VIEW_CORNER)
set views_dir build/views

read_db $final_db

# One corner alone, so that no other corner's delays reach the model. The SRAMs have a typical view
# only, which serves every corner under the 10% derate of the constraints.
read_liberty $::env(VIEW_CELL_LIB)
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}

# The model's constraints are the hand-off ones in the functional mode, without the driving cells,
# which the model would otherwise count into every arc from the clock pins.
set handoff_mode func
read_constraints
set_propagated_clock [all_clocks]

# wires of the corner, with the kit's extraction rules for it
extract_parasitics -ext_model_file $::env(VIEW_RC_RULES)
write_spef $views_dir/mouflon_trk__$corner.spef
read_spef $views_dir/mouflon_trk__$corner.spef

write_timing_model -library_name mouflon_trk__$corner -cell_name mouflon_trk \
  $views_dir/mouflon_trk__$corner.lib

