# Scan shift mode, both clocks at 20 MHz

set dsp_period 50.0
set sys_period 50.0
set test_port_share 0.4

# scan muxes pass the chains
set_case_analysis 1 [get_ports scan_en]

# reset synchronizers bypassed, so the reset pins reach the flops directly
set_case_analysis 1 [get_ports scan_mode]
