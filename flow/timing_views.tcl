# Timing model of a final layout at one corner in one mode

source flow/common.tcl

set views_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set spef $views_dir/mouflon_trk__$corner.spef

read_db $::env(VIEW_DB)

# One corner alone, so that no other corner's delays reach the model. The SRAMs have a typical view
# only, which serves every corner under the 10% derate of the constraints.
read_liberty $::env(VIEW_CELL_LIB)
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}

# The model's constraints are the hand-off ones of its mode, without the driving cells, which the
# model would otherwise count into every arc from the clock pins.
read_constraints
set_propagated_clock [all_clocks]

read_spef $spef

write_timing_model -library_name mouflon_trk__${mode}_$corner -cell_name mouflon_trk \
  $views_dir/mouflon_trk__${mode}_$corner.lib
