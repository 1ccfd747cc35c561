# Mouflon-TRK constraints for chip integration, scan shift mode, on the block's own ports

set dsp_period 50.0
set sys_period 50.0

# Each mode times one setting of the scan muxes and of the reset synchronizers' bypass. Here the
# muxes pass the chains, and the reset synchronizers are bypassed, so the reset pins reach the flops
# directly. The SRAMs are deselected while scan_en is high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# clk_dsp
create_clock -name clk_dsp -period $dsp_period [get_ports clk_dsp]
set_clock_uncertainty -setup 0.35 [get_clocks clk_dsp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_dsp]

# clk_sys
create_clock -name clk_sys -period $sys_period [get_ports clk_sys]
set_clock_uncertainty -setup 0.6 [get_clocks clk_sys]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sys]

# The SRAMs inside have a typical view only, so their delays get 10% either way at every corner.
# The timing models carry this derate. The 5% on-chip variation is the top level's to set.
set sram_masters [get_lib_cells -quiet */sky130_sram_*]
if {[llength $sram_masters]} {
  set_timing_derate -early 0.90 -cell_delay $sram_masters
  set_timing_derate -late 1.10 -cell_delay $sram_masters
}

# drivers and loads at the pins, as the block was timed
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# Inside the block the port budgets count from the mean clock arrival at its port registers. The
# timing models carry that insertion delay in their arcs, so the budgets are given against the
# clock alone, and a top level that times the block through its models needs no latency here.

# samples and time mark from the filter
set sample_ports [get_ports {smp_valid smp_data[*] smp_mark}]
set_input_delay -clock clk_dsp -max 4.3 $sample_ports
set_input_delay -clock clk_dsp -min 0.0 $sample_ports

# packet streams and interrupt, across the die to the fabric
set packet_inputs [get_ports {pkt_in_valid pkt_in_data[*] pkt_in_last pkt_out_ready}]
set packet_outputs [get_ports {pkt_in_ready pkt_out_valid pkt_out_data[*] pkt_out_last irq}]
set_input_delay -clock clk_sys -max 10.0 $packet_inputs
set_input_delay -clock clk_sys -min 0.0 $packet_inputs
set_output_delay -clock clk_sys -max 10.0 $packet_outputs
set_output_delay -clock clk_sys -min 0.0 $packet_outputs

# scan chains 0 to 6 on clk_dsp and chain 7 on clk_sys, with 40% of the period outside
set dsp_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set dsp_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay -clock clk_dsp -max [expr {0.4 * $dsp_period}] $dsp_scan_in
set_input_delay -clock clk_dsp -min 0.0 $dsp_scan_in
set_output_delay -clock clk_dsp -max [expr {0.4 * $dsp_period}] $dsp_scan_out
set_output_delay -clock clk_dsp -min 0.0 $dsp_scan_out
set_input_delay -clock clk_sys -max [expr {0.4 * $sys_period}] [get_ports {scan_in[7]}]
set_input_delay -clock clk_sys -min 0.0 [get_ports {scan_in[7]}]
set_output_delay -clock clk_sys -max [expr {0.4 * $sys_period}] [get_ports {scan_out[7]}]
set_output_delay -clock clk_sys -min 0.0 [get_ports {scan_out[7]}]

# Both resets assert asynchronously and reach the flops straight from their pins in this mode. They
# are held inactive while the chains shift, so each pin gets a bound without clock latency and no
# hold check.
set reset_ports [get_ports {rst_dsp_n rst_sys_n}]
set_max_delay -ignore_clock_latency [expr {0.5 * $dsp_period}] -from $reset_ports
set_false_path -hold -from $reset_ports

# The clocks are asynchronous, and data crosses between them only inside the block, as Gray-coded
# pointers through two-flop synchronizers or as FIFO words held still until their pointer has
# crossed. Each direction is bounded by one clk_dsp period without clock latency, which keeps
# pointer skew under one cycle. A crossing between unrelated clocks has no hold relation. These
# paths lie inside the timing models, so the lines matter only to a flat analysis.
set_max_delay -ignore_clock_latency $dsp_period -from [get_clocks clk_dsp] -to [get_clocks clk_sys]
set_max_delay -ignore_clock_latency $dsp_period -from [get_clocks clk_sys] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_sys]
set_false_path -hold -from [get_clocks clk_sys] -to [get_clocks clk_dsp]
