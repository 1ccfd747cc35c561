# Mouflon-TRK constraints, for the mode named by SIGNOFF_MODE (func or shift)

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
set constraints_dir [file dirname [info script]]

# periods and case analysis of the mode
source [file join $constraints_dir $mode.sdc]

# clk_dsp
create_clock -name clk_dsp -period $dsp_period [get_ports clk_dsp]
set_clock_uncertainty -setup 0.35 [get_clocks clk_dsp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_dsp]

# clk_sys
create_clock -name clk_sys -period $sys_period [get_ports clk_sys]
set_clock_uncertainty -setup 0.6 [get_clocks clk_sys]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sys]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays get 10% either way at every corner.
set sram_masters [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $sram_masters
set_timing_derate -late 1.10 -cell_delay $sram_masters

# drivers and loads at the pins
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# port budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl

source [file join $constraints_dir samples.sdc]
source [file join $constraints_dir packets.sdc]
source [file join $constraints_dir test.sdc]
source [file join $constraints_dir resets.sdc]
source [file join $constraints_dir crossings.sdc]
source [file join $constraints_dir memories.sdc]
