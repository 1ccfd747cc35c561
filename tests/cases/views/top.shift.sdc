# Top level of the view check in scan shift: both clocks at 20 MHz, and the chains' ports with 40% of
# the period outside the block

create_clock -name clk_dsp -period 50.0 [get_ports clk_dsp]
create_clock -name clk_sys -period 50.0 [get_ports clk_sys]
set_propagated_clock [all_clocks]

set_input_delay -clock clk_dsp 20.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay -clock clk_dsp 20.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay -clock clk_sys 20.0 [get_ports {scan_in[7]}]
set_output_delay -clock clk_sys 20.0 [get_ports {scan_out[7]}]
