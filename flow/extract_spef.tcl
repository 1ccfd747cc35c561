# Parasitics of a layout at one corner, for the hand-off views and the routed clock balance

# The router's own extraction reads long wires with about 40% less coupling capacitance than
# OpenRCX does with the same rules (run record, Extraction for the hand-off views), so the views' parasitics
# are extracted by OpenROAD from the final DEF.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# contact resistances per cut, where given
if {[info exists ::env(VIEW_CUT_OHMS)]} {
  foreach {layer ohms} $::env(VIEW_CUT_OHMS) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

extract_parasitics -ext_model_file $::env(VIEW_RC_RULES)
write_spef $::env(VIEW_SPEF)
