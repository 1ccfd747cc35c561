# Synthesis of mouflon_trk to sky130_fd_sc_hd at ss_100C_1v60

# output folder, then the RTL files
set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
file mkdir $out_dir

# libraries, macros last
read_liberty $::env(SLOW_LIB)
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef -library $lef
}
set_dont_use $::env(DONT_USE_CELLS)

# Registers keep their names and polarity so that sign-off's RTL check and the equivalence check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top mouflon_trk {*}$rtl_files
link_design

# The clock gates and SRAM pin drivers are placed by hand in the RTL.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]

set_thread_count $::env(SYNTH_THREADS)
read_sdc -read_dir [file dirname $::env(SDC_FILE)] -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)
synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_memories > $out_dir/memories.txt
write_netlist $out_dir/mouflon_trk.v
