# Functional mode

set dsp_period 12.207
set sys_period 20.0
set test_port_share 0.4

# scan muxes pass functional data
set_case_analysis 0 [get_ports scan_en]

# reset synchronizers in use
set_case_analysis 0 [get_ports scan_mode]
