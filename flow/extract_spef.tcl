# Parasitics of a final layout at one corner, for the hand-off views

# The router's own extraction reads long wires with about 40% less coupling capacitance than
# OpenRCX does with the same rules (run record, Extraction for the hand-off views), so the views' parasitics
# are extracted by OpenROAD from the final DEF.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

extract_parasitics -ext_model_file $::env(VIEW_RC_RULES)
write_spef $::env(VIEW_SPEF)
